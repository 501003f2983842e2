===============================
 cottage-mbf Integration Notes
===============================

``mbf_top`` is the multi-beam, convergence-corrected fetch engine of the
laser-scanning display controller, delivered to the chip as one hard block in
IHP SG13G2 at 115 MHz. It contains the line buffer of eight 512x64 SRAM banks,
the bank scheduler, the return crossbar, the APB slave, the test access port
and the memory BIST control, and four placed copies of the hardened partition
``mbf_beam``, one per beam, each with its own calibration-grid SRAM. The chip
sees only the ports of ``mbf_top``, which are defined in section 1.1 of the
interface specification. These notes give what the chip must provide around
the block and what the block hands over.

Both levels are laid out from the RTL in rtl/ (run 053), which is release
1.4's RTL with the mends of runs 048 and 052. The outlines of both levels are those of
run 052, derived from the partition's synthesis in that run (28,344 cells and
602,676 um2 with the SRAM), and the top's signal pins are placed from its pin
constraints. The top's outline, pins, supply taps, partition places and bank
places therefore differ from release 1.4's, and the chip's floorplan of
release 1.4 no longer fits the block.
Every netlist, parasitics file, timing view and GDS is new, and so is the
partition's abstract with its pins and outline. The figures in these notes
are those of run 036 unless another run is named, and the geometry of
sections 1 and 2.1 is that of run 052. The layouts carry no metal fill
(section 9).

-----------------------
1 Placement and pins
-----------------------

1.1 Outline
~~~~~~~~~~~

The outline and the main figures of the block are listed below. Their
derivation is given in section 10.2 of the specification.

==========================  ==================================================
Quantity                    Value
==========================  ==================================================
Die (outline)               4245.60 x 2653.56 um, 11,265,954 um2, aspect 1.600
Core                        4225.44 x 2630.88 um, 8803 sites by 696 rows
Core inset                  10.08 um west and east, 11.34 um south and north
Orientation of the views    R0, with the fuse keep-out at the north-east corner
Metal layers used           Metal1 to TopMetal2, Metal1 to Metal5 outside the
                            keep-out
Partitions                  Four ``mbf_beam`` of 1310.88 x 873.18 um, the
                            north pair in R0 and the south pair in MX
Line-buffer banks           Eight SRAMs in two rows across the middle of the
                            die
==========================  ==================================================

The block is placed so that its keep-out lies over the chip's trim-fuse bank.
All analyses in these notes were made with the block in R0. Because the block
uses all metal layers up to TopMetal2, no chip wire can cross it.

1.2 Pins
~~~~~~~~

The 510 signal pins are placed in the groups listed below. Pins on the west
and east edges are on Metal3 and those on the north and south edges on Metal4,
at least two tracks apart. Spans are those of the pin centres, measured from
the die's south-west corner. The exact pin positions are those of the hand-off
LEF.

=====  ===============================================  ====  ====================================
Edge   Ports                                            Pins  Span (um)
=====  ===============================================  ====  ====================================
west   ``vid_*``                                        67    y 859.32 to 914.76, beside the south
                                                              partitions
west   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,  84    y 1263.36 to 1333.08, beside the
       ``scan_in``, ``scan_out``                              lane channel of the spine
west   ``apb_*``, ``pclk``, ``presetn``, ``jtag_*``,    95    y 1738.80 to 1817.76, the north-west
       ``tck``, ``test_rst_n``                                pocket
east   ``pos0_*`` to ``pos3_*``                         136   y 948.36 to 1061.76, below the
                                                              keep-out
north  ``emit0_*``, ``emit1_*``                         64    x 1956.48 to 1986.24 and 3297.60
                                                              to 3327.36, over the sample pins
                                                              of ``u_beam0`` and ``u_beam1``
south  ``emit2_*``, ``emit3_*``                         64    x 1944.96 to 1974.72 and 3286.08
                                                              to 3315.84, under the sample pins
                                                              of ``u_beam2`` and ``u_beam3``
=====  ===============================================  ====  ====================================

