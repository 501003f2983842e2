# ============================================================================
# setup.tcl : mbf_top design, outline and layer settings
# ============================================================================

set flow_root   [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/common/settings.tcl
source $flow_root/common/stage.tcl

# Design
set design      mbf_top
set build_dir   build/$design
if {[info exists ::env(FLOW_BUILD_DIR)]} { set build_dir $::env(FLOW_BUILD_DIR) }
set constraints constraints/$design
set netlist     $build_dir/synth.v
set partition   mbf_beam
set extra_lefs  [list build/$partition/$partition.lef]
set extra_libs  [glob -nocomplain build/$partition/${partition}_slow.lib]

# Outline
# The outline is derived from the placed partition (FLOORPLAN.txt) and is set here alone.
set margin_x    10.08
set margin_y    11.34
set core_sites  8803
set core_rows   696
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

# Fuse keep-out at the north-east corner, closed to cells and to Metal1 to Metal5
set keepout_x      [expr {$die_width * 5.0 / 6.0}]
set keepout_y      [expr {$die_height * 3.0 / 4.0}]
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Spine of eight banks, two rows of four facing a logic channel
set bank_gaps      {160.0 520.0 160.0}
set lane_channel   279.72
set spine_gap      80.64

# Partitions, north pair as drawn and south pair mirrored, by beam index
set beam_channel   29.76
set keepout_clear  15.0
set beam_slots     {north_west R0 north_east R0 south_west MX south_east MX}

# Layers
set routing_layers Metal1-TopMetal2
set clock_layers   Metal2-TopMetal2
set pin_layer_ver  Metal4
set pin_layer_hor  Metal3
set route_adjustment(TopMetal2) 0.15

# The partition holds back 65% of Metal2 and 50% of Metal3 to speed its detailed route. At those shares the
# crossbar overflowed the held-back capacity with real tracks free, and the top's detailed route takes about
# a minute, so the top holds back less.
set route_adjustment(Metal2)    0.35
set route_adjustment(Metal3)    0.25

# Slew held by electrical repair on data nets, below the kit's 2.5 ns. Long nets across the spine were
# repaired with chains of the weakest buffer at 0.5 to 0.9 ns of slew, which sign-off's wire capacitance made
# the worst paths of flat timing (runs 035 and 036).
set data_slew_limit 0.6

# Hold margin at the core clock's inputs. Flat timing measures the port budgets from the mean clock arrival
# of every register, the partitions' included, which lies earlier than the top's own, so the top's inputs
# read about 0.1 ns less hold there than in the top's own timing (run 036). A margin on every endpoint
# doubled the hold buffers and cost the outputs their setup.
set input_hold_margin 0.15

# Setup margin at the core clock's scan outputs, for repair alone. Flat timing reads the partitions' scan
# outputs to the west edge about 0.5 ns worse than the top's own timing, through the partitions' output
# paths and sign-off's wire capacitance on those long nets (run 053).
set scan_output_margin 0.7

# Timing corners from the clock tree on
set timing_corners {slow fast}

# Scan
# Chain 7 is the APB slave's; the TAP's flops stay off the chains, since the TAP holds the test setup.
set scan_chain_clocks     {clk clk clk clk clk clk clk pclk}
set scan_chain_max        600
set scan_skip_clock       {tck}
set scan_partition_chains {}

# Power grid
set rail_width       0.44
set strap_m5_width   2.2
set strap_m5_pitch   52.92
set strap_tm1_width  4.0
set strap_tm1_pitch  60.0
set strap_tm2_width  10.0
set strap_tm2_pitch  80.0
set sram_m5_width    2.2
set sram_m5_pitch    20.16
set tap_width        5.0
set tap_length       20.0

# Clearance beside TopMetal2 lines wider than 5 um (TM2.bR)
set strap_wide_limit    5.0
set strap_tm2_clearance 5.0

# Antenna diode beside the partitions' pins and loads
set antenna_diode    sg13g2_antennanp
