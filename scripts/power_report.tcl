# ============================================================================
# power_report.tcl : typical-corner power of one level from activity
# ============================================================================

# POWER_RUNS holds pairs of run name and activity file, and POWER_SCOPES the
# level's instance paths in those files.
set level   $::env(POWER_LEVEL)
set def     $::env(POWER_DEF)
set spef    $::env(POWER_SPEF)
set out_dir $::env(POWER_OUT)
set runs    $::env(POWER_RUNS)
set scopes  $::env(POWER_SCOPES)

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist

foreach path [list $def] {
  if {![file exists $path]} { error "missing $path" }
}

# Views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
if {$level eq "mbf_top"} {
  read_lef $::env(POWER_BEAM_LEF)
  read_liberty $::env(POWER_BEAM_LIB)
}
read_def $def

read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
# The routed database is read from DEF, so the wires are extracted here and
# read back as SPEF for the timer. A placed design has no wires to extract,
# and its figures, asked for with POWER_WIRES=placement, are estimates.
source $platform/setRC.tcl
if {[info exists ::env(POWER_WIRES)] && $::env(POWER_WIRES) eq "placement"} {
  estimate_parasitics -placement
  puts "WIRES placement"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "WIRES extracted"
}

# Power of each run and scope
# Tie cells hold constants that the simulator leaves out of its activity
# file. Their pins are counted apart, so the share of annotated pins covers
# the pins that can switch.
proc count_tie_unannotated {} {
  global out_dir tie_unannotated
  set ties [dict create]
  foreach cell [get_cells -filter "ref_name =~ sg13g2_tie*" *] { dict set ties [get_full_name $cell] 1 }
  report_activity_annotation -report_unannotated > $out_dir/unannotated.txt
  set tie_unannotated 0
  set channel [open $out_dir/unannotated.txt]
  while {[gets $channel line] >= 0} {
    set pin [string trim $line]
    set slash [string last / $pin]
    if {$slash > 0 && [dict exists $ties [string range $pin 0 [expr {$slash - 1}]]]} { incr tie_unannotated }
  }
  close $channel
  puts "TIE_UNANNOTATED $tie_unannotated"
}

puts "PINS [llength [get_pins -hierarchical *]]"
foreach {run activity} $runs {
  if {![file exists $activity]} { error "missing $activity" }
  foreach scope $scopes {
    set name [lindex [split $scope /] end]
    puts "ACTIVITY $run $name"
    read_saif -scope $scope $activity
    if {![info exists tie_unannotated]} { count_tie_unannotated }
    report_power -digits 6 > $out_dir/${level}.${run}.${name}.power.rpt
    report_power -digits 6 -instances [get_cells -filter "ref_name == $sram" *] \
      > $out_dir/${level}.${run}.${name}.sram.rpt
    report_power -digits 6 -instances [get_cells *] > $out_dir/${level}.${run}.${name}.cells.rpt
  }
}