The emitter pins lie within the span of the partition's sample pins widened
by 20 um, and ``vid_*``, ``pos*`` and each ``emit{b}_*`` group keep their bit
order. The supply pins are the ten taps of section 2.1.

1.3 Fuse keep-out
~~~~~~~~~~~~~~~~~

The north-east corner of the block is kept free for the chip's trim-fuse
bank. The keep-out is a sixth of the die width by a quarter of its height, as
listed below.

==========================  ==================================================
Quantity                    Value
==========================  ==================================================
x                           3538.00 to 4245.60 um (707.60 um)
y                           1990.17 to 2653.56 um (663.39 um)
Closed to                   Cells and Metal1 to Metal5
Left to the block           TopMetal1 and TopMetal2
Block shapes over it        TopMetal1 supply straps running north to south
                            (4 um wide, nets alternating every 30 um),
                            TopMetal2 supply straps running east to west (10
                            um wide, nets alternating every 40 um), the vias
                            between them and the two north taps east of the
                            partitions
==========================  ==================================================

No row reaches into the keep-out, and the block's Metal1 to Metal5 supply
shapes end at its edges. No pin lies on the north edge east of 3538.00 um or on
the east edge above 1990.17 um, so the fuse bank can be reached from outside
the block on Metal1 to Metal5. The final layout of run 053 has no cell and no
Metal1 to Metal5 shape in the keep-out.

Note that the hand-off LEF is written with the abstract's option that covers
each layer used by the block over the whole outline, so it is not expected to
show the keep-out as free. The chip's placement of the fuse bank must be made
against the keep-out given here. The LEF itself was not read for these notes.

------------------
2 Power supply
------------------

2.1 Supply taps
~~~~~~~~~~~~~~~

Supply enters the block at five taps per rail on TopMetal2 along the north and
south edges, listed below by their centres. Each tap is a pin 20 um long on the
outermost TopMetal2 strap of its net that runs under it, across the strap's 10
um width. The taps stand beside the partitions, three west of each edge's pair
and two east of it, where the top's own TopMetal1 straps carry the current
north to south.

=====  ====  ========  =======================================
Edge   Net   y (um)    x (um)
=====  ====  ========  =======================================
north  VDD   2631.34   217.80, 653.40, 4004.88
north  VSS   2591.34   435.60, 3763.44
south  VSS   31.34     217.80, 653.40, 4004.88
south  VDD   71.34     435.60, 3763.44
=====  ====  ========  =======================================

The chip's supply must meet all ten taps. The IR analysis takes each tap as an
ideal source at its centre, so a connection elsewhere along a strap, for
example at its end, was not analysed. On the north edge the VSS taps lie on
the second strap from the edge, 40 um inside the outermost VDD strap, and on
the south edge the VDD taps lie 40 um inside the outermost VSS strap. A
connection arriving on TopMetal2 across the block's edge must pass that outer
strap. No chip-level connection to the taps has been drawn or checked.

The block's TopMetal2 straps are 10 um wide at a pitch of 80 um per net and
run over the whole die. The chip's own TopMetal2 beside the block must keep the
5 um of the kit's rule TM2.bR from them. The partitions' supply pins are their
TopMetal1 straps, which the top's TopMetal2 straps meet.

2.2 IR drop
~~~~~~~~~~~

The static IR drop figures are listed below, with the full-load activity of
the workload run at the typical corner. They cover the path from the taps to
the cells, so the chip's own drop up to the taps adds to them. The limits are
those of section 11 of the specification.

==========================================  ===============  ===============  ======  ========
Figure                                      VDD              VSS              Limit   Run
==========================================  ===============  ===============  ======  ========
Top, taps to partition pins and own cells   6.45 mV (0.54%)  7.18 mV (0.60%)  1.2%    052
Partition, pins to cells                    0.31%            0.08%            0.4%    052
Both levels at 1.25 times full load         1.06%            0.85%            2%      052
==========================================  ===============  ===============  ======  ========

The sign-off command's own drop analysis, fed at the ten taps, gave 0.37% for
the top at its own full-load power and 0.02% for the partition in the same
run. The full-load VDD map of both levels is shown below.

