======================================================
036 Outlines at 53% and the flat margin at its cause
======================================================

Both outlines were derived again for 53% starting utilization of the synthesis at release 1.0, and the
flat design's smallest margin (+0.002 ns, run 035) was closed at its cause. The runs below were made on
commit 2ffe3d1 with the flow's stage runs of four threads, the sign-off command's timing, layout and deck
groups on each level, and the flat check.

Outlines
========

The partition synthesizes to 24,587 cells and 540,109 um2 with its SRAM (540,229 um2 by the cells' LEF
sizes), which was 56.0% of the core of release 1.0. The specification's die-area goals now allow the
outlines that 53% gives, and both were sized again on the site grid. The top's height is the stack of two
partitions, the spine and the two strips, as before.

===========================  ======================  ======================
Quantity                     Release 1.0             This run
===========================  ======================  ======================
Partition die                1229.76 x 820.26 um     1262.88 x 842.94 um
Partition core               2520 sites x 211 rows   2589 sites x 217 rows
Synthesized area over core   56.0%                   53.0%
With scan flops and ties     0.617                   0.584
Top die                      4076.16 x 2547.72 um    4149.12 x 2593.08 um
Top die area                 10,384,914 um2          10,759,000 um2
===========================  ======================  ======================

The floorplan check now holds the synthesized area to 52% to 54% of the core, by the measure of the
derivation, and fails the release 1.0 outline as its bad case::

    FAIL  synthesized utilization          0.560 (0.52 to 0.54), 540229 um2 over a core of 964753 um2

The partition's pin spans are now shares of the die width, so that they follow the outline.

Pin reset
=========

Run 035 traced the +0.002 ns to the pin reset's last stage, a single flop whose output crossed the die
through 3.18 ns of repair buffers before it reached the configuration bridge. That stage now has eleven
copies in ``rst_sync``, one for each region of its loads, so each copy drives its own neighbourhood. The
reset sequence keeps every cycle (specification section 3.2), and the twelve bench runs passed on the
change. This RTL change has run 035 as its reason.

Flow
====

On the new outline the first flat timing failed at -0.059 ns, and the top's own sign-off read +0.033 ns.
The failing paths were the writer's data to the end banks and the scheduler's addresses to bank 4::

    mbf_top   func   slow   setup    clk             -0.059  u_writer.read_slot$_DFFE_PP_/Q -> g_bank[7].u_bank.u_sram.u_macro/A_DIN[56]
    mbf_top   func   slow   setup    clk             -0.022  u_sched.g_lane[2].row_q[2]$_DFFE_PP_/Q -> g_bank[4].u_bank.u_sram.u_macro/A_ADDR[0]

The writer's path crossed the spine on seven ``load_slew`` buffers of the weakest size, at 0.5 to 0.93 ns
of slew each, which is legal against the kit's 2.5 ns limit but made the path mostly wire, and sign-off's
1.12 times the wire capacitance put 0.38 ns on it that the flow's own extraction did not see. A setup
margin of 0.5 ns in the eco alone made it worse (-0.110 ns), since repair kept the chain. The fixes that
followed were these:

- The top's electrical repair holds data nets to 0.6 ns of slew (``data_slew_limit``), so long nets get
  buffers that can drive them.
- The eco repairs setup to 0.5 ns and global routing to 0.3 ns, and hold repair at both keeps that margin.
  Hold buffers on a path that had room at global routing were part of run 035's path.
- Flat timing measures the port budgets from the mean clock arrival of every register, the partitions'
  included, which lies earlier than the top's own. The top's inputs on ``clk`` then read about 0.1 ns
  less hold flat (-0.000 ns at ``pos0_data[1]``) than in the top's own timing. Their repair now takes
  0.15 ns of hold margin. A margin of 0.2 ns on every endpoint was tried first: it took the hold buffers
  from 5,638 to 12,492 and the flat setup to -0.251 ns at ``scan_out[20]``, so it was dropped.
- The partition's eco repairs setup to 0.3 ns, since its floor gate enable read +0.006 ns in the flow's
  own report on the new outline.

Results
=======

The figures before and after are listed below (slow corner for setup, fast for hold, ``func`` and
``bist`` alike).

