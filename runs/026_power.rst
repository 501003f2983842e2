==================================================
026 Power from an exact replay, and partial load
==================================================

Run 020 gave every power figure as an estimate, because the final netlists under the replay of the RTL
run's port record did not give the RTL's samples. The cause is found and mended, the workload, partial
and idle figures are now measured, and the partial run is broken down to find what does not fall when
emitters are switched off.

Cause of the replay mismatch
============================

The recorder stamped each change as ``longint'($realtime * 1000.0 + 0.5)``. The simulator evaluates
``$realtime`` inside such an expression in whole time units, so every change of the record was cut to
the nanosecond, and a clock edge at 5.719 ns was written as 5.001 ns. The replay therefore drove ``clk``
with half periods of 4 and 5 ns and moved the edges of ``pclk`` and ``tck`` by up to 1 ns, which changed
their order wherever two edges fell within one nanosecond. The design's handshakes then met in other
cycles than in the RTL run, while the replayed APB master kept the recorded timing, and the grid and
samples came out differently.

Three runs of the workload settled it.

==========================================  ==============================================
Run                                         Result at the ports
==========================================  ==============================================
Bench on the final netlists, random start   BENCH PASS, every change equal to the RTL run
RTL under the record cut to nanoseconds     first sample 1add8a32 where the RTL gives 1adeca14
RTL under an exact record                   equal to the RTL run from reset on
==========================================  ==============================================

The RTL itself gives the netlists' wrong sample under the old record, so the netlists were never at
fault. The first clock edges of the two records show it::

    run 020     5001 5 1     10001 5 0     14001 5 1
    this run    5719 5 1     10067 5 0     14415 5 1

Fix
===

The recorder and the replay now copy ``$realtime`` into a real before scaling it. The responses are
compared from the last change of a reset port, since the state that the window starts from is built
before it. The idle run of run 020 passed only because its window holds no change at the ports. A
replayed data change that lands on another clock's edge is refused. Each run must leave its pattern in
EMIT_EN, since the testbench ignores a plusarg that it does not know. The new bad case (``gen_bad_replay.py``) cuts the
idle record back to the nanosecond, and the activity check rejects it at its first port change::

    FAIL  activity: gate-level run idle differs from the RTL at the ports, change 0,
          RTL 1617113 ps apb_pready 1, netlists 1617000 ps apb_pready 1

``make check-power check-power-bad`` was run on copies of the layouts signed off in run 024 (the
partition's of 05:54 and the top's of 06:27), with the bench's new run of beams 2 and 3 off
(``+test=partial +pattern=beams23``) as it stood in the working tree.

================  ======================  ==================  ==========
Run               Window (ns)             Changes compared    Replay (s)
================  ======================  ==================  ==========
workload          166,125 to 456,920      335,278             408
partial           166,099 to 382,717      252,512             267
beams 2, 3 off    166,073 to 382,656      178,812             263
idle              313,053 to 339,141      168,752             27
================  ======================  ==================  ==========

Every change agreed from the last reset change at 1,340,000 ps to the end of each window. The same runs
on the partition of 04:09 and the top of 05:07 agreed too.

Power
=====

The figures below are standard-cell power at the typical corner with extracted wires, macros apart.

================  ==========  ==========  ==========  ==========  ========  ========
Run               Cells (mW)  Top (mW)    Beams (mW)  SRAMs (mW)  Share     Limit
================  ==========  ==========  ==========  ==========  ========  ========
workload          92.062      26.510      65.551      11.944      100%
partial           64.836      19.679      45.157      5.602       70.4%     65%
beams 2, 3 off    64.182      19.439      44.743      6.193       69.7%
idle              6.212       5.155       1.057       0.016       6.7%      15%
================  ==========  ==========  ==========  ==========  ========  ========

The layouts of 04:09 and 05:07 gave 91.555, 64.386 and 6.092 mW (70.3% and 6.7%), within 0.2 points of
run 020's estimates. No SRAM enable moves in the idle window. The partial run misses its limit by 5.4
points, and the check fails on it::

    FAIL  partial power 70.4% of full load (64.836 of 92.062 mW), limit 65%

