====================================================
054 Latency near a row switch, measured at the ports
====================================================

Release 1.5's documents said that a position near a row switch takes a cycle
or two more than 15 and at most 17 cycles, and that the position where dy
leaves the band finds its words staged or requested. Two grids within the
calibration limits showed otherwise, so the uncontended latency near a row
switch was measured again on more grids. The RTL, testbench and layout are
run 053's, and nothing in them changed.

Method
======

Every run is the testbench's switch_file run on the RTL of commit fddb817:
beam 0 alone on lines 0 and 4 of an 8-line frame, one position every two
cycles, ``emit0_ready`` high, with the video stopped once the writer is held
at row 8, so that nothing competes. Each run was made with
``+latency_limit=18`` in a copy of the testbench with one display line added
where the uncontended latency is counted, so that every position above 15
cycles was listed with its line, x and latency. The copy, the grids and the
analysis script stay outside the tree.

The grids are listed below.

=======================  ======  ==============================================
Grids                    Runs    Construction
=======================  ======  ==============================================
Band (A)                 1       Every node dx -32, 0 and +32. dy_red 0 in even
                                 columns and +31 in odd ones, dy_green and
                                 dy_blue -64. No dy crosses a row.
Three crossings (B)      1       A group of four columns repeated along each
                                 row, given below. Red crosses downward and
                                 green and blue upward between the second and
                                 third column.
``gen_switch_grids.py``  800     Grids q0 to q399 of the project's generator,
                                 at grid shifts 0 and 1
Aligned crossings        600     300 grids at grid shifts 0 and 1. dy of each
                                 emitter changes sign every 2 to 4 columns,
                                 with two emitters against the third, and its
                                 size is 100 to 256. dx of the three colours
                                 lies 32 apart in a random order, a spread of
                                 64, and the common part moves by up to 64 a
                                 column.
=======================  ======  ==============================================

Grid B repeats the columns below (dx and dy of red, green and blue). Its
colours lie 64 apart, dx changes by at most 51 between neighbouring nodes and
each dy crosses a row once in every two columns.

======  ===================  ===================
Column  dx                   dy
======  ===================  ===================
1       -149, -117, -181     +146, -107, -163
2       -128, -96, -160      +203, -137, -184
3       -179, -147, -211     -181, +142, +200
4       -146, -114, -178     -168, +164, +190
======  ===================  ===================

Every run passed its samples and its limit of 18 cycles.

Results
=======

The positions above 15 cycles, over both lines of every run, are counted
below.

=====================  ======  ======  ======  ==================
Grids                  16      17      18      Worst of the set
=====================  ======  ======  ======  ==================
Band (A)               30      0       0       16
Three crossings (B)    64      48      16      18
``gen_switch_grids``   203     12      0       17
Aligned crossings      876     64      1       18
=====================  ======  ======  ======  ==================

In grid A, the positions at x = 34 + 128k (k from 1 to 15) take 16 cycles on
both lines. These are the positions where dy_red rises out of the band of 0
to 15/256 row, which it entered at the even column, so a wait needs no row
crossed. In grid B, the positions at x 98 + 256k take 18 cycles, and seven
more of the next 16 take 16 or 17, on both lines:

::

   x    98  99 100 101 106 107 108 114
   lat  18  17  17  16  17  16  16  16

The script took dy of each emitter at every position from the reference
model's offsets and marked each position where a dy lay from 0 to 15 (in
1/256 row) or had the other sign than at the position before. Of the 1,402
runs, every position above 15 cycles was such a position or one of the 15
after it, and no 17 successive positions held more than 8 positions above 15
cycles. The largest distances were 15 positions (grid B, x 114 after the
crossing at x 99) and 14 (one aligned grid). The single 18 of the aligned set
was grid 156 of that set at grid shift 1, line 4, x 1120.

Cause
=====

A position waits at the lookup while a word that it needs is neither staged
nor requested. The emitter fetches the other pair's words only in the free
cycles, one read a cycle for all three emitters, so dy can leave the band
before they are all requested (grid A). Where the three emitters change pair
within a few positions of each other with their dx far apart (grid B), the
reads of both pairs exceed one a cycle for a while. The positions taken
behind a waiting one close up behind it, reach the lookup without free cycles
and can wait in turn, which gives the groups of late positions after x 98.

The waits use the 3 cycles between the fixed latency and the limit of 18, so
those cycles are no longer held for retiming registers. No bound on the wait
or on the number of positions that wait follows from the design, so the
figures above are measured.

Documents
=========

Interface specification, section 4, now states the 15-cycle latency, the row
switch as a condition on dy at the ports and the measured extent above.
Specification section 4 gives the cause and no figures, and its table of run
052's latency runs is kept in that run's record. The README's latency row and
open item follow.

Not run
=======

The gate netlists were not run on these grids, and no beam other than beam 0
was measured. No grid of the aligned set or of the project's generator is
committed, and the scratch copy of the testbench is not kept.