.. figure:: images/mbf_top_ir.png
   :alt: Static VDD drop of mbf_top and its partitions at full load

   Static VDD drop of both levels at full load, from no drop (blue) to the
   worst (red), run 053 (``make ir-map``).

-----------------------
3 Port timing budgets
-----------------------

3.1 Top ports
~~~~~~~~~~~~~

Each budget below is the delay outside the block at a port, counted from the
mean clock arrival at the block's registers of the port's clock, so the block
has the rest of the period. Inputs and outputs of a group have the same
budget, and the minimum delay of each port is 0 ns, so hold is checked
against the clock edge itself. Inputs are driven by ``sg13g2_buf_4`` and
outputs drive 20 fF, with a fanout limit of 8.

==============================================  ======  ===============  ==========
Ports                                           Clock   func, bist (ns)  shift (ns)
==============================================  ======  ===============  ==========
``vid_*``                                       clk     4.8              20.0
``pos{b}_*``                                    clk     3.5              20.0
``emit{b}_*``                                   clk     3.5              20.0
``apb_*``                                       pclk    9.0              20.0
``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``        tck     20.0             20.0
``scan_in``, ``scan_out`` except chain 7        clk     4.348            20.0
``scan_in[7]``, ``scan_out[7]``                 pclk    4.348            20.0
==============================================  ======  ===============  ==========

The scan ports carry nothing outside shift and get half a core period there
only to keep all ports timed. Each reset port is bounded by one period of the
clock that it releases, with no hold check, since it is released through its
own synchronizer. The bounds are 8.695 ns for ``rst_n``, 20 ns for
``presetn`` and 50 ns for ``test_rst_n``, and 40 ns for the first two in
shift.

The chip's registers on these interfaces should see their clock edge close to
the block's mean register arrival, which is about 3.3 ns after the ``clk`` port
at the slow corner (section 4.2). A chip clock that arrives earlier than that
mean shortens the chip's share on the block's outputs and lengthens it on the
block's inputs, and a later one does the opposite.

3.2 Modes and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~

The block is timed in three modes, each with its own constraints, as listed
below. The chip uses the hand-off SDC of each mode and corner
(build/handoff/mbf_top/mbf_top_MODE_CORNER.sdc, section 10), in which each
port delay is tied to a register clock pin at this layout's mean arrival.

=========  =======  =========  ========================================  ====================================
Mode       scan_en  test_mode  Clocks                                    Use
=========  =======  =========  ========================================  ====================================
``func``   0        0          ``clk`` 8.695 ns, ``pclk`` 20 ns,         Normal operation
                               ``tck`` 50 ns
``shift``  1        1          ``clk`` and ``pclk`` 40 ns,               Scan shift
                               ``tck`` 50 ns
``bist``   0        0          As ``func``                               BIST run, SRAMs on their BIST ports
=========  =======  =========  ========================================  ====================================

The sources are constraints/mbf_top/func.sdc, shift.sdc and bist.sdc. Each
reads the files of the clocks, scan controls, port drivers and interfaces
beside it and a procedure of the sign-off command that finds the register
nearest the mean clock arrival. Before a clock tree is built that procedure
counts the delays from the ideal clock edge, so outside the project the
written copies are the ones to use.

3.3 Partition boundary
~~~~~~~~~~~~~~~~~~~~~~

The budgets below split each core-clock path between ``mbf_beam`` and its
parent, for whoever places the partition in another design. They are counted
as in section 3.1 and hold in ``func`` and ``bist``. All partition ports have
20 ns of the 40 ns period in ``shift``. A path has the period less the setup
uncertainty (8.434 ns), and the partition keeps what the external delay
leaves. The parent's part is that of ``mbf_top``, estimated with buffered
Metal3 and Metal4 wire at 0.5 ns a millimetre at the slow corner and a
register's clock-to-output at 0.5 ns.