The static drop of both levels at 1.25 times full load (``make check-ir``) misses 2% on both rails on
these layouts, where the layouts of 04:09 and 05:07 had VDD at 2.04% and VSS at 1.86%.

======  ==========  ==========  ==============  ==============  ========
Rail    Top (mV)    Beam (mV)   Both, full      Both, x1.25     Limit
======  ==========  ==========  ==============  ==============  ========
VDD     18.4        1.95        1.70%           2.12%           2%
VSS     18.8        2.43        1.77%           2.21%           2%
======  ==========  ==========  ==============  ==============  ========

The top's own analysis draws 104 mW. Why the top's VSS share rose from 1.28% to 1.57% between the two
layouts was not traced.

What does not fall
==================

Each partition's power is split by the first gate above each register, the root gate or one of the
three emitter gates, and unnamed cells go with the registers they feed. The partitions are listed by
branch below (mW). In the partial run beams 0 and 3 keep two emitters and beams 1 and 2 one.

================  ==========  ==========  ==========  ==========  ==========  ==========
Branch            Full load   Beam 0      Beam 1      Beam 2      Beam 3      All off
================  ==========  ==========  ==========  ==========  ==========  ==========
Root              6.96-7.06   6.46        5.84        5.80        6.45        5.00-5.03
Emitter on        2.97-3.10   2.95-3.00   2.88        2.86        2.96-2.98
Emitter off                   0.42        0.32, 0.32  0.28, 0.24  0.31        0.16-0.22
Free clock        0.25        0.25        0.25        0.25        0.25        0.25
Total             16.3-16.6   13.10       9.64        9.45        12.98       5.81-5.93
================  ==========  ==========  ==========  ==========  ==========  ==========

The last column is beams 2 and 3 of the run with those beams off. By kind, beam 1 of the partial run draws
2.71 mW in its clock tree, 1.29 mW in clock gates, 4.03 mW in flops and 1.61 mW in logic, against 4.23,
2.34, 6.77 and 3.07 mW at full load.

The emitter gates do their work: an emitter switched off keeps about a tenth of its power, most of it the
offset lane's logic still following the shared inputs. The root branch carries every position whatever
the enables (position input, the fetch's skid and source stages, the returns, the output FIFO, the grid
cache and the offset stages' shared fields). It is 43% of a partition at full load, 49% to 61% of it in
the partial run, and 5.0 mW in a partition with every emitter off, which still takes each position and
retires it without a sample. Two parts of it do no work in normal operation. The memory test engine
(``u_mbist``, 98 flops) draws 0.46 to 0.50 mW in each partition in every run with traffic, because its
64-bit read capture register has no enable and, like its pin registers, is clocked whenever the root gate
is open. The 25 flops of the static settings on the free clock draw 0.25 mW a partition, idle included.

The top's own cells fall to 74% of full load in the partial run. About 9.1 mW of them do not depend on
the emitters: the shared clock tree (1.31 mW, in idle too), the configuration bridge (1.15 mW, in idle
too), the four beam ports (1.75 mW), the video writer (4.24 mW, with the same video in both runs), the
BIST control (0.51 mW) and the TAP (0.14 mW).

Partial load against 65%
========================

A copy of the partition's RTL was made with the memory test engine behind its own gate, opened by BIST
and the pin reset, and the settings loaded only when they change. It passed all twelve bench runs from a
zero and a random start, and synthesized to 22,503 cells (22,411 before) with the clock met by 0.12 ns.
By the breakdown above it takes about 2.7 mW from both the full and the partial run, which gives 69.5%.
With the engine and the settings drawing nothing and every emitter that is off drawing nothing as well,
the partial run would still be 67.3% of full load (60.0 of 89.1 mW). A further 2.1 mW would have to leave
the root branch in the partial run alone, but the per-emitter fields that it holds (the skid's offsets
and the returned pixel words) clock about 0.25 mW for the emitters that are off. No change of the
partition's RTL within its function and latency reaches 65% on this pattern, so none was made.

Unchecked
=========

A gate-level estimate of the RTL copy above, whose saving is taken from the final layout's breakdown and
not measured on its own netlist, and the cause of the higher VSS drop. The share of annotated pins counts the ports as pins, so it reads slightly
above 100%, with no pin left unannotated.
