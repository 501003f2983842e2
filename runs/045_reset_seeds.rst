====================================================
045 Resets from random starts, and finding E8 traced
====================================================

Finding E8 was the second testbench's reset_all run with seed 5, which
failed a settings-gate assertion on releases 1.2 and 1.3. It was reproduced
on release 1.3's RTL and traced with probes in a copy of the testbench, and
the reset runs were then made from 24 seeds under both testbenches.

Reproduction
============

The second testbench was built as ``make check-row-wrap`` builds it (every
register starts from a random value, ``+verilator+seed+1``) and run with
``+test=reset_all +seed=5``. The run ended with four errors, one for each
beam, in 8 s.

::

   ERROR 293696.0 ns [reset_all] settings gate of beam 0 passed an edge 9832 cycles after the last access or reset (first of this kind)
   ...
   BENCH FAIL reset_all: 4 errors

A probe printed, at every edge of beam 0's settings gate, the testbench's
count of cycles since the last access or reset, the partition's settings and
the resets. The edge at 293,696 ns is the first one with a count above 16.

=========  ======  =====  =========  =========  ===============  ===============
Time (ns)  Count   psel   rst_n      rst_n in   Height, port     Grid shift,
                          (port)     partition  and register     port and reg.
=========  ======  =====  =========  =========  ===============  ===============
293,696    9,832   0      0          0          16, 0            1, 0
=========  ======  =====  =========  =========  ===============  ===============

At the next falling edge (293,700 ns) the testbench saw ``rst_n`` low and set
its count to 0.

Diagnosis
=========

The event that clocks the settings group is the core reset itself. The run
asserts ``rst_n`` at a random time (up to 2,000 ns after a random point of a
line), and here it fell in the half cycle before the rising edge at 293,696
ns. The partition's reset follows asynchronously, the settings gate's enable
(``settings_change || !rst_n``) rises with it, and the gate passes that edge,
at which the settings registers are already held in reset. The testbench
counts the cycles since the last access or reset at the falling edge of the
clock, so at that rising edge the count still held 9,832 cycles of traffic.
The start state is any state in traffic with ``rst_n`` asserted between a
falling and the next rising edge. The design does what the specification
says (the gate is open in reset). The assertion's rule was at fault, and the
edge costs nothing: one clock of three registers that the reset holds anyway.

Seeds
=====

Release 1.3's RTL was then run with reset_all and resets from seeds 1 to 24,
under the main testbench (the simulator, 48 runs, all passed) and under the
second testbench (48 runs). Under the second testbench every resets run
passed, and 19 of the 24 reset_all runs failed, all with the same
settings-gate error (seeds 13 to 16 and 19 passed, since their assertions fell
in the other half cycle). Seed 24 also failed a second rule:

::

   ERROR 289252.0 ns [reset_all] grid of beam 0 read after its line reached the last grid column (first of this kind)

After the core reset, the run goes on feeding the interrupted line 4 from
x = 1,532. The partition takes and discards those positions until a position
with sof arrives with ``cfg_vsync`` high (specification, section 5.5), and it
reads column 0 of its grid for the restart prefetch once ``cfg_vsync`` rises.
The testbench had marked the line's last grid column when the discarded
positions passed x = 1,984, and took the prefetch's read for a read within
that column. The design is right here too, and the rule now applies only to
positions that the testbench's model serves.

Fix and check
=============

Both rules are corrected in ``eco/tb_1.4.patch``: an edge of the settings gate
with ``rst_n`` low counts as a reset's, and positions discarded during a
restart or after an order error set no last-column mark. Specification,
section 13, gives both rules. ``make check-reset-seeds`` runs reset_all and
resets from seeds 1 to 24 under the main testbench and under the second
testbench, whose registers then start from the same seed, so every seed that
failed is run. ``make check-reset-seeds-bad`` plants a settings gate held open
and a node cache that misses in the last grid column, and the corrected rules
catch both in reset_all with seed 5:

::

   ERROR 745.0 ns [reset_all] settings gate of beam 0 passed an edge 17 cycles after the last access or reset (first of this kind)
   ERROR 164360.0 ns [reset_all] grid of beam 0 read after its line reached the last grid column (first of this kind)

The figures of the check on release 1.4 are given in run 047.
