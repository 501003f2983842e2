=====================================================
035 Flat timing of release 1.0, worst path and cause
=====================================================

The release build of run 033 (commit a674a9e) was timed flat again, with its sign-off netlists and SPEF
read in place and this commit's constraints, which equal the release's. The flat check now names the
worst path of every group and the worst five setup and hold paths ending in each level, so the
+0.002 ns of run 033 has a name::

    make check-flat FLAT_BUILD=/var/cache/mbf-rel-build
    PASS  func   slow   setup           0.002      0
    PASS  func   fast   hold            0.092      0
    mbf_top flat: all 36 items passed

Every figure of run 033 was reproduced to the picosecond. The worst path lies inside the top, from the
pin-reset stage ``u_core_rst.g_pin.pin3`` to ``u_cfg.cfg_wdata[18]``, in ``func`` and ``bist`` at the
slow corner.

Worst paths
===========

The check's lines for the flat design are quoted below. ``bist`` gives the same lines as ``func``, and
shift mode's 40 ns period leaves its setup above +2.6 ns.

::

    level     mode   corner check    group            slack  startpoint -> endpoint
    mbf_top   func   slow   setup    clk              0.002  u_core_rst.g_pin.pin3$_DFF_P_/Q -> u_cfg.cfg_wdata[18]$_DFFE_PP_/D
    mbf_top   func   slow   setup    clk              0.083  u_beam3/u_offset.g_lane[0].dy_top[7]$_DFF_P_/Q -> scan_out[37]
    mbf_top   func   slow   setup    clk              0.083  g_bank[5].u_bank.u_sram.u_macro/A_DOUT[21] -> g_bank[5].u_engine.dout_captured[21]$_DFFE_PP_/D
    mbf_top   func   slow   setup    clk              0.085  u_core_rst.g_pin.pin3$_DFF_P_/Q -> u_cfg.cfg_wdata[1]$_DFFE_PP_/D
    mbf_top   func   slow   setup    clk              0.090  u_sched.g_lane[0].row_q[1]$_DFFE_PP_/Q -> g_bank[4].u_bank.u_sram.u_macro/A_ADDR[3]
    mbf_top   func   slow   hold     tck              0.321  u_tap.u_sync.stage1[16]$_DFF_PP0_/Q -> u_tap.u_sync.stage2[16]$_DFF_PP0_/D
    mbf_top   func   slow   hold     tck              0.321  u_tap.u_sync.stage1[10]$_DFF_PP0_/Q -> u_tap.u_sync.stage2[10]$_DFF_PP0_/D
    mbf_top   func   slow   hold     tck              0.322  u_tap.u_sync.stage1[25]$_DFF_PP0_/Q -> u_tap.u_sync.stage2[25]$_DFF_PP0_/D
    mbf_top   func   slow   hold     tck              0.323  u_tap.u_sync.stage1[3]$_DFF_PP0_/Q -> u_tap.u_sync.stage2[3]$_DFF_PP0_/D
    mbf_top   func   slow   hold     tck              0.323  u_tap.u_sync.stage1[2]$_DFF_PP0_/Q -> u_tap.u_sync.stage2[2]$_DFF_PP0_/D
    mbf_top   func   fast   hold     clk              0.092  vid_data[22] -> u_writer.slot_data[22]$_DFF_P_/D
    mbf_top   func   fast   hold     clk              0.094  vid_data[19] -> u_writer.slot_data[19]$_DFF_P_/D
    mbf_top   func   fast   hold     clk              0.095  vid_data[38] -> u_writer.slot_data[36]$_DFF_P_/D
    mbf_top   func   fast   hold     clk              0.106  vid_data[20] -> u_writer.slot_data[20]$_DFF_P_/D
    mbf_top   func   fast   hold     tck              0.107  u_tap.u_sync.stage1[16]$_DFF_PP0_/Q -> u_tap.u_sync.stage2[16]$_DFF_PP0_/D
    mbf_top   shift  slow   setup    tck              2.638  u_tap.tdo_q$_DFF_NP0_/Q -> jtag_tdo
    mbf_top   shift  slow   setup    clk             14.800  u_beam3/u_offset.g_lane[0].dy_top[7]$_DFF_P_/Q -> scan_out[37]
    mbf_beam  func   slow   setup    clk              0.347  u_beam2/u_pos.held_head[0]$_DFFE_PN0P_/Q -> u_beam2/u_pos.u_floor_gate.u_icg/GATE
    mbf_beam  func   slow   setup    clk              0.438  u_mbist.hold$_DFFE_PP_/Q -> u_beam3/u_pos.u_track_gate.u_icg/GATE
    mbf_beam  func   slow   hold     clk              0.364  u_beam0/u_pos.held[88]$_DFF_P_/Q -> u_beam0/u_pos.held[138]$_DFF_P_/SCD
    mbf_beam  func   fast   hold     clk              0.100  u_beam2/u_grid.pin_ren$_SDFF_PP0_/Q -> u_beam2/u_grid.u_sram.u_macro/A_REN

