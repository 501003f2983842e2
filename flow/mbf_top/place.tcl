# ============================================================================
# place.tcl : mbf_top electrical repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage global
set_max_transition $data_slew_limit [current_design]
set_thread_count 4

# Electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]

# Setup repair ahead of the tree
# Deep enables and long datapaths miss the clock by up to 2 ns at placement, which the tree's repair alone
# leaves too late to mend, so setup is repaired here once on the placement estimate.
repair_timing -setup

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