================================  ====  ========  ======  ==================================================
Ports                             Dir   External  Inside  Parent's part in ``mbf_top``
================================  ====  ========  ======  ==================================================
``pos_valid``, ``pos_data``       in    4.0 ns    4.43    East position register and up to 2.7 mm, 2.1 ns
``pos_ready``                     out   4.0 ns    4.43    Up to 2.7 mm back to the east register, its skid
                                                          logic and setup, 2.4 ns
``smp_valid``, ``smp_data``       out   4.0 ns    4.43    Straight to ``emit{b}``, which keeps 3.5 ns
                                                          outside, plus 0.5 ns of wire and port buffer
``smp_ready``                     in    4.0 ns    4.43    From ``emit{b}_ready`` (3.5 ns outside) plus
                                                          0.5 ns
``xb_req_*``                      out   4.5 ns    3.93    Up to 1.8 mm along the spine to the lane queue,
                                                          its write select and setup, 2.4 ns
``xb_rsp0_*``, ``xb_rsp1_*``      in    3.5 ns    4.93    Crossbar lane register and up to 1.5 mm through
                                                          the bank gaps, 1.3 ns
``row_floor``                     out   4.5 ns    3.93    Up to 1.8 mm to the writer and its release
                                                          compare of four floors, 3.4 ns
``cfg_*`` and ``bist_*`` inputs,  in    4.5 ns    3.93    Configuration bridge and BIST control in the
``rst_n``, ``pin_rst_n``                                  north-west pocket, up to 3.0 mm, 2.0 ns
``cfg_ack``, ``cfg_rdata``,       out   4.5 ns    3.93    Up to 3.0 mm back to the same units and their
``cfg_cal_err``, ``bist_idle``,                           capture logic
``bist_done``, ``bist_fail``
``scan_in``, ``scan_out``         both  4.348 ns  4.09    Nothing outside shift
================================  ====  ========  ======  ==================================================

The partition registers all outputs and takes each input into a register
at its edge. Its inputs are driven by ``sg13g2_buf_4`` and its outputs see 20
fF, except ``scan_out``, which sees 200 fF because the parent's scan nets run
toward the west edge before their first buffer. The partition expects
``rst_n`` and ``pin_rst_n`` already synchronized to ``clk``, with the pin reset
asserted only at a clock edge and released with ``rst_n`` (specification,
section 3.2). Its pins are on Metal4, all on the south edge except ``smp_*`` on
the north edge, and its supply pins are its TopMetal1 straps (4 um wide, 60 um
pitch, north to south). It routes up to TopMetal1 and leaves TopMetal2 to the
parent. The constraints are constraints/mbf_beam/func.sdc, shift.sdc and
bist.sdc, and the written copies are in build/handoff/mbf_beam.

----------
4 Clocks
----------

4.1 Clocks and their relations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes the three clocks listed below from independent sources.
``pclk`` and ``tck`` are asynchronous to ``clk`` and to each other. During
scan shift the chip drives ``clk`` and ``pclk`` at the shift period, while
``tck`` keeps its own.

========  =============  ===========  ============  ===============================================
Clock     Period         Frequency    Setup         Domain
                                      uncertainty
========  =============  ===========  ============  ===============================================
``clk``   8.695 ns       115 MHz      0.261 ns      Core logic of both levels, line buffer, BIST
``pclk``  20 ns          50 MHz       0.6 ns        APB slave
``tck``   50 ns          20 MHz       1.5 ns        Test access port
shift     40 ns          25 MHz       1.2 ns        ``clk`` and ``pclk`` during scan shift
========  =============  ===========  ============  ===============================================

Hold uncertainty is 50 ps on all clocks, and on-chip variation is taken as
derates of 0.95 and 1.05 on cell and wire delays. Each crossing between the
domains goes through a two-flop synchronizer or a four-phase handshake
(specification, section 3.3), and the constraints bound each by one core
period (40 ns in shift) with no hold check. The reset lengths of section 5 and
the grids-lost timing of section 8.1 of the interface specification assume
the periods above, so slower ``pclk`` or ``tck`` needs longer resets.
``tck`` need not run in functional use.

