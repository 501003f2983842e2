# ============================================================================
# eco.tcl : mbf_top timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage route $timing_corners
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_max_transition $data_slew_limit [current_design]
set_input_delay -min [expr {-$input_hold_margin}] {*}[at_mean_arrival clk] \
  [get_ports {vid_valid vid_sof vid_data[*] pos*_valid pos*_data[*] emit*_ready}]
set_output_delay -max [expr {0.5 * $period(clk) + $scan_output_margin}] {*}[at_mean_arrival clk] \
  [get_ports [lmap chain [dict get $chain_clock clk] {string cat "scan_out\[" $chain "\]"}]]
set_thread_count 8

# Edits of a change request, when one exists
set edits eco/$design.tcl
if {[file exists $edits]} { source $edits }

# Repair on extracted wires
remove_fillers
global_route -start_incremental
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
# Sign-off times the slow corner on 1.12 times the nominal wire capacitance. That left the bank read paths
# 80 ps worse there (run 022), and the writer's data to the far banks 0.5 ns worse after hold buffers had
# taken its slack to zero (run 030). Setup is repaired to a margin, and hold repair keeps it. At the outline of
# 53% the writer's data and the scheduler's addresses to the end banks read 0.38 ns worse in flat timing than
# here (run 036), so the margin covers that.
set eco_setup_margin 0.5
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin

# Setup repair moves buffers away from the SRAM data outputs, whose wires then reached 76 fF against their
# 64 at sign-off (run 032), so the electrical repair follows it with the same margins as before the route.
# Its slew buffers land on bank read paths (a buf_2 on 0.15 pF left one 0.03 ns short in flat timing, run
# 053), so setup and hold are repaired once more behind it.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# Fill and routing of the changed nets
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build_dir/eco.drc.rpt
check_wiring

save_stage eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco
