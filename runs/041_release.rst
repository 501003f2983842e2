==========================================
041 Release 1.2, clean rebuild and checks
==========================================

``make signoff`` ran from a clean clone of commit 060c5c8 beside the locked limits, with ``build/`` empty.
It rebuilt both levels from the RTL to GDS, ran the sign-off command on each, wrote the hand-off views and
ran every project check with its bad case, in 103 minutes, from 03:53 to 05:36. Release 1.2 is
commit 5b4ae1a, which records this run and differs from 060c5c8 only in documents, run records and the emptied pending list.

Verdicts
========

The steps of ``make signoff`` gave the results below.

================  ==================================================================================
Step              Result
================  ==================================================================================
signoff-beam      SIGNOFF PASS: 30 passed, mutants 26 of 30 and 18 of 20
signoff-top       SIGNOFF PASS: 31 passed, mutants 27 of 30 and 17 of 20, levels and record passed
handoff           written for both levels
project checks    all passed with their bad cases: scan shift, four-state, power, IR drop,
                  TopMetal2 spacing, flat timing, clock insertion, floorplan, the BIST netlist
                  runs and the row_wrap run
================  ==================================================================================

The last lines of ``make signoff`` were::

    mbf_beam: SIGNOFF PASS
    mbf_top: SIGNOFF PASS
    SIGNED OFF: both levels give SIGNOFF PASS and every project check passed

What changed since release 1.1
==============================

The RTL, the flow, the constraints and the sign-off configurations are those of release 1.1, file for
file. The synthesized and routed netlists and the DEFs of both levels equal those of run 037 byte for
byte (MD5), so the team's equivalence tool had nothing to compare between the two releases and was not
run between them. The sign-off command's equiv check proved each netlist of this run equal to the RTL
(6 of 6 items at both levels). The GDS files differ from run 037's only in their BGNLIB and BGNSTR
records, which hold the time of writing (1 and 228 records in the partition, 1 and 359 in the top). The
testbench gained the row_wrap entry, the second testbench its SRAM start words, its four-state gate
probe and the row_wrap run, and the power replay its SRAM start words and its start step (runs 038 and
040).

Power and IR drop
=================

The power check's replay followed the RTL in every run, from the last reset to the end of the window::

    gate workload        ... 335293 changes at the ports as in the RTL from 1340000 ps
    PASS  activity: 5 gate-level runs of build/mbf_top/final.v and build/mbf_beam/final.v
    PASS  gated flops: 99.5% of 19179 flops behind sg13g2_slgcp_1, target 90%
    PASS  idle power 2.8% of full load (1.862 of 65.676 mW), limit 15%
    PASS  partial power 64.5% of full load (42.368 of 65.676 mW), limit 65%
    PASS  partial_beams23 power 56.1% of full load (36.837 of 65.676 mW), limit 65%
    PASS  bist power with SRAMs 43.8% of full load (33.209 of 75.903 mW), limit 125%
    PASS  SRAMs enabled in one cycle of the bist run: at most 4, limit 4
    PASS  SRAM enables toggling in the idle window: 0 of 24
    PASS  IR drop VDD: 0.87% at 1.25 x full load (top 0.73%, partition 0.13%), limit 2%
    PASS  IR drop VSS: 0.75% at 1.25 x full load (top 0.66%, partition 0.08%), limit 2%

BIST on the netlists
====================

The BIST and planted-fault runs of the second testbench passed on the final netlists::

    PASS  bist_fault_1 5 SRAM faults planted, 32 s
    PASS  bist_fault_2 3 SRAM faults planted, 32 s
    PASS  bist_1       no SRAM faults planted, 56 s

The bad cases were rejected for their planted reasons, among them the new ones of runs 038 and 040::

    FAIL  bist_fault_1 ERROR 306039.0 ns [bist_fault] BIST fail bits aa4, expected a24, 38 s
    BIST netlist check rejects the wrong fail mask
    FAIL  bist_fault_1 ERROR 93.0 ns [bist_fault] mbf_inside_tb.bench.dut.u_beam0.u_fetch.u_delay_en_gate.u_icg passed a clock edge with its enable low and scan off (first of this kind), 61 s
    BIST netlist check rejects the gate held open
    FAIL  activity: gate-level run idle differs from the RTL at the ports, change 8, RTL 1953623 ps vid_ready 0, netlists 1953623 ps vid_ready 1
    FAIL  activity: RTL run workload from random start 1 differs from its run from zeros at the ports, change 9, RTL 1962319 ps vid_ready 1, random start 1971015 ps vid_ready 1
    power, IR-drop, gating, TM2 and activity checks reject their bad cases
    ERROR 2695748.0 ns [row_wrap] beam 1 line 1 x 2 frame 32: sample 2a41e2c3, expected 307a9dc2
    row wrap run rejects the staging tag compare without row bit 9

The row_wrap run itself passed in 45.7 s::

    row wrap: beam 1 in frame 32, 12 stage buffers probed, 30 lookups met an entry of a row 512 x k away (6 9 15 in beam 1)
    BENCH PASS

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
Static IR drop at 1.25 x full load  0.87% VDD and 0.75% VSS, both
Die                                 1262.88 x       4149.12 x
                                    842.94 um       2593.08 um
==================================  ==============  ==============

The twelve testbench runs took 42.6 s by their own clocks and 38.3 s of CPU, with other checks of the
top's sign-off running beside them. The bench check passed and gave no note of its 40 s.

Release runs
============

Both levels were then run with ``--release`` in the same clone, on the same build, after the run's own
reports had been copied aside. A release run counts the design's own testbench alone in the mutant draws.

==========  ====================================================================================
Level       Result
==========  ====================================================================================
mbf_beam    SIGNOFF FAIL: 29 passed, mutants failed (22 of 30 caught by the testbench alone,
            against 26, and 17 of 20), 9 minutes
mbf_top     SIGNOFF FAIL: 29 passed, mutants failed (24 of 30 caught by the testbench alone,
            against 26, and 17 of 20), levels failed (the partition's release run failed),
            15 minutes
==========  ====================================================================================

These equal the release runs of release 1.1. The mutants that the testbench alone misses are listed with
their reasons in section 13.1 of the specification.

What was not run
================

The top's DRC in this run ran the kit's main rules only. The extra rules ran once on the same layout in
run 039. The GDS carries no fill, and density was not checked. The row_wrap run covers 512 rows, not the
65,536 of the count's wrap, and a beam kept off across that wrap is an open weakness (run 040).
