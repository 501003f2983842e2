=====================================
 cottage-mbf Interface Specification
=====================================

This document gives what is seen at the ports and registers of ``mbf_top`` and
of its partition ``mbf_beam``. The protocol rules behind ``vid_ready``,
``row_floor`` and the lane returns are those of section 5 of the
specification.

-------
1 Ports
-------

1.1 Top
~~~~~~~

The ports of ``mbf_top`` are listed below. Inputs are sampled and outputs
launched on the rising edge of the clock named, and every active-low reset is
asserted asynchronously.

==================  ====  ======  ======  ================================================
Port                Dir   Width   Clock   Meaning
==================  ====  ======  ======  ================================================
``clk``             in    1               Core clock
``rst_n``           in    1               Core reset, active low
``pclk``            in    1               APB clock
``presetn``         in    1               APB reset, active low
``tck``             in    1               Test clock
``test_rst_n``      in    1               Power-on reset of the test domain from the
                                          chip's reset controller, active low
``vid_valid``       in    1       clk     Video beat valid
``vid_ready``       out   1       clk     Video beat taken when valid and ready are high
``vid_sof``         in    1       clk     Beat is the first of a frame
``vid_data``        in    64      clk     Two pixels (section 2.1)
``apb_paddr``       in    12      pclk    APB4 address
``apb_psel``        in    1       pclk    APB4 select
``apb_penable``     in    1       pclk    APB4 enable
``apb_pwrite``      in    1       pclk    APB4 write
``apb_pwdata``      in    32      pclk    APB4 write data
``apb_pstrb``       in    4       pclk    APB4 byte strobes
``apb_pprot``       in    3       pclk    Ignored
``apb_prdata``      out   32      pclk    APB4 read data
``apb_pready``      out   1       pclk    APB4 ready
``apb_pslverr``     out   1       pclk    APB4 error
``jtag_tms``        in    1       tck     Test mode select
``jtag_tdi``        in    1       tck     Test data in
``jtag_tdo``        out   1       tck     Test data out, driven low (never tri-stated)
                                          outside Shift-IR and Shift-DR
``pos{b}_valid``    in    1       clk     Position valid, one port per beam (b is 0 to 3)
``pos{b}_ready``    out   1       clk     Position taken when valid and ready are high
``pos{b}_data``     in    32      clk     Position word (section 2.2)
``emit{b}_valid``   out   1       clk     Sample valid
``emit{b}_ready``   in    1       clk     Sample taken when valid and ready are high
``emit{b}_data``    out   30      clk     Sample {red[29:20], green[19:10], blue[9:0]}
``scan_en``         in    1               Scan shift enable
``test_mode``       in    1               Test mode, in which every synchronized reset is
                                          taken from its port
``scan_in``         in    40      shift   Scan chain inputs
``scan_out``        out   40      shift   Scan chain outputs, tied low in the RTL and
                                          stitched after placement
==================  ====  ======  ======  ================================================

1.2 Partition
~~~~~~~~~~~~~

The ports of ``mbf_beam`` are listed below. All are on ``clk``, and the
outputs are registered in the partition.

==================  ====  ======  ==================================================
Port                Dir   Width   Meaning
==================  ====  ======  ==================================================
``clk``             in    1       Core clock
``rst_n``           in    1       The top's synchronized core reset, already
                                  released on ``clk``
``pin_rst_n``       in    1       The top's pin reset for the registers at the
                                  grid SRAM's pins, asserted only at a clock edge
                                  and released with ``rst_n``
``pos_valid``       in    1       From the top's east position register
``pos_ready``       out   1       Position taken when valid and ready are high
``pos_data``        in    32      Position word
``smp_valid``       out   1       Output FIFO head, which drives ``emit{b}_valid``
                                  directly
``smp_ready``       in    1       ``emit{b}_ready``, straight from the port
``smp_data``        out   30      Sample
``xb_req_valid``    out   1       One two-row read
``xb_req_row0``     out   16      Global row of lane 0
``xb_req_row1``     out   16      Global row of lane 1, which is row0 + 1, or row0
                                  at a frame edge
