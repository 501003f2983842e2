# ============================================================================
# patch_mode.tcl : timing of the patched partition in one more mode
# ============================================================================

# The patch is repaired in the functional mode as it is made. This session
# reads one other mode's constraints on the saved database, and repairs only
# where that mode misses, with every cell of the database locked in place.

source [file join [file dirname [file dirname [file normalize [info script]]]] mbf_beam setup.tcl]

set mode   $::env(ECO_MODE)
set input  $::env(ECO_IN)
set output $::env(ECO_OUT)

read_views $timing_corners
read_db $build_dir/$input.odb
apply_layer_settings
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
set_thread_count 8
set block [ord::get_db_block]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts "patch: $mode mode, worst setup slack $setup_slack, worst hold slack $hold_slack"

if {$setup_slack < 0 || $hold_slack < 0} {
  array set master_before {}
  foreach inst [$block getInsts] { set master_before([$inst getName]) [[$inst getMaster] getName] }
  remove_fillers
  global_route -start_incremental
  if {$setup_slack < 0} { repair_timing -setup -setup_margin 0.0 }
  if {$hold_slack < 0} { repair_timing -hold -hold_margin 0.0 -setup_margin 0.0 }

  # Cells that repair added or resized are legalised, the rest stay locked
  set locked {}
  set new_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} {
      incr new_count
    } elseif {$master_before($name) eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/patch_$mode.drc.rpt
  check_wiring
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  puts "patch: $mode mode repair added $new_count cells"
}

save_stage $output
