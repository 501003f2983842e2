name,figure,value
mbf_beam,bench_bist_end_ns,350939
mbf_beam,bench_bist_start_ns,212939
mbf_beam,bench_emit_en,4095
mbf_beam,bench_idle_end_ns,320610
mbf_beam,bench_idle_start_ns,294522
mbf_beam,bench_line_cycles,4110
mbf_beam,bench_load_end_ns,419431
mbf_beam,bench_load_start_ns,130497
mbf_beam,bench_partial_end_ns,347080
mbf_beam,bench_partial_start_ns,130497
mbf_beam,cell_area_um2,605503
mbf_beam,core_area_um2,1.12641e+06
mbf_beam,die_area_um2,1.14463e+06
mbf_beam,excepted_endpoints,0
mbf_beam,exceptions,4
mbf_beam,hold_slack_ns,0.109426
mbf_beam,period_ns,8.695
mbf_beam,power_mw,8.95266
mbf_beam,setup_slack_ns,0.371624
mbf_beam,synth_cells,28343
mbf_beam,timed_endpoints,30009
mbf_beam,wire_length_um,1.5281e+06
mbf_beam_eco,bench_bist_end_ns,351189
mbf_beam_eco,bench_bist_start_ns,213189
mbf_beam_eco,bench_emit_en,4095
mbf_beam_eco,bench_idle_end_ns,303514
mbf_beam_eco,bench_idle_start_ns,277426
mbf_beam_eco,bench_line_cycles,4147
mbf_beam_eco,bench_load_end_ns,421292
mbf_beam_eco,bench_load_start_ns,130497
mbf_beam_eco,bench_partial_end_ns,347115
mbf_beam_eco,bench_partial_start_ns,130497
mbf_beam_eco,cell_area_um2,520595
mbf_beam_eco,core_area_um2,1.01935e+06
mbf_beam_eco,die_area_um2,1.06453e+06
mbf_beam_eco,excepted_endpoints,0
mbf_beam_eco,exceptions,4
mbf_beam_eco,hold_slack_ns,0.116792
mbf_beam_eco,period_ns,8.695
mbf_beam_eco,power_mw,8.44883
mbf_beam_eco,setup_slack_ns,0.143844
mbf_beam_eco,synth_cells,24571
mbf_beam_eco,timed_endpoints,25779
mbf_beam_eco,wire_length_um,1.28942e+06
mbf_beam_eco14,bench_bist_end_ns,351189
mbf_beam_eco14,bench_bist_start_ns,213189
mbf_beam_eco14,bench_emit_en,4095
mbf_beam_eco14,bench_idle_end_ns,303514
mbf_beam_eco14,bench_idle_start_ns,277426
mbf_beam_eco14,bench_line_cycles,4147
mbf_beam_eco14,bench_load_end_ns,421292
mbf_beam_eco14,bench_load_start_ns,130497
mbf_beam_eco14,bench_partial_end_ns,347115
mbf_beam_eco14,bench_partial_start_ns,130497
mbf_beam_eco14,cell_area_um2,521992
mbf_beam_eco14,core_area_um2,1.01935e+06
mbf_beam_eco14,die_area_um2,1.06453e+06
mbf_beam_eco14,excepted_endpoints,0
mbf_beam_eco14,exceptions,4
mbf_beam_eco14,hold_slack_ns,0.116792
mbf_beam_eco14,period_ns,8.695
mbf_beam_eco14,power_mw,8.46046
mbf_beam_eco14,setup_slack_ns,0.136803
mbf_beam_eco14,synth_cells,24564
mbf_beam_eco14,timed_endpoints,25779
mbf_beam_eco14,wire_length_um,1.30115e+06
mbf_top,bench_bist_end_ns,350939
mbf_top,bench_bist_start_ns,212939
mbf_top,bench_emit_en,4095
mbf_top,bench_idle_end_ns,320610
mbf_top,bench_idle_start_ns,294522
mbf_top,bench_line_cycles,4110
mbf_top,bench_load_end_ns,419431
mbf_top,bench_load_start_ns,130497
mbf_top,bench_partial_end_ns,347080
mbf_top,bench_partial_start_ns,130497
mbf_top,cell_area_um2,697751
mbf_top,core_area_um2,1.11166e+07
mbf_top,die_area_um2,1.1266e+07
mbf_top,excepted_endpoints,6524
mbf_top,exceptions,18
mbf_top,hold_slack_ns,0.10794
mbf_top,max_delays_ns,118.695
mbf_top,period_ns,8.695
mbf_top,power_mw,56.4099
mbf_top,setup_slack_ns,0.26425
mbf_top,synth_cells,21005
mbf_top,timed_endpoints,37685
mbf_top,wire_length_um,4.59281e+06
mbf_top_eco,bench_bist_end_ns,351189
mbf_top_eco,bench_bist_start_ns,213189
mbf_top_eco,bench_emit_en,4095
mbf_top_eco,bench_idle_end_ns,303514
mbf_top_eco,bench_idle_start_ns,277426
mbf_top_eco,bench_line_cycles,4147
mbf_top_eco,bench_load_end_ns,421292
mbf_top_eco,bench_load_start_ns,130497
mbf_top_eco,bench_partial_end_ns,347115
mbf_top_eco,bench_partial_start_ns,130497
mbf_top_eco,cell_area_um2,638429
mbf_top_eco,core_area_um2,1.06131e+07
mbf_top_eco,die_area_um2,1.0759e+07
mbf_top_eco,excepted_endpoints,6556
mbf_top_eco,exceptions,18
mbf_top_eco,hold_slack_ns,0.10906
mbf_top_eco,max_delays_ns,118.695
mbf_top_eco,period_ns,8.695
mbf_top_eco,power_mw,54.8983
mbf_top_eco,setup_slack_ns,0.208956
mbf_top_eco,synth_cells,19847
mbf_top_eco,timed_endpoints,35213
mbf_top_eco,wire_length_um,4.40226e+06
mbf_top_eco14,bench_bist_end_ns,351189
mbf_top_eco14,bench_bist_start_ns,213189
mbf_top_eco14,bench_emit_en,4095
mbf_top_eco14,bench_idle_end_ns,303514
mbf_top_eco14,bench_idle_start_ns,277426
mbf_top_eco14,bench_line_cycles,4147
mbf_top_eco14,bench_load_end_ns,421292
mbf_top_eco14,bench_load_start_ns,130497
mbf_top_eco14,bench_partial_end_ns,347115
mbf_top_eco14,bench_partial_start_ns,130497
mbf_top_eco14,cell_area_um2,638429
mbf_top_eco14,core_area_um2,1.06131e+07
mbf_top_eco14,die_area_um2,1.0759e+07
mbf_top_eco14,excepted_endpoints,6556
mbf_top_eco14,exceptions,18
mbf_top_eco14,hold_slack_ns,0.10906
mbf_top_eco14,max_delays_ns,118.695
mbf_top_eco14,period_ns,8.695
mbf_top_eco14,power_mw,54.9454
mbf_top_eco14,setup_slack_ns,0.208956
mbf_top_eco14,synth_cells,19847
mbf_top_eco14,timed_endpoints,35213
mbf_top_eco14,wire_length_um,4.40226e+06
