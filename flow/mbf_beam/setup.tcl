# ============================================================================
# setup.tcl : mbf_beam design, outline and layer settings
# ============================================================================

set flow_root   [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/common/settings.tcl
source $flow_root/common/stage.tcl

# Design
set design      mbf_beam
set build_dir   build/$design
if {[info exists ::env(FLOW_BUILD_DIR)]} { set build_dir $::env(FLOW_BUILD_DIR) }
set constraints constraints/$design
set netlist     $build_dir/synth.v
set extra_lefs  {}
set extra_libs  {}

# Outline
set margin_x    4.80
set margin_y    3.78
set core_sites  2711
set core_rows   229
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

# Layers
set routing_layers Metal1-TopMetal1
set clock_layers   Metal2-TopMetal1
set pin_layer_ver  Metal4
set pin_layer_hor  Metal3

# Grid SRAM, flush with the north-west corner of the core
set sram_orient R0
set sram_x      $margin_x
set sram_y      [expr {$margin_y + $core_height - 191.34}]

# Timing corners from the clock tree on
set timing_corners {slow fast}

# Scan
set scan_chain_clocks     {clk clk clk clk clk clk clk clk}
set scan_chain_max        600
set scan_skip_clock       {}
set scan_partition_chains {}

# Power grid
set rail_width       0.44
set strap_m5_width   2.2
set strap_m5_pitch   52.92
set strap_tm1_width  4.0
set strap_tm1_pitch  60.0
set sram_m5_width    2.2
set sram_m5_pitch    20.16
