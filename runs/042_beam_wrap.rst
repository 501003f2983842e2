=====================================
042 Stale staged words at the row wrap
=====================================

Finding D5 of release 1.2 says that a beam switched off keeps its staging
entries, because only a lookup releases them and a line with every emitter off
never reaches the lookup. This run shows the failure at the real 16-bit wrap of
the global row count, on release 1.2's RTL, and it is the reason for the RTL
change after the freeze that release 1.3 makes (run 043).

The run
=======

The beam_wrap run of the main testbench uses grid w and frames of 16 lines.
Beam 1 takes x = 0 to 7 of its line 1 in frame 0 and stops that line early,
so its entries hold words of global rows 1 and 2. Every beam then has every
emitter off for 4,096 frames, which is 65,536 rows. The positions of those
lines come every two cycles in steps of 4 samples, and the video runs at full
rate with a new image in every frame. For frame 4096 every beam is switched on
and sweep 0 runs in the stated order. Line 1 of frame 4096 is global row
65,537, which is row 1 again in 16 bits. Every sample is checked against the
reference model, as in every run of the testbench.

No row count is advanced by the testbench. The whole gap is real traffic, so
the state at the wrap is the state that a display would reach. The run takes
292 ms of simulated time. Under Verilator it would run for about two hours, so
it runs in the team's simulator, which takes 82 to 103 s. That simulator
stalls on unknown SRAM contents, so the run starts the SRAMs from the hashed
words of the power runs.

Result on release 1.2
=====================

``make check-beam-wrap-bad`` runs the same testbench on release 1.2's RTL. Its
first wrong sample is listed below.

==============  ===========================================================
Item            Value
==============  ===========================================================
Time            291,916,899.0 ns
Position        beam 1, line 1, x = 0, frame 4096 (global row 65,537)
Sample          2f020afe, expected 30230aa5
Red             752, expected 770
Green           130, expected 194
Blue            766, expected 677
Extent          14 wrong samples, x = 0 to 13, and nothing else
==============  ===========================================================

The first lookups of beam 1 after the gap meet its entries of rows 1 and 2,
whose tags now match in full, and take words of frame 0's image for frame
4096's. The later positions of the line replace those entries and are right.

Checks
======

The checks below were added to ``make signoff``.

============================  ===============================================
Check                         Requirement
============================  ===============================================
``check-beam-wrap``           The run passes on release 1.3's RTL.
``check-beam-wrap-bad``       The run fails on release 1.2's RTL with the
                              stale samples of beam 1's line 1 in frame 4096.
``check-beam-wrap-early``     The run passes on release 1.3's RTL with the
                              gap's lines ending at x = 2044, since the
                              interface allows a line that stops early.
============================  ===============================================

The run is too long for the benches of the sign-off configurations, which
every mutant repeats, so the mutant draws do not see it.