``xb_req_word``     out   9       Word in both rows
``xb_rsp0_valid``   in    1       Lane 0 return, in request order
``xb_rsp0_data``    in    64      Lane 0 word
``xb_rsp1_valid``   in    1       Lane 1 return, in request order
``xb_rsp1_data``    in    64      Lane 1 word
``row_floor``       out   26      Floor {row[15:0], word[9:0]}, the lowest row and
                                  word still read
``cfg_req``         in    1       Grid access, one-cycle pulse
``cfg_we``          in    1       Grid access is a write
``cfg_addr``        in    9       Grid node
``cfg_wdata``       in    64      Grid write data
``cfg_ack``         out   1       One-cycle pulse, with ``cfg_rdata`` valid
``cfg_rdata``       out   64      Grid read data
``cfg_height``      in    11      Frame height H (static)
``cfg_grid_shift``  in    3       Grid row spacing, 2**shift sweeps (static)
``cfg_emit_en``     in    3       Emitter enables {blue, green, red}
``cfg_vsync``       in    1       The writer has restarted on ``vid_sof``
``cfg_beam``        in    2       Beam number of this instance (tied in the top)
``cfg_err_clr``     in    1       Clears ``cfg_cal_err``, one-cycle pulse
``cfg_cal_err``     out   1       Sticky, an offset dy was clamped
``cfg_order_clr``   in    1       Clears ``cfg_order_err``, one-cycle pulse
``cfg_order_err``   out   1       Sticky, a position came in an order outside
                                  section 2.2 and was discarded
``bist_hold``       in    1       Stop, discard work and drop ``pos_ready`` (level)
``bist_idle``       out   1       Nothing in flight while ``bist_hold`` is high
``bist_en``         in    1       Grid SRAM on its BIST port (level)
``bist_start``      in    1       Start March C- on the grid, one-cycle pulse
``bist_done``       out   1       Set at the end of the run, cleared by
                                  ``bist_start``
``bist_fail``       out   1       A read mismatched during the run
``scan_en``         in    1       Scan shift enable
``test_mode``       in    1       Test mode
``scan_in``         in    8       Scan chain inputs
``scan_out``        out   8       Scan chain outputs, tied low in the RTL
==================  ====  ======  ==================================================

A partition may have ``REQ_CREDITS`` two-row reads outstanding. It takes a
credit when it asserts ``xb_req_valid`` and gets it back when both lanes have
returned that read, so the top needs no ready. Each request enters lane 0
(``xb_req_row0``, ``xb_req_word``) and lane 1 (``xb_req_row1``,
``xb_req_word``) of its partition, and each lane returns in the order of its
requests.

--------------
2 Data formats
--------------

2.1 Video beat
~~~~~~~~~~~~~~

Beat n of a row is word n (0 to 511) of that row. It holds pixel 2n in bits
29:0 and pixel 2n+1 in bits 61:32, each as {red[29:20], green[19:10],
blue[9:0]} relative to its 30-bit field. Bits 31:30 and 63:62 are ignored and
not stored, and the lane returns carry them as 0. A frame has exactly H rows
of 512 beats, and ``vid_sof`` is set on the first beat of each frame. The
writer uses ``vid_sof`` only to end the discard after a restart
(specification, section 5.5). It then counts 512 beats a row and ignores
``vid_sof``, so a stream with another row count stays misaligned until the
next restart.

The writer holds up to two beats, so ``vid_ready`` falls only when two beats
wait for a release or a grant. It is low from the first cycle of a BIST run to
its end.

2.2 Position word
~~~~~~~~~~~~~~~~~

The fields of ``pos{b}_data`` are listed below.

======  ======  ============================================================
Bits    Field   Meaning
======  ======  ============================================================
10:0    x       Sample index along the line, 0 to 2047
21:11   line    Output line in the frame, 0 to H-1 (line mod 4 is the beam)
22      sol     First position of a line
23      sof     First position of a frame in the beam's own stream, with sol
                (line b for beam b)