4.2 Insertion delay
~~~~~~~~~~~~~~~~~~~

The block's clock tree starts at its ``clk`` port. The insertion delay to any
register is limited to 5.1 ns at the slow corner, and the figures of the
final layouts are listed below as the latest arrivals.

====================================  ==============  ==============  ========
Path                                  Limit or share  Slow corner     Run
====================================  ==============  ==============  ========
``clk`` port to a flop of the top     5.1 ns          3.716 ns        053
``clk`` port to a flop of a           5.1 ns          3.392 ns        053
partition
Partition clock pin to its flops      2.2 ns          2.078 ns        053
``clk`` port to partition clock pins  2.6 ns          1.335 ns        053
Held for balancing                    0.3 ns          0.000 ns        053
====================================  ==============  ==============  ========

The top's flops are balanced to the partitions' registers, because the
crossbar crosses the boundary in both directions. The insertion delays of
``pclk`` and ``tck`` are not recorded.

----------
5 Resets
----------

The block has one reset per clock domain. Each is asserted asynchronously,
held for at least the minimum length below and released through a synchronizer
in its own domain, so the release needs no timing relation to the clocks. The
effects are given in full in section 5 of the interface specification.

==============  ======  ==================  ===================================================
Reset           Domain  Minimum length      Effect
==============  ======  ==================  ===================================================
``rst_n``       clk     400 ns (8 ``tck``   Core logic of both levels to reset, line buffer
                        cycles)             emptied, settings to their reset values, a BIST run
                                            abandoned. The grids keep their contents unless a
                                            BIST run is abandoned.
``presetn``     pclk    160 ns (8 ``pclk``  APB slave to idle and an access in flight
                        cycles)             abandoned. The core and the TAP are not affected.
``test_rst_n``  tck     400 ns (8 ``tck``   TAP to Test-Logic-Reset with IDCODE. A BIST run
                        cycles)             already started goes on.
==============  ======  ==================  ===================================================

No order between the three resets is required, and the testbench's reset_all
run asserts all three at their minimum lengths together from random points.
The following rules apply to the chip:

- ``test_rst_n`` is the power-on reset of the test domain and comes from the
  chip's reset controller, not from the test port's wires.
- ``clk`` must run while ``rst_n`` is asserted. The registers at the SRAM pins
  take their reset at clock edges, and all SRAM enables are low from the fourth
  edge of a reset.
- Software that asserts ``presetn`` after a BIST run, or ``rst_n`` during one,
  must reload the grids (interface specification, section 8.1).

The grids hold no defined contents after power-up, so software loads all four
through the APB before the first frame. The engine then starts on the first
video beat with ``vid_sof`` and, in each beam, on the first position with sof
that ``pos{b}`` takes at or after that beat's clock edge (specification,
section 5.5).

--------
6 Scan
--------

Every flop of the block is on a scan chain except those of the test access
port on ``tck``, so the test port stays usable during scan. The 40 chains have
ports of their own, listed below, and each partition's chains can be shifted
alone. A chain holds at most 600 flops and never mixes clock domains.

===========  ========  ===============================  ================================
Scan ports   Clock     Logic                            Flops a chain
===========  ========  ===============================  ================================
``[6:0]``    ``clk``   Top's own core logic             598, 596 on chain 6
``[7]``      ``pclk``  APB slave                        87
``[15:8]``   ``clk``   ``u_beam0``                      556, 549 on the last
``[23:16]``  ``clk``   ``u_beam1``                      as ``u_beam0``
``[31:24]``  ``clk``   ``u_beam2``                      as ``u_beam0``
``[39:32]``  ``clk``   ``u_beam3``                      as ``u_beam0``
===========  ========  ===============================  ================================

The lengths are those of the final netlists of run 053.

The scan controls are held as listed below in each mode.

===========  =========  ===========  ==================================================
Mode         scan_en    test_mode    Clocks and resets
===========  =========  ===========  ==================================================
``func``     0          0            Functional clocks, resets through their
                                     synchronizers