=========================  ============  ============  ============
Figure                     Run 033       First try     This run
=========================  ============  ============  ============
Flat setup                 +0.002 ns     -0.059 ns     +0.113 ns
Flat hold                  +0.092 ns     +0.139 ns     +0.101 ns
Top setup, sign-off        +0.117 ns     +0.033 ns     +0.209 ns
Top hold, sign-off         +0.108 ns     +0.108 ns     +0.109 ns
Partition setup, sign-off  +0.503 ns     +0.140 ns     +0.148 ns
Partition hold, sign-off   +0.108 ns     +0.117 ns     +0.117 ns
Top hold buffers           -             5,638         6,459
=========================  ============  ============  ============

The flat check's worst five paths of each level in ``func`` are quoted below.

::

    mbf_top   func   slow   setup    clk              0.166  g_bank[3].u_bank.u_sram.u_macro/A_DOUT[53] -> g_bank[3].u_engine.dout_captured[53]$_DFFE_PP_/D
    mbf_top   func   slow   setup    clk              0.195  u_beam3/u_fetch.g_source[2].word_held[6]$_DFF_P_/Q -> scan_out[37]
    mbf_top   func   slow   setup    clk              0.231  g_bank[3].u_bank.u_sram.u_macro/A_DOUT[53] -> g_bank[3].u_bank.out_data[51]$_DFF_PP0_/D
    mbf_top   func   slow   setup    clk              0.289  g_bank[4].u_bank.u_sram.u_macro/A_DOUT[22] -> g_bank[4].u_bank.out_data[22]$_DFF_PP0_/D
    mbf_top   func   slow   setup    clk              0.291  u_beam3/u_grid.slot[215]$_DFFE_PP_/Q -> scan_out[34]
    mbf_top   func   fast   hold     clk              0.107  scan_in[2] -> g_bank[5].u_engine.dout_captured[54]$_DFFE_PP_/SCD
    mbf_top   func   fast   hold     tck              0.108  u_tap.u_sync.stage1[6]$_DFF_PP0_/Q -> u_tap.u_sync.stage2[6]$_DFF_PP0_/D
    mbf_top   func   fast   hold     tck              0.109  u_tap.u_sync.stage1[17]$_DFF_PP0_/Q -> u_tap.u_sync.stage2[17]$_DFF_PP0_/D
    mbf_top   func   fast   hold     tck              0.109  u_tap.u_sync.stage1[22]$_DFF_PP0_/Q -> u_tap.u_sync.stage2[22]$_DFF_PP0_/D
    mbf_top   func   fast   hold     clk              0.109  g_bank[7].u_bank.out_data[21]$_DFF_PP0_/Q -> u_xbar.g_lane[6].data_q[14]$_DFF_PP0_/SCD
    mbf_beam  func   slow   setup    clk              0.113  u_beam2/u_pos.held_head[2]$_DFFE_PN0P_/Q -> u_beam2/u_pos.u_floor_gate.u_icg/GATE
    mbf_beam  func   slow   setup    clk              0.113  u_beam3/u_pos.held_head[2]$_DFFE_PN0P_/Q -> u_beam3/u_pos.u_floor_gate.u_icg/GATE
    mbf_beam  func   slow   setup    clk              0.114  u_beam1/u_pos.held_head[2]$_DFFE_PN0P_/Q -> u_beam1/u_pos.u_floor_gate.u_icg/GATE
    mbf_beam  func   slow   setup    clk              0.114  u_beam0/u_pos.held_head[2]$_DFFE_PN0P_/Q -> u_beam0/u_pos.u_floor_gate.u_icg/GATE
    mbf_beam  func   slow   setup    clk              0.128  u_beam1/u_pos.head_pos_x[6]$_DFF_P_/Q -> u_beam1/u_offset.g_lane[2].dx_bottom[16]$_DFF_P_/D
    mbf_beam  func   fast   hold     clk              0.101  u_beam1/u_fifo.g_colour[1].colour_queue[14]$_DFFE_PP_/Q -> u_beam1/g_emitter[0].u_stage.pix_upper_b[9]$_DFF_P_/SCD
    mbf_beam  func   fast   hold     clk              0.104  u_beam1/u_grid.pin_addr[6]$_SDFF_PP0_/Q -> u_beam1/u_grid.u_sram.u_macro/A_ADDR[6]

The smallest flat setup margin is now the partition's floor gate enable, about 40 gates deep, at +0.113
ns in each of the four partitions. The partition's own sign-off reads it at +0.384 ns, since the sign-off
command reads an older revision of the kit's cell Liberty than the flow and the flat check (run 035).
Every other group of the sign-off command's timing, layout and deck checks passed on both levels, the top's
DRC, LVS and static IR drop included, and the TopMetal2 spacing check found no violation. Power, the
function checks and the release run follow in run 037.
