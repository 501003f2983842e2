==========================================
037 Release 1.1, clean rebuild and checks
==========================================

``make signoff`` ran from a clean clone of commit c702174 beside the locked limits, with ``build/``
empty. It rebuilt both levels from the RTL to GDS, ran the sign-off command on each, wrote the hand-off
views and ran every project check with its bad case, in 81 minutes. The layouts equal those of
run 036 to the figure. Release 1.1 is the commit that records this run, which differs from c702174 only in documents, run
records and ``signoff/pending``.

Verdicts
========

The steps of ``make signoff`` gave the results below.

================  ==================================================================================
Step              Result
================  ==================================================================================
signoff-beam      SIGNOFF PASS: 30 passed, mutants 26 of 30 and 18 of 20
signoff-top       SIGNOFF PASS: 31 passed, mutants 27 of 30 and 17 of 20, levels and record passed
handoff           written for both levels
project checks    passed: scan shift, four-state, TopMetal2 spacing, flat timing, clock insertion and
                  floorplan, and the bad cases of scan, four-state, flat timing, insertion and
                  floorplan; failed: power, IR drop, the power check's bad case, the BIST netlist
                  runs and their bad case, see below
================  ==================================================================================

The last lines of ``make signoff`` were::

    mbf_beam: SIGNOFF PASS
    mbf_top: SIGNOFF PASS
    project steps failed: check-power check-ir check-bist-netlist check-power-bad check-bist-netlist-bad
    NOT SIGNED OFF: check-power check-ir check-bist-netlist check-power-bad check-bist-netlist-bad

Release runs
============

Both levels were then run with ``--release`` on the build of commit c702174 in the working checkout,
whose layouts are the same. A release run counts the design's own testbench alone in the mutant draws.

==========  ====================================================================================
Level       Result
==========  ====================================================================================
mbf_beam    SIGNOFF FAIL: 29 passed, mutants failed (22 of 30 caught by the testbench alone,
            against 26, and 17 of 20)
mbf_top     SIGNOFF FAIL: 29 passed, mutants failed (24 of 30 caught by the testbench alone,
            against 26), levels failed (the partition's release run failed)
==========  ====================================================================================

The mutants that the testbench alone misses are listed with their reasons in section 13.1 of the
specification.

Power
=====

The power check's gate-level replay failed on the workload run, its first, and the IR-drop check and the
power check's bad case, which take the same activity, failed with it::

    gate workload        window 130497 to 421292 ns, 394 s, ports differ, build/power/workload.saif
    FAIL  activity: gate-level run workload differs from the RTL at the ports, change 9, RTL 1962319 ps vid_ready 1, netlists 1971015 ps vid_ready 1

The replay compares every change at the top's ports of the netlists' run with the RTL's, from the last
change of a reset. The testbench now starts its video during the grid load, so the writer fills the
line buffer and first waits for a release while the grids load and before any position arrives, and that
stretch lies inside the compared time for the first time. There ``vid_ready`` falls at 1,953,623 ps in
both runs and rises again one cycle later in the netlists. Both runs pass the testbench, and the sign-off
command's gate-level check passed every run on both netlists from random starts, so only the timing of
ready differs. The cause was not found in this run. It points to state that the writer's release reads
before the partitions have taken a position and that the netlists start at other values.

The netlists of this run equal those of run 036, whose power check passed with the testbench of commit
9f021c3 (windows 35.6 us later, of the same lengths)::

    PASS  idle power 2.8% of full load (1.862 of 65.680 mW), limit 15%
    PASS  partial power 64.5% of full load (42.371 of 65.680 mW), limit 65%
    PASS  partial_beams23 power 56.1% of full load (36.841 of 65.680 mW), limit 65%
    PASS  bist power with SRAMs 43.7% of full load (33.208 of 75.910 mW), limit 125%
    PASS  SRAMs enabled in one cycle of the bist run: at most 4, limit 4
    PASS  SRAM enables toggling in the idle window: 0 of 24
    PASS  IR drop VDD: 0.87% at 1.25 x full load (top 0.73%, partition 0.13%), limit 2%
    PASS  IR drop VSS: 0.75% at 1.25 x full load (top 0.66%, partition 0.08%), limit 2%

The three checks stand in ``signoff/pending`` with these figures.

BIST on the netlists
====================

The BIST and planted-fault runs of the second testbench on the final netlists failed in all three runs::

    FAIL  bist_fault_1 ERROR 1936.0 ns [bist_fault] mbf_inside_tb.bench.dut.u_beam0.u_fetch.u_delay_en_gate.u_icg passed a clock edge with its enable low and scan off (first of this kind), 2 s
    FAIL  bist_1       ERROR 25615.0 ns [bist] mbf_inside_tb.bench.dut.u_beam0.u_fetch.u_delay_en_gate.u_icg passed a clock edge with its enable low and scan off (first of this kind), 2 s

Its bad case, a fail mask that leaves out one fault, fails for the same reason instead of for the mask, so
it is not seen to be caught. The same check on the same netlists passed all three runs with the testbenches
of commit 9f021c3 (bist_fault runs 27 s each, bist run 80 s), so the new start-up order of the shortened
testbench exposes the pulse. Whether it is a race of the netlist simulation at reset or a real pulse of
the gate was not found in this run. All four failed checks stand in ``signoff/pending``.

Timing and layout
=================

The figures below are those of the sign-off command and the project's checks in this run.

==================================  ==============  ==============
Figure                              mbf_beam        mbf_top
==================================  ==============  ==============
Setup, slow corner                  +0.148 ns       +0.209 ns
Hold, fast corner                   +0.117 ns       +0.109 ns
Flat setup and hold                 +0.113 ns and +0.101 ns, both
Clock insertion                     2.146 ns inside 3.670 ns
Static IR drop at 1.25 x full load  not measured in this run
Die                                 1262.88 x       4149.12 x
                                    842.94 um       2593.08 um
==================================  ==============  ==============

What was not run
================

The top's DRC ran the kit's main rules only, as the sign-off command does for a design of over 10,000
cells. The GDS carries no fill, and density was not checked.