``bist``     0          0            As ``func``
``shift``    1          1            ``clk`` and ``pclk`` at 40 ns, ``tck`` at its own
                                     period, resets taken from their ports and held
                                     inactive
capture      0          1            Tester clocks, resets taken from their ports
===========  =========  ===========  ==================================================

``test_mode`` takes each synchronized reset directly from its port, so the
tester controls the resets, and ``scan_en`` opens all clock gates through their
test enables. ``scan_out`` is tied low in the RTL and the chains are stitched by
location after placement, so only the routed netlist has them. Shift through
all chains on the final netlists of both levels is part of ``make signoff``,
whose verdicts are given in the README. Capture is
not one of the signed-off modes, and neither its timing nor the fault coverage
has been analysed.

---------------------------------------
7 Test access port and memory BIST
---------------------------------------

7.1 Test access port
~~~~~~~~~~~~~~~~~~~~

The test access port follows IEEE 1149.1 and is defined in section 7 of the
interface specification. Its instruction register has 4 bits and four
instructions: IDCODE (0001, selected after reset), MBIST_RUN (1000),
MBIST_STATUS (1001) and BYPASS (1111, also any unused code). The port carries
no boundary-scan register. ``jtag_tdo`` is driven low outside Shift-IR and
Shift-DR and is never tri-stated, so a chip that shares one test data output
between several ports must select it with its own multiplexer.

7.2 BIST procedure
~~~~~~~~~~~~~~~~~~

A BIST run tests all twelve SRAMs with March C- at the core clock. It is
started and read through the test access port, with ``clk`` at 115 MHz and
``rst_n`` released. The procedure is as follows:

1. Shift MBIST_RUN into the instruction register, then shift 1 into its
   one-bit data register and pass Update-DR.
2. The run stops traffic at once. ``vid_ready`` and the four ``pos{b}_ready``
   stay low until its end, and positions not yet sampled and reads not yet
   granted are discarded (interface specification, section 8).
3. Shift MBIST_STATUS into the instruction register and read its 26 bits, bit
   0 first, until busy (bit 24) is 0 and all_done (bit 25) is 1. The status
   crosses to ``tck`` bit by bit, so read it once more and judge that read.
4. The run has passed when all done bits are 1 and all fail bits are 0.
5. The line buffer is then empty and GRIDS_LOST (STATUS bit 4) is set.
   Software reloads the four grids, clears the bit and restarts video from a
   beat with ``vid_sof``.

The status bits of each SRAM are listed below, in the order in which the run
tests them.

=========  =========  ====================================  =====
Done bit   Fail bit   SRAM                                  Group
=========  =========  ====================================  =====
0 to 3     12 to 15   Banks 0 to 3                          1
4 to 7     16 to 19   Banks 4 to 7                          2
8 to 11    20 to 23   Grids of ``u_beam0`` to ``u_beam3``   3
=========  =========  ====================================  =====

7.3 Duration
~~~~~~~~~~~~

The controller runs the engines in three groups of four SRAMs, so no more than
four are enabled in any cycle. March C- as the RTL implements it makes ten
operations per address (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
down r0), one per cycle. A group of SRAMs of N words takes 10N + 6 cycles from
its start to the controller's next step. One cycle brings the start to the
engines, four finish the last read's check and raise done, and one lets the
controller see it. With the stop of traffic (at least 5 cycles), the guard
cycles around both changes of ``A_BIST_EN`` (12) and the final step (1), busy
is high for

   T = 3 (10N + 6) + 18 cycles

which for N = 512 is 15,396 cycles, or 133.9 us at 8.695 ns. The steps are
listed below.

========================================  ========  ==============
Step                                      Cycles    Time (us)
========================================  ========  ==============
Stop traffic, at least                    5         0.04
Guard, ``A_BIST_EN`` rises, guard         6         0.05
Banks 0 to 3                              5,126     44.57
Banks 4 to 7                              5,126     44.57
Grids                                     5,126     44.57
Guard, ``A_BIST_EN`` falls, guard         6         0.05
Final step                                1         0.01
Total                                     15,396    133.87
========================================  ========  ==============

