===========================================================
046 Staged words released behind the row floor, release 1.4
===========================================================

Finding D6 rested on reasoning only. Release 1.3 releases a beam's staged
words after a line with every emitter off, and nothing else releases an entry
that no later lookup replaces. This run shows D6 and one more way (G2) at the
real 16-bit wrap on release 1.3's RTL, gives the change of release 1.4 and
makes it as a second ECO on release 1.3's routed partition.

Failing runs
============

A line of one position is allowed: the interface, section 2.2, serves any
increasing order within a line, including a step of any size and a line that
starts late or stops early. The beam_wrap run of the main testbench now takes
``+gap_feed`` to keep beam 1 fed through its 4,096-frame gap (65,536 rows of
16-line frames, video at full rate), and every sample is checked as in every
run. The feeds on release 1.3's RTL gave the results below, each in about
90 s of the simulator.

========  ======================================  ===============================================
Feed      Beam 1 in the gap                       Release 1.3
========  ======================================  ===============================================
sparse    one position a line at x = 103, every   FAIL, 10 wrong samples, first at 292,842,858 ns:
          emitter on                              beam 1, line 1, x 4, frame 4096, 191e62bd for
                                                  191e62a6 (x = 4 to 13, blue only)
short     lines from x = 0 to 1, every emitter    FAIL, 6 wrong samples, first at 293,234,674 ns:
          on                                      line 1, x 8, 355e74ca for 355e74a9
red       full lines, red alone on                PASS
mark      off, but for one position at x = 1000   FAIL, 9 wrong samples, first at 291,965,310 ns:
          in line 5 of frame 0 after an off line  line 5, x 1000, frame 4096, 32936599 for
          1, then off                             2a04f596 (x = 1000 to 1008)
========  ======================================  ===============================================

A read goes into the lowest free entry of every emitter whose window holds its
word. At x = 103 a line reads words 26 to 28, so it takes back three of red's
entries, two of green's and one of blue's, and blue keeps words 4 and 5 of row
1 from frame 0 to frame 4096, where its lookup at x = 4 meets them. One
position a line therefore reads up to three words, not two as D6 said. In the
red feed, every red lookup releases green's and blue's entries (an emitter that
is off is cleared at the beam's lookups), and full red lines replace all of
red's. In the mark feed, a probe of beam 1 showed the single position of frame
0 marked (``head_fresh`` 1) and its words staged, no head load in the gap, and
``head_fresh`` 0 at frame 4096's position on release 1.3, so nothing was
released (finding G2).

The review of every way that an entry can stay held across 65,536 rows found
nine cases (review table, G1 to G9). Besides the feeds above, full lines at a
slow rate keep one entry (G5), a prefetch discarded by an order error before
an off gap that ends early keeps its words (G8, open) and a release skipped
with work in flight needs the beam to run 65,536 rows ahead of the video (G9).

The change
==========

Nothing reads a row below the floor, so an entry whose row lies below it is
dead. Release 1.4 releases, at every clock of an emitter's staging entries,
each entry whose row lies one to four 2,048-row blocks (modulo 8) behind the
floor's block, unless it is allocated in that cycle. A live entry lies less
than 4,096 rows above the floor, at most two blocks on, so the rule never
touches one, and the comparison uses three bits of each tag (specification,
section 7). It closes G3 to G5 and the emitter that is on in G6, for every
feed with lookups. The head's mark now also takes the entry right after a
marked position (G2). The patch is ``eco/rtl_1.4.patch``, applied after
release 1.3's patches by ``make eco-sources``.

Before any layout, the five power runs were repeated on release 1.3's and
release 1.4's RTL (``scripts/compare_rtl_activity.py``). In every window the
gate openings, register edges and toggles, SRAM enables and port records were
the same, since no floor moves 2,048 rows in those windows. The new cells
only add their leakage and the switching of their inputs, bounded as below.

=================  ===========  ==============  ============  ============
Run                Release 1.3  Bound of the    Share         Share with
                   (mW)         cells (uW)                    the bound
=================  ===========  ==============  ============  ============
workload           65.680       169.6           100.00%       100.00%
partial            42.371       170.5           64.51%        64.60%
beams 2 and 3 off  36.841       84.8            56.09%        56.08%
idle               1.862        0.3             2.83%         2.83%
=================  ===========  ==============  ============  ============

Every enable of every gate is as in release 1.3. The release term enters the D
input of the held bits, which the emitter's gate clocks whenever the emitter
looks anything up.

The ECO
=======

The flow rebuilds release 1.3's routed partition from the frozen sources and
release 1.3's patch, and ``flow/mbf_beam/patch_1.4.tcl`` edits it. The cells
that it adds are listed below.

=================  =====  =============================================
Cell               Count  Function
=================  =====  =============================================
sg13g2_xnor2_1     12     tag bit 12 equal to floor bit 12
sg13g2_nor2b_1     24     borrow terms of bits 11 and 12
sg13g2_a21o_1      12     borrow out of bits 12 to 11
sg13g2_xor2_1      24     bit 13 of the block difference
sg13g2_and2_1      12     entry allocated in the cycle (alloc and tag
                          gate enables)
sg13g2_nor2b_1     24     release of the entry, and its held bit cleared
sg13g2_nand3b_1    1      head mark: prefetch, no mark, or no prefetch
                          before
sg13g2_buf_1       14     floor bits 13 to 11 for each emitter (9), tag
                          bits on paths under 1 ns of slack (5)
=================  =====  =============================================

Release 1.3's ``eco_first`` (a NAND on the late path from the position port
to ``head_fresh``) is removed, because the new NAND3 takes its place there.
With it left in series the partition's setup slack fell to +0.112 ns, and
with the NAND3 in its place it is +0.137 ns, against +0.145 ns for release
1.3. Every start cell is locked while the new ones are legalised. No repair
was needed in func, shift or bist.

==================================  ==========================================
Figure                              Release 1.4
==================================  ==========================================
Instances added                     123
Instances removed                   1 (``eco_first``)
Instances resized or moved          0
Nets rerouted, patch log            192 (every net whose pins changed, whose
                                    wires the script destroys before routing)
Nets rerouted, frozen check         277 (every net whose routed wires differ
                                    between the start and final DEF, which
                                    adds the nets that the router moved)
Registers added                     0, scan chains as in release 1.3
Pins and abstract                   unchanged (LEF byte for byte)
Timing views                        written again, slow, typ and fast each
                                    in a session of its own
Partition setup and hold, patch     +0.137 ns and +0.107 ns (func, at the
                                    patch's own extraction)
==================================  ==========================================

For release 1.3, run 043's 100 counted the nets that its patch script
touched and run 044's 122 the nets whose wires differ in the frozen check,
as here.

Equivalence: the sign-off command's equiv check passed against the
resynthesized release 1.4 RTL. ``make eco14-equiv`` ties the 12 release terms
low and the mark's new input high, and the team's equivalence tool proves
release 1.4's routed partition equal to release 1.3's (settled mode, every
register found by name). ``make eco14-equiv-bad`` leaves them active and the
tool finds the two different.

What was not run: a 65,536-row run of full lines at a slow rate (G5), about
268 million cycles, and any feed for G8, which stays open.