31:24           Reserved, ignored
======  ======  ============================================================

Within a line the positions come in the order x = 0 to 2047. Each line of a
beam is the previous one plus 4, and a frame has H/4 sweeps. Throughput and
latency are stated for this order. Any increasing order within a line is also
served with correct samples, only more slowly: a step of any size, with
positions in flight or not, a line that starts late or stops early, and a
jump forward to a later line or frame. A line ends at x = 2047, after which
the beam's next position must lie on its next line (line + 4) or later.

The partition checks every position against its row floor (specification,
section 5.3). A position of the same line with a lower x is still served when
both lie in one group of four samples (the same x >> 2) or the earlier x is
below 84. Any other position that goes back, to a lower x, to an earlier line,
or after x = 2047 to a line before the beam's next line, is an order error.
The partition takes it from the port and discards it, sets its sticky
``cfg_order_err``, which software reads as ORDER_ERR in STATUS (section 6),
and takes and discards every later position up to the next
one with sof, with no sample for any of them. Positions taken before the error
give their samples as usual. The position with sof starts the next frame
(specification, section 5.5). An order error never stops the beam or the
writer.

2.3 Grid node
~~~~~~~~~~~~~

A grid holds 16 rows of 32 nodes, and node (r, c) is the 64-bit word at
address 32r + c. Its fields are listed below.

======  =========  ==========================================================
Bits    Field      Meaning
======  =========  ==========================================================
9:0     dx_red     Signed, in 1/16 pixel
19:10   dx_green   Signed, in 1/16 pixel
29:20   dx_blue    Signed, in 1/16 pixel
39:30   dy_red     Signed, in 1/256 row, legal range -256 to 255 (-1 to +1
                   row)
49:40   dy_green   As dy_red
59:50   dy_blue    As dy_red
63:60              Reserved, stored and read back by GRID_READ, ignored
                   by the engine
======  =========  ==========================================================

The spread of dx between the three colours of one node is at most 64 (4
pixels) for the stated throughput. The stated throughput also needs
dx of each emitter to change by at most 128 (8 pixels) between neighbouring
nodes of a row, and its dy to cross a whole row at most once in two columns.
A grid outside these limits gives correct samples at a lower rate.

2.4 Sample computation
~~~~~~~~~~~~~~~~~~~~~~

For a position (x, line) of beam b, each emitter e (red, green or blue) gets
the sample below, and the reference model implements exactly this. The
operator ``>>>`` is an arithmetic shift (floor), v(r, c) is field v of node
(r, c) of the beam's grid, and P(r, p) is colour e of pixel p of frame row r.

::

   s      = line >> 2
   gs     = min(cfg_grid_shift, 6)
   c0     = x >> 6               c1 = min(c0 + 1, 31)    fx = x & 63
   r0     = min(s >> gs, 15)     r1 = min(r0 + 1, 15)
   fy     = (s & (2**gs - 1)) << (6 - gs)

   for v in dx_e, dy_e:
     top   = v(r0,c0) (64 - fx) + v(r0,c1) fx
     bot   = v(r1,c0) (64 - fx) + v(r1,c1) fx
     off_v = (top (64 - fy) + bot fy) >>> 12

   dy     = clamp(off_dy, -256, 255)        a clamp sets cfg_cal_err
   dx     = off_dx
   xs     = 8 x + dx             px = xs >>> 4        wx = xs & 15
   ys     = 256 line + dy        ry = ys >>> 8        wy = (ys >> 4) & 15
   pa     = clamp(px, 0, 1023)   pb = clamp(px + 1, 0, 1023)
   ra     = clamp(ry, 0, H - 1)  rb = clamp(ry + 1, 0, H - 1)

   sample_e = ((P(ra,pa) (16 - wx) + P(ra,pb) wx) (16 - wy)
               + (P(rb,pa) (16 - wx) + P(rb,pb) wx) wy + 128) >> 8

