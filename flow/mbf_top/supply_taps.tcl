# ============================================================================
# supply_taps.tcl : five supply taps a rail on TopMetal2
# ============================================================================

# The taps sit at sixths of the width on the outermost TopMetal2 strap of each net that runs under them, along
# the north and south edges. VDD takes three places in the north and two in the south, VSS the others, so each
# edge holds five. The outermost strap can be cut short near the core's edge, so it must reach the tap.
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

set taps {}
foreach {edge nets} $tap_places {
  foreach net $nets slot {1 2 3 4 5} {
    # Rounded to the 5 nm drawing grid, since a truncated sixth of the width fell 1 nm off it
    set centre [expr {5 * round($slot * $die_width / 6.0 * $dbu / 5.0)}]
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
