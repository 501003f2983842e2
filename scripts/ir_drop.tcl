# ============================================================================
# ir_drop.tcl : static IR drop of one level at full load
# ============================================================================

# IR_SOURCES names a folder of feed files (NET.vsrc) or is empty, so the
# level is fed at its supply pins. IR_SPEF may be placement, for wires
# estimated on a placed design. IR_POWERS holds pairs of instance and watts
# that replace the timer's power of those instances.
set level   $::env(IR_LEVEL)
set def     $::env(IR_DEF)
set spef    $::env(IR_SPEF)
set saif    $::env(IR_SAIF)
set scope   $::env(IR_SCOPE)
set out_dir $::env(IR_OUT)
set sources $::env(IR_SOURCES)
set powers  $::env(IR_POWERS)

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist
set supply   1.2

foreach path [list $def $saif] {
  if {![file exists $path]} { error "missing $path" }
}

# Views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
if {$level eq "mbf_top"} {
  read_lef $::env(IR_BEAM_LEF)
  read_liberty $::env(IR_BEAM_LIB)
}
read_def $def
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$spef eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# Full-load activity
read_saif -scope $scope $saif
foreach {instance watts} $powers {
  set_pdnsim_inst_power -inst $instance -power $watts
}
report_power -digits 6 > $out_dir/${level}.ir_power.rpt

# Drop of each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  puts "RAIL $net"
  if {$sources ne ""} {
    analyze_power_grid -net $net -vsrc $sources/$net.vsrc \
      -voltage_file $out_dir/${level}.$net.voltage.csv -error_file $out_dir/${level}.$net.error.rpt
  } else {
    analyze_power_grid -net $net \
      -voltage_file $out_dir/${level}.$net.voltage.csv -error_file $out_dir/${level}.$net.error.rpt
  }
}
