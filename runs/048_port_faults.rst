=================================================================
048 Faults at the ports of release 1.4, their tests and mends
=================================================================

Five faults were reported at the ports of release 1.4 as shipped (the RTL of
release 1.2 with both patches applied), and the top's IR sign-off was fed at
release 1.0's tap places. This run folds release 1.4's sources into rtl/ and
tb/, adds a test for each fault and mends four of them. Two mends of the
fifth were made and neither is in the layout.

Base
====

``rtl/`` and ``tb/`` were replaced by the files that ``make eco-sources``
built at commit 9509d37 (release 1.4), and every file was compared byte for
byte with build/eco14/src before the commit (d44d822). The ECO patches and
scripts stay in eco/ and flow/ and run at commit 9509d37. The bad cases that
named an older release's RTL became planted faults on rtl/:
``bad_gap_release.patch`` ties off both releases of staged words and fails
the beam_wrap run at beam 1, line 1 of frame 4096, and
``bad_floor_release.patch`` ties off the release behind the row floor and
clears the head's mark as release 1.3 did, and fails the sparse and mark
feeds at lines 1 and 5 of frame 4096, as release 1.3's RTL did in run 046.

Tests on release 1.4
====================

Each test below was written from the documents and the reported input, and
run on release 1.4's RTL first. The runs of the main testbench are in the
team's simulator, those of the second testbench in Verilator as the sign-off
command builds it.

=============  ================================================  ===============================================
Run            Input                                             Release 1.4
=============  ================================================  ===============================================
late_jump      HEIGHT 36, beam 0 on line 0, line 16 from          FAIL at 860,275 ns: no position taken for
               x 1500, 136 cycles with none, line 28; beams 1     40,000 cycles; the writer stops after 13,826
               to 3 on their lines; ``+jump=frame`` jumps to      beats with beam 0's floor at row 19
               the next frame instead
floor_wrap     HEIGHT 2044, 32 frames of one sof position with    FAIL: floor row 0 word 0 above a read owed at
               beam 0 off, then line 128 of frame 32 with red     row 65535 word 0, then the floor goes down from
               on rows 65535 and 0                                row 0 to row 65535, then wrong samples
bist_reset     MBIST_RUN, ``tck`` stopped, the run completes,     FAIL: a BIST run starts after ``rst_n`` rises,
               grids reloaded, ``rst_n`` for 1 us, then           GRIDS_LOST reads 1 (6 errors)
               ``tck`` again and a new MBIST_RUN
apb_reset      ``presetn`` one core edge into the request         FAIL: GRID_ADDR 1015 for 1014, node 20
               synchronizer of a GRID_READ, EMIT_EN and CTRL      overwritten, EMIT_EN 000, CTRL 000301e0
               write, with the clear of some command bits held    (8 errors)
               for three core edges
row_switch     HEIGHT 8, beam 0 alone, four grids, every          FAIL at x 993: 17 cycles; x 993 to 1004 take
               position held to 15 cycles                         17, 19, 18, 17, 17, 16, 16, 16, 18, 17, 16;
                                                                  a smooth grid 20, grid w's beam 3 nodes 21
limit_grid     the workload on grid k, at the calibration         PASS, 4,220 cycles
               limits of the interface
=============  ================================================  ===============================================

The mends
=========

Fault 1. A prefetch held the floor at the first row of its line until a
position behind it passed the select. After a line that starts late, a jump
brings a position that needs rows eight or more above that floor, which the
writer may not write, and the beam stops. The prefetch now holds its floor
from the cycle it enters the boundary register to the cycle after it leaves
the lookup. A read issued at the lookup in cycle c joins the reads owed at
c + 2, so every read stays covered from issue to return (specification,
section 5.3). Releasing the hold when a position of another line is taken,
and releasing it in the exit cycle itself, were both tried in a scratch
partition bench and issued reads below the floor.