The sample word is {sample_red, sample_green, sample_blue}. The partition adds
its frame base to ra and rb to form the global rows of its reads.

2.5 Emitter enables
~~~~~~~~~~~~~~~~~~~

The emitter enables of a line are sampled when the partition takes the last
position (x = 2047) of the line before. After a line that ended early or an
order error, they are sampled when it takes the line's position with sol. The
partition takes a position from the top's east position register one cycle
after ``pos{b}`` takes it, unless the partition is stalled. The enables hold
for the whole line. The first line after a restart takes the enables in force
in the cycle after the writer takes its first ``vid_sof`` beat, or at a later
grid write before the line's first position. A disabled emitter's field of the
sample is 0, and its clamps do not set ``cfg_cal_err``. A beam with all three
emitters disabled emits nothing, while its positions are still accepted and
its floor still rises.

-------------------------
3 Configuration transfer
-------------------------

A grid access of the partition is a one-cycle ``cfg_req`` pulse with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata``. The partition registers them and
takes the access on its grid port in the next cycle, ahead of any cache fill.
``cfg_ack`` is high in the fourth cycle after the cycle of ``cfg_req``, for
reads and writes alike, and ``cfg_rdata`` is valid only with it. An access
while ``bist_hold``, ``bist_en`` or the grid's ``A_BIST_EN`` is high is
acknowledged and has no effect.

While ``bist_hold`` is high, ``pos_ready`` is low and the partition drops
every return that still arrives. ``bist_idle`` rises two cycles after
``bist_hold`` once the grid SRAM has no access in flight, and falls with
``bist_hold``. ``bist_start`` must follow the rise of ``bist_en`` by at least
two cycles. ``cfg_height`` and ``cfg_grid_shift`` are static and may change
only while no positions or video flow.

-------------------------
4 Throughput and latency
-------------------------

A beam takes one position every two cycles at full rate and gives one sample
for each, unless all its emitters are disabled. ``pos{b}_ready`` is low in the
cycle after a position is taken, so a position is never taken ahead of the
rate. A partition holds at most eight positions between acceptance and the
sample being taken. The top's east position register holds two more, so at
most ten positions of a beam lie between ``pos{b}`` and ``emit{b}``. The uncontended latency is 15 cycles. A
position taken at edge t (valid and ready high) gives a sample that is valid
after edge t + 14 and is taken at edge t + 15 when ``emit{b}_ready`` is high.

Near a row switch a position can take more than 15 cycles without
contention. A row switch is a position at which dy of an emitter (section
2.4) lies from 0 to 15/256 row, or has the other sign than at the position
before, so that the emitter crosses a row. The design bounds neither the wait
nor the number of positions that wait, so the figures that follow are
measured. In the 1,402 grid runs of run 054, only a row switch and the 15
positions after it took more than 15 cycles, and no 17 successive positions
held more than 8 that did. No position of any grid that was run took more
than 18 cycles, the specification's limit.

Contention only adds cycles. Its causes are a bank conflict, a word that the
writer has not reached, back-pressure on ``emit{b}_ready``, a sweep gap
shorter than the specification's minimum and a position order other than the
one of section 2.2. A grid-cache miss is never contention, because the stated
order never misses. The first position of every line takes 15 cycles.

--------
5 Resets
--------

The minimum length of each reset and its effect alone are listed below. The
minimum covers eight cycles of the slowest clock that the reset's handshakes
involve.

==============  ==================  ==================================================
Reset           Minimum length      Effect alone
==============  ==================  ==================================================
``rst_n``       8 ``tck`` cycles    All core logic returns to its reset state. Grids
                (400 ns)            keep their contents, unless a BIST run is
                                    abandoned (section 8), the line buffer is emptied,
                                    settings return to their reset values,
                                    MBIST_STATUS is cleared and a running BIST is
                                    abandoned. GRIDS_LOST keeps its APB flag
                                    (section 8.1). While it is asserted and for the
                                    synchronizer delay after, ``vid_ready``, every
                                    ``pos{b}_ready`` and every ``emit{b}_valid`` are
                                    low. The engine then restarts (specification,
                                    section 5.5).
