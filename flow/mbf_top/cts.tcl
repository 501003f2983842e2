# ============================================================================
# cts.tcl : mbf_top clock tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage place $timing_corners
set_thread_count 8

# Scan chains
source $flow_root/mbf_top/scan_check.tcl

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold eight sinks at most. The partitions'
# clock pins are sinks with the insertion delay that their timing views give, so the tree reaches them that
# much earlier than the top's own flops.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_max_transition $data_slew_limit [current_design]
set_input_delay -min [expr {-$input_hold_margin}] {*}[at_mean_arrival clk] \
  [get_ports {vid_valid vid_sof vid_data[*] pos*_valid pos*_data[*] emit*_ready}]
estimate_parasitics -placement

# Timing repair
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage cts

estimate_parasitics -placement
report_clock_skew >  $build_dir/cts.skew.rpt
report_clock_latency >> $build_dir/cts.skew.rpt
report_stage cts
source $flow_root/mbf_top/insertion.tcl
report_insertion cts