The partition's floor gate path appears four times at +0.347 ns, once for each beam, and its
``pin_ren`` hold four times at +0.100 ns. The top's sign-off, which times the top with the partitions as
their timing views, gives the worst five paths listed below (``func`` and ``bist`` alike).

======  ======  ======  =====================================================================
Check   Corner  Slack   Path
======  ======  ======  =====================================================================
setup   slow    +0.117  ``u_core_rst.g_pin.pin3`` to ``u_cfg.cfg_wdata[18]``
setup   slow    +0.127  bank 5's SRAM to ``g_bank[5].u_engine.dout_captured[21]``
setup   slow    +0.146  bank 5's SRAM to ``g_bank[5].u_engine.dout_captured[0]``
setup   slow    +0.203  ``u_core_rst.g_pin.pin3`` to ``u_cfg.cfg_wdata[12]``
setup   slow    +0.207  ``u_core_rst.g_pin.pin3`` to ``u_cfg.cfg_wdata[9]``
hold    slow    +0.323  ``u_tap.u_sync.stage1[16]`` to ``stage2[16]``, then bits 10, 25, 3 and 2
hold    fast    +0.108  ``u_tap.u_sync.stage1[10]`` to ``stage2[10]``, then bits 16, 25, 2 and 3
======  ======  ======  =====================================================================

The flat hold of +0.092 ns from ``vid_data[22]`` has no match in the top's own list, whose worst
``clk`` hold is +0.137 ns. The video ports are timed against the register nearest the mean clock
arrival, and the flat view counts the partitions' registers in that mean, so it takes another
reference pin. This was not pursued further.

The path
========

The path runs 1.5 mm through the reset tree and back before it reaches the bridge. Its stages at the slow
corner, flat, are listed below.

==========================================  ========  ========  ====================================
Stage                                       Delay     Arrival   Where (um)
==========================================  ========  ========  ====================================
launch clock, ``clkbuf_leaf_22_clk``        3.291     3.291     flop at 745, 1641
clock to Q of ``pin3``                      0.349     3.639
pin-reset tree to ``_23653_/B``, 24 cells,  3.182     6.821     east to 1355, 1338, west to 984,
19 of them repair buffers                                       1376, north to 1018, 1618
state decode and select, ``_23653_`` to     1.070     7.892     select net 172 fF, then 740 um south
``fanout6591``                                                  to 1089, 881
``_25098_`` (a22oi_1), 74 fF, slew 1.035    0.814     8.706     1094, 888
``rebuffer13564`` (buf_1), 114 fF, slew     0.873     9.579     1095, 1145
0.727
``_25099_`` (nand4_1)                       0.754     10.333    1096, 1652
``_25100_``, ``_25101_``                    0.449     10.782    1212, 1656
four hold buffers                           0.519     11.302    1249 to 1273, 1656 to 1671
required at ``cfg_wdata[18]``                         11.304    flop at 1244, 1667
==========================================  ========  ========  ====================================

``_25098_`` merges the read-back bit 18 of beams 2 and 3 (``cfg_wdata <= cfg_rdata[beam]``). It is placed
beside the south partitions' pins, and its output climbs 763 um to the NAND beside the bridge on a
weak a22oi_1 and a buf_1, which together cost 2.44 ns with the NAND.

Two views of the same layout
============================

The sign-off reported +0.117 ns on this path and the flat check +0.002 ns. Both were timed again in the
layout tool's timer, with the partitions as netlists or as their timing views and with each copy of the
standard-cell Liberty, on the same SPEF and constraints.

==========================  ===================  ========================
Partitions                  Cell Liberty         Slack pin3 to wdata[18]
==========================  ===================  ========================
netlists (flat)             PDK, revision 0.1.4  +0.0023 ns
timing views                PDK, revision 0.1.4  +0.0023 ns
netlists (flat)             flow platform 0.1.3  +0.1204 ns
timing views                flow platform 0.1.3  +0.1204 ns
views, sign-off command     flow platform 0.1.3  +0.1166 ns
==========================  ===================  ========================