``presetn``     8 ``pclk`` cycles   The APB slave returns to idle. ``apb_pready`` and
                (160 ns)            ``apb_pslverr`` are high from the assertion until
                                    the slave has left reset, two ``pclk`` edges after
                                    the release, so an access that ends in that time
                                    ends with PSLVERR and has no effect. An access
                                    whose access phase starts later is held with
                                    ``apb_pready`` low and completes normally. An
                                    access in flight is abandoned, and its core-side
                                    action takes effect as written or not at all.
                                    The core logic and the TAP are not affected.
                                    The APB flag of GRIDS_LOST is cleared (section
                                    8.1).
``test_rst_n``  8 ``tck`` cycles    The TAP goes to Test-Logic-Reset and its
                (400 ns)            instruction register to IDCODE. A BIST run already
                                    started goes on, and its status can be read once
                                    the TAP is out of reset.
==============  ==================  ==================================================

Five rising edges of ``tck`` with ``jtag_tms`` high have the same effect on
the TAP as ``test_rst_n``. An APB access to a core register while ``rst_n`` is
asserted ends with PSLVERR and has no effect. An access already in flight when
``rst_n`` is asserted also ends with PSLVERR and may have taken effect. The
slave sees a core reset at most two ``pclk`` edges after ``rst_n`` falls, so
an access whose acknowledge arrives within that window can still end with
OKAY, and its write has then taken effect.

---------------
6 APB registers
---------------

The registers are listed below, at byte offsets for 32-bit accesses. The
column Dom gives the clock domain that holds the register.

========  ============  ======  ========================================================
Offset    Name          Dom     Fields
========  ============  ======  ========================================================
0x000     ID            pclk    Read only, 0x4D42_4601. A write has no effect.
0x004     CTRL          core    Read-write. [10:0] HEIGHT, reset 1080, legal values are
                                multiples of 4 from 8 to 2044. [18:16] GRID_SHIFT, reset
                                4, where 7 acts as 6. A new HEIGHT takes effect only
                                from a restart (specification, section 5.5). Write it
                                after a core reset, before video starts. A change
                                without a restart is not supported.
0x008     EMIT_EN       core    Read-write. [11:0] enables, bit 3b + c for beam b and
                                colour c (0 red, 1 green, 2 blue), reset 0xFFF.
0x00C     STATUS        core    [3:0] CAL_ERR per beam, write 1 to clear. [4]
                                GRIDS_LOST, set by a BIST run and kept through a core
                                reset (section 8.1), write 1 to clear. [5] VSYNC, read
                                only, 0 during a BIST run. [11:8] ORDER_ERR per beam
                                (section 2.2), write 1 to clear. Reset 0.
0x010     GRID_ADDR     core    Read-write. [8:0] NODE, [13:12] BEAM. Reset 0.
0x014     GRID_LO       core    Read-write, node buffer bits 31:0. Reset 0.
0x018     GRID_HI       core    Read-write, node buffer bits 63:32. A write then writes
                                the 64-bit buffer to node NODE of the grid of beam BEAM,
                                and NODE increments (wrapping from 511 to 0). Reset 0.
0x01C     GRID_READ     core    Any write reads node NODE of the grid of beam BEAM into
                                the node buffer. Reads return 0.
========  ============  ======  ========================================================

Bits not listed read 0 and ignore writes. An access to any other offset, or to
an address that is not a multiple of 4, ends with PSLVERR, reads 0 and has no
effect. ``apb_pstrb`` masks the bytes of a write to a read-write register. A
GRID_HI write commits the buffer, and a GRID_READ write reads the node,
whatever the strobes, all four low included. ``apb_pprot`` is ignored. Only a
GRID_HI write moves NODE. CTRL stores any value, and the engine's behaviour is
specified only for legal ones. A STATUS bit is cleared only when the strobe of
its byte is set, and a set in the same cycle as a clear wins. The read data of
a write is 0. A GRID_HI or GRID_READ write during a BIST run ends with PSLVERR
and has no effect, the node buffer and NODE included.

