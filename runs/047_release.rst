==========================================
047 Release 1.4, clean rebuild and checks
==========================================

``make signoff`` ran from a clean clone of commit 8f6996e beside the locked limits, with ``build/`` empty.
It rebuilt release 1.2's partition and top from their frozen sources, applied release 1.3's patch and
then release 1.4's to the routed partition, ran the sign-off command on release 1.4's partition and on
the top around it, wrote the hand-off views and ran every project check with its bad case, in
127 minutes (7,632 s), from 16:57 to 19:04. Until about 17:40 it ran beside CI and until about
18:05 beside the two ``--release`` runs below, at a load of up to 36 on 15 cores. Release 1.4 is commit 9509d37, which
records this run, and it differs from 8f6996e only in documents and run records. CI (``.ci/run``) passed on
a clean clone of 8f6996e in about 42 minutes, at low priority beside this run.

Verdicts
========

The steps of ``make signoff`` gave the results below.

==================  ================================================================================
Step                Result
==================  ================================================================================
signoff-beam-eco14  SIGNOFF PASS: 31 passed, mutants 26 of 30 and 18 of 20, frozen and record passed
signoff-top-eco14   SIGNOFF PASS: 32 passed, mutants 27 of 30 and 17 of 20, levels, frozen and
                    record passed
handoff             written for both levels, the partition's from its second ECO's database
project checks      all passed with their bad cases: scan shift, four-state, power, IR drop, TopMetal2
                    spacing, flat timing, clock insertion, floorplan, the BIST netlist runs, row_wrap,
                    beam_wrap (plain, early lines and its four feeds), the SRAM fill runs, the reset
                    runs from 24 seeds and the equivalence of releases 1.2 and 1.3 and of 1.3 and 1.4
==================  ================================================================================

The last lines of ``make signoff`` were::

    mbf_beam_eco14: SIGNOFF PASS
    mbf_top_eco14: SIGNOFF PASS
    SIGNED OFF: both levels give SIGNOFF PASS and every project check passed

Every make rule that release 1.4 adds or changes had run once alone before this run (runs 045 and
046): check-reset-seeds and its bad case, check-beam-feeds and its bad case, eco14-equiv and its bad
case, and the row_wrap, beam_wrap and SRAM fill checks, which now read the release's own sources.

The new checks gave these lines::

    96 of 96 reset runs passed
    the settings and grid read rules reject the planted gate and cache faults
    PASS  mark
    PASS  red
    PASS  short
    PASS  sparse
    ERROR 292842858.0 ns [beam_wrap] beam 1 line 1 x 4 frame 4096: sample 191e62bd, expected 191e62a6
    ERROR 291965310.0 ns [beam_wrap] beam 1 line 5 x 1000 frame 4096: sample 32936599, expected 2a04f596
    the sparse and mark feeds reject the RTL of release 1.3
    equivalence of releases 1.3 and 1.4 rejects the patch with its term active

With release 1.4's testbench, the plain beam_wrap run on release 1.2's RTL (``check-beam-wrap-bad``)
gives its first wrong sample at x = 4 (291,916,960 ns, 232230d4 for 191e62a6) instead of run 042's x = 0,
still in beam 1's line 1 of frame 4096 as the check requires. That run was not traced further.

Figures
=======

The figures below are those of this run.

====================================  ==================================================
Figure                                Run 047
====================================  ==================================================
Partition setup and hold, sign-off    +0.137 ns, +0.117 ns
Top setup and hold, sign-off          +0.209 ns, +0.109 ns
Flat timing, setup and hold           +0.108 ns (slow), +0.101 ns (fast)
Clock insertion                       3.670 ns (top flops), 2.154 ns inside the partition
Full load, standard cells             65.825 mW
Partial load, beams 2 and 3 off       64.6% (42.498 mW), 56.1% (36.917 mW)
Idle, BIST with the SRAMs             2.8%, 43.7%
Gated flops, idle SRAM enables        99.5% of 19,183, 0 of 24
Static IR drop at 1.25 x full load    0.87% VDD, 0.75% VSS
Coverage, design's testbench alone    98.7% lines, 95.5% branches (top run)
Testbench runs, by their clocks       42.6 s in the partition's run, 47.9 s in the top's
====================================  ==================================================

Flat setup is +0.108 ns against +0.110 ns in run 044. The worst path is now the row floor's register
into the floor gate's enable (``u_pos.held_head[2]`` to ``u_pos.u_floor_gate``): the gate's logic is as
it was, and the three buffers of the floor bits that release 1.4 hangs on the floor register's outputs
add load there. The testbench runs ran beside CI and two other sign-off runs, so their times are above
the 40 s that the sign-off command asks for. The bench checks passed.

The sign-off command's frozen check gave the figures below for the partition, against release 1.3's
partition. The top's frozen check kept its ports, netlist, logic and clock tree.

==================  ======
Figure              Value
==================  ======
cells_added         123
cells_removed       1
cells_resized       0
cells_moved         0
nets_rerouted       277
==================  ======

The rebuilt release 1.3 partition's ``final.def`` equals run 044's (MD5 4b0bf030d82634fb9465191f3a332357),
the top's ``final.def`` and ``final.v`` equal release 1.2's (5917c6381ae02be61bd8a6042d6620ca,
7fc61857705783fba6bea7465c1b9e41), and release 1.4's partition ``final.def`` equals the one of the
development build of run 046 (2a700d7b0de2627bf9e1b1c6319e5943). In that build the partition's LEF
equals release 1.3's byte for byte.

Release bars
============

Both levels were run with ``--release`` on a build of the same commit, with their own output folders.
Both failed only the mutants check, whose draw over all modules counts the design's own testbench alone:
24 of 30 at the top and 22 of 30 in the partition, against 26, with 17 of 20 in control at both. These
are the counts of release 1.3's release runs.
