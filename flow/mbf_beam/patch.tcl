# ============================================================================
# patch.tcl : release 1.3 change on the routed partition
# ============================================================================

# The change releases every staged word of an emitter while the first entry
# after a line with every emitter off waits at the head, once the fetch unit
# is idle. One register is added, beside the head's own:
#   head_fresh = line_en == 0 & (next is a prefetch | !head_fresh), loaded
#                with the head
#   due        = head_valid & head_fresh & fetch idle
#   release_e  = due & head_en[e] & any held bit of emitter e
#   held D     = old D & !release_e
# Every object is found by the register names that synthesis keeps.

source [file join [file dirname [file dirname [file normalize [info script]]]] mbf_beam setup.tcl]

set base_db [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/mbf_beam/final.odb"}]
read_views $timing_corners
read_db $base_db
apply_layer_settings
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_thread_count 8

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Slacks on the routed wires choose where the root gate's term joins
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

# Fetch unit idle: the registers of its busy term
set busy_registers {}
foreach name {s_valid skid_valid sel_valid xb_req_valid ret_upper_valid ret_lower_valid} {
  lappend busy_registers u_fetch.$name
}
for {set i 0} {$i < 6} {incr i} { lappend busy_registers "u_fetch.dl_valid\[$i\]" }
for {set i 0} {$i < 3} {incr i} { lappend busy_registers "u_fetch.upper_count\[$i\]" "u_fetch.lower_count\[$i\]" }
for {set i 0} {$i < 4} {incr i} { lappend busy_registers "u_fetch.staged_ends\[$i\]" }
set busy_nets {}
foreach name $busy_registers { lappend busy_nets [pin_net [register $name] Q] }

set groups {}
set index 0
foreach size {4 4 4 4 3 3} {
  set inputs {}
  foreach pin [lrange {A B C D} 0 [expr {$size - 1}]] {
    lappend inputs $pin [lindex $busy_nets $index]
    incr index
  }
  lappend groups [new_cell sg13g2_or${size}_1 eco_busy_$index $inputs]
}
set idle_a [new_cell sg13g2_nor3_1 eco_idle_a [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2]]]
set idle_b [new_cell sg13g2_nor3_1 eco_idle_b [list A [lindex $groups 3] B [lindex $groups 4] C [lindex $groups 5]]]

# The new register joins the head's clock group and scan chain, after a
# register of that group whose output feeds the next scan input. Its clock and
# scan enable come from the group's least loaded nets, and its reset from the
# least loaded reset net of the unit, which keeps every net within the fanout
# limit.
set sibling [register u_pos.head_pos_phantom]
set next_scan NULL
foreach iterm [[pin_net $sibling Q] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} { set next_scan $iterm }
}
if {$next_scan eq "NULL"} { error "patch: [$sibling getName] feeds no scan input" }

proc least_loaded {pattern pin} {
  set best NULL
  set best_count 1000000
  foreach key [array names ::inst_by_name $pattern] {
    set iterm [$::inst_by_name($key) findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set count [llength [[$iterm getNet] getITerms]]
    if {$count < $best_count} {
      set best [$iterm getNet]
      set best_count $count
    }
  }
  if {$best_count > $::max_fanout} { error "patch: no $pin net of $pattern has room" }
  return $best
}

set fresh_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] "u_pos.head_fresh\$_DFF_PN0_"]
set fresh [new_net u_pos.head_fresh]
[$fresh_cell findITerm Q] connect $fresh
set special_nets {}
foreach {pattern pin} [list "u_pos.head_pos_*" CLK "u_pos.head_pos_*" SCE "u_pos.*\$_DFF_PN0_" RESET_B] {
  set net [least_loaded $pattern $pin]
  [$fresh_cell findITerm $pin] connect $net
  lappend special_nets $net
}

