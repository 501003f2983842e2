=====================================================
050 Third row switch mend, laid out and withdrawn
=====================================================

A third mend of the row switch latency (fault 5 of release 1.4) was made on the
RTL of run 049, laid out and signed off at the partition. It lowered the waits
but did not remove them, and the partition's sign-off failed its mutant bar,
so it was reverted (commit b2e0f12). Main is the tree of run 049.

Design
======

The two earlier mends (run 048) made the switch inside the band of dy from 0 to
1/16 row, where the lower row of a pair has weight 0 and either pair gives the
sample. The first missed the partition's setup by 1.117 ns, and the second
raised its synthesized utilization to 55.0%. The third kept the band and
changed what it costs:

- The row pairs of a line, (line - 1, line) and (line, line + 1), were held once
  for the beam, and each emitter kept only the sign of its dy, so the other
  pair of an emitter was a select and the pair compare of the request choice
  one bit.
- A position in the band kept the pair that its emitter read, the lower pair
  through a swap bit in the delay line.
- The lookup also ran in the cycle after a position left it. There an emitter
  whose dy moved through the band toward the other pair, or whose next
  position entered the band, looked up the other pair and fetched its words,
  and took that pair once they were staged or requested. Other free cycles
  fetched words ahead on the current pair.
- Inside the band each pair's window was two words, and a lookup of one pair
  could not take an entry that the other pair's last lookup found in its
  window.

Two faults of the first version were found and mended before the layout. The
partition's first sign-off failed its idle run: a free cycle was any cycle
with a position of the same line behind the lookup, so a read was issued for a
position long past the select, below the floor (beam 3 read row 22 word 24
with its floor at word 155), and the top's scheduler gate passed 3,000 edges in
the idle window. The free cycle was then limited to the cycle after an exit.
After that change an emitter could read its window record before it was ever
written, and the four-state run of the workload gave unknown green samples of
beam 3 from x 12; the records were then reset.

Results
=======

Beam 0 alone, without contention, on the RTL (four-state simulator), gave the
worst latencies below.

=========================================  ==============  ================
Run                                        Run 049 RTL     Third mend
=========================================  ==============  ================
row_switch, steps (reported grid)          19              16 (3 positions)
row_switch, smooth                         20              16 (16)
row_switch, w0                             15              15
row_switch, w3                             21              18 (76)
row_switch, stagger                        16              15
switch_file, 12 random grids, 2 shifts     7 of 24 <= 18   18 of 24 <= 18,
                                           worst 21        worst 20
tri sweep, 240 smooth grids                15 to 22,       15 to 19,
                                           115 <= 18       218 <= 18
Workload line_cycles (grid w)              4,147           4,115
limit_grid line time (grid k)              4,220           4,244
=========================================  ==============  ================

The tri sweep is a scratch grid of the row_switch run (not committed): dy of
each emitter rising and falling between -top and +top by a step a column, the
emitters a lag of columns apart and dx a spread apart, over top 60, 120, 200
and 255, step 10 to 120, lag 0 to 3 and spread 0 to 64. On it the mend was
better on 146 grids, worse on 40 and equal on 54.

The waits that remain come from the staging depth and the request credits. At a
switch an emitter's four entries hold the old pair's words that positions in
the delay line still name, and the new pair's two words, so no word ahead fits
until the delay line drains, and the four credits, with a six-cycle round
trip, are spent on the reads of both pairs. One stall of the steps grid,
summarized from a cycle trace of ``fetch_ctrl`` (red needs word 246 of the new
pair, has room, and waits for a credit):

.. code-block:: text

   55477.5 free cycle    pick blue k1 w248 low, credits 3 of 4
   55486.2 position      red have 001, second needed, room 1, no credit: stall
   55494.9 position      red k1 w246 issued, exit

Sign-off of the partition
=========================

The partition was laid out by the flow of run 049 and signed off with
``--record``; the rows were taken back out of runs/signoff.csv with the
revert.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 954 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL mbf_beam (not signed off): 28 passed; failed: mutants

Setup was +0.215 ns and hold +0.122 ns, synthesis gave 24,879 cells, and the
synthesized utilization was 53.8% (547,959 um2 over 1,019,354 um2), within the
floorplan check. The survivors were 10, 11 and 15, the clock gate enable terms
that survive in run 049 as well, and three in the new lookahead:

==========  ==================================================================
Survivor    Change
==========  ==================================================================
17          reset term of a window record's gate inverted (the records load
            every cycle)
29          green's free-cycle term left out of its window guard
30          one emitter's ahead candidate held off
==========  ==================================================================

Each changes only when a word is fetched, so only a run that holds the latency
exactly at a row switch can catch it, and the runs that do (row_switch on
steps, smooth and w3) fail. Copies of the RTL with each change (the ahead
candidate for every emitter, the guard for every emitter) were run on the five
row_switch grids: the green guard and the red and blue candidates raised steps
or smooth by one or two cycles, while the window record's change and the green
candidate lowered them. On the 43 tri grids where the mend reaches 18, only the
red candidate went above 18 (one grid, 19). No run was found that passes on the
mend and catches all three.

What was not run
================

The top was laid out with the mend but not signed off, and the project's checks
(power, IR, scan, four-state netlist run, flat timing, the row wrap and reset
seed runs) were not run on it, apart from check-row-wrap and the floorplan
check. Power was therefore not measured.

The idle run's video stops once the sweeps have drained. With the mend, the
sweeps ended earlier and a beam's reads of the next line waited for a row that
the video had not yet sent, so the scheduler gate stayed open in the idle
window. A wait for the writer to hold the next sweep's rows before the video
stops (as in run 048) mended it, and it was reverted with the mend. On run 049's
RTL the idle run passes without it, but it depends on that timing; this is
listed in the README.

Outcome
=======

Three mends have now missed: the first on timing, the second on area, the
third on the latency itself and on the mutant bar. Removing the wait needs a
fifth staging entry per emitter (estimated at about 12,000 um2 of flops and
compares, which would take the synthesized utilization to about 55%) or more
request credits with deeper lane queues in the top, and
the partition's outline is fixed by the die area goal of the limits. Fault 5
stays listed in signoff/pending with the figures of run 049.
