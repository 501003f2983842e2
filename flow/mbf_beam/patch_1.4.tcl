# ============================================================================
# patch_1.4.tcl : release 1.4 change on the routed partition
# ============================================================================

# Each staged entry is released once its row lies behind the row floor, so
# that no entry of an emitter with lookups lives until its 16-bit row comes
# round. The tag row and the floor row are compared by their 2,048-row block
# (bits 13:11) modulo 8, and an entry one to four blocks behind is released
# at its emitter's next clock:
#   borrow    = (!t12 & f12) | (t12 == f12) & (!t11 & f11)
#   behind    = t13 ^ f13 ^ borrow
#   allocated = alloc gate enable & entry's tag gate enable
#   held D    = old D & !(behind & !allocated)
# The head's mark of release 1.3 also takes the entry after a marked
# position, which closes its gap after a line of one position, and one cell
# of release 1.3 gives way to the new one. No register is added and no gate
# enable changes. Every object is found by the register
# and gate names that synthesis keeps.

source [file join [file dirname [file dirname [file normalize [info script]]]] mbf_beam setup.tcl]

set base_db [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/mbf_beam_eco/final.odb"}]
read_views $timing_corners
read_db $base_db
apply_layer_settings
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_thread_count 8

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Slacks on the routed wires choose which registers keep their loads
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

# Instances by their name with the escapes of the database taken off
array set inst_by_name {}
foreach inst [$block getInsts] {
  set inst_by_name([string map {\\ {}} [$inst getName]]) $inst
}

proc register {name} {
  set found {}
  set pattern "[string map {\[ \\\[ \] \\\]} $name]\$_*"
  foreach key [array names ::inst_by_name $pattern] {
    if {[$::inst_by_name($key) findITerm Q] ne "NULL"} { lappend found $::inst_by_name($key) }
  }
  if {[llength $found] != 1} { error "patch: register $name matches [llength $found] instances" }
  return [lindex $found 0]
}

proc gate_cell {name} {
  if {![info exists ::inst_by_name($name)]} { error "patch: clock gate $name not found" }
  set inst $::inst_by_name($name)
  if {[[$inst getMaster] getName] ne $::scan_gate} { error "patch: $name is not a $::scan_gate" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "patch: [$inst getName]/$pin is not connected" }
  if {$pin eq "Q" && ![info exists ::source_slack([$net getName])]} {
    set ::source_slack([$net getName]) [list $inst [pin_slack $inst Q]]
  }
  return $net
}

# Setup slack at a pin, on release 1.2's extracted wires until the patch
# touches them
proc pin_slack {inst pin} {
  set slack [get_property [get_pins "[$inst getName]/$pin"] slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

set added_cells {}
set touched_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched_nets $net
  return $net
}

# A cell of the patch, driving a new net, placed at the centre of the cells
# that it connects, or beside one cell, so that legalisation moves it only a
# short way
proc new_cell {master_name name inputs {beside ""}} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  set output [new_net ${name}_out]
  set neighbours {}
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    if {[lsearch -exact $::touched_nets $net] < 0} { lappend ::touched_nets $net }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} { lappend neighbours [$iterm getInst] }
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $output
    }
  }
  set sum_x 0
  set sum_y 0
  foreach neighbour $neighbours {
    lassign [centre $neighbour] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $neighbours]
  if {$beside ne ""} {
    lassign [centre $beside] sum_x sum_y
    set count 1
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $output
}

# Puts a new cell between a pin and the net that drove it
proc redrive_pin {inst pin new_net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {[lsearch -exact $::touched_nets $old] < 0} { lappend ::touched_nets $old }
  $iterm disconnect
  $iterm connect $new_net
}

set removed_cells {}
set max_fanout 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set special_nets {}

proc gate_enable {name} {
  return [pin_net [gate_cell $name] GATE]
}

# Floor bits, each given one buffer an emitter beside that emitter's entries
set floor_bits {}
foreach bit {21 22 23} {
  lappend floor_bits [pin_net [register "u_pos.row_floor\[$bit\]"] Q]
}

for {set e 0} {$e < 3} {incr e} {
  set stage "g_emitter\[$e\].u_stage"
  set anchor [register "$stage.held\[0\]"]
  set floor {}
  foreach net $floor_bits bit {11 12 13} {
    lappend floor [new_cell sg13g2_buf_1 eco14_floor_${e}_$bit [list A $net] $anchor]
  }
  lassign $floor f11 f12 f13
  set alloc_enable [gate_enable "$stage.u_alloc_gate.u_icg"]

  for {set j 0} {$j < 4} {incr j} {
    set tag {}
    foreach bit {11 12 13} {
      lappend tag [pin_net [register "$stage.g_entry\[$j\].row\[$bit\]"] Q]
    }
    lassign $tag t11 t12 t13
    set held [register "$stage.held\[$j\]"]
    set name ${e}_$j

    # Borrow out of bits 12:11 of tag - floor, then bit 13 of the difference
    set equal   [new_cell sg13g2_xnor2_1 eco14_equal_$name [list A $t12 B $f12]]
    set low     [new_cell sg13g2_nor2b_1 eco14_low_$name [list A $t11 B_N $f11]]
    set high    [new_cell sg13g2_nor2b_1 eco14_high_$name [list A $t12 B_N $f12]]
    set borrow  [new_cell sg13g2_a21o_1 eco14_borrow_$name [list A1 $equal A2 $low B1 $high]]
    set top     [new_cell sg13g2_xor2_1 eco14_top_$name [list A $t13 B $f13]]
    set behind  [new_cell sg13g2_xor2_1 eco14_behind_$name [list A $top B $borrow]]

    # An entry allocated in this cycle keeps its new held bit
    set tag_enable [gate_enable "$stage.g_entry\[$j\].u_tag_gate.u_icg"]
    set allocated  [new_cell sg13g2_and2_1 eco14_allocated_$name [list A $alloc_enable B $tag_enable] $held]
    set release    [new_cell sg13g2_nor2b_1 eco14_release_$name [list A $allocated B_N $behind] $held]
    set kept       [new_cell sg13g2_nor2b_1 eco14_held_$name [list A $release B_N [pin_net $held D]] $held]
    redrive_pin $held D $kept
  }
}