# First entry after a line with every emitter off, and every prefetch until
# the next line starts: the new register loads the NOR of the line's enables,
# gated by the head's next phantom bit or its own output low
set line_off [new_cell sg13g2_nor3_1 eco_line_off [list A [pin_net [register "u_pos.line_en\[0\]"] Q] \
                B [pin_net [register "u_pos.line_en\[1\]"] Q] C [pin_net [register "u_pos.line_en\[2\]"] Q]] $sibling]
set first [new_cell sg13g2_nand2b_1 eco_first [list A_N [pin_net $sibling D] B $fresh] $sibling]
set fresh_next [new_cell sg13g2_and2_1 eco_fresh_next [list A $line_off B $first] $sibling]
[$fresh_cell findITerm D] connect $fresh_next
[$fresh_cell findITerm SCD] connect [pin_net $sibling Q]
redrive_pin [$next_scan getInst] SCD $fresh
lassign [centre $sibling] x y
$fresh_cell setLocation $x $y
$fresh_cell setPlacementStatus PLACED
lappend added_cells $fresh_cell
lappend touched_nets [pin_net $sibling Q]
puts "patch: [$fresh_cell getName] follows [$sibling getName] on its clock and scan chain"

set due [new_cell sg13g2_and4_1 eco_due [list A [pin_net [register u_pos.head_valid] Q] B $fresh C $idle_a D $idle_b]]

# Release of each emitter, and the held bits cleared by it
for {set e 0} {$e < 3} {incr e} {
  set held_cells {}
  set inputs {}
  foreach j {0 1 2 3} pin {A B C D} {
    set cell [register "g_emitter\[$e\].u_stage.held\[$j\]"]
    lappend held_cells $cell
    lappend inputs $pin [pin_net $cell Q]
  }
  set holds [new_cell sg13g2_or4_1 eco_holds_$e $inputs]
  set enable [pin_net [register "u_pos.head_info\[[expr {30 + $e}]\]"] Q]
  set release [new_cell sg13g2_and3_1 eco_release_$e [list A $due B $enable C $holds]]

  foreach cell $held_cells j {0 1 2 3} {
    set cleared [new_cell sg13g2_nor2b_1 eco_held_${e}_$j [list A $release B_N [pin_net $cell D]] $cell]
    redrive_pin $cell D $cleared
  }
}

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
    if {[string match eco_* [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] eq "SCD"} {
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
  set tap [new_cell sg13g2_buf_1 eco_tap_[llength $added_cells] [list A $net]]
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
    if {[string match eco_tap_* $load]} { continue }
    if {[string match eco_* $load]} {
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
  set tap [new_cell sg13g2_buf_1 eco_tap_[llength $added_cells] [list A $net] $register]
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

# Scan chain report, with the chain that took the new register one longer
proc chain_port {inst} {
  for {set step 0} {$step < 5000} {incr step} {
    set net [[$inst findITerm SCD] getNet]
    while {[llength [$net getBTerms]] == 0} {
      set cell [[driver_of $net] getInst]
      if {[$cell findITerm SCD] ne "NULL"} { break }
      set net [[$cell findITerm A] getNet]
    }
    if {[llength [$net getBTerms]] > 0} {
      regexp {\[([0-9]+)\]} [[lindex [$net getBTerms] 0] getName] -> port
      return $port
    }
    set inst $cell
  }
  error "patch: no scan input found behind [$inst getName]"
}

set chain [chain_port $fresh_cell]
set base_report [open [file join [file dirname $base_db] scan_chains.rpt]]
set report [open $build_dir/scan_chains.rpt w]
puts $report [gets $base_report]
while {[gets $base_report line] >= 0} {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(.*)$} $line -> port clock flops ends] && $port == $chain} {
    set line [format "%-6d %-10s %7d  %s" $port $clock [expr {$flops + 1}] $ends]
  }
  puts $report $line
}
close $base_report
close $report
puts "patch: [$fresh_cell getName] is on scan chain $chain"

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage eco_func

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco_func