The partitions' view makes no difference on this path. The whole gap is the Liberty. The flow and the
flat check read the PDK's standard-cell Liberty (revision 0.1.4), while the sign-off command reads its
flow platform's copy (revision 0.1.3). The later revision changes the tables and input capacitances of
a21oi, a22oi, nand4, nor4, o21ai and several flops. On this path the difference is spread over nearly
every stage, clock buffers included, at 0.002 to 0.010 ns each, and it was not traced to single table
entries. The 0.118 ns are shared as follows:

===========================================  ==========
Part                                         Cost
===========================================  ==========
data path, spread over its 43 stages          0.095 ns
launch clock                                 0.019 ns
capture clock net of pessimism removal       0.004 ns
setup time of the capturing flop             0.001 ns
===========================================  ==========

The last 0.004 ns between the two timers on the same Liberty sit in one stage (``fanout4693``, 0.005 ns
slower at sign-off), where the two load the test-mode mux's output differently. Derates (0.95 and 1.05
on cells and nets) and parasitics are the same in both sessions.

The partitions' pins change the loads of the top's nets by about 2 fF each. ``u_beam0/pin_rst_n`` is a
23 fF pin in the timing view, and flat a 2.2 fF buffer input behind the partition's own 23 fF of wire, so
its net totals 129.4 to 131.3 fF as a view and 131.8 to 133.7 fF flat. ``u_beam0/clk`` loads its leaf
with 97.0 to 103.7 fF as a view and 95.1 to 101.8 fF flat. None of these nets is on the path or on its
clock branches.

Why repair left it
==================

The kit's slew limit is 2.507 ns, and the constraints set none lower, so 1.035 ns and 0.727 ns are legal
and the electrical repair does not touch the two long wires. Setup repair saw room on the path. The flow
timed it at +0.938 ns on the global routes after ``grt`` and at +0.360 ns on its own extraction after
``eco``, above the eco's 0.3 ns setup margin. The sign-off extraction (1.12 times the wire capacitance at
the slow corner) takes 0.358 ns more on the same Liberty, 0.153 ns of it in the three stages of the
climb (2.224 ns in the flow, 2.377 ns at sign-off), because the path is mostly wire.

The four hold buffers (``hold21583``, ``hold22746``, ``hold23200``, ``hold23201``) first appear in the
``grt`` netlist, whose hold repair keeps no setup margin, at a time when the flow saw 0.94 ns of setup
on the path. The hold need comes from the read-back of beam 0. At the fast corner its register
``u_beam0/u_grid.cfg_rdata[18]`` is clocked at 1.095 ns and the bridge's flop at 1.430 ns, because the
bridge sits behind the ``u_cfg`` clock gate and three more buffer levels. The read-back path is four
gates long. On the ``grt`` database the hold slack is +0.303 ns with the buffers and about +0.12 ns
without them, above the 0.1 ns hold margin, so the repair must have seen a state before that stage's
own detailed placement. This was not reproduced. On the sign-off SPEF the hold is +0.499 ns with the
buffers and +0.308 ns without them. Since they sit after the merge at ``_25101_``, every path into the
flop pays their 0.519 ns at the slow corner.

Clock skew
==========

The clock of ``pin3`` arrives 0.316 ns after the bridge's at the slow corner, but 0.244 ns of that is the
derate on the 2.27 ns that both share down to ``clkbuf_8_0__f_clk``, which pessimism removal gives back.
The branches below that buffer are listed below.

====================  ===================================================  =============  ==========
Flop                  Branch below ``clkbuf_8_0__f_clk`` (um)              Late, early    Nominal
====================  ===================================================  =============  ==========
``pin3``              ``9_1__f`` 1088, 1399, ``leaf_19`` 1146, 1395,       1.018, 0.911   0.969
                      ``11_0_0`` 848, 1474, ``12_0__f`` 748, 1395,
                      ``leaf_22`` 752, 1644
``cfg_wdata[18]``     ``9_0__f`` 1098, 1629, ``leaf_18`` 1036, 1637,        n/a, 0.946     0.996
                      ``u_cfg.u_gate``, ``0__01074_``, ``2_2__f``,
                      ``leaf_17``
====================  ===================================================  =============  ==========

The nominal delays are the late and early ones with the derate taken out. The two branches are
balanced to 0.027 ns, the bridge's being the later. The synchronizer's four flops (``pin1``, ``pin2``,
``pin3``, ``stage1``) sit together at x 731 to 745, y 1633 to 1644, on two leaves of two sinks each
(``leaf_21`` and ``leaf_22``). These hang three levels below ``clkbuf_leaf_19_clk``, on a branch that
runs west at y 1395 to 1474 and climbs 250 um back north to them. What the skew costs the path is the derate on those 1 ns branches, 0.072 ns net.

Recommendations
===============

