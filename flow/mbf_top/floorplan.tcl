# ============================================================================
# floorplan.tcl : mbf_top outline, spine, partitions, keep-out and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $netlist
link_design $design
read_constraints func

# Outline
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $flow_root/common/tracks.tcl
apply_layer_settings

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
proc cells_of {master} {
  lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] { get_full_name $cell }]
}

lassign [master_size $sram_master] sram_width sram_height
lassign [master_size $partition]   beam_width beam_height

# Vertical stack: south pair, lower banks, lane channel, upper banks, north pair
set spine_height [expr {2 * $sram_height + $lane_channel}]
set stack_height [expr {2 * $beam_height + 2 * $spine_gap + $spine_height}]
set south_y      [snap [expr {$margin_y + ($core_height - $stack_height) / 2}] $row_height]
set lower_bank_y [expr {$south_y + $beam_height + $spine_gap}]
set upper_bank_y [expr {$lower_bank_y + $sram_height + $lane_channel}]
set north_y      [expr {$upper_bank_y + $sram_height + $spine_gap}]

# Spine, centred east to west, its widest gap in the middle under the channel between partitions
set spine_width  [expr {4 * $sram_width + [tcl::mathop::+ {*}$bank_gaps]}]
set spine_x      [snap [expr {($die_width - $spine_width) / 2}] $site_width]
set column_x     [list $spine_x]
foreach gap $bank_gaps {
  lappend column_x [expr {[lindex $column_x end] + $sram_width + $gap}]
}

set banks [cells_of $sram_master]
if {[llength $banks] != 8} { error "expected eight banks in $design, found [llength $banks]" }
foreach bank $banks index {0 1 2 3 4 5 6 7} {
  set x [lindex $column_x [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name $bank -location [list $x $upper_bank_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $bank -location [list $x $lower_bank_y] -orientation MX -exact
  }
}

# Partitions, north pair clear of the keep-out and south pair below it
set beams_x [snap [expr {$keepout_x - $keepout_clear - 2 * $beam_width - $beam_channel}] $site_width]
set slot_origin [dict create \
  north_west [list $beams_x $north_y] \
  north_east [list [expr {$beams_x + $beam_width + $beam_channel}] $north_y] \
  south_west [list $beams_x $south_y] \
  south_east [list [expr {$beams_x + $beam_width + $beam_channel}] $south_y]]

set beams [cells_of $partition]
if {[llength $beams] != 4} { error "expected four $partition in $design, found [llength $beams]" }
foreach beam $beams {slot orient} $beam_slots {
  place_macro -macro_name $beam -location [dict get $slot_origin $slot] -orientation $orient -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Fuse keep-out
set keepout [list $keepout_x $keepout_y $die_width $die_height]
create_blockage -region $keepout

# Edges are rounded to the database grid. A truncated edge left the grid shapes that pdngen trims beside it off
# the manufacturing grid.
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Rows end at the keep-out, so no rail enters it
set keepout_left [expr {round($keepout_x * $dbu)}]
set keepout_low  [expr {round($keepout_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_low || [$box xMax] <= $keepout_left} continue
  set site_row  [$row getSite]
  set origin    [$row getOrigin]
  set orient    [$row getOrient]
  set name      [$row getName]
  set step      [$row getSpacing]
  set kept      [expr {($keepout_left - [lindex $origin 0]) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_row {*}$origin $orient HORIZONTAL $kept $step
}
cut_rows -halo_width_x $halo_sram -halo_width_y $halo_sram

# Slivers of rows between block halos, such as the channel between partitions, carry no cells. Removed here,
# they ask the grid for no straps in channels too narrow to hold one of each net.
set sliver_width [expr {int(20.0 * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] getDX] < $sliver_width} { odb::dbRow_destroy $row }
}

# Pins
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
proc span {low high} { format %.2f-%.2f $low $high }

set beam_origin {}
foreach beam $beams {slot orient} $beam_slots { dict set beam_origin $beam [dict get $slot_origin $slot] }

set_io_pin_constraint -region left:[span $margin_y [expr {$south_y + $beam_height}]] -group -order \
  -pin_names [port_names {vid_*}]
set_io_pin_constraint -region left:[span [expr {$lower_bank_y + $sram_height + 10}] [expr {$upper_bank_y - 10}]] -group \
  -pin_names [port_names {clk rst_n scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -region left:[span $north_y [expr {$die_height - $margin_y}]] -group \
  -pin_names [port_names {apb_* pclk presetn jtag_* tck test_rst_n}]
set_io_pin_constraint -region right:[span $margin_y [expr {$keepout_y - 20}]] -group -order \
  -pin_names [port_names {pos*}]

# Emitter pins above or below the partition's sample pins, which face the die edge
proc pin_span {master pattern} {
  set low  1e12
  set high -1e12
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low  [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
  }
  list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]
}
lassign [pin_span $partition smp_*] sample_low sample_high
set sample_low  [expr {max($sample_low - 20, 10)}]
set sample_high [expr {min($sample_high + 20, $beam_width - 10)}]
foreach beam $beams index {0 1 2 3} {slot orient} $beam_slots {
  set x [lindex [dict get $beam_origin $beam] 0]
  set edge [expr {[string match north* $slot] ? "top" : "bottom"}]
  set_io_pin_constraint -region $edge:[span [expr {$x + $sample_low}] [expr {$x + $sample_high}]] -group -order \
    -pin_names [port_names "emit${index}_*"]
}
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 2 -min_distance_in_tracks \
  -exclude top:[span $keepout_x $die_width] -exclude right:[span $keepout_y $die_height]


# Scan flops
source $flow_root/common/scan_swap.tcl

save_stage floorplan
