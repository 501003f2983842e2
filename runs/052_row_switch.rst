=====================================================
052 Row switch without waits, in the larger outline
=====================================================

Fault 5 of release 1.4, the wait of positions at a row switch, is mended in
the RTL, and both levels are laid out again in the outlines that the raised
die area goals of the limits allow. This record gives the design change, the
faults that the review and the first sign-off runs found in it, the
outline, and the figures of the new layout.

Cause and mend
==============

At a row switch an emitter's positions need the row pairs (line - 1, line)
and (line, line + 1) while both are in flight. Run 050 traced the wait to
room: the four staging entries of an emitter were held by words that
positions in flight still read, and the four request credits, with a
six-cycle round trip, by the reads of both pairs. Its band switch (the
emitter changes pair inside dy from 0 to 1/16 row, where both pairs give the
sample, and fetches the other pair in the free cycle after a position) is
kept, and the sizes are raised. Scratch copies of the RTL were run on the
row_switch grids, the 24 runs of ``check-switch-latency`` and 48 more random
grids at two grid shifts, beam 0 alone, to find the sizes that remove the
wait:

==================================  ===================  ===============  ==============
Staging entries, credits            row_switch (worst)   24 random runs   48 more
==================================  ===================  ===============  ==============
4, 4 (run 050)                      18                   20               not run
5, 4                                17                   18               20
6, 4                                17                   17               19
8, 4                                16                   17               not run
5, 6 (lane queues of 6)             16                   18               not run
6, 6 (lane queues of 6)             15                   15               16 (26 grids)
6, 6, four credits ahead (final)    15                   16               17
==================================  ===================  ===============  ==============

Six entries and six credits were chosen. With six credits open to every
read, the limit_grid line took 4,349 cycles against 4,300 (4,230 with four):
the reads ahead, spread over more credits, met fewer reads of the other beams
to merge with, and the banks made 47,774 reads against 44,162 in the run. The
reads ahead now keep to four credits and only needed words take the other
two, which gives 4,220 cycles, as in run 049. The lookup window stays at
three words. The lane queues of the top are six deep, and ``pos_in`` keeps
six owed reads, whose lowest floor is now a tree of pairwise minima, since
the chain of six missed the clock by 1.9 ns in synthesis.

Faults found before sign-off
============================

A review of the changed RTL, working cases through it, and the first sign-off
runs found two faults, each with a failing run (review findings T1 and T2):

- ``pos_in`` aged an owed read by subtracting pointers modulo 8 in a queue
  that wraps at 6. The coverage build of the second testbench failed the
  orders run with a video hold: ``beam 1: row floor 12 word 55 above a read
  owed at row 12 word 1``. The age now counts modulo the queue's length.
- A free cycle right after a prefetch read the lower pair at word 0 of a line
  that starts late, after the prefetch's floor hold had ended, so the floor
  fell back a cycle. The new late_band run fails on it in the second
  testbench (``row floor 23 word 5 above a read owed at row 23 word 0``). No
  free cycle follows a prefetch now.

The top's first mutant run failed with no mutant on: in the flat view of the
mutant benches, the orders run with a 16-cycle video hold left every root
gate open 13 cycles after the last work seen at the ports, while the
partitions waited for reads that waited for the held beat. The same
port-level measure on the RTL showed it at 149,325 ns in all four beams. A
withheld beat now counts as work in that view.

Latency
=======

Beam 0 alone, without contention, on the final RTL:

==============================================  =====  ========================
Grids                                           Runs   Worst latency
==============================================  =====  ========================
row_switch, five grids                          1      15 cycles
``make check-switch-latency``, 12 grids         24     16 cycles (two runs)
The same with ``SWITCH_LATENCY_GRIDS=60``       120    17 cycles (two runs)
Triangular dy profiles, scratch, not committed  240    16 cycles (25 grids)
==============================================  =====  ========================

The triangular profiles are those of run 050: dy of each emitter rising and
falling between -top and +top by a step a column, the emitters a lag of
columns apart and dx a spread apart, over top 60, 120, 200 and 255, steps 10
to 120, lags 0 to 3 and spreads 0, 32 and 64. Every grid that reached 16
has a colour spread of dx of 32 or 64. No bound below 18 is proven
for every legal grid.

Power
=====

The first layout of the mend missed the partial-load limit:

.. code-block:: text

   FAIL  partial power 65.4% of full load (44.489 of 68.065 mW), limit 65%

Against run 049, whose build was made again at commit 2c1739f for the
comparison, the partitions drew 1.5 mW more at full load and 1.3 mW more at
partial load, and the top 1.2 mW less at full load but only 0.3 mW less at
partial load. The added power of the partitions does not fall with the
emitters that are off: the shared row pair registers loaded at every position
(0.30 mW over four partitions), and the delay line's line-end and prefetch
marks, the read tracking and the line-end counts, clocked every cycle. Each
group now has a gate that opens only for a change, and the power check of the
final layout printed:

