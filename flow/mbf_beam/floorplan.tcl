# ============================================================================
# floorplan.tcl : mbf_beam outline, grid SRAM, pins and scan flops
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

# Grid SRAM on the far edge, pins facing the logic
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $srams] != 1} { error "expected one $sram_master in $design, found [llength $srams]" }
place_macro -macro_name [get_full_name $srams] -location [list $sram_x $sram_y] -orientation $sram_orient -exact
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
cut_rows -halo_width_x $halo_sram -halo_width_y $halo_sram

# Pins, each group spread evenly over its span
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  return $names
}

# Each pin takes the middle of its own slot, so two groups that share an end of their spans never meet there
proc spread_pins {patterns edge from to} {
  global die_width die_height pin_layer_ver site_width
  set names [port_names $patterns]
  set from  [expr {$from * $die_width}]
  set to    [expr {$to * $die_width}]
  set pitch [expr {($to - $from) / [llength $names]}]
  set y     [expr {$edge eq "south" ? 0 : $die_height}]
  set index 0
  foreach name $names {
    set x [expr {round(($from + ($index + 0.5) * $pitch) / $site_width) * $site_width}]
    place_pin -pin_name $name -layer $pin_layer_ver -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Spans are shares of the die width, so that they follow the outline
spread_pins {cfg_* bist_* scan_en test_mode scan_in* scan_out*} south 0.008 0.360
spread_pins {xb_req_*}                                           south 0.400 0.494
spread_pins {row_floor*}                                         south 0.507 0.680
spread_pins {xb_rsp0_* xb_rsp1_*}                                south 0.680 0.860
spread_pins {pos_*}                                              south 0.860 0.992
spread_pins {smp_*}                                              north 0.678 0.992

# Clock and resets in the middle of the south edge
set south_centre [expr {0.50 * $die_width}]
place_pin -pin_name clk       -layer $pin_layer_ver -location [list [expr {$south_centre - 2.4}] 0] -force_to_die_boundary
place_pin -pin_name rst_n     -layer $pin_layer_ver -location [list [expr {$south_centre + 2.4}] 0] -force_to_die_boundary
place_pin -pin_name pin_rst_n -layer $pin_layer_ver -location [list [expr {$south_centre + 7.2}] 0] -force_to_die_boundary

# Every signal pin placed
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins without a place: [lrange $unplaced 0 9]" }

# Scan flops
source $flow_root/common/scan_swap.tcl

save_stage floorplan