The fixes are listed below at their cause, with the gain estimated on this path from the stage delays
above.

===  ====================================================  ==========================================
No.  Fix                                                   Gain on pin3 to ``cfg_wdata[18]``
===  ====================================================  ==========================================
1    Replicate the last pin-reset stage per region, each   About 2.7 ns, the reset tree's 3.18 ns
     copy a keep register (with its test-mode mux)         against some 0.45 ns from a copy and one
     placed beside its loads, one of them beside           buffer. A copy clocked from ``leaf_18``
     ``u_cfg``                                             would also share about 0.6 ns more clock
                                                           path (some 0.03 ns of derate)
2    Repair the top's data nets to a slew of about         About 1.5 ns, the 2.44 ns of the climb
     0.6 ns, so that the read-back merge of the south      against some 0.9 ns with a buf_4 at the
     beams drives its 763 um with a strong buffer          a22oi and a correctly sized NAND
3    Keep a setup margin in the hold repair of ``grt``     0.52 ns at the slow corner, with 0.31 ns of
     as ``eco`` does, and let it delay the short           hold left at the fast corner on the
     read-back input (before ``_25101_``) instead of       sign-off SPEF
     the flop's D
4    Raise the eco's setup margin for wire-dominated       Repair then sees this path (0.36 ns in the
     paths, or time the eco on the sign-off's wire         flow against 0.002 ns at sign-off)
     capacitance
5    Check that the synchronizer's flops share their       0.07 ns of derate at most
     leaf with the flops they feed, or keep the tree's
     detour below ``leaf_19`` out of their branch
===  ====================================================  ==========================================

Fix 1 alone lifts this path to about +2.7 ns, but the flat setup then rests on its neighbours:
``scan_out[37]`` from beam 3 (+0.083 ns), bank 5's BIST capture register (+0.083 ns), ``cfg_wdata[1]``
from the same reset stage (+0.085 ns, which fix 1 also lifts) and bank 4's ``A_ADDR[3]`` (+0.090 ns). The
flat margin therefore rises to about +0.08 ns unless those are repaired too.

The sign-off's timing rests on revision 0.1.3 of the cells and the flow's on 0.1.4, so the sign-off's
margins on paths through a22oi, nand4 and the resettable flops are about 0.1 ns kinder than the flow's.
Until both read one revision, the flat check's figure is the one to hold.

The check
=========

``scripts/flat_timing.tcl`` writes, for every mode and corner, the worst path of every group of both
sides (``groups_max``, ``groups_min``, as JSON and as full reports) and the worst five paths of each
group ending in each level (``level_LEVEL_max``, ``level_LEVEL_min``). A level is the top's own cells
with its output ports, or the cells of its partitions. The group tables of the check summary are now
parsed line by line, and a line that does not read as a group and its slack is written out as
unparsed.

``scripts/check_flat_timing.py`` prints the worst path of each group with its check, group, slack and
ends, and the worst five setup and hold paths of each level, mode and corner, ahead of the crossings. It
fails on any negative slack as before. It also fails when a report is missing or cannot be read, when
a summary line cannot be parsed, and, as a ``groups`` item, when a group of the check summary has no
worst path of the same slack. ``scripts/timing.mk`` takes ``FLAT_BUILD`` to time another build's
sign-off layouts in place, for ``check-flat`` and ``check-flat-bad``.

The bad case still fails as before, with the same figures as run 033 and two new passing ``groups``
items::

    make check-flat-bad FLAT_BUILD=/var/cache/mbf-rel-build
    FAIL  func   slow   setup          -2.734    487
    FAIL  func   slow   hold           -2.030    866
    FAIL  func   fast   hold           -0.661    849
    flat timing rejects the weakened clock tree

Five damaged reports were replayed through the check from the release sessions by a stand-in timer,
and each failed it::

    FAIL  check could not run: missing report .../func_slow/groups_min.json
    FAIL  check could not run: .../func_slow: a line of the setup report cannot be parsed: clk    slack unknown
    FAIL  check could not run: cannot parse .../func_slow/level_mbf_top_max.json
    FAIL  func   slow   groups              -      1
    FAIL  check could not run: .../func_slow: line 18 of summary.tsv cannot be parsed: setup 0.1

The stand-in timer is not kept, so these five are not a target.

Not run
=======

No layout, extraction or sign-off run was made. The fixes above are estimates from the stage delays of
this layout and were not tried. The hold buffers' origin on an earlier state of ``grt`` was not
reproduced, and the video ports' different hold figure in the flat view was not followed up.
``make check-flat`` without ``FLAT_BUILD`` was not run, since this worktree holds no layouts.