.. code-block:: text

   PASS  gated flops: 99.6% of 22139 flops behind sg13g2_slgcp_1, target 90%
   PASS  idle power 3.2% of full load (2.137 of 67.794 mW), limit 15%
   PASS  partial power 64.1% of full load (43.469 of 67.794 mW), limit 65%
   PASS  partial_beams23 power 55.6% of full load (37.685 of 67.794 mW), limit 65%
   PASS  bist power with SRAMs 44.1% of full load (34.240 of 77.616 mW), limit 125%
   PASS  SRAMs enabled in one cycle of the bist run: at most 4, limit 4
   PASS  SRAM enables toggling in the idle window: 0 of 24

Full-load power is measured on grid w, the workload run's grid, as before.

Outline and layout
==================

The partition's synthesis grew to 28,344 cells and 602,676 um2 with the SRAM
(run 049: 24,719 cells). At 53% that needs more core than the die area goal
of 1,145,000 um2 leaves with the earlier margins of 10.08 and 11.34 um
(54.9%), so the margins are ten sites and one row, enough for pins with no
ring. The partition is 1310.88 x 873.18 um (1,144,634 um2, 53.5% synthesized
utilization) and the top 4245.60 x 2653.56 um (11,265,954 um2), the stack of
the taller partitions with the same spine, gaps and strips. The top's signal
pins come from its pin constraints, since release 1.4's places lie on the old
edges.

Two layout changes followed from the first runs:

- The top's route left 48 spacing violations on VSS via stacks at x 2123.1 um:
  a rail's added stack, as wide as a TopMetal1 strap, lay 2.28 um from a
  two-cut stack, beyond the 2 um that the grid script kept clear. It now keeps
  3 um, and the route closes with none.
- Flat timing read u_beam1's scan output to the west edge at +0.081 ns against
  the +0.10 ns kept for it, about 1 ns worse than the top's own view, on those
  long wires. The top's timing repair after routing now holds the scan outputs
  to 1 ns more than their budget.

Two checks of the second testbench changed with this run. Its root gate check
in the flat view of the mutant benches counts a withheld video beat as work
(the unmutated design failed it once the partitions waited for reads during
a video hold with no port active), and a new check holds each emitter's
window record gate closed while no grid node read allows a dy in the band.

Sign-off
========

Both levels were signed off with ``--record`` on the layouts of this record.

.. code-block:: text

   SIGNOFF PASS mbf_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's first draw caught 24 of 30 mutants, with three survivors in
the row switch logic besides those of run 049. Green's free-cycle term left
out of its window guard is now caught by a switch_file run on grid q8 of
tests/cases/switch/ held to 15 cycles, and the window records' gate held open,
which only lowered the latency, by the window gate check of the second
testbench. Both runs are in both bench lists, with a second switch_file run
on grid q0. The third, the first-word term of one staging entry's needed flag
inverted, survives in every draw: it matters only when no other entry is
free, and none of the 120 random-grid runs told it apart. The final draws
caught 26 of 30 at both levels.

==================================  ==========================  ==========================
Figure                              Run 049                     Run 052
==================================  ==========================  ==========================
Partition setup, hold (sign-off)    +0.389 ns, +0.101 ns        +0.400 ns, +0.098 ns
Top setup, hold (sign-off)          +0.322 ns, +0.088 ns        +0.089 ns, +0.108 ns
Flat setup, hold                    +0.152 ns, +0.054 ns        +0.081 ns, +0.089 ns
Mutants, partition                  26 of 30, 18 of 20          26 of 30, 16 of 20
Mutants, top                        26 of 30, 17 of 20          26 of 30, 16 of 20
Cells after synthesis               24,719 and 19,706           28,344 and 21,017
Line time, grid w and grid k        4,147 and 4,220 cycles      4,110 and 4,220 cycles
Full load, partial load             67.723 mW, 64.3%            67.794 mW, 64.1%
IR drop at 1.25 x full load         1.21% VDD, 0.84% VSS        1.06% VDD, 0.85% VSS
==================================  ==========================  ==========================

Flat setup misses the +0.10 ns that the project keeps for the difference
between the sign-off's and the flow's cell Liberty. The worst path runs from
a staging register of u_beam1, the last of its scan chain 1, to ``scan_out[17]``
on the west edge, in func, where the chains carry nothing and are timed to
half the period. The top's own view of the same path reads about 1 ns better.
Two ECO repairs of the top were tried on the routed database, holding the scan
outputs, and then also the scan inputs, 1 ns tighter for the repair alone:
the first left a scan input of u_beam1 0.022 ns short at sign-off, the second
resized 2,260 cells and left the lane queues 0.061 ns short. Neither is in the
layout.

Not run
=======

``make signoff`` was not run from a clean clone at this layout, and the
release runs (``--release``) were not run. The top's extra DRC rules were not
run. The power runs and the IR drop stay on grid w.