# Mark of the head entry: besides a prefetch and an entry after one that is
# not marked, an entry after a marked position is marked, because lines with
# every emitter off may have passed without reaching the head. The new NAND
# takes release 1.3's place on the late path from the position port, and
# release 1.3's one is removed.
#   first = prefetch next | !head_fresh | !head_pos_phantom
set fresh_next [$block findInst eco_fresh_next]
set old_first  [$block findInst eco_first]
if {$fresh_next eq "NULL" || $old_first eq "NULL"} { error "patch: release 1.3's head mark cells not found" }
set phantom_next [pin_net $old_first A_N]
set fresh        [pin_net $old_first B]
set pos_phantom  [pin_net [register u_pos.head_pos_phantom] Q]
set first [new_cell sg13g2_nand3b_1 eco14_first [list A_N $phantom_next B $fresh C $pos_phantom] $old_first]
redrive_pin $fresh_next B $first
set old_output [[$old_first findITerm Y] getNet]
foreach net [list $phantom_next $fresh] {
  if {[lsearch -exact $touched_nets $net] < 0} { lappend touched_nets $net }
}
lappend removed_cells [$old_first getName]
odb::dbInst_destroy $old_first
set touched_nets [lsearch -all -inline -not -exact $touched_nets $old_output]
if {[llength [$old_output getITerms]] != 0} { error "patch: [$old_output getName] still has loads" }
odb::dbNet_destroy $old_output

# Fanout limit
# A register that already drives eight pins gives the patch's input and its
# scan path, or else its load with the most setup slack, to a buffer.
proc load_slack {iterm} {
  set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

foreach net $touched_nets {
  if {[lsearch -exact $special_nets $net] >= 0} { continue }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] <= $max_fanout} { continue }
  set moved {}
  set others {}
  foreach iterm $sinks {
    if {[string match eco14_* [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] eq "SCD"} {
      lappend moved $iterm
    } else {
      lappend others [list [load_slack $iterm] $iterm]
    }
  }
  foreach entry [lsort -real -decreasing -index 0 $others] {
    if {[llength $sinks] - [llength $moved] + 1 <= $max_fanout} { break }
    lappend moved [lindex $entry 1]
    puts "patch: [[[lindex $entry 1] getInst] getName] moves behind a buffer with [lindex $entry 0] ns of slack"
  }
  set tap [new_cell sg13g2_buf_1 eco14_tap_[llength $added_cells] [list A $net]]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $tap
  }
}

# Registers on a path with less than 1 ns of setup slack drive the patch
# through a buffer beside them, which adds one short pin to their net. Their
# scan input, or else a load with over 2 ns of slack, moves behind it too, so
# that the register keeps the load that it drove before where it can.
foreach name [array names source_slack] {
  lassign $source_slack($name) register slack
  if {$slack >= 1.0} { continue }
  set net [pin_net $register Q]
  set patch_loads {}
  set donor NULL
  set donor_slack -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set load [[$iterm getInst] getName]
    if {[string match eco14_tap_* $load]} { continue }
    if {[string match eco14_* $load]} {
      lappend patch_loads $iterm
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      set donor $iterm
      set donor_slack 1e9
    } elseif {$donor_slack < 1e9} {
      set load_slack [load_slack $iterm]
      if {$load_slack > $donor_slack && $load_slack > 2.0} {
        set donor $iterm
        set donor_slack $load_slack
      }
    }
  }
  if {[llength $patch_loads] == 0} { continue }
  set tap [new_cell sg13g2_buf_1 eco14_tap_[llength $added_cells] [list A $net] $register]
  foreach iterm [concat $patch_loads [expr {$donor eq "NULL" ? {} : [list $donor]}]] {
    $iterm disconnect
    $iterm connect $tap
  }
  puts [format "patch: %s keeps its load, %.3f ns of slack" [$register getName] $slack]
}

puts "patch: [llength $added_cells] cells added, [llength $removed_cells] removed, [llength $touched_nets] nets touched"

# ----------------------------------------------------------------------------
# Placement of the new cells alone
# ----------------------------------------------------------------------------

# Every other cell is locked while the new ones are legalised, so none of the
# start database moves.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved 0.0
foreach inst $added_cells {
  lassign [centre $inst] x y
  puts [format "patch: %-20s %-16s at %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

foreach net [concat $touched_nets $special_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/patch.drc.rpt
check_wiring

# ----------------------------------------------------------------------------
# Timing repair on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair runs only where the patch left a miss, with the rest held in place as
# above, so that a met database is saved unchanged.
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts "patch: worst setup slack $setup_slack, worst hold slack $hold_slack"
if {$setup_slack < 0 || $hold_slack < 0} {
  array set master_before {}
  foreach inst [$block getInsts] { set master_before([$inst getName]) [[$inst getMaster] getName] }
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
  detailed_route -output_drc $build_dir/patch_repair.drc.rpt
  check_wiring
  puts "patch: repair added $new_count cells"
}

# The chains are release 1.3's, since no register is added
file copy -force [file join [file dirname $base_db] scan_chains.rpt] $build_dir/scan_chains.rpt

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage eco_func

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco_func