ID is held on ``pclk``, so it can be read while the core is in reset. ID and
every access that ends in PSLVERR without reaching the core complete with no
wait state. A core register takes a four-phase request and acknowledge across
the crossing, so its access takes several ``pclk`` cycles with ``apb_pready``
low meanwhile. An access that finds the core in reset, or sees it enter reset
while it waits, ends at once with PSLVERR. A new request is raised only after
the acknowledge of the previous one has been seen low. The core side acts only
on a rising request. Its record of the previous request resets to 1, so a
request that is already high when the core leaves reset is never acted on.

-----------------------
7 Test access port
-----------------------

The test access port follows IEEE 1149.1, whose controller states and
instruction register are described in the reference document "Detecting the
Multifull Dynamic Signals on IEEE 1149.1 Structure", section II. Unlike the
port described there, ``jtag_tdo`` is never left floating. It changes on the
falling edge of ``tck`` and is driven low outside Shift-IR and Shift-DR. The
instruction register has 4 bits, captures 0001 and takes its new value at the
rising edge of ``tck`` that leaves Update-IR. The instructions are listed
below.

==============  ======  ========  ==================================================
Instruction     Code    DR bits   Action
==============  ======  ========  ==================================================
IDCODE          0001    32        Captures 0x1D4B_F0C3
MBIST_RUN       1000    1         Captures busy. Update-DR with 1 starts a BIST run.
MBIST_STATUS    1001    26        Captures the BIST status below
BYPASS          1111    1         Bypass, also selected by every unused code
==============  ======  ========  ==================================================

The MBIST_STATUS register is listed below, with bit 0 shifted out first. The
SRAM index is 0 to 7 for the banks and 8 to 11 for the grids of beams 0 to 3.
Done and fail are sticky until the next run starts or a core reset. The status
crosses to ``tck`` bit by bit, so it is read once busy is low. While the TAP
sees the core in reset, MBIST_STATUS captures 0.

========  ============  ================================================
Bits      Field         Meaning
========  ============  ================================================
11:0      done          Run finished on each SRAM
23:12     fail          Mismatch seen on each SRAM
24        busy          A run is in progress
25        all_done      Every SRAM has finished
========  ============  ================================================

-----------
8 BIST run
-----------

``mbist_ctrl`` on ``clk`` sees the start through a four-phase crossing and
then runs the steps below.

1. It drops ``vid_ready`` and every ``pos{b}_ready``, raises ``bist_hold``
   and stops all grants. The lane queues drop every entry that was not
   granted, the partitions discard their positions and requests, and the
   writer restarts at once, which empties the line buffer and drops
   ``cfg_vsync``. It then waits at least four cycles, until no read is in
   flight in the banks or the crossbar and every ``bist_idle`` is high.
2. It holds every SRAM enable low for two cycles, raises ``A_BIST_EN`` and
   holds the enables low for two more cycles.
3. It runs March C- on banks 0 to 3, then on banks 4 to 7, then on the four
   grids, so that no more than four SRAMs are enabled in any cycle. For the
   grids it pulses ``bist_start`` and waits for every ``bist_done`` to read 0
   and then 1.
4. It holds the enables low for two cycles, drops ``A_BIST_EN`` and holds
   them low for two more cycles.
5. It drops ``bist_hold`` and busy, and the engine restarts (specification,
   section 5.5). CAL_ERR and ORDER_ERR keep their values.

The guard cycles are one more than the SRAM's datasheet needs. A core reset
abandons a run and stops every SRAM pin and ``A_BIST_EN`` at the same edge, so
the guard cycles are not kept then. A grid may then hold any mix of the test
patterns, so GRIDS_LOST stays set through that reset and the grids must be
reloaded after it.

