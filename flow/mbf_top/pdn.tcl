# ============================================================================
# pdn.tcl : mbf_top power grid, partition feeds and supply taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
source $flow_root/common/supplies.tcl

# Logic grid in the areas that the top owns
# The TopMetal2 straps run east to west over the whole die and meet the partitions' TopMetal1 supply pins.
# They are wider than 5 um, so their pitch keeps them well over 5 um apart (TM2.bR).
define_pdn_grid -name logic -voltage_domains CORE
add_pdn_stripe -grid logic -layer Metal1 -width $rail_width -followpins
# Each Metal5 strap lies centred on a rail of its own net, so the stacks added below land on both.
add_pdn_stripe -grid logic -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] -offset [expr {4 * $row_height}]
add_pdn_stripe -grid logic -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -spacing [expr {$strap_tm1_pitch / 2 - $strap_tm1_width}] -offset 15.0
add_pdn_stripe -grid logic -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch \
  -spacing [expr {$strap_tm2_pitch / 2 - $strap_tm2_width}] -offset 20.0
# One two-cut stack joins a rail to the strap above it, as in the partition. A via array over the whole row
# would wall off Metal2 to Metal4 every 14 rows.
add_pdn_connect -grid logic -layers {Metal1 Metal5} -max_columns 2
add_pdn_connect -grid logic -layers {Metal1 TopMetal1}
add_pdn_connect -grid logic -layers {Metal5 TopMetal1}
add_pdn_connect -grid logic -layers {TopMetal1 TopMetal2}

# Partitions, joined from TopMetal2 alone
define_pdn_grid -name partitions -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Banks, crossed by Metal5 over their upright Metal4 supplies
define_pdn_grid -name banks -macro -cells $sram_master -halo $halo_sram -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
  -spacing [expr {$sram_m5_pitch / 2 - $sram_m5_width}] -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

source $flow_root/mbf_top/keepout_clear.tcl

# Rails under Metal5 straps
# pdngen stacks no via from a rail up through a Metal5 strap of its own net, so such a rail reached the grid
# through its one two-cut stack, and a whole row of the spine hung on it. Each one gets the other rails' stack
# under every TopMetal1 strap of its net. This runs after the keep-out cut, which removes the crossings there.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net    [$block findNet $net_name]
  set rails  {}
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict lappend stacks [$box getViaXY] [$box getBlockVia]
      } elseif {[$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }

  set rail_stack {}
  set crossings  {}
  set rail_vias  {}
  dict for {at vias} $stacks {
    set layers [lsort [lmap via $vias { [$via getBottomLayer] getName }]]
    if {"Metal1" in $layers} { dict lappend rail_vias [lindex $at 1] [lindex $at 0] }
    if {![llength $rail_stack] && [lrange $layers 0 4] eq {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      set rail_stack [lmap via $vias {
        expr {[[$via getBottomLayer] getName] in {Metal5 TopMetal1} ? [continue] : $via}
      }]
    }
    if {"Metal5" in $layers && "Metal1" ni $layers} { lappend crossings $at }
  }
  if {[llength $rail_stack] != 4} { error "no via stack from a $net_name rail to Metal5" }

  # A crossing near the end of a rail can lie beside its two-cut stack, and the cuts would meet. The added
  # stack is as wide as a TopMetal1 strap, so its cuts reach 2 um from its centre, and a two-cut stack 2.28 um
  # away met them (run 052).
  set clear [expr {3 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set swire [lindex [$net getSWires] 0]
  set added 0
  foreach at $crossings {
    lassign $at x y
    if {[dict exists $rail_vias $y] && [llength [lmap near [dict get $rail_vias $y] {
      expr {abs($near - $x) < $clear ? $near : [continue]}
    }]]} continue
    foreach rail $rails {
      lassign $rail x_min x_max y_rail
      if {$y != $y_rail || $x < $x_min || $x > $x_max} continue
      foreach via $rail_stack { odb::dbSBox_create $swire $via $x $y STRIPE }
      incr added
      break
    }
  }
  puts "$net_name: $added via stacks from rails to Metal5 straps"
}

source $flow_root/mbf_top/supply_taps.tcl

save_stage pdn
