# ============================================================================
# handoff.tcl : hand-off views of one routed level
# ============================================================================

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set out    $::env(HANDOFF_DIR)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]

# The top is timed with the views of the released partition, which after an ECO lie outside the partition's
# own build folder
if {[info exists partition] && [info exists ::env(HANDOFF_PARTITION_DIR)]} {
  set extra_lefs [list $::env(HANDOFF_PARTITION_DIR)/$partition.lef]
  set extra_libs [list $::env(HANDOFF_PARTITION_DIR)/${partition}_slow.lib]
}

# One corner and one mode a session. With several corners loaded every view gets the slow clock-to-output,
# and constraints read twice add up.
set ::mbf_view_model 1
set ::clock_tree_built 1
read_views $corner
read_db $build_dir/final.odb
apply_layer_settings
read_constraints $mode
set_propagated_clock [all_clocks]

# Constraints of the mode, as the timer resolved them. Port budgets count from the clock's mean arrival at
# this corner, so the file is the corner's.
write_sdc -digits 4 $out/${design}_${mode}_$corner.sdc
if {$mode ne "func"} { exit }

# Timing view of the corner
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner ne "slow"} { exit }

# Abstract, netlist and parasitics, once
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_verilog $out/$design.v
write_spef $out/$design.spef
