==========================================
044 Release 1.3, clean rebuild and checks
==========================================

``make signoff`` ran from a clean clone of commit 49eee78 beside the locked limits, with ``build/`` empty.
It rebuilt release 1.2's partition and top from their frozen sources, applied release 1.3's patch to the
routed partition, ran the sign-off command on release 1.3's partition and on the top around it, wrote
the hand-off views and ran every project check with its bad case, in 126 minutes, from 10:52 to
12:58, with other runs beside it. Release 1.3 is commit 58856e2, which records this run. It differs from 49eee78
in documents and run records, and in the one tools commit e4d4183 described below. CI (``.ci/run``) passed on a clean clone of 49eee78 in 25 minutes, at low
priority beside this run.

Verdicts
========

The steps of ``make signoff`` gave the results below.

================  ==================================================================================
Step              Result
================  ==================================================================================
signoff-beam-eco  SIGNOFF PASS: 31 passed, mutants 26 of 30 and 18 of 20, frozen passed
signoff-top-eco   SIGNOFF PASS: 32 passed, mutants 27 of 30 and 17 of 20, levels, frozen and
                  record passed
handoff           written for both levels, the partition's from its ECO database
project checks    all passed with their bad cases but eco-equiv-bad: scan shift, four-state, power,
                  IR drop, TopMetal2 spacing, flat timing, clock insertion, floorplan, the BIST
                  netlist runs, row_wrap, beam_wrap, beam_wrap with early lines, the SRAM fill runs
                  and the equivalence of the releases
================  ==================================================================================

The last lines of ``make signoff`` were::

    mbf_beam_eco: SIGNOFF PASS
    mbf_top_eco: SIGNOFF PASS
    project steps failed: eco-equiv-bad
    NOT SIGNED OFF: eco-equiv-bad

The job of ``eco-equiv-bad`` did what it is for: with the patch's term active, the equivalence tool
found the two releases different and exited with 1. The make rule then looked for the tool's verdict
written with a space, and the tool writes it with a hyphen, so the step failed on its own reading. That
rule had not been run before this run, which is how the mistake got in. Commit e4d4183 changes the
macro in tools/ to the tool's spelling. ``make eco-equiv-bad`` then ran alone in the same clone at
that commit and passed in 42 s ("equivalence of the releases rejects the patch with its term
active"). Nothing else was run again, so no single ``make signoff`` of release 1.3 has ended with the
line SIGNED OFF. Every step of it passed, both levels gave SIGNOFF PASS, and the one step that failed
passed at the release commit.

The new checks gave these lines, among them the first error of the beam_wrap run on release 1.2's
RTL, the same as in run 042::

    beam wrap: beam 1 in frame 4096, 65536 rows after its line 1 of frame 0
    check-beam-wrap PASS
    ERROR 291916899.0 ns [beam_wrap] beam 1 line 1 x 0 frame 4096: sample 2f020afe, expected 30230aa5
    beam wrap run rejects the RTL of release 1.2
    row wrap: beam 1 made 2056 2056 2056 lookups after the gap, 0 0 0 of them with an entry from before it held
    row wrap run rejects entries kept through the gap and a tag compare without row bit 9
    SRAM fill runs reject a grid write that keeps the node cache

The base and the patch
======================

The rebuilt release 1.2 partition equals run 041's byte for byte (``final.def`` MD5
72721d4b0aa2a243afa2d2c9a95f0324, ``final.v`` 5092a98333ddc1fe0a123e1ffc2490b6), and so do the top's
``final.def`` (5917c6381ae02be61bd8a6042d6620ca) and ``final.v`` (7fc61857705783fba6bea7465c1b9e41).
The patched partition's ``final.def`` equals the one of the development build of run 043
(4b0bf030d82634fb9465191f3a332357). The sign-off command's frozen check gave the figures below for
the partition.

==================  ======
Figure              Value
==================  ======
cells_added         44
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       122
==================  ======

The clock tree gained one sink, ``u_pos.head_fresh``, which the configuration lists under the frozen
exceptions. The partition's abstract is unchanged and its three timing views were written again. The
top's frozen check kept its ports, netlist, logic and clock tree.

``make eco-equiv`` proved release 1.2's routed partition equal to release 1.3's with the patch's term
tied low, with the registers free because the patch's register has no partner, and the tool's certificate
was checked. With the term active, ``make eco-equiv-bad`` found a difference, as given above.

Power and IR drop
=================

The power check's replay followed the RTL in every run::

    PASS  activity: 5 gate-level runs of build/mbf_top/final.v and build/mbf_beam_eco/final.v
    PASS  gated flops: 99.5% of 19183 flops behind sg13g2_slgcp_1, target 90%
    PASS  idle power 2.8% of full load (1.863 of 65.772 mW), limit 15%
    PASS  partial power 64.6% of full load (42.461 of 65.772 mW), limit 65%
    PASS  partial_beams23 power 56.1% of full load (36.889 of 65.772 mW), limit 65%
    PASS  bist power with SRAMs 43.7% of full load (33.218 of 76.001 mW), limit 125%
    PASS  SRAMs enabled in one cycle of the bist run: at most 4, limit 4
    PASS  SRAM enables toggling in the idle window: 0 of 24
    PASS  IR drop VDD: 0.87% at 1.25 x full load (top 0.73%, partition 0.13%), limit 2%
    PASS  IR drop VSS: 0.75% at 1.25 x full load (top 0.66%, partition 0.08%), limit 2%

Against run 041, full load rose by 0.096 mW and partial load by 0.093 mW, so partial load is 64.56% of
full load against 64.51%, with 0.44 points left. The four new registers are behind the head's clock
gate, which gives 19,183 flops against 19,179.

Timing and layout
=================

The figures below are those of the sign-off command and the project's checks in this run.

==================================  ==============  ==============
Figure                              mbf_beam_eco    mbf_top_eco
==================================  ==============  ==============
Setup, slow corner                  +0.144 ns       +0.209 ns
Hold, fast corner                   +0.117 ns       +0.109 ns
Flat setup and hold                 +0.110 ns and +0.101 ns, both
Clock insertion                     2.149 ns inside 3.670 ns
Static IR drop at 1.25 x full load  0.87% VDD and 0.75% VSS, both
==================================  ==============  ==============

The worst flat setup path runs from beam 2's ``u_pos.held_head[2]`` to its floor gate's enable, the path
that was the worst at release 1.2 (+0.113 ns). The bench check of the partition's run noted that the
twelve runs took 42 s in all, with the top's flow running beside it.

Release runs
============

Both levels were then run with ``--release`` in the same clone, into folders of their own. A release run
counts the design's own testbench alone in the mutant draws.

==============  ====================================================================================
Level           Result
==============  ====================================================================================
mbf_beam_eco    SIGNOFF FAIL: 30 passed, mutants failed (22 of 30 caught by the testbench alone,
                against 26), 10 minutes
mbf_top_eco     SIGNOFF FAIL: 31 passed, mutants failed (24 of 30 caught by the testbench alone,
                against 26), 17 minutes
==============  ====================================================================================

Not run or not checked
======================

The top's DRC ran the kit's main rules. Its extra rules ran on release 1.2's GDS in run 039, with the
partitions as black boxes, and were not run again, since the top's own layout is unchanged. The
partition's DRC ran all 862 rules on release 1.3's partition. The beam_wrap and sram_fills runs ran on
the RTL only.