The stop lasts longer by the few cycles that granted reads need to drain.
The start request from the TAP takes three core cycles, two of them in its
synchronizer, to raise busy, and the TAP's own cycles to start the run and
read the status come on top.
The figure is computed from the RTL's sequence and is not taken from a
recorded run. The plan limits the power of a BIST run by testing four SRAMs at
a time. The run of section 8.3 draws 43.7% of the full-load power with the
SRAMs, within the grid's margin of 1.25 times full-load power (specification,
section 8).

-------------------------------------
8 Beam enables, idle and power
-------------------------------------

8.1 Switching emitters off
~~~~~~~~~~~~~~~~~~~~~~~~~~

Software switches emitters through EMIT_EN (APB offset 0x008), in which bit
3b + c enables colour c (0 red, 1 green, 2 blue) of beam b. The reset value
0xFFF enables all twelve. A change takes effect at the next line, so a beam
switches at a line start. A change made after the partition has taken the last
position of a line (x = 2047) applies one line later. The partition takes a
position one cycle after ``pos{b}`` takes it, unless the partition is stalled
(interface specification, section 2.5). A disabled emitter's field of the
sample is 0.

A beam with all three emitters off emits nothing but still takes its
positions, and its row floor still holds back the line-buffer writer
(specification, section 5.3). The position source must therefore keep sending
positions to each beam.

8.2 Idle
~~~~~~~~

The block has no idle or power-down register. It idles during mirror retrace,
when no positions and no video arrive. The clock gates then close from the
partition roots down and the SRAM enables stay low. The next sweep starts
without a register access. The idle figure below was measured with ``clk`` and
``pclk`` running, and stopping a clock while idle has not been analysed.

8.3 Power by state
~~~~~~~~~~~~~~~~~~

Four states were measured. Full load is the workload run with all emitters on
and grid w (specification, section 1). Partial load is the pattern of review
finding R5, in which red beams 0 and 1, green beams 1 and 2 and blue beams 2
and 3 are off. The third state has beams 2 and 3 off in all colours, and idle
is retrace with no positions and no video. The power of each is listed below,
for the standard cells of the final netlists with extracted wires at the
typical corner and the core period, with the twelve SRAM macros' own power
beside them. The share is that of the standard-cell power at full load.

==================  =======  =========  ==========  ==========  =========  ======  =====  ===
State               EMIT_EN  Top cells  Partitions  All cells   SRAMs      Share   Limit  Run
                             (mW)       (mW)        (mW)        (mW)
==================  =======  =========  ==========  ==========  =========  ======  =====  ===
Full load           0xFFF    18.198     49.525      67.723      10.229     100%           049
Partial load (R5)   0x666    12.028     31.528      43.555      3.961      64.3%   65%    049
Beams 2 and 3 off   0x03F    12.282     25.809      38.091      4.547      56.2%   65%    049
Idle                0xFFF    1.635      0.572       2.207       0.015      3.3%    15%    049
==================  =======  =========  ==========  ==========  =========  ======  =====  ===

A BIST run draws 20.176 mW in its standard cells and 13.910 mW in the SRAMs,
43.7% of the full-load total with the SRAMs, and never enables more than four
SRAMs in a cycle. In the same run 99.5% of the flops are behind clock gates
and none of the 24 SRAM enables moves in the idle window. A partition whose
emitters are all off draws 0.45 mW, almost all of it the floor tracking on its
free clock.

--------------------------
9 Metal fill and density
--------------------------

The block's GDS is handed over without fill on any layer. No requirement of
the specification and no limit of the sign-off asks the block for density, and
the chip's fill covers the block with the rest of the die. A trial fill of both
levels (``make fill-mbf_beam fill-mbf_top``) on earlier layouts gave the
results listed below against the kit's density rules. The fill places nothing
inside the fuse keep-out, neither metal nor Activ and GatPoly, because the fuse
bank's devices and wiring go there.