No run starts at the release of a core reset. A start request that is still
high then, because ``tck`` stopped after Update-DR, is acknowledged without a
run. The TAP drops it once ``tck`` runs again, and the next MBIST_RUN starts
one run.

March C- is up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), down(r0),
on all 64 bits with the full mask.

8.1 Grids-lost status
~~~~~~~~~~~~~~~~~~~~~

GRIDS_LOST (STATUS bit 4) tells software that the grids may hold test patterns
and must be reloaded. It is held as two flags, and a STATUS read returns 1 in
bit 4 when either flag is set. Busy is the run's busy bit (MBIST_STATUS bit
24), which rises in the first cycle of a run and falls at step 5 or at a core
reset. The flags are listed below.

=========  ======  ================================  ================================
Flag       Domain  Set                               Cleared
=========  ======  ================================  ================================
APB flag   pclk    At every ``pclk`` edge at which   By ``presetn``, and by a STATUS
                   busy, taken through a two-flop    write with bit 4 and byte strobe
                   synchronizer, is high             0 set that ends with OKAY while
                                                     the synchronized busy is low
Core flag  clk     One cycle after busy falls at     By ``rst_n``, and by a STATUS
                   step 5                            write with bit 4 and byte strobe
                                                     0 set that reaches the core in
                                                     any cycle but that one
=========  ======  ================================  ================================

The APB flag keeps the bit through a core reset. It is held on ``pclk``
because software reads and clears the bit and reloads the grids through the
APB, ``pclk`` runs freely and ``presetn`` is independent of ``rst_n``. The test
domain would lose it to five ``tck`` edges with ``jtag_tms`` high, and
``tck`` need not run in functional use, so a clear from the APB could not
reach it. The core flag keeps the bit through an APB reset after a completed
run. The hardware does not track which nodes have been written, so software
clears the bit once it has reloaded every grid.

The APB flag is set at most four ``pclk`` edges after busy rises. At the
specification's clock periods that is before a read of MBIST_RUN or
MBIST_STATUS can return busy 1, and the grids are first written more than
10,000 core cycles later, in the third group of step 3. The outcomes seen at
the APB are listed below.

==================================  ================================================
Case                                GRIDS_LOST and the STATUS access
==================================  ================================================
Read during a run                   1, once the APB flag is set.
Read after a completed run          1, until it is cleared.
Write of bit 4 during a run         No effect. The read after it returns 1, because
                                    the APB flag is set again at every ``pclk`` edge
                                    of the run.
Write of bit 4 after a run          Both flags are cleared, and the read after it
                                    returns 0. This holds for a write that starts
                                    after a read of MBIST_STATUS has returned busy 0,
                                    and after a core reset has abandoned a run.
Access while ``rst_n`` is asserted  Ends with PSLVERR and reads 0 (section 5). The
                                    APB flag does not change.
Read after ``rst_n``                1 if the reset arrived while the APB flag was set,
                                    which covers every run that had reached the
                                    grids, else 0. It stays 1 until it is cleared.
Read after ``presetn`` alone        1 if the core flag is set or a run is still in
                                    progress at the release, else 0.
==================================  ================================================

A write that ends with PSLVERR never clears the APB flag, even if it reached
the core. Each flag is cleared only by its own domain's reset and by the write
of bit 4, so without a write the bit reads 0 again only in two cases. After a
run that a core reset abandoned, it reads 0 once ``presetn`` has been asserted
at or after that reset. After a completed run, it reads 0 once ``presetn`` and
``rst_n`` have both been asserted at or after its end. Software that asserts
``presetn`` after a BIST run must reload the grids.

----------------------
9 Requests that meet
----------------------

The outcome of every pair of requests that can meet on one address or resource
is listed below.

================================================  ====================================================
Requests                                          Outcome
================================================  ====================================================
Two lanes, one row and word, one cycle            Same-word merge. Both are granted in the same cycle
                                                  and each lane returns the word.
Two lanes, one word address of rows R and R + 8   Never merged. One is granted in round robin and the
                                                  other waits at its lane head.
Two lanes, one bank, different words              One is granted in round robin and the other waits at
                                                  its lane head.
