# ============================================================================
# grt.tcl : mbf_top global routing, repair and antennas
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage cts $timing_corners
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_max_transition $data_slew_limit [current_design]
set_input_delay -min [expr {-$input_hold_margin}] {*}[at_mean_arrival clk] \
  [get_ports {vid_valid vid_sof vid_data[*] pos*_valid pos*_data[*] emit*_ready}]
set_output_delay -max [expr {0.5 * $period(clk) + $scan_output_margin}] {*}[at_mean_arrival clk] \
  [get_ports [lmap chain [dict get $chain_clock clk] {string cat "scan_out\[" $chain "\]"}]]
set_thread_count 8

# Partition antennas and strap clearance
source $flow_root/mbf_top/antenna_guard.tcl
global_connect

# The diodes beside partition inputs count as loads, and the nets that drive those inputs overran the kit's
# fanout limit of 8 once they held them. A repair now splits those nets before the route.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
source $flow_root/mbf_top/strap_clearance.tcl

# Global routing
global_route -congestion_report_file $build_dir/grt.congestion.rpt

# Timing repair on the routes
# The scan enable is held by case analysis, which only -case_ports repairs. It reaches a clock gate in every
# unit of the spine, and 9 of their test pins were over the slew limit at sign-off on the placement's
# buffering (run 032). Sign-off reads 1.12 times the wire capacitance, so the repair keeps a margin, which
# also keeps the SRAM data outputs under their 64 fF.
estimate_parasitics -global_routing
repair_design -case_ports -slew_margin 20 -cap_margin 20
# Hold buffers put in here on a path that had setup room at this stage sat on the flat design's worst path
# of release 1.0 (run 035), so hold repair keeps the same setup margin as setup repair. The margin is the ECO
# stage's, since the repair after routing only sizes cells and stopped 0.1 ns short of it (run 053).
set grt_setup_margin 0.5
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

save_stage grt

estimate_parasitics -global_routing
report_stage grt
source $flow_root/mbf_top/insertion.tcl
report_insertion grt
