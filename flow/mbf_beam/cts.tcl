# ============================================================================
# cts.tcl : mbf_beam clock tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage place $timing_corners
set_thread_count 8

# Root and emitter clock gates at the clock pin
# The root gate and the three emitter gates are fixed in the rows above the clk pin before the tree is
# built. Left to the placer they sit mid-core, about 700 um from the pin, on a wire that the port's
# driver carries alone.
proc clock_gates_on {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::scan_gate && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gate_output {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "clock gate [$gate getName] has no output net"
}

proc place_gate {gate x y} {
  set site [expr {round($::site_width * 1000)}]
  set x    [expr {$x - [[$gate getMaster] getWidth] / 2}]
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { $gate setOrient [$row getOrient] }
  }
  $gate setLocation [expr {$x - $x % $site}] $y
  $gate setPlacementStatus FIRM
}

set block      [ord::get_db_block]
set clock_port [$block findBTerm clk]
set pin_box    [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set pin_x      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set first_row  [[$block getCoreArea] yMin]
set row_step   [expr {round($row_height * 1000)}]
set gate_step  [expr {round(10.0 * 1000)}]

# The root gate is the gate on clk with the most gates behind it.
set root_gate  ""
set most_gates 0
foreach gate [clock_gates_on [$clock_port getNet]] {
  set behind [llength [clock_gates_on [gate_output $gate]]]
  if {$behind > $most_gates} {
    set root_gate  $gate
    set most_gates $behind
  }
}
if {$root_gate eq ""} { error "no clock gate on clk drives another clock gate" }
set clock_unit [lindex [split [$root_gate getName] .] 0]
set emit_gates {}
foreach gate [clock_gates_on [gate_output $root_gate]] {
  if {[string match $clock_unit.* [$gate getName]]} { lappend emit_gates $gate }
}
if {[llength $emit_gates] != 3} { error "$clock_unit has [llength $emit_gates] gates behind the root gate, not three emitter gates" }

place_gate $root_gate $pin_x $first_row
set offset [expr {-$gate_step}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $emit_gates] {
  place_gate $gate [expr {$pin_x + $offset}] [expr {$first_row + 4 * $row_step}]
  incr offset $gate_step
}
detailed_placement

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold eight sinks at most.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew >  $build_dir/cts.skew.rpt
report_clock_latency >> $build_dir/cts.skew.rpt
report_stage cts
save_stage cts