Writer and lanes on one bank                      Round robin among the writer and the lane heads. A
                                                  write is never merged.
Read of a word being written                      The read is eligible only in the cycle after the
                                                  write was granted, so it returns the new word. A
                                                  read never returns a word of another row.
Write of a word still to be read                  Cannot occur, because the release rule holds the
                                                  write until every floor has passed the word.
APB and core on one grid word                     One access a cycle, configuration first. A grid
                                                  write empties the partition's node cache, so every
                                                  position taken after the write's ack uses the new
                                                  node. Positions already past the offset stage use
                                                  the old one. The order is free for software, which
                                                  changes grids only while positions are stopped or
                                                  accepts a mix of old and new nodes around the
                                                  write.
Restart prefetch and a grid not yet loaded        The prefetch of a partition's first line reads the
                                                  grid once the first sof beat is taken, whatever it
                                                  holds. If video starts before the grids are loaded,
                                                  the words that it requests, and so the cycles in
                                                  which ``vid_ready`` is low during the load, follow
                                                  the grids' contents at power-up. Samples do not,
                                                  because a grid write empties the node cache.
Core reset during a transfer                      A beat or position offered during the reset is not
                                                  taken, and an unaccepted sample is dropped with
                                                  ``emit{b}_valid``. An APB access ends as given in
                                                  section 5. A grid write either completes or does not
                                                  happen, and no other node changes.
APB reset during an access                        The access is abandoned, as given in section 5.
Test reset during a shift                         The shift is lost and the instruction becomes
                                                  IDCODE. A run that the core has already started goes
                                                  on.
BIST started during traffic                       Positions accepted and not yet sampled are
                                                  discarded, and reads that were not granted are
                                                  cancelled. Video and positions wait with ready low,
                                                  and the engine restarts after the run.
Emitter enables changed in mid-line               The change takes effect at the next line. A change
                                                  made after the partition has taken the last
                                                  position of a line (x = 2047) applies one line
                                                  later, because the next line's words are staged
                                                  with the enables in force at that moment. The
                                                  partition takes a position one cycle after
                                                  ``pos{b}``, or later when it is stalled (section
                                                  2.5).
Beam switched on after any number of lines with   Every sample is right. The beam's staged words are
every emitter off                                 released before the first lookup of its first line
                                                  back on, so none is met after the global row count
                                                  has wrapped, however long the beam was off
                                                  (finding D5, release 1.3).
Beam fed few positions a line for 65,536 rows     Every sample is right, whether the beam gets one
or more                                           position a line, lines that stop early or full
                                                  lines at any rate. A staged word is released once
                                                  its row lies well behind the beam's floor, so none
                                                  is met after the global row count has wrapped
                                                  (finding D6, release 1.4). One case is open: a
                                                  prefetch discarded by an order error, then 65,536
                                                  rows of lines with every emitter off that end
                                                  early (finding G8).
CAL_ERR cleared as a clamp sets it                The bit stays set, because a set wins over a clear.
GRIDS_LOST cleared as a run sets it               The bit stays set, for the same reason (section
                                                  8.1).
Grid access during a BIST run                     A GRID_HI or GRID_READ write ends with PSLVERR and
                                                  has no effect.
MBIST_RUN during a run                            The start is acknowledged and ignored, and the
                                                  running BIST goes on.
MBIST_RUN before the last start was acknowledged  The Update-DR is ignored.
Core reset during a BIST run                      The run is abandoned without guard cycles,
                                                  GRIDS_LOST stays set (section 8.1) and the grids
                                                  must be reloaded.
APB reset during a BIST run                       The run goes on. The APB flag of GRIDS_LOST is
                                                  set again from the release while the run lasts,
                                                  and the core flag is set at its end.
MBIST_RUN during a core reset                     The start is dropped and no run begins. The same
                                                  holds for a start whose Update-DR comes within
                                                  five ``tck`` cycles after ``rst_n`` rises.
================================================  ====================================================
