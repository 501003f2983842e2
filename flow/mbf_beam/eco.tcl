# ============================================================================
# eco.tcl : mbf_beam timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage route $timing_corners
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_thread_count 8

# Edits of a change request, when one exists
set edits eco/$design.tcl
if {[file exists $edits]} { source $edits }

# Repair on extracted wires
# Extraction takes 0.04 to 0.08 ns of hold from the SRAM's data inputs at the fast corner, against the
# estimate from global routes, so hold is repaired once more here to the same margin.
remove_fillers
global_route -start_incremental
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
# The floor's clock-gate enable, 40 gates deep, read +0.006 ns here on the outline of 53% (run 036), and flat
# timing adds the top's clock to it. Setup is repaired to a margin, as in the top, and hold repair keeps it.
set eco_setup_margin 0.3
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
