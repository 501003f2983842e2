# ============================================================================
# supply_taps.tcl : five supply taps a rail on TopMetal2
# ============================================================================

# The taps sit on the outermost TopMetal2 strap of each net along the north and south edges, beside the
# partitions, where the top's own TopMetal1 straps carry the current north to south. VDD takes three places
# in the north and two in the south, VSS the others, so each edge holds five: three in the free span west of
# that edge's partitions and two in the span east of them. The outermost strap can be cut short near the
# core's edge, so it must reach the tap.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set top   [[ord::get_db_tech] findLayer TopMetal2]
set tap_places {
  north {VDD VSS VDD VSS VDD}
  south {VSS VDD VSS VDD VSS}
}

proc outer_strap {block net layer edge low high} {
  set found ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box getDX] < [$box getDY] || [$box xMin] > $low || [$box xMax] < $high} continue
      if {$found eq "" || ($edge eq "north" ? [$box yMax] > [lindex $found 1] : [$box yMin] < [lindex $found 0])} {
        set found [list [$box yMin] [$box yMax]]
      }
    }
  }
  if {$found eq ""} { error "no TopMetal2 strap of $net under its tap at [expr {($low + $high) / 2}]" }
  return $found
}

# Spans of each edge west and east of the partitions on its half of the die
proc edge_spans {block edge die_width die_height dbu} {
  set west $die_width
  set east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition} continue
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $die_height * $dbu / 2}]
    if {$north != ($edge eq "north")} continue
    set west [expr {min($west, [$box xMin] / double($dbu))}]
    set east [expr {max($east, [$box xMax] / double($dbu))}]
  }
  if {$east <= $west} { error "no partition on the $edge half" }
  return [list [list 0.0 $west] [list $east $die_width]]
}

set taps {}
foreach {edge nets} $tap_places {
  lassign [edge_spans $block $edge $die_width $die_height $dbu] west east
  set places {}
  foreach span [list $west $east] shares {{0.25 0.5 0.75} {0.333 0.667}} {
    lassign $span low high
    foreach share $shares { lappend places [expr {$low + $share * ($high - $low)}] }
  }
  foreach net $nets place $places {
    # Rounded to the 5 nm drawing grid
    set centre [expr {5 * round($place * $dbu / 5.0)}]
    set half   [expr {int($tap_length / 2.0 * $dbu)}]
    lassign [outer_strap $block $net $top $edge [expr {$centre - $half}] [expr {$centre + $half}]] low high

    set port [$block findBTerm $net]
    if {$port eq "NULL"} {
      set port [odb::dbBTerm_create [$block findNet $net] $net]
      $port setIoType INOUT
      $port setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    }
    set pin [odb::dbBPin_create $port]
    $pin setPlacementStatus FIRM
    odb::dbBox_create $pin $top [expr {$centre - $half}] $low [expr {$centre + $half}] $high
    lappend taps [format "%-5s %-4s %9.2f %9.2f" $edge $net [expr {$centre / double($dbu)}] [expr {($low + $high) / 2.0 / $dbu}]]
  }
}

set report [open $build_dir/supply_taps.rpt w]
puts $report [format "%-5s %-4s %9s %9s" edge net x y]
foreach line $taps { puts $report $line }
close $report