=============  ================================================  ==============================================
Level          Result with the trial fill                        Reason
=============  ================================================  ==============================================
``mbf_top``    Metal1 to Metal5 at 17.0% to 23.3% against 25%    The keep-out is closed to those layers
               (M1Fil.h to M5Fil.h) in the two 800 um windows
               over the fuse keep-out, on earlier layouts
``mbf_top``    Activ at 33.7% of the die against the kit's       Cells leave 3.9% of the die free for Activ
               global 35%, on the layouts of run 029, with       fill, and the keep-out takes none
               Metal1 to TopMetal2 at 44% to 50%
``mbf_beam``   TopMetal2 density below 25% (TM2.c), all other    The partition leaves TopMetal2 to its parent
alone          rules met
=============  ================================================  ==============================================

The chip's fill must stay out of the fuse keep-out, so the density of the
windows over it rests on the fuse bank and the chip's metal around it. Fill
near the block's signal wires adds coupling that the block's timing has not
seen. The trial fill kept 0.45 um from wires on Metal1 to Metal5 and 3.1 um on
TopMetal1 and TopMetal2, and no timing run has been made with it (run 028).
The margins that such coupling must fit are +0.264 ns of setup and +0.108 ns
of hold in the top and +0.372 ns and +0.109 ns in the partition, and
+0.181 ns of setup and +0.106 ns of hold in flat timing of both levels
(run 053).

-------------------
10 Hand-off views
-------------------

10.1 Views
~~~~~~~~~~

``make handoff`` writes the views listed below for both levels into
build/handoff/LEVEL/, where LEVEL is ``mbf_top`` or ``mbf_beam``. It builds the
routed layout and GDS of a level first when they are missing. The views are
built from the checkout and are not kept in the repository. The corners are
slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast (1.32 V, -40 °C).

========  =================================  ==============================================================
View      Files                              Content
========  =================================  ==============================================================
GDS       LEVEL.gds                          Routed layout merged with the kit's cell and SRAM layouts, for
                                             ``mbf_top`` with the four partitions in it, without fill
LEF       LEVEL.lef                          Abstract with signal and supply pins, each layer used covered
                                             over the whole outline
Liberty   LEVEL_slow.lib, LEVEL_typ.lib,     Timing model of ``func`` at each corner, on extracted wires
          LEVEL_fast.lib
Netlist   LEVEL.v                            Routed netlist with the scan chains stitched
SPEF      LEVEL.spef                         Parasitics, extracted once with the platform's rules in the
                                             slow-corner session
SDC       LEVEL_MODE_CORNER.sdc              Constraints of ``func``, ``shift`` and ``bist`` at each corner,
                                             nine files a level
========  =================================  ==============================================================

Both layouts pass DRC and LVS with no markers (run 053). The top's
sign-off runs the kit's main rules, as a release of its size does. The extra
rules ran once on run 049's top (run 051) with no violation counted, and not
on this layout.
The partition's sign-off runs all rules.

10.2 Reports
~~~~~~~~~~~~

The reports that go with the views are listed below, each with the target
that makes it. ``make signoff`` runs all of them but the IR map after
building both levels.

==============================================  ======================  ============================================
Report                                          Target                  Location
==============================================  ======================  ============================================
Power of the full, partial, beams 2 and 3 off   ``make check-power``    build/power (power.rpt, power.json,
and idle runs, gated flops, idle SRAM enables                           power_breakdown.json, gated_flops.rpt)
Static IR drop of both levels                   ``make check-ir``       build/power (ir.rpt, ir.json)
IR map at full load                             ``make ir-map``         build/power/ir_map.png, copied to
                                                                        doc/images/mbf_top_ir.png
BIST pass on the final netlist                  ``make signoff``        build/signoff/mbf_top, the bist run    
                                                                        of the sign-off command's gate-level check,
                                                                        and build/checks (``check-bist-netlist``)
Scan shift on the final netlists                ``make check-scan``     build/checks/scan.rpt
==============================================  ======================  ============================================

``make ir-map`` runs the power and IR-drop checks first when their results
are missing. ``make signoff`` writes the hand-off views, and the verdicts of
the current layout are given in the README.
