==================================================
043 Release of staged words, as an ECO on the partition
==================================================

Run 042 shows finding D5 at the 16-bit wrap on release 1.2's RTL. Release 1.3
removes the cause in the RTL, as a patch to a copy of the frozen sources, and
makes the same change on release 1.2's routed partition. The top keeps its own
layout.

The change and its review
=========================

The first form of the change released a beam's staged words one cycle after
the end of a line with every emitter off, once the fetch unit was idle. Before
its layout it was reviewed by working cases through the patched RTL (review
table, findings E2 to E8 and D6). The review showed that it opened the root
and emitter gates thousands of cycles after the last sample, which the gate
assertions of the second testbench reject, and that a line ending before
x = 2047 never released anything. Its cost on the RTL activity of the five
power runs was measured before any layout: every gate opened in the same
cycles as in release 1.2, every register saw the same edges and toggles, and
the port records were identical, so the power figures could not move.

The revised form marks the first entry that enters the boundary register
after a line with every emitter off (``head_fresh``, one new register beside
the head's own), and releases the staged words of the entry's emitters while
it waits there with the fetch unit idle. The gates of those emitters are open
for the entry in that cycle in any case. A first run of the revised form gave
latency 17 for the first position of the workload, partial and enables runs:
the grid load repeats the restart prefetch, and the position after the
repeated prefetch was marked too and released the prefetch's words. The mark
now skips a position after a marked entry (finding E5). The patch is
``eco/rtl.patch``, applied by ``make eco-sources``.

The same comparison of RTL activity was made again for the final form, after
its first layout had been made. In the windows of the three loaded power
runs the gate openings of each level rose by at most 0.02% and the register
edges by at most 0.03%, and the SRAMs took 8 to 10 more enables in each, from
the repeated restart prefetch, which now reads its words again. The idle and
bist windows had the same gate openings and register edges in both releases. The estimate put partial load
at 64.51% to 64.54% of full load, and the power check of run 044 measured
64.56% on the final netlists.

Base of the ECO
===============

The ECO starts from release 1.2's routed partition, which the flow rebuilds
from the frozen sources. The alternative, a committed database, is not
allowed in the repository, and the flow is repeatable: the rebuilt
``final.def`` and ``final.v`` of the partition equal those of run 041 byte
for byte. The patch is the scripted stage ``flow/mbf_beam/patch.tcl`` on
``build/mbf_beam/final.odb``, followed by ``patch_mode.tcl`` for the shift and
bist modes and by the partition's own final stage and views.

What the ECO kept
=================

The patch's cells are listed below. Each is placed at the centre of the cells
that it connects, or beside the register that it serves, and legalised with
every other cell locked.

=================  =====  =============================================
Cell               Count  Function
=================  =====  =============================================
sg13g2_or4_1       7      fetch unit busy (4), held bits of an emitter (3)
sg13g2_or3_1       2      fetch unit busy
sg13g2_nor3_1      3      fetch unit idle (2), enables of the line all off
sg13g2_nand2b_1    1      next head entry a prefetch, or no mark before
sg13g2_and2_1      1      next value of the mark
sg13g2_sdfrbpq_1   1      ``u_pos.head_fresh``, the mark
sg13g2_and4_1      1      release due
sg13g2_and3_1      3      release of each emitter
sg13g2_nor2b_1     12     held bit cleared by the release
sg13g2_buf_1       13     loads of the patch on registers that drove 8
                          pins (3) or lie on paths with under 1 ns of
                          setup slack (10)
=================  =====  =============================================

The summary of the patch is given below.

=========================================  ====================================
Item                                       Result
=========================================  ====================================
Instances added                            44
Instances removed, resized, moved          0, 0, 0
Nets rerouted                              100 (every net whose pins changed)
New register                               on the head group's gated clock,
                                           scan chain 3 (477 flops), reset
                                           from the position input's reset
Partition pins and abstract (LEF)          unchanged, byte for byte
Timing views                               written again, tables differ
Top netlist and DEF                        equal to run 041, byte for byte
Setup, hold (flow, func, slow and fast)    +0.145, +0.107 ns (release 1.2:
                                           +0.151, +0.106 ns)
Repair                                     none, no mode missed
=========================================  ====================================

The new register's scan input is the head register that feeds the next scan
input of its chain, so the chain grows by one flop and the chain report of the
ECO says so. Its clock and scan enable come from the least loaded leaf of the
head group, so no net goes over the fanout limit of 8. Three registers that
already drove 8 pins give the patch's input and one load with over 6 ns of
slack, or their scan path, to a buffer.

A first layout of the revised form put the patch's inputs straight on the
registers' nets. Flat timing then read +0.099 ns, against the project's target
of +0.10 ns, on a path from beam 3's ``u_fetch.skid_valid`` to its
``g_source[1].row_held[15]``, whose register had gained the load of an OR
placed at the centre of its four inputs. Every register on a path with less
than 1 ns of setup slack in release 1.2 now drives the patch through a buffer
beside it, with its scan input or a load with over 2 ns of slack where it has
one. Flat setup is then +0.110 ns, on the floor gate's enable in beam 2, the
path that was the worst at release 1.2 (+0.113 ns).

The root gate's enable is the partition's latest path (+0.151 ns). The revised
change adds nothing to any gate enable. A trial of the first form that put an
OR after that enable's last NAND read -0.134 ns, and one that folded the term
into that NAND's slack-rich input read +0.140 ns, which is why no gate enable
is touched now.

Proofs
======

The sign-off command's equiv check passed on the partition: the ECO netlist
against release 1.3's resynthesized RTL. ``make eco-equiv`` ties the output of
``eco_due`` low in a copy of release 1.3's netlist and proves it equal to
release 1.2's with the team's equivalence tool. The patch's register has no
partner in release 1.2, so the registers are free and the designs are
compared after the settle ticks. The run gave EQUIVALENT. With the term left
active (``make eco-equiv-bad``) the same job finds a difference.

Sign-off of the partition
=========================

``signoff run signoff/mbf_beam_eco.toml`` passed 28 checks. It failed frozen,
because the clock tree gained the new register as a sink, which is now listed
under the frozen exceptions, and record, since ``runs/signoff.csv`` had no rows
for the ECO yet. The record rows were written by the sign-off command. It also
failed mutants, 25 of 30 over all modules against 26: the changed RTL gave a
new draw, whose survivors are listed in section 13.1 of the specification.
