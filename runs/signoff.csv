name,figure,value
mbf_beam,bench_emit_en,4095
mbf_beam,bench_idle_end_ns,339141
mbf_beam,bench_idle_start_ns,313053
mbf_beam,bench_line_cycles,4147
mbf_beam,bench_load_end_ns,456920
mbf_beam,bench_load_start_ns,166125
mbf_beam,bench_partial_end_ns,382717
mbf_beam,bench_partial_start_ns,166099
mbf_beam,cell_area_um2,480606
mbf_beam,core_area_um2,964753
mbf_beam,die_area_um2,1.00872e+06
mbf_beam,excepted_endpoints,0
mbf_beam,exceptions,4
mbf_beam,hold_slack_ns,0.124909
mbf_beam,period_ns,8.695
mbf_beam,power_mw,10.5094
mbf_beam,setup_slack_ns,0.712282
mbf_beam,synth_cells,22410
mbf_beam,timed_endpoints,24474
mbf_beam,wire_length_um,1.17326e+06
mbf_top,bench_emit_en,4095
mbf_top,bench_idle_end_ns,339141
mbf_top,bench_idle_start_ns,313053
mbf_top,bench_line_cycles,4147
mbf_top,bench_load_end_ns,456920
mbf_top,bench_load_start_ns,166125
mbf_top,bench_partial_end_ns,382717
mbf_top,bench_partial_start_ns,166099
mbf_top,cell_area_um2,562288
mbf_top,core_area_um2,1.02416e+07
mbf_top,die_area_um2,1.03849e+07
mbf_top,excepted_endpoints,6186
mbf_top,exceptions,18
mbf_top,hold_slack_ns,0.110449
mbf_top,max_delays_ns,118.695
mbf_top,period_ns,8.695
mbf_top,power_mw,68.811
mbf_top,setup_slack_ns,0.428136
mbf_top,synth_cells,20745
mbf_top,timed_endpoints,34158
mbf_top,wire_length_um,4.16393e+06