Fault 2. ``pos_in`` took its lowest read owed, and compared it with the
pipeline floor, as unsigned 25-bit values. Both now order rows by bit 15 of
their 16-bit difference, and the empty read queue is a flag instead of the
value all ones. Every other compare of global rows in both levels was already
signed or tests equality (specification, section 5.1).

Fault 3. ``mbist_ctrl`` resets its request synchronizer and its acknowledge
to 1, so a request still high at the release starts no run and is
acknowledged, and the TAP drops it at its next ``tck`` edges.

Fault 4. The APB command fields and the core's read data and error take no
reset, so a reset of one side never changes them while the other reads them,
and MBIST_STATUS captures 0 while the TAP sees the core in reset. The
argument with the minimum reset lengths is in specification section 3.3.

Fault 5. The row switch is made inside the band of dy from 0 to 1/16 row,
where either row pair gives the same sample: in the free cycle after each of
its positions, the emitter that moves looks up the pair beyond the switch and
fetches its first two words, so the position where dy leaves the band finds
them staged (specification, section 4). A first version (commits 7d5a258 and
586ba7c) met the latency but, laid out, missed the partition's setup by
1.117 ns at the slow corner on 526 of 8,285 endpoints, from the ``bist_hold``
and ``cfg_err_clr`` ports through the lookup's hold into the enables of the
root, tracker, prefetch and delay-line gates:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.1173 ns (at least 0), cfg_err_clr to
        u_clk.u_root_gate.u_icg/GATE; 526 of 8285 endpoints miss

It was reverted, and the second version (commits fc76c3c and 27683f4)
registers the free cycle and swaps the moving emitter's row pair at the
position's exit, so the lookup reads only registers, as in release 1.4. Its
trial layout gave +0.303 ns of setup and +0.100 ns of hold in the partition,
and every run of both lists passed, with row_switch at 15 cycles on all its
grids, line_cycles 4,123 and limit_grid 4,282. On the twelve random grids of
``make check-switch-latency`` 19 of 24 runs stayed within 18 cycles, the worst
at 21. But the partition's synthesized cells and SRAM grew to 560,204 um2,
55.0% of the fixed core, and the floorplan check that CI runs holds 53%
within a point:

.. code-block:: text

   FAIL  synthesized utilization          0.550 (0.52 to 0.54), 560204 um2 over a core of 1019354 um2

The outline is fixed by the die area goal of the limits, so the mend is
reverted in this layout as well. A fifth staging entry had been tried with the
first version: most random grids improved, but one structured grid went from
no late position to 30.

================  ===============================================
Run               This layout (mends of faults 1 to 4)
================  ===============================================
late_jump         PASS (both)
floor_wrap        PASS
bist_reset        PASS
apb_reset         PASS
row_switch        FAIL, up to 21 cycles (``check-row-switch``)
limit_grid        PASS, 4,220 cycles
================  ===============================================

On the random grids of ``make check-switch-latency`` (twelve grids of
``tests/cases/gen_switch_grids.py`` at grid shifts 0 and 1, beam 0 alone), 7
of 24 runs stay within 18 cycles, the worst at 21, with 70 to 149 positions a
run above 15. Both checks stand in signoff/pending.

Calibration limits
==================

The interface now bounds the calibration for the stated line time. At a dx
change of 256 between neighbouring nodes, shapes whose beams cross rows three
columns apart gave 4,334 cycles on release 1.4 and up to 4,355 with the first
version of the row switch mend, above 4,300. The limit is therefore a change
of 128. At 128, 64 shapes (phase a beam, beam phase of dx, dx phase, dy phase)
gave at most 4,282 cycles with that version and 4,220 without a row switch
mend. Grid k is the slowest of them, and the limit_grid run holds it to 4,300:
4,220 cycles on this RTL, 4,282 with the second version.

Not run
=======

The 64 shapes were not run again with the second version of the row switch
mend, only grid k. The random grids of check-switch-latency are twelve, at
seeds 500 to 511, and they were not run without the mend. Ten other random
grids, in the first version's trials, took up to 24 cycles on release 1.4. The split
clears of fault 4 are forced in a zero-delay simulation.
