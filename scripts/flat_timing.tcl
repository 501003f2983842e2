# ============================================================================
# flat_timing.tcl : one mode and corner timed flat across levels
# ============================================================================

source $::env(TIMING_SESSION)

# Design
foreach library $libraries { read_liberty $library }
foreach netlist $netlists { read_verilog $netlist }
link_design $top

# Parasitics
if {$top_spef ne ""} { read_spef $top_spef }
foreach {instance spef} $partitions {
  if {$spef ne ""} { read_spef -path $instance $spef }
}

# Constraints
# Port delays follow the mean arrival of the built tree, so the helper must see a tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SDC sets variables of its own (clock, period and others), so the settings are read again.
source $::env(TIMING_SESSION)

# The SDC's port loads are timed wrongly until the top's parasitics are read again.
if {$top_spef ne ""} { read_spef $top_spef }

# Worst slack of each check and group
# Every line of a group table must read as a group and its slack, so that the check can refuse a report
# that it cannot read.
set summary [open $out/summary.tsv w]
foreach {kind flag} {setup max_delay hold min_delay recovery recovery removal removal} {
  with_output_to_variable text [list report_check_types -$flag -digits 4]
  set worst ""
  foreach line [split $text \n] {
    set line [string trimright $line]
    if {$line eq "" || [regexp {^Group\s+Slack$} $line] || [regexp {^-+$} $line] || $line eq "No paths found."} continue
    if {[regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
      puts $summary "group\t$kind\t$group\t$slack"
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    } else {
      puts $summary "unparsed\t$kind\t$line"
    }
  }
  with_output_to_variable failing [list report_check_types -$flag -violators -format end -digits 4]
  set count [regexp -all {\(VIOLATED\)} $failing]
  puts $summary "$kind\t$worst\t$count"
  set report [open $out/$kind.rpt w]
  puts $report $text
  puts $report $failing
  close $report
}

# Paths of a report as JSON, an empty list when the timer found none
proc write_paths {file command} {
  with_output_to_variable text $command
  if {[string trim $text] eq "No paths found."} { set text "\{\"checks\": \[\]\}" }
  set json [open $file w]
  puts $json $text
  close $json
}

# Worst path of every group
foreach side {max min} {
  write_paths $out/groups_$side.json [list report_checks -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1 -format json]
  report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -fields {slew cap fanout} -digits 4 \
    > $out/groups_$side.rpt
}

# Worst paths ending in each level
# A level is either the top's own cells and output ports or the cells of its partitions. Five paths of each
# group are kept, to distinct endpoints, so the five worst of the level are among them.
foreach {level instances} $levels {
  set ends {}
  if {$instances eq ""} {
    foreach cell [get_cells *] {
      if {![get_property $cell is_hierarchical]} { lappend ends $cell }
    }
    lappend ends {*}[all_outputs]
  } else {
    foreach instance $instances { lappend ends {*}[get_cells $instance/*] }
  }
  puts $summary "level_ends\t$level\t[llength $ends]"
  foreach side {max min} {
    write_paths $out/level_${level}_$side.json [list report_checks -path_delay $side -to $ends \
      -group_path_count $level_paths -endpoint_path_count 1 -sort_by_slack -format json]
    report_checks -path_delay $side -to $ends -group_path_count $level_paths -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout} -digits 4 > $out/level_${level}_$side.rpt
  }
}

# Parasitic annotation
# Only nets with a load count, since the partitions' tied scan outputs leave dangling nets.
set annotated_regions [list top [expr {$top_spef ne ""}]]
foreach {instance spef} $partitions { lappend annotated_regions $instance [expr {$spef ne ""}] }
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set missing 0
set channel [open $out/annotation.rpt]
while {[gets $channel line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set region top
  set first [lindex [split $name /] 0]
  if {[dict exists $annotated_regions $first] && [string first / $name] > 0} { set region $first }
  if {![dict get $annotated_regions $region]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    incr missing
    puts $summary "unannotated\t$name"
    continue
  }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} { incr loads }
  }
  if {$loads} { incr missing; puts $summary "unannotated\t$name" }
}
close $channel
puts $summary "unannotated_loaded\t$missing"

# Paths across a partition boundary
# Each partition's inputs and outputs are searched apart, so every direction shows its own worst paths.
set boundary 0
foreach side {max min} {
  set json [open $out/crossing_$side.json w]
  puts $json "\{\"checks\": \["
  set first 1
  file delete $out/crossing_$side.rpt
  foreach {instance spef} $partitions {
    foreach direction {input output} {
      set pins [get_pins -quiet -filter "direction == $direction" $instance/*]
      if {$side eq "max"} { incr boundary [llength $pins] }
      if {![llength $pins]} continue
      with_output_to_variable text [list report_checks -path_delay $side -through $pins \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -format json]
      if {[regexp {"checks": \[(.*)\]\s*\}\s*$} $text -> body] && [string trim $body] ne ""} {
        if {!$first} { puts $json , }
        puts $json $body
        set first 0
      }
      report_checks -path_delay $side -through $pins -group_path_count $path_count -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 3 >> $out/crossing_$side.rpt
    }
  }
  puts $json "\]\}"
  close $json
}
puts $summary "boundary_pins\t$boundary"
close $summary

puts "SESSION DONE"
