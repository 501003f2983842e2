===========================
 cottage-mbf Specification
===========================

--------
1 Design
--------

cottage-mbf is the multi-beam, convergence-corrected fetch engine of a
laser-scanning display controller, built in IHP SG13G2. Four beams per colour
sweep four adjacent lines at once. Each of the twelve emitters (four beams
times red, green and blue) lands off its nominal position by an amount that
varies across the field. The engine corrects this by resampling a buffered
source image at a per-emitter offset, which it interpolates from a calibration
grid.

Every emitter receives one 10-bit sample every two cycles, so a line of 2,048
samples takes 4,096 cycles. The specification's limit is 4,300 cycles a line
under the worst calibration, measured as ``FIGURE line_cycles`` (the cycles
from a sweep's first accepted position to its last sample) in the workload run
of section 13. The worst calibration is a grid at the limits of section 2.3 of
the interface specification. The workload run uses grid w, which has the
colour spread at that limit but changes dx by at most 3/16 pixel between
neighbouring nodes and crosses a row only in beam 3, about once in four
columns.

The design has two levels. The top ``mbf_top`` holds the line buffer (eight
banks of one source row each), the bank scheduler, the return crossbar, the
APB slave, the test access port and the memory BIST control. The hardened
partition ``mbf_beam`` serves one beam for all three colours and is placed
four times (``u_beam0`` to ``u_beam3``). Video enters the line buffer on the
west edge. Scan positions enter on the east edge and go to the partitions,
which read two source rows at a time through the scheduler and the crossbar
and send their samples to the north and south edges.

The design was sized from estimates of 16,000 instances per partition and
14,000 for the top's own logic, which gives 30,000 unique and about 78,000
placed instances. The first synthesis has replaced them (section 10). The
twelve SRAMs are all ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros, eight line-
buffer banks and one calibration grid in each partition.

The display idles through mirror retrace and dims by switching beams off. Idle
and partial-load power therefore fall through clock gating from the partition
roots down, and every SRAM enable is held low whenever nothing is read or
written (section 12).

-------
2 Units
-------

2.1 Top
~~~~~~~

The units of the top are listed below.

======================  ========================================================  ==================
Unit                    Function                                                  Memory
======================  ========================================================  ==================
``lb_writer``           Takes the video stream, writes global row R into bank R   none
                        mod 8 by the release rule of section 5.3, and keeps each
                        bank's row tag and written-word count.
``lb_bank`` (8)         One bank with its output register, enable gating and      one 512 x 64 SRAM
                        BIST multiplexing.
``lb_sched``            In-order request queue per lane and one grant per bank    none
                        and cycle with same-word merge (section 6).
``lb_xbar``             64-bit return crossbar from eight banks to eight lanes,   none
                        built as AND-OR lane buses along the spine.
``apb_regs``            APB4 slave on ``pclk`` with the register file and the     none
                        crossing to the core clock.
``cfg_bridge``          Core side of the APB crossing, which drives the           none
                        configuration ports of the partitions.
``tap_ctrl``            IEEE 1149.1 test access port on ``tck`` with its          none
                        instruction and data registers.
``mbist_ctrl``          Sequences a BIST run over the twelve SRAMs (section 8).   none
``mbist_engine`` (8)    March C- on one bank.                                     none
``pos_port``            Position registers at the east edge.                      none
``emit_port``           Path of the samples to the north and south edges. It      none
                        holds no cell, because the partition's output register
                        drives the port.
======================  ========================================================  ==================

2.2 Partition
~~~~~~~~~~~~~

The units of the partition are listed below.

======================  ========================================================  ==================
Unit                    Function                                                  Memory
======================  ========================================================  ==================
``pos_in``              Position input, line and frame tracking, restart and the  none
                        row floor.
``grid_mem``            Grid wrapper with a cache of six nodes (the current grid  one 512 x 64 SRAM
                        cell and the next column) and a preload of the next
                        line's first cell.
``offset_interp``       Bilinear interpolation of dx and dy for the three         none
                        emitters.
``fetch_ctrl``          One two-row read per row pair and word for the whole      none
                        beam, written into every emitter window that covers it,
                        with tags, credits and preload.
``stage_buf`` (3)       ``STAGE_WORDS`` staging entries per emitter, each         none
                        holding the emitter's own colour of two pixels in each
                        of two rows (40 bits).
``bilerp`` (3)          Bilinear interpolation of one colour.                     none
``out_fifo``            Output FIFO of three 10-bit lanes, with credit for the    none
                        positions in flight.
``beam_cfg``            Settings, emitter enables, grid load and read-back.       none
``beam_clk``            Root clock gate and one gate per emitter, which also      none
                        covers that emitter's offset lanes and pipeline fields.
``mbist_engine``        March C- on the grid SRAM.                                none
======================  ========================================================  ==================

Synchronizers, clock gates, reset synchronizers and every SRAM sit behind the
wrappers ``cdc_sync``, ``clk_gate``, ``rst_sync`` and ``sram_512x64``.

2.3 Parameters
~~~~~~~~~~~~~~

The sizing parameters below are shared by both levels through the package
``mbf_pkg``.

================  ======  ========================================================
Name              Value   Meaning
================  ======  ========================================================
``STAGE_WORDS``   6       Staging entries per emitter. The range is 2 to 8, and
                          the value is never below 4 because the line figure
                          assumes four or more. Six hold, at a row switch, the
                          words that positions in flight still read on one row
                          pair beside the words of the other (section 4).
``LANE_DEPTH``    6       Entries of each lane request queue in the top.
``REQ_CREDITS``   6       Two-row reads that one partition may have outstanding,
                          one for each cycle of the round trip from request to
                          return.
``REQ_AHEAD``     4       Of those credits, the ones open to words fetched ahead
                          of need. The other two serve only words that the
                          position at the lookup needs.
``BEAM_CHAINS``   8       Scan chains of one partition.
``TOP_CHAINS``    8       Scan chains of the top's own logic.
``SCAN_CHAINS``   40      Scan ports of the top, ``TOP_CHAINS`` plus four times
                          ``BEAM_CHAINS``.
================  ======  ========================================================

Because ``REQ_CREDITS`` does not exceed ``LANE_DEPTH``, a lane queue never
overflows and the request port of a partition needs no ready.

---------------------------
3 Clocks, resets and modes
---------------------------

3.1 Clocks
~~~~~~~~~~

The clocks are listed below. Setup uncertainty is 3% of each period and hold
uncertainty is 50 ps. ``pclk`` and ``tck`` are asynchronous to ``clk`` and to
each other.

========  ==========  ==============  ============================================
Clock     Period      Setup           Domain
                      uncertainty
========  ==========  ==============  ============================================
``clk``   8.695 ns    0.261 ns        Core logic of both levels
``pclk``  20 ns       0.6 ns          APB slave
``tck``   50 ns       1.5 ns          Test access port
shift     40 ns       1.2 ns          ``clk`` and ``pclk`` during scan shift (25
                                      MHz)
========  ==========  ==============  ============================================

3.2 Resets
~~~~~~~~~~

Each clock domain has its own reset (``rst_n`` for ``clk``, ``presetn`` for
``pclk`` and ``test_rst_n`` for ``tck``). A reset is asserted asynchronously
and released through a two-flop ``rst_sync`` in its own domain. The partitions
receive the top's synchronized core reset, which is already released on
``clk``. Each domain learns of another's reset through a ``cdc_sync`` of the
other domain's synchronized reset. In ``test_mode`` every synchronized reset
is taken directly from its port.

Every register in the logic cone of an SRAM pin (enable, write enable,
address, data, mask and BIST select, and the requests and selects that load
them, such as a partition's grid request and the cache-fill state) takes a
separate pin reset instead, which the core ``rst_sync`` gives and the top
passes to every partition on its ``pin_rst_n`` port. The reset port is first
sampled by two flops without an asynchronous clear. The synchronized reset is
a flop that clears asynchronously and takes that two-flop result, and the pin
reset is a third flop without a clear that takes it too. The pin reset
therefore asserts at the third clock edge of a reset and never between edges,
so no SRAM pin moves inside a cycle, and both resets release on the same edge.
The third flop has eleven copies, one for each region of its loads (the
north-west pocket, the writer, the scheduler, the four bank columns and the
four partitions), all loaded from the same two-flop result. A single flop
drove the whole die through a chain of repair buffers and set the smallest
setup margin of the design (run 035). The copies change no cycle of the
reset sequence.
The pin reset drives ``lb_writer`` (except ``vid_ready``), ``lb_sched``,
``mbist_ctrl``, ``cfg_bridge``, the ``mbist_engine`` instances, and the grid
request of ``beam_cfg`` and the pins and fill state of ``grid_mem``. The clock
gates in front of them stay open while either reset is asserted, so every SRAM
enable is low from the fourth clock edge of a reset. An access already at the
SRAM pins completes, which keeps the grids intact through a core reset, even
one that arrives in the middle of a grid write. All other core registers,
``vid_ready`` and the position ready included, take the synchronized reset
asynchronously, so no beat or position is taken in the cycle in which
``rst_n`` falls.

The effect of each reset alone and its minimum length are given in section 5
of the interface specification. No port accepts a transfer while the logic
behind it is in reset.

3.3 Crossings
~~~~~~~~~~~~~

Every crossing between the clock domains is listed below. A request crosses by
a four-phase handshake through ``cdc_sync``. The fields that go with a request
or its acknowledge are loaded at the edge at which it rises and held until the
next access starts.

===============================  ============  ============  ==================================
Signal                           From          To            Scheme
===============================  ============  ============  ==================================
Synchronized core reset          ``clk``       ``pclk``      ``cdc_sync`` in ``apb_regs``
Synchronized core reset          ``clk``       ``tck``       ``cdc_sync`` in ``tap_ctrl``
APB request                      ``pclk``      ``clk``       ``cdc_sync`` in ``cfg_bridge``
APB index, write, data, strobes  ``pclk``      ``clk``       Held, read as the synchronized
                                                             request rises
APB acknowledge                  ``clk``       ``pclk``      ``cdc_sync`` in ``apb_regs``
APB read data and error          ``clk``       ``pclk``      Held, read while the synchronized
                                                             acknowledge is high
MBIST_RUN request                ``tck``       ``clk``       ``cdc_sync`` in ``mbist_ctrl``
MBIST_RUN acknowledge            ``clk``       ``tck``       ``cdc_sync`` in ``tap_ctrl``
BIST status, 26 bits             ``clk``       ``tck``       ``cdc_sync`` of each bit, read
                                                             while the TAP sees no core reset
BIST busy                        ``clk``       ``pclk``      ``cdc_sync`` in ``apb_regs``
===============================  ============  ============  ==================================

Each status bit changes at most twice in a run, and done is set several cycles
before busy falls, so a status read after busy has fallen is complete.
Synchronizers run on the free clock, so they never hold a stale value.

The fields of the APB handshake take no reset, so a reset of one domain never
changes them while the other may read them. An access that ``presetn``
abandons keeps its fields, and the core either acts on it as written or never
sees its request. A request that the core's synchronizer has taken when
``presetn`` falls is acted on within three core cycles, and the access ends
with the acknowledge low within about ten (87 ns). ``presetn`` lasts at least
160 ns, so the core is idle before the APB slave leaves reset and loads the
next access. A core reset leaves the read data as it was, so the APB slave
ends its access with the data of that access or with PSLVERR (interface
specification, section 5).

The BIST status is cleared by a core reset, as MBIST_STATUS must be. The pin
reset clears it at the fourth ``clk`` edge after ``rst_n`` falls, while the
synchronized core reset falls at once. The TAP takes the core reset through
the same synchronizer as the status and captures MBIST_STATUS as 0 while its
copy is low. ``rst_n`` lasts at least 400 ns (eight ``tck`` cycles), so that
copy is low at every ``tck`` edge at which the clear can arrive.

The requests, the acknowledges and busy are single bits, each taken as a level
through its own synchronizer, so a reset of either side may change them at any
time. The APB and test resets reach the core only as a falling request. The
APB slave drops its request as soon as it sees a core reset, but the TAP cannot
while ``tck`` is stopped. The core therefore resets its MBIST_RUN synchronizer
and acknowledge to 1. A request still high at the release is never seen to
rise and is acknowledged without a run, and the TAP drops it at its next
``tck`` edges.

3.4 Modes
~~~~~~~~~

The three modes below are analysed and signed off separately. ``scan_en`` and
``test_mode`` are held by case analysis in each.

=========  ==========  ============  ==============================================
Mode       scan_en     test_mode     Clocks and data path
=========  ==========  ============  ==============================================
``func``   0           0             Functional clocks, SRAMs on their functional
                                     ports
``shift``  1           1             Full-scan shift on the shift clock, ``tck`` at
                                     its own period
``bist``   0           0             Functional clocks, SRAMs on their BIST ports
=========  ==========  ============  ==============================================

------------------------
4 Pipeline and latency
------------------------

A partition accepts one scan position every two cycles and issues one 30-bit
sample (red, green and blue) for each. The uncontended latency seen at the
ports is the same for every position and every beam, apart from the row
switches below, and its value, the waits near a row switch and the limit are
given in section 4 of the interface specification.

The stages are listed below. A position is taken from the port at edge t, and
each row names the register loaded at the edge given.

========  ====================================================  ==========
Edge      Register                                              Level
========  ====================================================  ==========
t         Position register at the east edge                    top
t+1       Position register at the partition boundary           partition
t+2       Offset interpolation, first half, grid nodes from     partition
          the cache
t+3       Offset interpolation, second half                     partition
t+4       Source row pair, word and fractions per emitter       partition
t+5       Staging lookup and request register (``xb_req_*``)    partition
t+6       Lane queue head beside the banks                      top
t+7       Grant and merge, sampled by the SRAM                  top
t+8       SRAM access into the bank output register             top
t+9       Crossbar lane register                                top
t+10      Return register at the partition boundary             partition
t+11      Staging write and 2 x 2 pixel select                  partition
t+12      Interpolation in x                                    partition
t+13      Interpolation in y                                    partition
t+14      Output FIFO register, which drives ``emit{b}_data``   partition
========  ====================================================  ==========

A position whose words are already staged waits in a pipeline of the same
fixed length, so neither order nor latency depends on hits. The SRAM's read
access is 6.4 to 6.6 ns at the slow corner (from the macro's slow Liberty), so
the bank output register sits at the SRAM's pins and nothing else happens in
that cycle. The grant with its merge is combinational from the registered lane
heads, the writer's registers, the round-robin pointers and the bank row state
to the SRAM's address and enable pins, and the SRAM is the register of that
stage.

Contention, whose causes are listed in section 4 of the interface
specification, only adds stall cycles. Grid-cache misses are not contention.
In the stated position order the node cache never misses. It holds the four
nodes of the current cell and the two of the next column, and moving to the
next cell shifts it and fetches the column after. When the last position of a
line leaves the boundary register, the first cell of the beam's next line is
loaded, which takes about eight cycles and is hidden by the sweep gap. The
staging is warm at the start of a line for the same reason (section 5.4).

A row switch occurs when dy of an emitter crosses a whole row, so that
successive positions need the row pairs (line - 1, line) and (line, line + 1)
while both are in flight. With dy from 0 to 1/16 row the lower row of the pair
has weight 0, so both pairs serve such a position, the pair below from its
lower row. Inside this band a position keeps the pair that its emitter reads,
and the emitter fetches the other pair's words in the free cycle after a
position and changes pair once they are staged or requested (section 7). Six
staging entries per emitter keep the old pair's words that positions in flight
still read beside the new pair's, and six request credits cover the round
trip of the reads.

A position waits at the lookup while a word that it needs is neither staged
nor requested. Near a row switch this happens where dy of an emitter leaves
the band before the free cycles have fetched the other pair's words, and
where the emitters of a beam cross rows within a few positions of each other
with their dx far apart, so that the reads of both pairs exceed one a cycle
for a while. The positions taken behind a waiting position close up behind
it, reach the lookup without free cycles between them and can wait in turn.
The waits are counted in the line budget, which the workload and limit_grid
runs measure.

------------------------
5 Line buffer protocol
------------------------

5.1 Rows and banks
~~~~~~~~~~~~~~~~~~

The line buffer is a ring of eight rows of 512 words. Rows are counted across
frames as 16-bit global numbers (modulo 65536). A global row is the frame base
plus the frame row. The frame base is 0 after a restart and grows by the frame
height H at each later frame start. Global row R lives in bank R mod 8.

Row R1 lies below row R2 when bit 15 of the 16-bit difference R1 - R2 is set,
which orders two rows correctly while they lie less than 32,768 rows apart.
Every order of global rows in both levels is taken this way: a partition's
lowest read owed, its floor against its positions and prefetches, and the
writer's release against each floor (section 5.3). Where two floors or reads
share a row, the lower word is the lower. An unsigned compare of the 16 bits,
or of row and word as one number, fails at the wrap. A test for an equal row
compares the bits as they are.

A partition's staged words are tagged with the same 16-bit rows, so no staged
word may live for 65,536 rows. Section 7 gives the release rule that holds
this, for a beam with every emitter off too.

An emitter's dy lies in [-1, +1) rows, so beam b on line y+b reads rows y+b-1
to y+b+1. A sweep of lines y to y+3 therefore reads rows y-1 to y+4, and the
two remaining banks take the rows that arrive ahead. The row pair of a read is
clamped to the frame (rows 0 to H-1), so the first and last sweeps of a frame
replicate the edge rows and never ask for a row outside the frame.

5.2 Reads
~~~~~~~~~

A partition reads each row pair and word once for the whole beam and writes
the returned words into every emitter window that covers them. The dx spread
between the colours of one grid node is at most 4 pixels for the stated
throughput, so with ``STAGE_WORDS`` of 4 or more one read serves every colour
of the beam that shares its row pair. The row in a bank is read by the beams
on the lines above, on and below it. The beam on its line needs two row pairs
when its colours lie on both sides of a row, so a bank sees 4 x 512 reads and
512 writes in a line of 4,096 cycles when every read is shared. A read is
shared only with an emitter that has a free entry, and an emitter that got
none reads the word again later. With a spread near 4 pixels the trailing
emitter therefore reads some words twice, which the workload run measures. A
larger dx spread gives correct samples at a lower rate.

A two-row read enters lane 0 (row0, word) and lane 1 (row1, word) of its
partition. Because rows are released by word, a bank whose new row has n words
written holds words 0 to n-1 of that row and words n to 511 of the row before
it. A lane request for (R, k) is eligible when the bank holds word k of row R,
written by a write granted in an earlier cycle. A read never returns a word of
another row, and a read of a word that the writer has not reached waits at its
lane head.

5.3 Floor and release
~~~~~~~~~~~~~~~~~~~~~

Each partition exports its floor (FR, FW) on ``row_floor``, the lowest global
row and word that it can still read. A position at line L and sample x has
the nominal floor given below.

======  ========================================
Field   Value
======  ========================================
FR      frame base + max(L - 1, 0)
FW      max(0, (x >> 2) - 20)
======  ========================================

Because dx is at least -32 pixels, a position reads no word below
(x >> 2) - 16 and no row below L - 1, so the margin of 20 words leaves 4 words
to spare. The floor is the lowest of the nominal floors of the following:

- the positions taken into the pipeline that have not yet passed the 2 x 2
  select,
- each prefetch of a next line (section 7), at the floor of x = 0, from the
  cycle in which it enters the boundary register to the cycle after it leaves
  the lookup,
- the reads still owed on either lane, each at its own upper row and word.

Every read is issued by the position or prefetch at the lookup, whose floor is
counted in that cycle and lies at or below the read, or in the free cycle
after a position has left the lookup (section 7). That position is still
counted then, and its floor, at row line - 1, covers both row pairs of its
line. The read joins the reads owed two cycles after its issue, behind the
request register. A position stays counted until it passes the select,
several cycles after its lookup, and a prefetch until the cycle after it
leaves the lookup. No free cycle follows a prefetch, since a line that starts
late after it can raise the floor above the prefetch's words in the next
cycle. Each read is therefore covered from its issue until both lanes have
returned it, and no read is issued below the floor.

A prefetch never holds the floor for the positions behind it. After a line
that starts late or stops early, a jump to a later line or to the next frame
can bring a position that needs rows eight or more above the prefetch's floor,
which the writer may not write while that floor is held. The prefetch's hold
therefore ends with its own lookup.

A read holds only the words that it asks for, and a word that a position has
staged no longer needs the line buffer. A read never carries the floor of the
positions ahead of it, because after a jump of several lines that floor would
hold back the rows that the read waits for. Positions enter in the order of
their nominal floors (interface specification, section 2.2), so ``pos_in``
needs only the oldest of them, and it takes the lowest of the reads owed by
the order of section 5.1. It keeps the floors of the positions before the
select in a queue of eight, the output FIFO's credit, and those of the reads
in a queue of ``REQ_CREDITS``.

With nothing in flight the floor is the nominal floor of the newest position
taken. Once the last position of a line (x = 2047) has been taken, it is the
next line's floor instead, (frame base + max(L' - 1, 0), 0) with L' = L + 4,
or the beam's first line of the next frame, in the frame base increased by H,
if L + 4 is not below H. The line's own positions and their reads keep the
floor lower until they have drained, which also keeps a queued prefetch from
asking for a row that the writer has already replaced. The floor never
decreases. After a restart it is (0, 0).

A position whose nominal floor lies below the floor of the position taken
before it (or below the next line's floor after x = 2047) cannot be served,
because the writer may already have replaced the words it needs. ``pos_in``
detects it, sets the partition's sticky order error (``cfg_order_err``) and
discards that position and every later one up to the next position with sof.
The floor then moves to the beam's first line of the next frame as soon as
the positions taken before the error have drained, so the writer is never held
by a beam that has stopped serving its frame. Section 5.5 gives the restart.

The writer may write word k of global row R when, for every partition p with
floor (FR_p, FW_p), either R - 8 lies below FR_p (section 5.1), or R - 8 =
FR_p and k < FW_p. All four partitions count, enabled or not. A line with
every emitter off never enters the pipeline. ``pos_in`` takes its positions on
the free clock, ahead of the root gate, and raises the floor from them, so the
root gate stays closed once the positions of the line before have drained.
Because the enables of a line are fixed when the line before it ends, a beam
switched off keeps the floor of its queued reads until they return, and a beam
switched on again restarts from a floor that its positions have kept current.
``vid_ready`` is low while the next beat may not be written or its bank was
not granted. The video stream therefore fills each row behind the beams during
the sweep, and the first rows of a new frame go in as the last sweep of the
previous frame passes.

An emitter's dy is clamped to its legal range before the row is formed, so a
read never falls below the floor. A clamp sets the partition's sticky
calibration error (``cfg_cal_err``).

5.4 Sweep gap and line start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last position of the sweep of lines y to y+3, the writer must finish
the words of row y+7 that waited for the floor of beam 0, and write the first
words of row y+8, the last row that the next sweep reads. At least 64 cycles
without positions are needed between sweeps for this. During the same gap each
partition preloads the next line's first grid cell and stages the words that
the line's first position needs. The first position after such a gap then
meets the uncontended latency. With a shorter gap the first positions wait,
which is contention. The workload run uses the minimum gap.

5.5 Restart
~~~~~~~~~~~

A restart follows the release of ``rst_n`` and the end of a BIST run. The
writer accepts and discards video until a beat with ``vid_sof``, then writes
that frame from global row 0 and raises ``cfg_vsync``. Each partition accepts
and discards positions until ``cfg_vsync`` is high and a position with sof
arrives. That position starts frame base 0, so the writer's row count and the
partitions' row counts restart together. ``cfg_vsync`` rises at the clock edge
that takes the first ``vid_sof`` beat, so at the top a position with sof taken
at ``pos{b}`` at that edge or later starts the frame, and one taken earlier is
discarded with its frame.

After an order error (section 5.3) only the partition restarts, and neither the
writer nor ``cfg_vsync`` is involved. The partition takes and discards positions
until one with sof arrives, which starts the next frame in the frame base
increased by H as at any frame start. The first line of that frame samples the
emitter enables at its first position, and its first positions may wait for
the writer to finish the rows of the frame that was cut short.

5.6 Model check
~~~~~~~~~~~~~~~

The read, write, release and merge rules are a memory protocol, so they are
model-checked in Murphi (rumur), in a model of the messages and a model of the
grant pipeline cycle by cycle. Their sizes, what they leave out, their
counterexamples and their runs are given in the protocol models document.
``make model`` runs the passing configurations, each within five minutes, and
``make model-cex`` checks that each rule as first drafted still gives its
counterexample. The rules of sections 5.2, 5.3 and 6 are those with which
every run passes, and each counterexample is a case in the test plan of
section 13.

---------------------------
6 Scheduler and crossbar
---------------------------

Each of the eight lanes (lane 2p + l for lane l of partition p) has an
in-order queue of ``LANE_DEPTH`` entries beside the banks, and only its head
competes. Each bank grants one winner a cycle from the registered heads, among
the eight lane heads and the writer, in round robin with the pointer moved
past the winner. Every other lane head that asks the same bank for the same
row and word is granted with the winner (same-word merge). Heads that ask
one word address of two different rows are never merged, because a bank
can hold the tail of row R and the head of row R + 8 at once. A lane never receives two
words in one cycle, because only its head can be granted. A write is never
merged. The credit rule keeps a queue from overflowing, and a request that
found its queue full would be dropped. While a BIST run stops the line buffer,
every queue is cleared each cycle and takes no new request.

The granted word passes through the bank output register and the crossbar lane
register to the partition's return register. Lanes return in the order of
their requests. A partition takes a credit when it asserts ``xb_req_valid``
and gets it back when both lanes have returned that read.

The crossbar is built as eight 64-bit AND-OR lane buses along the spine.
The writer drives a 60-bit write data bus to each bank. Only the bus of the
bank that holds the current write row follows the video beats, and the other
seven are held at zero, so the write data toggles along one branch of the
spine at a time. Between accesses the address pins of a bank keep the address
of its last access.

-------------------------
7 Partition datapath
-------------------------

``pos_in`` registers each position at the boundary, tracks the line and frame
of the beam, applies the restart rule and computes the floor. The boundary
register has one skid entry behind it, so ``pos_ready`` is a register and the
partition can catch up after a stall. The top's position port takes at most
one position every two cycles. The beam number comes from the static input
``cfg_beam``, which the top ties for each instance, so that the first line
after a restart can be prefetched before any position arrives. A position with sof is
the first of a frame in the beam's own stream, and its line field is not
checked. The first sof after a restart sets the frame base to 0, and every
later one adds the frame height.

``grid_mem`` serves one access a cycle on the grid port, and a configuration
access goes first. The four partitions share one configuration bus from
``cfg_bridge``, and each access is a pulse on ``cfg_req`` of the partition
selected, which the bridge waits for without a time-out. ``offset_interp``
forms dx and dy for the three emitters in two cycles, by the computation in
section 2.4 of the interface specification.

``fetch_ctrl`` forms the row pair and word of every emitter. The two row pairs
of a line, (line - 1, line) and (line, line + 1) clamped to the frame, are
held once for the beam, and an emitter reads the lower pair when its dy is
negative. Each emitter has a window of three words on its current row pair,
from the word of pixel pa onward. The words of pa and pb must be staged
before the position leaves the lookup, and the other words of the window are
fetched ahead. Needed words are requested before words ahead, and emitters in
the order red, green, blue. One two-row read is issued a cycle, with at most
``REQ_CREDITS`` outstanding, of which at most ``REQ_AHEAD`` fetch words
ahead. Reads ahead held to fewer credits meet more reads of the other beams
in the same cycle to merge with: with all six open to them the limit_grid
line took 4,349 cycles, against 4,220. Each return is written into
every enabled emitter whose row pair and window match and that has a free
entry. An entry is tagged by the global row of its upper row, the word, and a
bit that marks a pair clamped to one row, because the clamped pair (0, 0) and
the pair (0, 1) share their upper row. An entry is never replaced while its
read is outstanding or while a position between the lookup and the select
still names it. A needed word may replace a word ahead, but a word ahead takes
only an entry outside the window.

The lookup also runs in the cycle between two positions of a line, with the
last position's words and no word needed. There it fetches words ahead on the
current pair, except for an emitter at a row switch. With dy from 0 to 1/16
row (the band) a position keeps the pair that its emitter reads, and one on
the lower pair takes its sample from that pair's lower row with weight 0 on
the other. While dy moves through the band toward the other pair, or when the
next position enters the band, the emitter looks up the other pair in the free
cycle and fetches its words, and it takes that pair from the next position on
once its words of the last position are staged or requested. Inside the band
the window of each pair is two words, and the lookup of one pair may not take
for a word ahead an entry found in the other pair's window at its last lookup.

When the last position of a line has passed the lookup, a prefetch for x = 0
of the beam's next line (line + 4, or the beam's first line of the next frame
with the frame base raised by H) enters the boundary register behind it. It
waits there for its grid cell, then computes offsets, looks up, requests and
allocates its words like a position, and leaves the delay line at the select
without a sample. It takes no credit and sets no calibration error, and it
holds the floor down to its own until the cycle after it leaves the lookup
(section 5.3). A prefetch is made only for a line with an emitter on. Nothing
else reaches the lookup before the next line's first position, so that
position finds its words staged and meets the fixed latency after the sweep
gap. A position taken before the prefetch has entered cancels it. After a
restart the prefetch is for line ``cfg_beam`` of frame 0 and starts once
``cfg_vsync`` is high.

The source stage (t + 4) has one skid entry ahead of it, and the offset
stages and the boundary register stop on that registered flag instead of the
lookup's hold. Without a stall the skid stays empty and the latency is
unchanged. After a stall the stages behind have closed up, so positions can
reach the lookup sooner. ``pos_ready`` is computed from registered state only
and rises one cycle after a stall ends.

``bilerp`` interpolates in x and then in y. ``out_fifo`` holds the samples,
and its depth is the credit of positions in flight, so back-pressure on
``emit{b}_ready`` stops position acceptance before the FIFO can overflow. A
position of a line with every emitter off is taken by ``pos_in`` alone on the
free clock, which raises the floor from its line and word and gives no sample,
so it takes no credit and the root gate stays closed for it. A position
discarded during a restart or after an order error takes none either.

The emitter enables are sampled when the last position of a line is taken (or
at the restart prefetch), for the beam's next line, and travel with each position of that
line. A change therefore takes effect at the next start of line, or one line
later if it comes after the last position of a line was taken, which lets the
prefetch stage exactly the words of the emitters that will be on. A
disabled emitter's clock gate stays closed, and its offset lanes and pipeline
fields stop with it, because the shared fields are held at zero where they
enter its lanes (section 12.3). Its staging entries are released at the next
lookup of its beam once nothing uses them.

A beam with every emitter off looks nothing up, so its entries are released
when it comes back on. The entry that enters the boundary register first after
a line with every emitter off is marked (``head_fresh``), and so is every
prefetch after it up to the next line's first position, whichever of them
comes first. The first entry after a restart is marked in the same way. While
a marked entry waits in the boundary register and the fetch unit has nothing
in flight, every staging entry of each emitter that the entry has on is
released. The root gate and those emitters' gates are open for the entry in
that cycle in any case, so the release opens no gate that release 1.2 kept
closed. A position right after a marked prefetch is not marked, so a line's
first position keeps the words that its prefetch staged and meets the fixed
latency. An entry right after a marked position is marked again, because the
lines with every emitter off that can lie between them never reach the
boundary register (release 1.4, finding G2). An emitter that is off in the new
line keeps its entries until the first lookup, which releases them as before.

A beam whose emitters stay on releases its entries by the row floor. Nothing
reads a row below the floor (section 5.3), so an entry below it would be met
again only once its 16-bit row comes round. At every clock of an emitter's
staging entries, each entry whose row lies one to four blocks of 2,048 rows
(counted modulo 8) behind the floor's block is released, unless it is
allocated in that cycle (release 1.4). A live entry lies less than 4,096 rows
above the floor, since a jump reaches the next frame at most, so it is never
more than two blocks on and never released by this rule. While every line has
an emitter on, the floor moves less than 4,096 rows between two lookups, so it
stops within those four blocks at a lookup. An entry left behind is then
released within 6,144 rows, whether the beam is fed one position a line, lines
that stop early, or full lines at any rate (findings D6, G3 to G5, run 046). A
line with every emitter off is followed by the marked entry above. The comparison takes bits 13 to 11 of the tag and of the floor,
so the release changes no lookup, no allocation and no gate enable.

If the fetch unit still has work when a marked entry waits, the mark releases
nothing. That work belongs to positions taken before the gap, whose floors
hold the writer back, so the beam's rows can have come round only if it ran
65,536 rows ahead of the video, where the line buffer's own row numbers alias
too (finding G9). A marked prefetch whose line is then discarded by an order
error, followed by 65,536 rows of lines with every emitter off that end early,
leaves the prefetch's words held, because the entry after the gap follows a
marked prefetch and is not marked (finding G8, open).
``cfg_height`` and ``cfg_grid_shift`` are registered at the boundary on the
clock ahead of the root gate, so the copies follow the ports within two cycles
even while the gate is closed. The top may change them only while no
positions or video flow. ``cfg_vsync`` is used straight from its port,
because it starts the restart.

While ``bist_hold`` is high the partition discards every position, request,
staged word, sample and cached node, and drops returns that still arrive. A
configuration access during BIST is acknowledged and has no effect. The grid
SRAM's ``A_BIST_EN`` is ``bist_en`` delayed by one register, so ``bist_start``
follows the rise of ``bist_en`` by at least two cycles. When ``bist_hold``
falls the partition restarts as after a reset.

-------------
8 Memory BIST
-------------

Memory BIST runs March C- on all twelve SRAMs at the core clock, started and
read through the test access port. Each SRAM has its own ``mbist_engine``
(eight in the top, one in each partition), and ``mbist_ctrl`` runs them in
three groups of four: banks 0 to 3, banks 4 to 7 and the four grids. One macro
read every cycle draws about 10.5 mW at 115 MHz (an estimate), so twelve at
once would draw about 126 mW against about 37 mW of SRAM power at full load
(an estimate). With four at a time the BIST load stays within the grid's
margin of 1.25 times full-load power.

March C- takes ten operations per address, so an engine takes 5,125 cycles
from its start to done, and the three groups about 15,400 cycles (134 us). The
run first stops traffic. It cancels every read that was not yet granted and
drains only the granted ones, because a read that waits for video would never
be granted once ``vid_ready`` is low. Every SRAM enable is held low around
each change of ``A_BIST_EN``, with one guard cycle more than the macro's
datasheet requires, and the functional logic stays idle during the run.
Afterwards the line buffer is empty, the engine restarts (section 5.5), and
GRIDS_LOST tells software to reload the grids. The sequence and status seen at
the ports are given in section 8 of the interface specification.

A core reset can abandon a run at any point and leave the grids with a mix of
test patterns, while it clears every core register. GRIDS_LOST is therefore
held twice. ``apb_regs`` keeps a flag on ``pclk`` that is set while the run's
busy, synchronized to ``pclk``, is high, and only ``presetn`` and software's
clear outside a run reset it. ``cfg_bridge`` keeps the core flag that the end
of a run sets, which covers an APB reset after a completed run, and a read
returns the OR of both. Busy rises in the first cycle of a run and reaches the
flag within four ``pclk`` edges (80 ns), while the grids are first written
after the two bank groups, more than 10,000 cycles (87 us) later. A reset that
arrives before the flag is set has therefore left the grids intact.

-----------------
9 Test and scan
-----------------

Every flop is on a scan chain except those of the ``tck`` domain, which holds
the test configuration while the chains shift. The chains are split as listed
below.

============  ========  ================================================
Scan ports    Clock     Logic
============  ========  ================================================
``[6:0]``     ``clk``   Top's own core logic
``[7]``       ``pclk``  APB slave
``[15:8]``    ``clk``   ``u_beam0``
``[23:16]``   ``clk``   ``u_beam1``
``[31:24]``   ``clk``   ``u_beam2``
``[39:32]``   ``clk``   ``u_beam3``
============  ========  ================================================

A chain holds at most 600 flops, never mixes clock domains and never ends on
the first stage of a synchronizer. The partition's 3,297 flops give chains of
about 412. Each partition's chains have top ports of their own, so a partition
can be tested alone. ``scan_out`` is tied low in the RTL, and the chains are
stitched by location after the first global placement. Every clock gate has
its test enable on ``scan_en``, and ``scan_en`` is distributed through a
buffer tree.

--------------
10 Floorplan
--------------

10.1 Partition
~~~~~~~~~~~~~~

The partition's outline is derived from its synthesis in run 052, which gave
28,344 cells and 602,676 um2 with the SRAM, before scan. Release 1.0 gave
24,588 cells and 540,109 um2, and its first synthesis 22,272 cells and
503,593 um2, 39% more cells than the estimate with ``STAGE_WORDS`` at 4. The
stage gates, the floor stores of the order handling and the held inputs of the
emitters added 2,300 cells after that, and the row switch of run 052 (six
staging entries and six request credits) about 3,600. The outline is sized for
53% of the area over the core within a point, at 1.5:1 and within the die area
of the limits, on the grid of the rows (0.48 um sites and 3.78 um rows). That
die with the margins of earlier releases (10.08 and 11.34 um) would leave a
core for 54.9%, so the margins are ten sites and one row, which is enough for
pins with no ring. The figures are listed below.

===========================  ====================  ========================================
Quantity                     Value                 Derivation
===========================  ====================  ========================================
Core                         1301.28 x 865.62 um   2711 sites by 229 rows
Margins                      4.80 um, 3.78 um      10 sites and 1 row, for pins with no
                                                   ring
Die                          1310.88 x 873.18 um   Aspect 1.501, 1,144,634 um2
Core area                    1,126,414 um2
Utilization at floorplan     53.5%                 Synthesized cells and SRAM, 602,802 um2
                                                   by the cells' LEF sizes
Utilization after scan       59.2%                 Scan flops and ties
===========================  ====================  ========================================

The floorplan check holds the synthesized area to 52% to 54% of the core, by
the same measure, and the outline of release 1.0 (1229.76 x 820.26 um, sized
for 56% of that release's synthesis) is its bad case. The cells' LEF sizes give
126 um2 more than the synthesis report, a difference of 0.01 points.

The SRAM (784.48 x 191.34 um) lies flush with the north-west corner of the
core in R0, so its pins, all on its bottom edge, face the logic below it. A
halo of 10 um around it is kept free of rows. The pins are on Metal4 and
Metal3, at least two tracks apart, and are placed as listed below, with each
span given as a share of the die width.

=============================================================  ========  ======================
Pins                                                           Edge      Span
=============================================================  ========  ======================
``cfg_*``, ``bist_*``, ``scan_en``, ``test_mode``, ``scan_*``  south     0.008 to 0.360
``xb_req_*``                                                   south     0.400 to 0.494
``clk``, ``rst_n``, ``pin_rst_n``                              south     0.5, less 2.4 um, plus
                                                                         2.4 and 7.2 um
``row_floor``                                                  south     0.507 to 0.680
``xb_rsp0_*``, ``xb_rsp1_*``                                   south     0.680 to 0.860
``pos_*``                                                      south     0.860 to 0.992
``smp_*``                                                      north     0.678 to 0.992
=============================================================  ========  ======================

The south edge faces the spine, and in the mirrored partitions (MX) it turns
north and still faces the spine. Signals route on Metal1 to TopMetal1. Global
routing of the partition holds back 65% of Metal2, 50% of Metal3 and 15% of
the layers above. The top holds back less (section 10.2).

10.2 Top
~~~~~~~~

The top's own logic gave 25,999 cells and 395,056 um2 at its first synthesis,
with the partitions as black boxes. The line-buffer spine runs east to west
across the middle of the die. It holds the eight banks in two rows of four,
banks 0 to 3 above in R0 and banks 4 to 7 below in MX, so all SRAM pins face a
lane channel between the rows. That channel holds the bank registers, the
scheduler and the lane buses. The lanes reach the partitions through the gaps
between banks on Metal2, Metal4 and TopMetal1, or over the banks on TopMetal1,
because the SRAMs block only Metal1 to Metal4.

The two partitions above the spine are placed as drawn (R0) and the two below
it mirrored (MX), so every crossbar port faces the spine. The chip's trim-fuse
bank takes a keep-out at the north-east corner, a sixth of the die width by a
quarter of its height, closed to cells and to Metal1 to Metal5. The north pair
is therefore placed west of the keep-out with 15 um to spare, and the south
pair below it. The APB slave, the test access port and the BIST control sit in
the north-west pocket, and the position registers beside the east edge.

The spine is sized for the crossbar's tracks. On a lane channel of 137.34 um,
2,027 nets had to cross its middle against 1,532 tracks, so the channel is
made 1.323 / 0.65 times as high and the middle cut is 65% full. The upper bank
row is crossed by 859 nets, 360 of them to or from the partitions. At the
partition's shares held back, a bank gap offers about 2.76 vertical tracks per
micron on Metal2, Metal4 and TopMetal1, so the three gaps take 840 um and are
37% full. The middle gap is the widest,
because it lies under the channel between the partitions, where the inner pin
groups of both partitions meet. About 180 nets per partition turn along its
crossbar edge, against about 3.15 horizontal tracks per micron on Metal3 and
Metal5 at the same shares, so each partition is 80.64 um from the spine and that strip is 71%
full. Rows are cut 10 um around every block, and a strip of 9 um beyond that
lost its rows as well, so 30 um are kept above and below the stack for the
emitter port buffers. The top's global routing holds back 35% of Metal2 and
25% of Metal3, less than the partition, because at the partition's shares the
crossbar overflowed the held-back capacity while real tracks were left. The
sizes are derived as listed below.

==========================  ====================  ============================================
Quantity                    Value                 Derivation
==========================  ====================  ============================================
Lane channel                279.72 um             137.34 um x 1.323 / 0.65, up to 74 rows
Bank gaps                   160, 520 and 160 um   859 nets at 37% of 840 um x 2.76 tracks
Spine width                 3977.92 um            Four banks of 784.48 um and the gaps
Spine height                662.40 um             Two banks of 191.34 um and the lane channel
Partition to spine          80.64 um              180 nets at 71% of 80.64 um x 3.15 tracks
Stack height                2570.04 um            Two partitions, two gaps and the spine
Strips above and below      30.60 and 30.24 um    Five rows beyond the halo of the partitions
Channel between partitions  29.76 um              62 sites, within the limit of 30 um
Core                        4225.44 x 2630.88 um  8803 sites by 696 rows, the stack and the
                                                  strips in height
Die                         4245.60 x 2653.56 um  Aspect 1.600, 11.266 mm2
Keep-out                    707.60 x 663.39 um    A sixth of the width by a quarter of the
                                                  height
North pair x                871.20 um             Five sixths of the width, less 15 um and
                                                  the pair (2651.52 um)
North-west pocket           861.1 x 903.8 um      APB slave, test access port and BIST
                                                  control, at least 540 um wide
==========================  ====================  ============================================

The blocks are placed at the lower-left corners listed below. The banks of a
row share their x positions.

==================  ============  ======================  ==============================
Block               Orientation   Lower left (um)         Position
==================  ============  ======================  ==============================
Banks 0 to 3        R0            x 133.44, 1077.92,      Upper row, pins down
                                  2382.40 and 3326.88,
                                  y 1466.46
Banks 4 to 7        MX            y 995.40                Lower row, pins up
``u_beam0``         R0            871.20, 1738.44         North-west
``u_beam1``         R0            2211.84, 1738.44        North-east, west of the
                                                          keep-out
``u_beam2``         MX            871.20, 41.58           South-west
``u_beam3``         MX            2211.84, 41.58          South-east
==================  ============  ======================  ==============================

The keep-out is a placement blockage and an obstruction on Metal1 to Metal5.
Rows end at its west edge, and grid shapes on those layers are cut at its
boundary. Rows narrower than 20 um between halos, as in the channel between
the partitions, are removed. The emitter pins sit over the partitions' sample
pins, and the clock, reset and scan pins beside the lane channel. The longest
paths between the levels are the positions from the east edge, about 3.1 mm,
and the configuration from the north-west pocket, about 3.5 mm (the lengths
of the first floorplan scaled with the die width). Their budgets
are in section 3 of the integration notes.

--------------
11 Power grid
--------------

The partition's grid has Metal1 rails, Metal5 straps across the logic and
across the SRAM (to meet its Metal4 supply pins, ``VDDARRAY!`` included), and
TopMetal1 straps running north to south, which are also its supply pins.
Metal5 runs parallel to the rails in this kit, so each Metal5 strap is centred
on a rail of its own net, and the rails reach TopMetal1 through via stacks.
A rail that carries a Metal5 strap is joined to it by the same stack under
every TopMetal1 strap of its net.
The top uses the same layers and stacks in the areas it owns and adds
TopMetal2 straps running east to west across the die, which meet the
partitions' TopMetal1 pins. The top's TopMetal1 straps in the spine, the channels, the pockets and
over the keep-out carry current north to south, because the top's own analysis
sees only its own metal. The straps are listed below.

==========  ==================  ========  ========  ========  ==============================
Layer       Use                 Width     Pitch     Level     Note
==========  ==================  ========  ========  ========  ==============================
Metal1      Rails               0.44 um   3.78 um   both      Along every row
Metal5      Straps over logic   2.2 um    52.92 um  both      14 rows, each on a rail of its
                                                              net
Metal5      Straps over SRAMs   2.2 um    20.16 um  both      Cross the SRAM's Metal4
                                                              supplies
TopMetal1   Straps              4.0 um    60.0 um   both      North to south, the
                                                              partition's pins
TopMetal2   Straps              10.0 um   80.0 um   top       East to west over the whole
                                                              die
==========  ==================  ========  ========  ========  ==============================

Neighbouring TopMetal2 straps are 30 um apart, so every one keeps the 5 um
that the kit's rule TM2.bR asks beside a line wider than 5 um that runs for
over 50 um. Supply enters at five taps per rail on the outermost TopMetal2
strap of each net, beside the partitions of each edge. Over a partition the
top owns no TopMetal1, so a tap placed there must first carry its current
along one TopMetal2 strap to the pockets, and the taps at sixths of the die
width gave the top 1.53% of drop at full load against its 1.2% (run 026). Each
edge therefore has three taps in the span west of its partitions, at a quarter,
half and three quarters of it, and two in the span east of them, at a third and
two thirds, where the top's TopMetal1 straps run north to south. The taps are
listed below, west to east, so each rail has three taps on one edge and two on
the other.

========  ======  ========  ==============================================
Edge      Rails   y (um)    Tap centres, x (um)
========  ======  ========  ==============================================
north     VDD     2551.34   221.76, 665.28, 3913.835
north     VSS     2511.34   443.52, 3677.845
south     VSS     31.34     221.76, 665.28, 3913.835
south     VDD     71.34     443.52, 3677.845
========  ======  ========  ==============================================

The static IR-drop limit is 2% per rail at 1.25 times full-load power, which
is 1.6% at the full-load workload because a static drop scales with current.
Since the drops of the two levels add, the limit is shared as given below.

============  ========  ================================================
Level         Share     Path
============  ========  ================================================
``mbf_top``   1.2%      Taps to the partitions' pins and to the top's
                        own cells
``mbf_beam``  0.4%      Partition pins to its cells
============  ========  ================================================

--------------------------
12 Clocking and power
--------------------------

12.1 Clock tree
~~~~~~~~~~~~~~~

The tree is gated from the partition roots down. Each partition has a root
gate at its clock pin, opened by a valid position, a configuration access,
BIST or work in flight. A position opens it only when its line has an emitter
on. Below it are one gate per emitter, placed beside the root gate so that
each emitter's tree starts at the pin, the stage gates of
section 12.3 and the gates that synthesis infers for register enables. The
top's own logic is gated by explicit gates alone, which section 12.4 lists,
because synthesis infers no
gate in the top's core domain, where most enables are late or come from a
partition's pins.

Clock insertion delay is at most 5.1 ns to any flop at the slow corner. It is
shared as listed below. The top's own flops are balanced to the partitions'
registers, because the crossbar crosses the boundary in both directions.

====================================  ========
Part of the path                      Budget
====================================  ========
``clk`` port to partition clock pins  2.6 ns
Inside a partition                    2.2 ns
Held for balancing                    0.3 ns
====================================  ========

12.2 Power
~~~~~~~~~~

Standard-cell power is measured on the final netlist with extracted parasitics
at the typical corner and the core period, in the three runs below.

==========  ==============================================================
Run         Activity
==========  ==============================================================
full        All emitters on, grid w of the workload run
partial     Red beams 0 and 1, green beams 1 and 2 and blue beams 2 and 3
            off, so every partition keeps an emitter (the hardest pattern
            for gating). Beams 2 and 3 off in every colour is measured
            beside it, and both are two beams per colour off.
idle        Retrace, with no positions and no video
bist        The BIST run started through the test port, with the SRAMs'
            own power counted
==========  ==============================================================

The targets are listed below.

============================================  ====================
Target                                        Limit
============================================  ====================
Idle power                                    at most 15% of full
                                              load
Partial-load power, both patterns             at most 65% of full
                                              load
BIST power with the SRAMs                     at most 1.25 times
                                              full load
SRAMs enabled in one cycle of the BIST run    at most 4
Flops behind clock gates                      at least 90%
SRAM enable toggles in the idle window        none
============================================  ====================

The activity comes from the final netlists, which replay the port traffic of
the testbench's RTL runs without delays. The replay must repeat every change
at the top's ports from the last reset to the end of the run's window, or no
power figure is given. The registers of the netlists start at random values
and those of the RTL at zero, and every SRAM model of both starts with the
same words, a hash of the SRAM's index and address. The runs start their
video during the grid load, so the restart prefetch (section 7) reads grid
words that software has not written yet. The cycles of its reads then follow
what the grids hold at power-up, and only a shared start makes the two
records comparable. Each RTL run is also repeated
from two random starts of every register and memory, the SRAM words then set
as before, and it must give the same port changes from its last reset on.

12.3 Partition gate tree
~~~~~~~~~~~~~~~~~~~~~~~~

Inside ``mbf_beam`` every register group of the pipeline sits behind an
explicit ``clk_gate`` that is opened by the load of its stage, so a register
that loads every other cycle is clocked every other cycle. A group that
belongs to one emitter hangs under that emitter's gate. Besides the stage
gates, the root clocks only control state that must see every cycle (valid
bits, enables, pointers and counters) and the position input. The position
input's frame, order and prefetch registers and the floor register take the
free clock through their own gates, so no register of the partition is clocked
in every cycle while its beam is idle. The shared values that enter an
emitter's registers (the source stage's position fields, the staging tags and
the returned words) are held at zero while the emitter is off for the
position or has no read on the lane, so the stopped registers of an emitter
that is off see no toggle at their inputs. Registers under a stage gate are written without an enable.
Groups with a finer enable, such as the grid cache slots, the request tracking
entries, the FIFO queue entries and the BIST engine's counters and capture,
keep it, and synthesis gates them one level further down. At most four gates
lie between the clock pin and any flop (root, emitter, stage and entry).

The gates are listed below, by branch. Except for ``u_grid.u_dout_gate`` and
the gates of ``u_pos`` on the root branch and below it, whose registers have
no reset, every gate is also open while the reset of its registers is asserted
(the pin reset for the SRAM pins, the grid request and the BIST engine, the
core reset for the rest). Every test enable is ``scan_en``. The index e is the
emitter (0 red, 1 green, 2 blue), j a staging entry, k an entry of a floor
store and i a delay stage.

==================================================  ==============  ==================================================
Gate                                                Branch          Opened by
==================================================  ==============  ==================================================
``u_clk.u_root_gate``                               clock pin       Valid position, configuration access, BIST, work in
                                                                    flight
``u_cfg.u_settings_gate``                           clock pin       Change of height, last row or grid shift
``u_pos.u_track_gate``                              clock pin       Position transfer, restart, line end, grid
                                                                    write, order error clear, flush
``u_pos.u_floor_gate``                              clock pin       Change of the floor, flush
``u_clk.g_emit[e].u_emit_gate``                     root            Work of emitter e, flush
``u_cfg.u_request_gate``                            root            Configuration request (grid address, data, write)
``u_grid.u_cache_gate``                             root            Cache shift or slot write
``u_grid.u_address_gate``                           root            Grid access or fill read issued
``u_grid.u_data_gate``                              root            Grid write issued
``u_grid.u_dout_gate``                              root            Grid SRAM read in its access cycle
``u_mbist_gate``                                    root            BIST start or BIST busy
``u_pos.u_head_gate``                               root            Position or prefetch into the head register
``u_pos.u_skid_gate``                               root            Position into the skid entry
``u_pos.u_phantom_gate``                            root            Prefetch into the head register
``u_pos.u_held_gate``                               root            Position taken into the pipeline
``u_pos.u_read_gate``                               root            Row-pair request issued
``u_offset.u_mid_gate``                             root            Position into the first offset stage
``u_offset.u_out_gate``                             root            Position into the second offset stage
``u_offset.u_mid_line_gate``                        root            Position of a new line or frame base into the
                                                                    first offset stage
``u_offset.u_out_line_gate``                        root            Position of a new line or frame base into the
                                                                    second offset stage
``u_fetch.u_skid_gate``                             root            Position into the skid entry
``u_fetch.u_skid_line_gate``                        root            Position of a new line or frame base into the
                                                                    skid entry
``u_fetch.u_source_gate``                           root            Position into the source stage
``u_fetch.u_request_gate``                          root            Row-pair request issued
``u_fetch.u_delay_en_gate``                         root            Change of an enable in the delay line
``u_fetch.u_upper_gate``, ``u_lower_gate``          root            Return taken on the lane
``u_fifo.u_head_gate``                              root            Sample into the output register
``u_fifo.u_queue_gate``                             root            Sample into the queue
``u_offset.g_lane[e].u_lane_mid_gate``              emitter e       First offset stage, emitter on
``u_offset.g_lane[e].u_lane_out_gate``              emitter e       Second offset stage, emitter on
``u_fetch.g_skid[e].u_skid_gate``                   emitter e       Skid entry, emitter on
``u_fetch.g_source[e].u_lane_gate``                 emitter e       Source stage, emitter on
``u_fetch.g_delay[e].g_stage[i].u_step_gate``       emitter e       Delay stage i takes a position of the emitter
``u_fetch.g_return[e].u_upper_gate``,               emitter e       Return on the lane for a word the emitter
``u_lower_gate``                                                    allocated
``g_emitter[e].u_stage.u_alloc_gate``               emitter e       Staging allocation
``g_emitter[e].u_stage.u_return_gate``              emitter e       Staging write from either lane
``g_emitter[e].u_stage.u_select_gate``              emitter e       2x2 select
``g_emitter[e].u_bilerp.u_x_gate``                  emitter e       Interpolation in x
``g_emitter[e].u_bilerp.u_y_gate``                  emitter e       Interpolation in y
``u_fifo.g_colour[e].u_head_gate``                  emitter e       Sample with the emitter on into the output register
``u_fifo.g_colour[e].u_queue_gate``                 emitter e       Sample with the emitter on into the queue
``u_pos.u_frame_gate``                              track           Position with sof taken, flush
``u_pos.u_line_end_gate``                           track           Position with x = 2047 taken, flush
``u_pos.u_bound_gate``                              track           Position taken, flush
``u_pos.u_prefetch_gate``                           track           Restart or line end prefetch
``u_pos.g_held[k].u_entry_gate``                    position floor  Floor of a position into entry k
``u_pos.g_read[k].u_entry_gate``                    read floor      Floor of a request into entry k
``g_emitter[e].u_stage.g_entry[j].u_tag_gate``      allocation      Allocation of entry j
``g_emitter[e].u_stage.g_entry[j].u_upper_gate``,   return          Write of entry j from the lane
``u_lower_gate``
==================================================  ==============  ==================================================

Every gate in the table closes within 1 cycle after its branch's last work,
that is, it passes no rising edge after the first edge that follows the last
cycle in which its opening condition holds. For a stage gate that condition is
the load of its registers, so the gate passes an edge only where one of its
registers loads, or in reset. The BIST gate passes no edge after the one at
which ``bist_done`` rises, and the settings gate none after ``last_row`` has
followed a new height.

A fill of the node cache starts only after a miss, or at the preload of a
line's end, which asks for column 0 while the cache holds column 31. A shift
reads only the column that the next cell adds. The grid SRAM is therefore
never read for a position while the cache holds the requested cell.

12.4 Gates of the top
~~~~~~~~~~~~~~~~~~~~~

Every register of the top's core logic sits behind at least one gate, except
the four flops of the core reset synchronizer and the two flops of each of the
APB and MBIST_RUN request synchronizers. The free core clock therefore reaches
these 8 flops, 18 gates, the eight SRAMs and the four partition clock pins.
Gates are nested up to three deep. Registers that reset synchronously are
clocked in reset, because their gates are open while the core reset or the
pin reset is asserted.

The gates on the free clocks are listed below, with ``b`` for a bank (0 to 7)
and ``p`` for a beam (0 to 3). The last column gives the cycle, counted from
the last cycle of the work named, in which the gate is closed when no new
work arrives (1 is the next cycle).

================================  ============================  ====================================  ====================
Gate                              Clocks                        Opened by                             Closed in cycle
================================  ============================  ====================================  ====================
``u_cfg.u_gate``                  Configuration bridge          A change of the synchronized APB      1 after the
                                                                request, an access in progress, a     acknowledge falls
                                                                status pulse, reset
``u_mbist.u_gate``                BIST sequencer                A change of the synchronized          2 after busy falls
                                                                MBIST_RUN request, a run, reset
``u_engines_gate``                Gates of the eight engines    A start or busy of any engine, reset  1 after the last
                                                                                                      busy falls
``u_writer.u_gate``               Writer control and its        A beat taken, a write asked for, a    1 after the last
                                  gates                         release, a floor move, a change of    of these
                                                                ``vid_ready``, a restart, reset
``g_beam[p].u_pos.u_gate``        Position port control and     A position taken or held, a change    1 after the last
                                  its gates                     of ``pos{p}_ready``                   position leaves for
                                                                                                      the partition
``u_sched.u_gate``                Pointer gates and lane gates  A request offered or queued, a write  1 after the last
                                                                asked for, pin reset                  grant
``g_bank[b].u_bank.u_gate``       Read pipeline and lane bits   A read, a read in the SRAM, a word    1 after the word
                                  of bank b, and its data gate  in the output register                leaves the output
                                                                                                      register
``u_xbar.u_gate``                 Lane gates                    A word in a bank output register or   1 after the last
                                                                in a lane register                    return
``u_apb.u_gate`` (``pclk``)       APB slave                     ``apb_psel``, an access in progress   1 after the access
                                                                                                      ends
``u_tap.u_gate`` (``tck``)        TAP instruction, instruction  Capture, shift and update states,     1 after it leaves
                                  shift and data registers      Test-Logic-Reset with an instruction  them
                                                                other than IDCODE
================================  ============================  ====================================  ====================

The gates behind another gate are listed below, with ``i`` for a lane (0 to
7) and ``k`` for a slot or entry. Each opens only for work that also opens
the gate above it, and its figure counts only cycles in which that gate is
open.

==========================================  ==========================  ====================================  ================
Gate                                        Clocks                      Opened by                             Closed in cycle
==========================================  ==========================  ====================================  ================
``g_bank[b].u_engine_gate``                 ``mbist_engine`` of bank b  Its start or busy, reset              1 after busy
                                                                                                              falls
``u_writer.g_slot[k].u_gate``               Data slot k (60 bits)       A beat kept into slot k, pin reset    1 after the beat
``u_writer.g_floor[p].u_gate``              Copy of the floor of beam   The floor differs from its copy, pin  1 after the floor
                                            p                           reset                                 moves
``u_writer.u_write_gate``                   Write row and word, and     A write asked for, a restart, pin     1 after the last
                                            the bank row-state gates    reset                                 write asked for
``u_writer.g_bank[b].u_gate``               Row tag, count and          A write to bank b asked for, a        1 after the last
                                            previous-row flag of bank   restart, pin reset                    write to the
                                            b                                                                 bank
``g_beam[p].u_pos.u_main_gate``             Main entry (24 bits)        A load of the main entry              1 after the load
``g_beam[p].u_pos.u_skid_gate``             Skid entry (24 bits)        A position that the main entry        1 after the load
                                                                        cannot take
``u_sched.g_lane[i].u_gate``                Head and counts of lane i   A request pushed, a grant of the      1 after its last
                                                                        lane, a stop with entries queued,     push or grant
                                                                        pin reset
``u_sched.g_lane[i].g_entry[k].u_gate``     Tail entry k of lane i      A request written into the entry      1 after the
                                                                                                              write
``u_sched.g_bank[b].u_gate``                Round-robin pointer and     A request to bank b, pin reset        1 after the last
                                            held address of bank b                                            request
``g_bank[b].u_bank.u_data_gate``            Output register of bank b   The cycle after a read                1 after the load
                                            (60 bits)
``u_xbar.g_lane[i].u_gate``                 Valid of lane i and its     A word for the lane or a return on    1 after its last
                                            data gate                   it                                    return
``u_xbar.g_lane[i].u_data_gate``            Word of lane i (60 bits)    A word for the lane                   1 after the load
==========================================  ==========================  ====================================  ================

A beam with every emitter off makes no read, so its two lane queues and its
two crossbar lanes stay closed. Its sample path holds no register in the top,
and its position port runs with its positions. Every gate in the table is
closed through the whole idle window of the idle run. In the full-load and
partial runs the scheduler's, the crossbar's and the position ports' gates
are open in nearly every cycle and the writer's in about four cycles of five.
The gates below them open only for their loads.

Synthesis with these gates gives 19,872 cells for the top's own logic, with
3,941 flops and 115 explicit gates. Of the flops, 3,742
are on gated core clocks, 77 on gated ``pclk`` and 40 on gated ``tck``. The
82 flops left on free clocks are the synchronizers of the three domains,
the reset synchronizers, two single-bit APB flags and the TAP's state,
request and TDO flops.

--------------
13 Test plan
--------------

The tests are listed below. The testbench runs (``+test=NAME``) are
self-checking. They compare every sample with the reference model, check that
no sample is owed at the end and check the ports in every cycle as given in
section 13.2. The other rows are assertions bound to the RTL and the runs of
the flow. Each row gives the finding of the design review
(R1 to R12), the case of the second review (S1 to S5), the fault found in the
review of the implementation (L1 to L7), the counterexample of the protocol
models (cex_NAME) or the requirement that it covers.

================  ========================================================  ==============
Test              What it does and checks                                   Covers
================  ========================================================  ==============
workload          Full load on grid w (three beams reading one row,         R1, R3, R10,
                  colours at least 2 pixels apart, the middle beam's        cex_tail
                  colours on both sides of a row) over two frames.
                  Beam 0 at negative dy reads the tail of a row after its
                  bank has taken the next row, the sweep gap is the
                  minimum and no video arrives in retrace. ``FIGURE
                  line_cycles`` is within the limit of section 1, and the
                  activity feeds the full-load power run.
partial           Red beams 0 and 1, green beams 1 and 2 and blue beams 2   R5
                  and 3 off. The activity feeds the partial-load power
                  run. With ``+pattern=beams23`` beams 2 and 3 are off in
                  every colour instead, for the power run reported beside
                  it and for the root gate check of the second testbench,
                  which makes that run.
idle              A frame, then retrace with no positions and no video,     R5
                  then traffic again in other orders: every seventh
                  position of a line, a jump to a grid cell's last
                  position with the positions before it in flight, and
                  every fourth position. The first position of each beam
                  after the retrace meets the fixed latency. The activity
                  feeds the idle power run.
latency           Identical beams with dy in [0, 1) and video that never    S1, S2,
                  competes for a bank. Every position meets the fixed       cex_raise
                  latency, the first of each line and the first after each
                  sweep gap included, with grid reads through APB during
                  the first frame. In the second frame sweeps 0 to 2 each
                  run one emitter alone, which stages every word itself,
                  and sweep 3 waits for the last video beat of the frame,
                  held back until its positions have been taken.
edges             dy at -1 and +1 row and dx at -32 and +32 pixels on the   R2,
                  first and last lines and across the frame boundary,       cex_margin,
                  under full load. The edge rows are replicated and no      section 13.1
                  calibration error is set. Then the first position of a
                  frame is taken alone, a write clears ORDER_ERR while its
                  sof word is still on the port, and the rest of the line
                  follows. The frame base advances once and the line's
                  samples are correct.
limits            dy beyond one row sets CAL_ERR, and a dx spread above 4   R1, R2
                  pixels still gives correct samples. Then a frame of 68
                  lines at grid shift 0 reads grid rows 14 and 15 and,
                  from line 64 on, row 16 clamped to row 15.
enables           Each beam off and on in mid-line under full load, and     R6, cex_floor,
                  off at a line start while the last reads of the line      L3
                  before are queued. Then two sweeps run without a gap
                  while only beam 3 changes its enables, and the video
                  stops before row 12, so that beam 3's first positions of
                  line 11 leave the lookup back to back after a stall.
                  Every sample is correct and no line stalls.
backpressure      Random back-pressure, random gaps in positions and        S1, cex_merge
                  video, and no sweep gap, over a frame and a sweep, with
                  two beams a sweep apart asking for rows R and R + 8 of
                  one word in one cycle. Then two short frames meet beam 0
                  red's double row-pair change at x = 830 to 834 under
                  other ready rates. Samples stay correct.
grid              Register map, strobes, errors, the grid load, node wrap   interface, S3
                  and grid access in test mode. Then rst_n is asserted in
                  the middle cycle of a grid write, every used node of
                  every grid is read back, and a frame runs on the loaded
                  grids with nodes rewritten after the restart.
resets            Each reset alone in mid-traffic with the ports offered    S3, S5, R9
                  in the first cycle after it, sof positions before VSYNC
                  discarded, and a core reset in each cycle of a grid
                  write, after which the node written, its neighbours and
                  the same node of the next beam are read back. A sweep is
                  checked after each restart, on rewritten grid columns
                  after the last.
reset_all         Every reset at its minimum length, together, from a       R9,
                  random point and in each cycle of a transfer between      requirements
                  clocks.
reset seeds       The resets and reset_all runs from seeds 1 to 24, under   requirements,
                  the main testbench and under the second testbench's       finding E8
                  assertions, whose registers then start from the seed's
                  random values. Made by ``make check-reset-seeds``.
bist              BIST started under load while a read waits for video.     R7, S4, S5,
                  The ports stay quiet during the run, every SRAM passes,   cex_bist, L6
                  GRIDS_LOST is set, every grid reads 0 after the whole
                  run, and traffic resumes after the restart with the
                  grids reloaded. A clear during a run has no effect, and
                  a core reset in a run abandons it, clears MBIST_STATUS
                  and leaves GRIDS_LOST set until it is cleared. The grids
                  are reloaded in the 16,000 cycles after that reset,
                  whose writes a run left going would refuse, and no
                  status bit is set by their end.
bist_fault        BIST through the test port with SRAM faults planted by    R7
                  the second testbench. Stuck-at bits at low and high
                  addresses of banks and grids in all three groups, and a
                  coupling fault in bank 7 that only the downward passes
                  of March C- find. MBIST_STATUS sets the fail bit of
                  exactly the faulty SRAMs, and every done bit.
orders            Legal orders under full load on grid e, whose beams 0     L7,
                  and 1 read at dx = -32 pixels. Frame 0 runs each line in  interface
                  steps of 2, 3, 5, 6, 7, 8, 16, 37, 64 and 300 samples,    2.2
                  one step after another with the positions before in
                  flight. Frame 1 steps back from an x below 84 and within
                  a group of four samples, and jumps to the next line in
                  mid-line without a gap. Frame 2 follows the stated
                  order. Every sample is checked, no beam stalls, and
                  ORDER_ERR and CAL_ERR read 0. The first position of a
                  line is not held to the fixed latency here, because
                  large steps run ahead of the video.
order_errors      One beam at a time goes back while the others go on:      interface
                  beam 1 by one word in mid-line, beam 2 to the line it     2.2, 6
                  has just ended, beam 3 to an earlier line, and beam 0
                  from x = 84 to x = 80. ORDER_ERR is set for that beam
                  alone, the positions taken before give their samples,
                  that position and every later one up to the next sof
                  give none, and the frame after is served. The bit stays
                  set through the next frame and through writes with the
                  strobe of byte 0 alone, with every byte but byte 1, or
                  with 1 in other beams' bits, and a write of 1 with the
                  strobe of byte 1 clears it.
jumps             Jumps of eight lines in mid-line under full load on grid  interface
                  e, with the positions before them in flight: from line    2.2
                  4 + b at x = 700 to line 12 + b at x = 701, then from
                  line 8 + b at x = 700 to the next frame. Every sample is
                  checked and no beam stalls.
row_wrap          The global row count passes 512 on grid w with video at   sections
                  full rate. Beam 1 stages the first words of its line 1    5.1, 7
                  in frame 0, stops that line at x = 7, and has every
                  emitter off until frame 32, 512 rows later. The lines
                  of the gap end at x = 2044, and the enables come back
                  after the last of them, so the first entry after the
                  gap is a position. Beam 1 must still hold entries in
                  every emitter when the gap ends, and no lookup of beam
                  1 after it may meet an entry staged more than a frame
                  before. Frames 0 and 32 carry images a and b, the other
                  beams run every line in steps of four samples, and
                  every sample is checked. Made on the RTL by
                  ``make check-row-wrap``.
beam_wrap         The global row count wraps. Beam 1 stages the first       sections
                  words of its line 1 in frame 0 and stops at x = 7, and    5.1, 7,
                  every beam has every emitter off for 4,096 frames of 16   finding D5
                  lines (65,536 rows), with positions every two cycles in
                  steps of four samples and video at full rate. Every
                  beam is switched on for frame 4096, whose line 1 has
                  the 16-bit row of line 1 in frame 0, and every sample
                  is checked. Made by ``make check-beam-wrap``, and with
                  the gap's lines ending at x = 2044 by
                  ``make check-beam-wrap-early``. Release 1.2's RTL fails
                  it (run 042).
beam_wrap feeds   The beam_wrap run with beam 1 fed through the gap:        section 7,
                  one position a line at x = 103 with every emitter on      findings D6,
                  (``+gap_feed=sparse``), lines from x = 0 to 1             G2 to G6
                  (``short``), full lines with red alone on (``red``),
                  and one position after an off line before an off gap
                  (``mark``). Made by ``make check-beam-feeds``. Release
                  1.3's RTL fails the sparse, short and mark feeds
                  (run 046).
late_jump         Beam 0 on line 0, line 16 from x 1500, a gap of 136       section 5.3,
                  cycles and line 28 of a 36-line frame, the other beams    P1
                  on their lines; with ``+jump=frame`` the jump goes to
                  the next frame. Every position must be served with
                  correct samples. Release 1.4 stops every beam (run 048).
late_band         Beam 0's lines after the first start at x = 100 right     section 5.3,
                  behind their prefetch, after gaps of 0 to 7 cycles        T2
                  (``+gap_base=8`` adds 8), with dy of 100/256 row in grid
                  column 0 and 5/256 row elsewhere. In the second
                  testbench no read may lie below the floor. A free cycle
                  after the prefetch fails it (run 052).
floor_wrap        Second testbench, beam 0 alone at frame height 2,044, 32  section 5.1,
                  frames of one position with sof and every emitter off,    P2
                  then line 128 of frame 32, whose red reads rows 65535
                  and 0. The writer's row count starts at 65,528 by a
                  force. The floor must never fall and never lie above a
                  read owed, by signed difference. Made by ``make
                  check-port-faults``.
bist_reset        MBIST_RUN with ``tck`` then stopped, a complete run,      interface 5
                  grids reloaded, ``rst_n`` for 1 us, then ``tck`` again:   and 9, P3
                  no run may start after the reset, and the next MBIST_RUN
                  gives exactly one complete run, also after a reset in
                  the middle of a run.
apb_reset         Second testbench, ``presetn`` one core edge into the      section 3.3,
                  request synchronizer of a GRID_READ, EMIT_EN and CTRL     P4
                  write, with the clear of some command bits held for
                  three core edges. The core must see the whole access or
                  none of it. Made by ``make check-port-faults``.
row_switch        Beam 0 alone on lines 0 and 4 of an 8-line frame at grid  section 4, P5
                  shift 0, on five grids (steps, smooth, the nodes of
                  beams 0 and 3 of grid w, and stagger), every position at
                  15 cycles. Made by ``make check-row-switch``, and in
                  both sign-off bench lists. With ``+grid=NAME`` one grid
                  runs alone.
switch_file       Beam 0 alone as in row_switch on twelve random grids      section 4, P5
                  within the calibration limits at grid shifts 0 and 1,
                  every position within 18 cycles. Made by ``make
                  check-switch-latency`` (``SWITCH_LATENCY_GRIDS=N`` runs
                  N grids).
limit_grid        The workload on grid k, at the calibration limits of the  section 1
                  interface specification, one frame. The line time must
                  be at most 4,300 cycles.
sram_fills        The main testbench's runs whose video starts before or    interface,
                  during the grid load (workload, partial with both         requests that
                  patterns, idle, latency, edges, limits, enables,          meet; finding
                  backpressure, resets, reset_all, bist, orders,            E1
                  order_errors, jumps) pass from two more sets of SRAM
                  start words (``+sram_fill=1`` and ``2``). Made by
                  ``make check-sram-fills``.
lane assertion    A lane never returns two words in one cycle.              R4, cex_head
BIST assertions   At most four SRAM enables are active in any cycle, and    R7, R8
                  every enable is low for the guard cycles around a change
                  of ``A_BIST_EN``.
gate assertions   Each partition's root gate closes within 12 cycles of     R5,
                  its last work (ports, grid SRAM and reads outstanding).   sections
                  While a beam's line has every emitter off and no sample   12.3, 12.4
                  is owed, its root gate is closed from the eighth cycle
                  after the last sample, whatever positions it takes,
                  outside configuration accesses, resets, BIST and the
                  prefetch of a next line with an emitter on. No gate of
                  the top passes a clock edge in the idle run's window.
                  The grid output register is clocked only in the cycle
                  after a grid read, and no grid node is read from the
                  first position of the last grid column, taken in the
                  stated order, to the end of its line. Positions that a
                  restart or an order error discards are left out of that
                  rule, since they use no node while the restart prefetch
                  reads column 0. A partition's settings gate passes no
                  edge more than 16 cycles after an APB access or a core
                  reset, and an edge with ``rst_n`` low counts as one of
                  a reset, because ``rst_n`` asserts at any time and the
                  gate is open in reset (finding E8). An emitter's window
                  record gate (section 7) is enabled only while a dy of
                  that emitter can lie in the row switch band, that is
                  once a grid node read by the partition has dy from 0 to
                  15/256 row or the nodes read lie on both sides of it.
closed gates      No clock gate of either level passes a rising edge while  sections
                  ``scan_en`` is low and its enable was low before that     12.3, 12.4
                  edge, as the cell's latch holds it.
work gates        Each partition's root gate passes every edge in either    section 12.1
                  reset, while a read is owed on either lane and while a
                  sample is owed inside the partition. The samples owed
                  inside are those of the testbench's model less the
                  positions and samples that the top's ports may hold and
                  the sample at ``smp_valid``. A cycle in which
                  ``smp_valid`` waits for ``smp_ready`` is left out.
emitter gates     An emitter's gate passes every edge while a sample with   section 12.3
                  that emitter on is owed inside the partition, counted as
                  for the root gate.
row floor         The ``row_floor`` of a partition is never above the row0  section 5.3
                  and word of a read that it requested before the cycle
                  and that has not returned on both lanes.
model             Murphi models of the messages and of the grant pipeline   R2, R3, R4
                  (``make model``), across a frame boundary. No stale
                  data, no deadlock, one word per lane and cycle.
four_state        Short four-state simulation. No control output is         requirements
                  unknown after reset.
scan_shift        Shift simulation through every chain.                     section 9
bist_netlist      BIST pass through the test port on the final netlist.     R7
fault_netlist     The bist run and both bist_fault runs of the second       R5, R7
                  testbench on the final netlists of both levels, with
                  the kit's cell and SRAM models
                  (``make check-bist-netlist``). MBIST_STATUS names
                  exactly the faulty SRAMs and the gate assertions hold.
bist_power        Power of BIST activity on the final netlist, within the   R8
                  grid's margin over full load (section 11).
power             Full, partial and idle power runs on the final netlist,   R5
                  the gated-flop count and the idle SRAM enables.
insertion         Insertion delay on the final layout at the slow corner    R12
                  against section 12.1.
floorplan check   Outline derived from the first synthesis, and the placed  R11
                  design held to the floorplan targets.
================  ========================================================  ==============

The second testbench ``mbf_inside_tb`` (``tb/mbf_inside_tb.sv``) holds the
testbench as ``bench`` and binds its probes by module name to every
``RM_IHPSG13_1P_512x64_c2_bm_bist``, every ``sg13g2_slgcp_1`` and every
``mbf_beam``. It tells a macro or gate by the bank or partition name in its
instance path, which the netlists keep, so the same runs serve the RTL and the
final netlists with the kit's SRAM model. A view that flattens the partition,
such as the one that the mutants are drawn in, has no ``mbf_beam``, and a root
gate must then close 12 cycles after the last work anywhere in the design,
where a video beat that the testbench withholds counts as work, since reads may
wait for it. The
check of a beam with every emitter off takes the line's enables and the samples
owed from the testbench's model, so it is the same in every view. The gate
assertions fail the run that they hold in through the testbench's error count,
and a run in which the testbench saw a line with every emitter off, or an idle
window, fails if the matching check never ran. Every SRAM starts from known
words, a hash of its index and address, because a powered-up SRAM holds known
words and a four-state netlist run would otherwise carry a grid that is not yet
loaded into clock gate enables. The gate probe keeps the latched enable in
four states and fails an edge passed with an unknown enable as well as one
passed with a low enable. The testbench's twelve runs are
all in use, so the runs of the order handling, of a switched-off beam and past
global row 512 are made here. The runs of the second testbench are listed
below.

==================  ==============  ============  ========================================
Run                 Faults          Fail mask     Faulty SRAMs
==================  ==============  ============  ========================================
``bist_fault``      2:sa1:5:17      aa4           Banks 2, 5 and 7, grids of beams 1 and 3
                    5:sa0:500:40
                    7:cf1:40:9:5
                    9:sa1:3:60
                    11:sa0:509:0
``bist_fault``      0:sa0:511:63    141           Banks 0 and 6, grid of beam 0
                    6:sa1:0:0
                    8:sa1:200:31
``idle``                                          none
``enables``                                       none
``partial``                                       none
``orders``                                        none
``order_errors``                                  none
``jumps``                                         none
``orders``, held                                  none
``orders``, held                                  none
``row_wrap``                                      none
==================  ==============  ============  ========================================

The partial run is made with ``+pattern=beams23``, so beams 2 and 3 have
every emitter off. The two held orders runs are made with
``+video_hold=10:0:5:2560`` and ``+video_hold=16:0:16:768``. A hold
ROW:WORD:CYCLES:BEATS offers no video beat for CYCLES cycles after each of
BEATS beats from word WORD of row ROW, with rows counted across frames from
the first sof, so the writer trails the beams and a read owed on one lane can
hold the row floor. The row_wrap, beam_wrap and sram_fills runs are made by
their own checks and are not in the sign-off configurations (section 13.3).

A run takes its faults as ``+faults`` with the list joined by commas and the
fail mask as ``+fail_mask`` in hexadecimal. A fault is written as
SRAM:KIND:ADDRESS:BIT, with the SRAM index of MBIST_STATUS. KIND ``sa0`` or
``sa1`` holds the bit at 0 or 1, and ``cf1`` sets the bit at a fifth field's
address whenever 1 is written to it at ADDRESS. A fault takes effect when its
SRAM first enters BIST.

The rows ``four_state``, ``scan_shift``, ``power`` and ``insertion`` are
scripts of the final layout that ``make signoff`` runs, and ``bist_netlist`` is
the bist run in the sign-off command's gate-level check. The ``bist_power`` row
is not written yet.

13.1 Mutation results
~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutants check draws 30 mutants over all modules and 20
more in control logic, for each level, against bars of 85% (26 of 30) and 70%
(14 of 20). The partition is mutated in place, in all four beams of the top, and
tested through the top's testbench. The second testbench is given to the check
as an extra bench, but only the testbench counts at a release. The RTL is that
of commit 6e2f8d5 in both measurements. The first uses the testbenches of that
commit and the second those of commit ed8596a, which adds the lone first
position of a frame to the edges run.

The catches at each level are listed below.

===========  ========  ================  ================  ================
Level        Draw      Testbench alone   Testbench alone   Both
                       at 6e2f8d5        at ed8596a        at ed8596a
===========  ========  ================  ================  ================
Top          All       22 of 30          22 of 30          26 of 30
Top          Control   16 of 20          16 of 20          16 of 20
Partition    All       21 of 30          21 of 30          22 of 30
Partition    Control   16 of 20          17 of 20          18 of 20
===========  ========  ================  ================  ================

The register arrays were then declared packed, so that the prover can read the
design and replace the mutants that it proves to change no output, and the
second testbench gained checks that every gate passes no edge with its enable
low, that a partition's root gate is open while it has work in flight, that an
emitter's gate is open while a sample with the emitter on is owed, and that the
row floor never passes a read still owed. The release run (run 033, commit
a76e1bc) gave the figures below.

===========  ========  ================  ================
Level        Draw      Testbench alone   Both
===========  ========  ================  ================
Top          All       23 of 30          27 of 30
Top          Control   17 of 20          17 of 20
Partition    All       22 of 30          24 of 30
Partition    Control   17 of 20          18 of 20
===========  ========  ================  ================

The partition's six survivors of the release run's draw over all modules were a
root gate work term and an emitter work term that other terms cover, the root
gate's pin-reset term, which the top never asserts without the core reset, two
terms of the reads in the row floor, and a staging window compare that costs
extra reads only. Of the seven survivors before the new checks, they caught one,
the inverted test enable of a delay-line gate.

More patience does not decide them. The mutants check gave the same verdicts
with ``patience`` at 4 and 8 as without it, because its prover stops each proof
at a fixed conflict limit and CPU time, so the partition's configuration keeps
no patience. Each survivor was then proved from reset at the partition's ports
by the project's own equivalence job (``tools/mutant_equiv.sh``), and the two
floor terms were given the run that the row floor exists for (run 034). The
outcome of each survivor is listed below.

========  ==========================================  ==========================================
Mutant    Change                                      Outcome
========  ==========================================  ==========================================
11        Pin-reset term of the root gate stuck at 0  Proved equivalent from reset with
                                                      ``pin_rst_n`` low only while ``rst_n`` is
                                                      low, as the top's ``rst_sync`` drives
                                                      them. No test through the top reaches it.
23        Lower lane's reads counted as returned      Caught by the floor check in the orders
          in every cycle                              run with the video held
10        Fetch-busy term of the root gate stuck      Undecided, no answer from the proof in
          at 0                                        31 minutes
14        Delay stage 3 term of the blue emitter's    Undecided, no answer from the proof in
          work stuck at 0                             40 minutes
2         Green staging entry 3 never counted in the  Undecided, no answer from the proof in
          read-ahead window                           20 minutes. It changes timing only, and
                                                      the backpressure run ends 16 cycles
                                                      earlier with it.
28        One row bit of owed read 1 inverted in the  Caught by the floor check in the orders
          floor's compare of reads                    run held from row 16
========  ==========================================  ==========================================

A read holds the row floor alone only when the positions in flight have moved
past it while it is still owed, which needs a read ahead that no later position
uses and a lane that returns it late. A probe of the RTL found no such cycle in
the orders, jumps, enables and backpressure runs. The orders run is therefore
made a second time with ``+video_hold=10:0:5:2560``, which offers no video beat
for five cycles after each of the 2,560 beats from row 10 of frame 0, so the
writer trails the beams. At the start of line 13, whose path steps from x = 0 to
300, beam 1's first read ahead then waits at the lane of row 13 after row 12 has
returned, and it holds the floor while the position at x = 300 waits. Survivor
23 drops that read from the floor, and the floor check fails. Survivor 28 makes
entry 1 of the read queue look 64 rows higher in rows with bit 6 clear, and
lower in rows with it set, so the floor moves only when entry 1 holds the lowest
of two or more reads owed, or holds a higher one in rows with bit 6 set. The one
case of the run held from row 10 has its lowest read in another entry. A second
run holds the video for 16 cycles after each of 768 beats from row 16, the first
row of frame 1, so that beam 0's read of row 16 word 238 sets the floor from
entry 1 with four reads owed and a position at word 280 waiting. Survivor 28
then lifts the floor to word 280, and the floor check fails.

The partition's backpressure run also takes seed 7 now, whose first short frame
catches the inverted needed compare of a stage buffer that seed 3 reached only
in the long frames of release 1.0. Release 1.1 (run 037) gave the figures below.

===========  ========  ================  ================
Level        Draw      Testbench alone   Both
===========  ========  ================  ================
Top          All       23 of 30          27 of 30
Top          Control   17 of 20          17 of 20
Partition    All       22 of 30          26 of 30
Partition    Control   17 of 20          18 of 20
===========  ========  ================  ================

The partition's survivors of the draw over all modules are 2, 10, 11 and 14.
The release runs, which count the testbench alone, caught 24 of 30 at the top,
whose draw there differs by the mutants set aside, and 22 of 30 in the
partition, so neither level meets the release bar of 26. The release runs of
release 1.2 (run 041) gave the same counts, on the same RTL.

Release 1.3's patch changes the partition's RTL, so both draws are new. In
the partition's draw over all modules, survivor 29 inverts row bit 6 of read
entry 1 in the floor's compare, like survivor 28 before, and the run held from
row 16 no longer puts the floor-holding read into entry 1 when the registers
start at all ones, as the mutants check starts them. A third held run,
``+video_hold=14:128:11:1920``, holds the video for 11 cycles after each of
1,920 beats from row 14 word 128, and beam 0's read of row 16 word 238 then
sets the floor from entry 1 from that start, so the floor check catches it.
Which entry holds that read depends on the timing of the run, so a change of
the RTL or the testbench can move it again. Survivor 15 is stage 2's term of
the blue emitter's gate, the same kind as survivor 14 before, and no run
reaches a blue position alone at that stage. The other survivors of the
partition's draw are 2, 10 and 11, as before, and those in control 91 and 101.
The figures of release 1.3 in run 044 are listed below.

===========  ========  ================  ================
Level        Draw      Testbench alone   Both
===========  ========  ================  ================
Top          All       23 of 30          27 of 30
Top          Control   17 of 20          17 of 20
Partition    All       22 of 30          26 of 30
Partition    Control   17 of 20          18 of 20
===========  ========  ================  ================

Release 1.4's patch changes the partition's RTL again, so both draws are new.
Their survivors are those of release 1.3 (2, 10, 11 and 15 over all modules, 91
and 101 in control), and none lies in the lines that release 1.4 adds. Those
lines act only when a floor has moved 2,048 rows, which no run of the benches
reaches, so a mutant there would be caught only by the beam_wrap feeds, which
the mutants check does not run. The figures of release 1.4 in run 047 are
listed below.

===========  ========  ================  ================
Level        Draw      Testbench alone   Both
===========  ========  ================  ================
Top          All       23 of 30          27 of 30
Top          Control   17 of 20          17 of 20
Partition    All       22 of 30          26 of 30
Partition    Control   17 of 20          18 of 20
===========  ========  ================  ================

The release runs of release 1.4, which redraw the mutants set aside, caught 24
of 30 at the top and 22 of 30 in the partition with the testbench alone, as
those of release 1.3 did.

The mutants of both levels were drawn again by the sign-off runs of run 053, on
the RTL of run 052. The partition's survivors over all modules are 10, 11, 14
and 18, and 91, 92, 101 and 105 in control. The top's survivors over all
modules are 21 (a bank engine's pin-reset term), 27 (a delay-line enable bit of
beam 2) and 28 (a staging entry's free term in beam 0), and 92, 93, 101 and 104
in control. The grid run's writes of the node buffer with byte 3's strobe low
catch the top's mutant 11 (bit 3 of the APB strobes' load held at 1). At the top,
mutant 6 of the draw over all modules, which acts only in scan mode, was set
aside by rule and redrawn, and mutant 105 of the control draw was proved to
change no output. The figures of run 053 are listed below.
The release runs were not made.

===========  ========  ================  ================
Level        Draw      Testbench alone   Both
===========  ========  ================  ================
Top          All       23 of 30          27 of 30
Top          Control   16 of 20          16 of 20
Partition    All       22 of 30          26 of 30
Partition    Control   15 of 20          16 of 20
===========  ========  ================  ================

The draw over all modules stays below its bar with the testbench alone at both
levels. Most mutants of that draw that the testbench misses show only in the
second testbench's probes of the clock gates and the row floor or with its
planted SRAM faults, or change no output, or change only the time that a line
takes. The tables below give the reason for each. The edges run now catches the
partition's frame gate held open outside reset, whose frame base took the sof
word still on the port as a new frame when an ORDER_ERR clear clocked the
position tracker, so the beam stalled.

Several sequences were tried against the partition's delay-line enable gate
held open and were not kept. That mutant shifts the enables of a waiting
position to the one behind it, which matters only when neighbouring stages
hold positions of lines with different enables. Runs with the enables changed
in every line, no sweep gap, steps of 2 to 7 samples and back-pressure gave
thousands of waits at the select, and never placed two lines next to each other
in the delay line.

The top's mutants that the testbench misses are listed below, with the check of
the second testbench that catches them or the reason why the testbench's runs
do not tell them apart. The draw is given as A (all modules) or C (control).

=====  ===================================  ==========================================================
Draw   Mutant                               Reason
=====  ===================================  ==========================================================
A      Gate of the writer's row state of    Caught by the second testbench's bank gate check in the
       bank 5 held open (pin-reset term     ``switch_file`` run. A bank's row state changes only on a
       stuck at 1)                          write to that bank, a reset or a restart, and the extra
                                            edges change nothing.
A      BIST engine of bank 7 takes address  Caught by the first ``bist_fault`` run, whose faults
       32 as the last of a downward         include one in bank 7. The addresses skipped are seen only
       element                              with a fault planted in them. MBIST_STATUS sets the done
                                            bits of a group once all four engines are done, and the
                                            group's time is that of its slowest engine.
A      Settings gate of beam 0 opened at    Caught by the second testbench's settings gate check in
       each edge while the grid shift is    the ``switch_file`` run. The settings load the values that
       even                                 they already hold.
A      Pin-reset term of the gate of bank   The pin reset is asserted only while the core reset is
       6's BIST engine stuck at 0           asserted, since both are loaded from one synchronizer flop
                                            and the core reset also clears at once on the port. The
                                            core reset's term already holds the gate open.
A      Blue emitter gate of beam 2 held     Caught by the second testbench's check of an emitter's
       open                                 gate while the emitter is off, in the ``enables`` run.
                                            Behind the gate only the staging entries' flags have no
                                            gate of their own, and in the extra edges they only
                                            release entries behind the row floor, which no position
                                            reads.
A      Blue enable of stage 0 of beam 2's   The stage's enables are read only while it holds a
       delay line cleared when no position  position, and they are loaded on the edge that brings it.
       enters
A      Staging entry 4 of beam 0's blue     It adds stall cycles only when no entry is free for a word
       emitter not free for a needed word   ahead and entry 4 would be the only one free for a needed
       while it is held                     word. It changes only the time that a line takes.
C      Beam 1's blue emitter does not pick  That word is read when it becomes the next or the needed
       its own word two ahead of its        word, or with a read of another emitter. Fewer words are
       position                             read ahead, which changes only the time that a line takes.
C      First flop of the configuration      It matters only if an APB request rises at the clock edge
       request synchronizer never reset     where the core's reset releases, which the APB side
                                            excludes for resets of at least their minimum length.
C      Tag gate of staging entry 4 of beam  Entry 4 keeps the tag loaded in reset (row 0, word 0). No
       1's blue emitter open only in reset  later lookup finds the word written into it, and that word
                                            is read again into another entry. A lookup of rows 0 and 1
                                            at word 0 while entry 4 holds another word would take
                                            wrong pixels, and no run reaches that case.
C      Reads of beam 1 counted only in a    The row floor then leaves out the reads still owed. This
       flush                                shows at the ports only if a read alone holds the floor
                                            and the writer overwrites its row before the read returns.
                                            No run of the second testbench has a read alone holding
                                            beam 1's floor, or its floor check would fail.
=====  ===================================  ==========================================================

The partition's mutants that the testbench misses are listed below.

=====  ===================================  ==========================================================
Draw   Mutant                               Reason
=====  ===================================  ==========================================================
A      Test enable of the delay-line        Caught by the second testbench's closed gate check in the
       enable gate inverted, which holds    ``switch_file`` run. At the ports it can change a sample
       the gate open                        only in the case described above.
A      Fetch-busy term of the root gate's   The emitters' work covers the fetch's work for each
       work stuck at 0                      emitter that is on, and the term matters only for a
                                            position with all emitters off or a line end waiting in
                                            the fetch. No reason was worked out why these cases do not
                                            show at the ports.
A      Pin-reset term of the root gate      The top asserts the pin reset only while the core reset is
       stuck at 0                           asserted, as for the top's engine gate above, and the core
                                            reset's term already opens the gate.
A      Delay stage 2 term of the blue       It matters only while a blue position in stage 2 is the
       emitter's work stuck at 0            emitter's only work. That needs a position with no other
                                            position within a few cycles of it and with all its words
                                            already staged. A gate closed in such a cycle would fail
                                            the second testbench's emitter gate check, and no run of
                                            either testbench has one.
A      Blue emitter's window gate open in   Caught by the second testbench's window record gate check
       each cycle outside reset             in the ``switch_file`` run. A free lookup of the other row
                                            pair is then guarded by the window of the position that
                                            has just left, also when that position lay outside the
                                            band. This changes only which staged words a read ahead
                                            may replace.
A      Red's word at the position not       A needed second word can then take the entry of red's
       counted as needed, and its words     first word, which gives a wrong sample. That needs no
       further ahead counted instead        entry free for a word ahead and no position in the delay
                                            line reading that entry, and no run reaches that case.
                                            Otherwise it changes only which words stay staged.
A      Lower lane's reads counted as        Caught by the second testbench's floor check in the
       returned in each cycle               ``orders`` run held from row 16, where a read owed on its
                                            lower lane alone holds the floor. At the ports it shows
                                            only if the writer overwrites that row before the read
                                            returns.
A      Green's free lookup for a position   Caught by the second testbench in the ``switch_file`` run
       entering the band neither guarded    at grid shift 1, where a position that meets no contention
       nor recorded                         takes 16 cycles instead of 15.
C      Position ready never reset           The top's position register is reset and holds its valid
                                            low until two edges after the release.
C      Bound check of green's word two      As for the top's blue emitter of beam 1, the word is read
       ahead stuck at 0, so that green      later, and only the time that a line takes changes.
       does not pick that word itself
C      Grid fill not stopped at column 31   Caught by the second testbench's grid read check in the
                                            ``switch_file`` run. The fill reads nodes past the last
                                            column that no sample of the line uses.
C      Stage 0 enables of the delay line    As for the top's stage 0 enable of beam 2, they are read
       loaded from the lookup in each       only while the stage holds a position.
       cycle
C      Red's free lookups recorded as its   Red's lookups inside the band are then not guarded by the
       own window, and none as the other    window that the other pair's last lookup found. A read
       row pair's                           ahead may replace a word that the other pair needs next,
                                            and that word is read again, which changes only timing.
=====  ===================================  ==========================================================

13.2 Port checks
~~~~~~~~~~~~~~~~

Every run of the testbench checks the ports below in every cycle in which the
interface specification gives their value. The first miss of each kind is
reported with the port, its value and the cycle or edge, and fails the run.

==========================  ==================================================  =========
Port                        Value checked                                       Interface
==========================  ==================================================  =========
``vid_ready``,              Low while ``rst_n`` is asserted and at the first    5
``pos{b}_ready``,           two ``clk`` edges after it rises
``emit{b}_valid``
``pos{b}_ready``            Low in the cycle after a position is taken          4
``vid_ready``,              Low through a BIST run                              2.1, 8
``pos{b}_ready``
``emit{b}_valid``,          Held while a sample waits for ``emit{b}_ready``,    1.1, 2.5
``emit{b}_data``            and given only for a position owed a sample
``apb_pready``,             High while ``presetn`` is asserted and at the two   5
``apb_pslverr``             ``pclk`` edges after it rises
``apb_prdata``              0 at the end of every write, of every read that     6, 8.1
                            ends with PSLVERR and of every read of GRID_READ,
                            and 0x4D42_4601 at the end of every read of ID
``apb_pslverr``             1 at the end of every access outside the register   6
                            map, 0 at the end of every access to ID
``apb_pready``              High in the first access cycle of every access to   6
                            ID or outside the register map, and low in it for
                            every core register access that ends with OKAY
``jtag_tdo``                Low outside Shift-IR and Shift-DR and while         1.1, 7
                            ``test_rst_n`` is asserted, and changing only at
                            falling edges of ``tck``
==========================  ==================================================  =========

The APB rows apply to accesses whose setup phase the slave takes out of reset,
more than 2.5 ``pclk`` periods after ``presetn`` rises. Busy is not seen at the
ports, so the BIST window is bounded by the status reads of the run. A read
captures busy as it was two ``tck`` edges before, 11.5 ``clk`` cycles at the
clock periods of section 3.1, so the ports are checked from 10 cycles before
the capture of the first read that shows busy to 14 cycles before that of the
last. The quiet stretch of at least 15,360 cycles that the bist run requires
covers the cycles around them.

The interface gives no value for ``emit{b}_data`` while ``emit{b}_valid`` is
low, for ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` outside an access,
or for ``emit{b}_valid`` during a BIST run, and the testbench checks none of
them. ``scan_out`` is tied low in the RTL but stitched in the final netlist,
which the gate-level check runs the testbench on, so it is not checked either.

13.3 Run lengths
~~~~~~~~~~~~~~~~

Simulator time goes to the time steps of the three clocks, at each of which
every clock gate of the design is evaluated, and less than 1% of it to the
testbench. The runs are therefore kept as short as their purpose allows.
The video starts before the grid load, so the writer fills its first eight
rows meanwhile, and only the grid rows that the run's frames read are loaded.
Runs that neither use the test port nor feed a power run hold ``tck`` low, as
the interface allows in functional use, which saves a tenth of the time
steps. These are latency, edges, limits, enables,
backpressure and grid, and the second testbench's orders, order_errors, jumps
and row_wrap. The power runs keep the windows that the power scripts read,
with the lengths of release 1.0, and each window starts 35.6 us earlier.

The simulated time of each run and what its length is for are listed below.

================  =========  ============================================================
Run               Time (us)  Length
================  =========  ============================================================
workload          422        The grid load and two frames at full load, which are the
                             full-load power window (291 us).
partial           347        The grid load and six sweeps, which are the partial-load
                             power window (217 us).
idle              422        A frame before the 3,000-cycle retrace window of the idle
                             power run, and a frame of the other orders after it.
latency           429        Two frames, the first with grid reads and the 700-cycle
                             sweep gap, the second with one emitter alone in each of
                             three sweeps and the held video beat in the last.
edges             355        A frame and a sweep for the first and last lines and one
                             frame boundary at full load, and a sweep from the lone
                             first position.
limits            636        A frame of grid x, then the tall frame, whose 68 rows of
                             video (34,816 beats) take most of the run, because the
                             writer takes at most one beat a cycle.
enables           532        Eleven sweeps, five with a change in mid-line, two for a
                             change in the sweep gap, two for emitters switched on in
                             the gap and two for the stall.
backpressure      537        A frame and a sweep at ready rates down to 30%, then two
                             short frames of 8,192 video beats each at other ready
                             rates.
grid              538        The grid load and the read-back of 384 nodes, about 2,300
                             APB accesses, and a frame on rewritten grid columns.
resets            477        A sweep for each reset alone and each restart, and eight
                             grid writes, each cut by ``rst_n``.
reset_all         490        A sweep for each of three restarts, and eight grid writes,
                             each cut by all three resets.
bist              694        The BIST run (15,870 cycles), which is the BIST power
                             window, the 16,000 cycles after a core reset in a second
                             run, and a reload and a sweep after each restart.
================  =========  ============================================================

The twelve runs take 5.88 ms of simulated time together, against 9.35 ms at
release 1.0. The sign-off command's bench check ran them in 34 s on a lightly
loaded machine. Under load the same machine took 47 s for the 6.10 ms of an
earlier step and 58 s for release 1.0, so the time depends on the load by a
factor of about 1.4.

The backpressure run's back-pressure comes from its seed, and seed 7 is used.
Its first frame already meets beam 0's row-pair change at x = 834 with a
pattern under which a stage buffer that frees the word at the position's own
offset gives a wrong sample there. Seed 3, used before, met such a pattern
only in three of its 32 short frames and in none of the first four, and five
of the seeds 1 to 9 meet one within a frame, a sweep and four short frames.

No run of the testbench takes the global row count past 512. The writer takes
at most one beat a cycle, so 512 rows need 262,144 beats and 2.3 ms of
simulated time, about a third of the 40 s that the bench check allows for all
twelve runs. The second testbench's row_wrap run does it instead, in 3.67 ms
of simulated time. It runs for about a minute on the RTL under Verilator,
after a build of about 5 minutes, and the mutants check would repeat it for
every mutant, so it is the project check ``make check-row-wrap`` and not an
extra bench. Its planted fault, ``tests/cases/bad_row_wrap_release.patch``,
ties the release of section 7 low and leaves row bit 9 out of the staging tag
compare, so beam 1's entries of frame 0 pass for those of frame 32, and
``make check-row-wrap-bad`` requires a wrong sample of beam 1's line 1 in
frame 32.

The beam_wrap run takes the row count through its 16-bit wrap, in 292 ms of
simulated time. Under Verilator it would run for about two hours, so it runs
in the team's simulator, which takes about 90 s. That simulator stalls on
unknown SRAM contents, so the run starts the SRAMs from the power runs' hashed
words. No row count is advanced by the testbench, so the state at the wrap is
the one that real traffic gives. ``make check-beam-wrap-bad`` runs it on
release 1.2's RTL and requires the stale samples of beam 1's line 1 in frame
4096 (run 042). The sram_fills runs take about 30 s, and
``make check-sram-fills-bad`` requires every run to fail with
``tests/cases/bad_grid_cache_write.patch``, which keeps the node cache through
a grid write. The four beam_wrap feeds of release 1.4 take about 90 to 110 s
each, two at a time, and ``make check-beam-feeds-bad`` requires the stale
samples of beam 1's line 1 (sparse) and line 5 (mark) in frame 4096 on
release 1.3's RTL. The reset runs from 24 seeds take a few seconds each in the
team's simulator and about 8 s each under Verilator, after its build, and the
check took about 9 minutes beside other runs (run 045). Its bad case builds the
second testbench twice more. These runs do not belong to the benches of the
sign-off configurations, so the mutant draws do not see them.
