===========================
 cottage-mbf Design Review
===========================

The plan was reviewed before any design work, with only the requirements
beside it. Each finding below comes with a concrete case in which the plan
fails, and the plan was fixed before the RTL was written. The findings of that
review are R1 to R12. A second review worked five more cases through the plan,
and all five held, so they appear as S1 to S5. The tests named in the last
column are those of section 13 of the specification.

The findings are listed below.

====  ======================================  ========  ======================================  ================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by
====  ======================================  ========  ======================================  ================
R1    Three beams read one row while the      serious   A partition reads each row pair and     workload, limits
      colours of each are at least 2 pixels             word once for the beam and fills every
      apart. Nine emitters then need a word             emitter window from it. The dx spread
      of that row every 8 cycles, 1.125                 of one beam is limited to 4 pixels, so
      reads a cycle against one grant, so a             a bank sees four reads of each word a
      line takes at least 4,608 cycles.                 line when every read is shared.
R2    Beam 3 on the last line asks for a row  serious   The row pair is clamped to the frame,   edges, limits,
      that the frame never writes, while the            and the error bit is set only by a      model
      next frame waits for that sweep to                clamped dy.
      end, so the engine deadlocks. Line 0
      with negative dy asks for row -1 and
      flags a legal calibration.
R3    Release by whole rows lets the first    serious   Rows are counted across frames and      workload, model
      rows of a frame in only after the last            released by word behind every
      sweep, so the first line takes about              partition's floor, so rows fill behind
      5,560 cycles, and video must arrive               the beams.
      during retrace.
R4    A lane with requests to two banks is    serious   Each lane has an in-order queue in the  model, lane
      granted by both in one cycle after a              top, and only its head competes.        assertion
      writer conflict, and two words collide
      on the lane bus.
R5    In the partial-load pattern every       serious   The per-emitter gates also stop that    partial, power
      partition keeps an emitter, so all                emitter's offset lanes and pipeline     (run 027:
      root gates stay open and partial power            fields. The hardest pattern is the one  70.4%, open)
      reaches 75 to 80% of full load.                   measured. It still misses 65%, since
                                                        each root branch carries every
                                                        position.
R6    A beam switched off in mid-line drops   serious   Every partition's floor counts,         enables
      out of the writer's floor, and its                enabled or not. A partition with all
      queued reads return a newer row.                  emitters off still accepts positions,
      Switched on again, its stale floor                and enables take effect at the next
      blocks the writer.                                line.
R7    BIST starting under traffic lets a      serious   The run stops and drains traffic,       bist, BIST
      granted access meet the change of                 guards the ``A_BIST_EN`` change with    assertions,
      ``A_BIST_EN``, which the SRAM forbids,            idle cycles, empties the line buffer    bist_netlist
      and leaves tags and caches claiming               and flags the grids as lost.
      data that March C- erased.
R8    Twelve SRAMs under BIST draw about 126  serious   BIST runs in three groups of four       BIST assertions,
      mW against about 37 mW of SRAM power              SRAMs.                                  bist_power
      at full load (estimates), beyond the
      grid's margin.
R9    An APB grid write in flight at a core   minor     Such an access ends with PSLVERR and    resets,
      reset can take effect while the access            may have taken effect. Grids survive a  reset_all
      ends with an error, and an                        core reset, and the registers at SRAM
      asynchronous reset can move an SRAM               pins reset synchronously.
      enable inside its setup window.
R10   When dy crosses a whole row, two        minor     The emitter changes pair inside the     workload,
      successive positions need three rows              band where both pairs serve, and six    limit_grid,
      while the staging holds two, which                staging entries and six request         row_switch
      costs a bubble of about six cycles a              credits hold both pairs' words (P5).
      crossing.
R11   A partition of 1180 x 790 um at 53%     minor     The partition grows to about 1230 x     floorplan check
      leaves too little area for an average             820 um, which still fits west of the
      instance.                                         fuse keep-out.
R12   An insertion split of 2.9 ns to the     minor     The split is 2.6 ns, 2.2 ns and 0.3 ns  insertion
      partition pins and 2.2 ns inside uses             for balancing.
      the whole limit and leaves no room to
      balance the top's flops.
====  ======================================  ========  ======================================  ================

The cases of the second review are listed below.

====  ======================================  ========  ======================================  ================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by
====  ======================================  ========  ======================================  ================
S1    The last row of a sweep cannot be       serious   The floor rises to the next line as     latency,
      written before the sweep starts,                  soon as the last position of a line     backpressure
      because the floors rise only with the             has its words staged, and a sweep gap
      next line's positions, so beam 3                  of at least 64 cycles lets the writer
      starts late in every sweep.                       finish.
S2    With no competing request the first     serious   Between lines the partition preloads    latency
      sample of a line misses the latency               the next line's first grid cell and
      limit, because the grid cache needs               stages the words of its first
      four reads and the staging several                position. A grid-cache miss is not
      two-row reads.                                    contention.
S3    A core reset in the middle of a grid    serious   Every register at an SRAM pin resets    resets
      write changes address or data pins                synchronously, and its clock gate
      between edges, or closes their clock              stays open during reset until the
      gate, and corrupts the grid it must               enables are low.
      keep.
S4    BIST started while a read waits for     serious   The run cancels reads not yet granted   bist
      video never finishes draining, because            with their positions and drains only
      video has been stopped.                           granted ones.
S5    After a mid-frame reset or BIST run     serious   Video is discarded until ``vid_sof``    resets, bist
      the writer and the partitions count               and positions until the next frame
      rows from different frames.                       start after it, and both row counts
                                                        restart together.
====  ======================================  ========  ======================================  ================

Seven changes made during implementation went through the same review:
the beam number on a tied input, the pin reset, the position rate limit with
a registered ready, the line-start prefetch, the source-stage skid with
registered settings, merging only on the same row and word, and the APB's
handling of its own and the core's reset. The beam number, the rate limit,
the skid and the merge rule held in every case worked. The faults found are
listed below.

====  ======================================  ========  ======================================  ================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by
====  ======================================  ========  ======================================  ================
L1    A core reset just before the grid       serious   Every register that loads an SRAM pin,  resets
      SRAM's pins load a write clears the               the grid request and the cache-fill
      grid request asynchronously, so the               state included, takes the pin reset,
      pin flops take it at different                    and a fill can never steer a write.
      times and a node gets mixed data or
      the fill address.
L2    Nodes rewritten after ``cfg_vsync``     serious   A grid write empties the node cache,    grid, resets
      rises are not seen by the first                   and a partition still waiting for its
      positions, because the restart                    first position prefetches again.
      prefetch cached the old nodes.
L3    An emitter switched on in the sweep     serious   The enables of a line are taken when    enables
      gap needs up to five reads at the                 the previous line ends, so a change in
      line's first position, which then                 the gap applies one line later.
      takes about 21 cycles.
L4    The pin reset can release one edge      minor     Both resets are taken from one          resets,
      before the core reset, because the                two-flop synchronizer, so they          reset_all
      two synchronizers resolve the same                release on the same edge.
      edge differently.
L5    An APB access that ends while the       minor     PSLVERR is high with PREADY while the   resets
      slave is still in its synchronized                slave is in reset.
      reset ends OKAY with no effect.
L6    A core reset that interrupts a BIST     serious   GRIDS_LOST is also held on ``pclk``,    bist
      run leaves the grids undefined with               set while the run's synchronized busy
      no status bit, because the core reset             is high and cleared only by
      clears GRIDS_LOST.                                ``presetn`` or by software's clear
                                                        outside a run.
L7    Positions that step 6 to 8 samples      minor     The floor is the lowest of the          orders
      at a time while earlier ones are in               positions before the select, the
      flight, on a grid whose dx reaches                prefetch and the reads still owed, so
      -32 pixels, let the floor pass words              every increasing order is served. An
      that those positions still wait for,              order that goes back sets
      and the beam stops. The interface                 ``cfg_order_err`` and is discarded up
      specification had allowed any order.              to the next sof.
====  ======================================  ========  ======================================  ================

The power closure and a review of the signed-off design added the findings
below. P1 to P5 are the causes of partial-load power that the breakdown of
run 026 showed, and F1 to F6 the review's findings.

====  ======================================  ========  ======================================  ================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by
====  ======================================  ========  ======================================  ================
P1    A partition with every emitter off      serious   ``pos_in`` takes the positions of a     partial
      keeps its root gate open to raise its             line with every emitter off on the      beams23, root
      floor, and draws 5.8 of its 16.4 mW.              free clock and raises the floor from    gate check
                                                        them, so the root gate stays closed
                                                        (0.41 mW a partition, run 033).
P2    The root branch is clocked at full      serious   Each pipeline stage has its own gate    partial, runs
      rate while positions arrive one per               below the root and emitter gates, so a  030 and 031
      two cycles, 43% of a partition.                   register that loads every other cycle
                                                        is clocked every other cycle.
P3    Logic that does nothing in normal       serious   The memory test engines, the            idle, top gate
      operation is clocked in every run:                settings, the configuration bridge,     check
      BIST engines, settings, configuration             the BIST sequencer and the TAP
      bridge, BIST control and TAP.                     registers each have a gate opened by
                                                        their own work.
P4    Per-emitter fields sit in the root      serious   They moved to their emitter's branch,   partial,
      branch, and an emitter that is off                and shared values into an emitter are   emitter gate
      still draws a tenth of its power.                 held at zero unless it has its          check
                                                        position or read (0.03 to 0.14 mW
                                                        an off emitter, run 033).
P5    The top's writer and ports draw 9.1     serious   The writer's data slots, floors and     partial, idle
      mW that does not follow the emitters.             bank state are clocked only when they
                                                        change, each bank takes its own copy
                                                        of the write data, the SRAM address
                                                        is held, and each port has its own
                                                        gate.
F1    No run puts a fault into a memory, so   serious   The second testbench plants stuck-at    bist_fault,
      BIST is never shown to catch one.                 and coupling faults in banks and grids  check-bist-
                                                        of all three groups, and MBIST_STATUS   netlist
                                                        must name exactly the failing macros,
                                                        on the RTL and the final netlists.
F2    Gating mutants survive as costing       serious   The second testbench asserts that each  gate checks of
      power only.                                       gate closes within its stated cycles,   the second
                                                        that the grid output register is        testbench
                                                        clocked only after a grid read, and
                                                        that no grid read is made while the
                                                        cache holds the cell.
F3    A position order can stop a beam.       serious   Same fix as L7. An order that goes      orders,
                                                        back is detected, reported in           order_errors,
                                                        ORDER_ERR and dropped up to the next    jumps
                                                        sof. A jump of eight lines had still
                                                        stopped the beam, because each read
                                                        carried the floor of older positions.
                                                        A read now holds only its own rows.
F4    The beam 3 delay-line enable mutant     minor     The enables run changes beam 3's        enables
      shows only with positions of other                enables at a line start just after a
      enables back to back after a stall.               stall.
F5    The BIST power row of the test plan     minor     The power check replays the BIST run    check-power
      is not written.                                   on the final netlists, 44.3% of full    (bist)
                                                        load with the SRAMs and at most four
                                                        SRAMs enabled in a cycle (run 033).
F6    The fill script puts Activ inside the   minor     The GDS is handed over unfilled, the    integration
      fuse keep-out, and no requirement asks            chip's fill covers it, and the fill     notes,
      the block for density.                            script keeps Activ and GatPoly out of   section 9
                                                        the keep-out.
====  ======================================  ========  ======================================  ================

Release 1.0's sign-off left the findings below, which release 1.1 closes or
keeps open with its evidence.

====  ======================================  ========  ======================================  ================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by
====  ======================================  ========  ======================================  ================
C1    The pin reset's single last stage       serious   The stage has one copy for each region  check-flat,
      crosses the die through 3.18 ns of                of its loads, long data nets are        runs 035 and
      buffers, and flat timing has +0.002               repaired to 0.6 ns of slew, and the     036
      ns of setup.                                      top's repairs keep setup and input
                                                        hold margins.
C2    The partition's cells and SRAM fill     minor     Both outlines were derived again at     floorplan
      56% of a core sized for 53%.                      53% (partition 1262.88 x 842.94 um),    check and its
                                                        and the floorplan check holds the       bad case
                                                        synthesized area to 52% to 54%.
C3    The twelve testbench runs take over     minor     Video fills the line buffer during the  bench check
      the sign-off command's 40 s.                      grid load, frames are shorter where a   (34 s)
                                                        run's purpose allows, and tck stops in
                                                        runs that never use the test port.
C4    The floor's return count of the lower   serious   The orders run is made again with the   orders with
      lane survives every run, because no               video held after row 10, so a read      video hold,
      read ever holds the row floor.                    owed on the lower lane alone sets the   run 034
                                                        floor and the floor check sees the
                                                        mutant.
====  ======================================  ========  ======================================  ================

Release 1.1's own checks on its netlists, and a look at its tests, left the
findings below. Release 1.2 closes the first four, release 1.3 closes D5 and
release 1.4 closes D6.

====  ======================================  ========  ======================================  ================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by
====  ======================================  ========  ======================================  ================
D1    The power replay finds the netlists'    serious   Both runs start every SRAM from the     check-power,
      vid_ready one cycle late, because the             same hashed words, and each RTL run is  its start step
      RTL and the netlists start their                  repeated from two random starts and     and bad cases,
      SRAMs differently and the restart                 must repeat its port record, which it   run 038
      prefetch reads the grids before they              does in all five runs. The grid
      are loaded.                                       contents are data.
D2    The BIST runs on the netlists report    serious   The second testbench starts every SRAM  check-bist-
      a delay-line gate passing an edge                 from known words, and its gate probe    netlist and its
      with its enable low. The enable was               fails an unknown enable as unknown.     bad cases, run
      unknown, from an unloaded grid, and                                                       038
      the probe took the unknown as low.
D3    No run takes the global row count       minor     The row_wrap run of the second          check-row-wrap
      past 512 since the backpressure run               testbench passes 512 rows with beam 1   and its bad
      was shortened.                                    off and meets its old entries.          case, run 040
D4    The top's full DRC deck never ran.      minor     The extra rules ran on the top's        runs 039 and
                                                        release 1.2 GDS and on the layout of    051
                                                        run 051 and passed. They were not run
                                                        on the layout of run 053.
D5    A beam switched off keeps its staging   serious   Release 1.3 releases the entries while  check-beam-wrap
      entries. Kept off for a multiple of               the first entry after a line with       and its bad
      65,536 rows and switched on at the                every emitter off waits at the          case, runs 042
      same line, its old tags match the                 boundary register, where its gates are  and 043
      wrapped rows and its first samples                open anyway (specification, section
      can take stale words.                             7). Release 1.2 fails at the wrap.
====  ======================================  ========  ======================================  ================

The change of release 1.3 was reviewed before its layout, by working cases
through the patched RTL, and its first form was then revised. The findings of
that review, and of the runs on the revised form, are listed below.

====  ======================================  ========  ======================================  ================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by
====  ======================================  ========  ======================================  ================
E1    No run shows that samples after a       minor     None needed. Fifteen runs whose video   check-sram-fills
      grid load do not follow the grids'                starts during the grid load pass from   and its bad
      power-up words, since every run                   two more sets of start words, and a     case
      starts the SRAMs from one set.                    grid write that leaves the node cache
                                                        gives wrong first samples.
E2    The first form released at the end of   serious   The release moved to the first entry    enables and
      a line with every emitter off. It                 after the gap, while it waits at the    row_wrap with
      opened the root gate and the emitter              boundary register, where the gates of   the gate
      gates 4,096 cycles after the last                 its emitters are already open. The      assertions
      sample, which the gate assertions                 change opens no gate that release 1.2
      reject.                                           kept closed.
E3    The first form needed the position      serious   The mark follows the enables of the     check-beam-wrap-
      with x = 2047. A beam whose lines stop            last tracked line, not the line end.    early
      early, as the interface allows, kept
      its entries across the wrap.
E4    Once the release works, the row_wrap    serious   row_wrap now requires that no lookup    check-row-wrap
      run can no longer meet an entry 512               meets an entry of 512 rows before, and  and its bad
      rows old, and its planted fault would             its planted fault also disables the     case
      go unseen.                                        release.
E5    The second form also marked the first   serious   A position after a marked entry is      workload,
      position after a prefetch. When a                 never marked. Every prefetch after the  partial and
      grid write repeats the restart                    gap is, since each may be the first.    enables (fixed
      prefetch, the position released the                                                       latency)
      prefetch's words and met latency 17.
E6    A position of the last line before a    minor     None needed. It misses and reads its    reasoning only
      one-line gap can still be in the                  words again. Its floor stays held, the
      offset stage when the release comes.              order is kept and that order carries
                                                        no latency promise.
E7    Logic added to a gate enable lengthens  minor     The revised form adds nothing to any    slack, flat
      the root gate's enable, the                       gate enable. The root gate's enable     timing, run 043
      partition's latest path.                          path is unchanged.
D6    A beam with emitters on, fed one        minor     Release 1.4 releases every entry one    check-beam-
      position a line, reads up to three                to four 2,048-row blocks behind the     feeds and its
      words a line and keeps the other                  row floor at its emitter's next clock   bad case, run
      entries of its last full line. After              (specification, section 7). Release     046
      exactly 65,536 rows at the same line              1.3 gives 10 wrong samples at the wrap
      its first samples take stale words.               with one position a line at x = 103.
E8    reset_all with seed 5 under the         minor     The design is not at fault. The edge    check-reset-
      second testbench's gate assertions                is the one at which rst_n asserts, in   seeds and its
      fails on releases 1.2 and 1.3. The                the half cycle after the testbench      bad case, run
      settings gate of every beam passes an             last counted, and the settings gate is  045
      edge 9,832 cycles after the last                  open in reset. The rule now counts an
      access or reset.                                  edge with rst_n low as a reset's. Seed
                                                        24 also showed the last-column grid
                                                        read rule applied to positions that a
                                                        restart discards, which it now leaves
                                                        out.
====  ======================================  ========  ======================================  ================

Before release 1.4's change was written, the staging entries of release 1.3
were reviewed by working feeds through its RTL for every way in which an entry
can stay held across 65,536 of its beam's rows. The ways found are listed
below. The runs of the beam_wrap feeds pass 65,536 rows, and each fails on
release 1.3 where the table says so.

====  ======================================  ========  ======================================  ================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by
====  ======================================  ========  ======================================  ================
G1    A beam with every emitter off for the   none      Closed by release 1.3's release at the  check-beam-wrap,
      gap, its lines ending at x = 2047 or              marked first entry after the gap. With  check-beam-wrap-
      earlier, or its last gap line with                one emitter on in the last gap line,    early, run 044;
      one emitter on.                                   the other two are cleared at that       reasoning for
                                                        line's first lookup.                    the last case
G2    A line of one position after a line     serious   Release 1.4 marks an entry right after  beam_wrap feed
      with every emitter off, then lines                a marked position again. Release 1.3    mark, run 046
      with every emitter off for 65,536                 left the mark set through the gap, so
      rows: the entry after the gap was not             the entry after it released nothing.
      marked and nothing was released.
G3    One position a line with every          serious   Release by the row floor (D6).          beam_wrap feed
      emitter on (D6).                                                                          sparse, run 046
G4    Lines that stop within the first words  serious   Release by the row floor.               beam_wrap feed
      (x = 0 to 1), a few positions a line                                                      short, run 046
      or large steps.
G5    Full lines at a slow rate (a position   serious   Release by the row floor, which needs   reasoning; a
      every seven cycles or slower, or                  only a lookup of the emitter.           65,536-row run
      back-pressure that paces the beam):                                                       at that rate
      the entry behind the window is free                                                       (268 million
      again before the next word ahead is                                                       cycles) was not
      fetched, so one entry keeps its tag.                                                      made
G6    One emitter of three on.                none      The emitters that are off are cleared   beam_wrap feed
                                                        at every lookup of the beam, and the    red, run 046
                                                        one that is on is released by the row
                                                        floor.
G7    Row jumps, prefetches, dense lines,     none      None of these advances the rows         None beyond the
      grid writes, height changes, BIST,                without a lookup or keeps entries by    jumps, grid,
      scan shift and either reset.                      itself. BIST empties the staging by     bist, resets and
                                                        its flush, and the core reset clears    reset_all runs
                                                        it asynchronously. Scan shift is
                                                        followed by a core reset.
G8    A prefetch marked after a line with     minor     Open. The entry after the gap follows   none
      every emitter off, whose line an                  a marked prefetch and is not marked.
      order error then discards, followed               It needs a position order that the
      by 65,536 rows of lines with every                interface calls an error, and a state
      emitter off that end early.                       bit that release 1.4 does not add.
G9    The mark's release skipped because the  minor     None. Work from before the gap holds    reasoning
      fetch unit still has work after                   the writer, so the beam would have run
      65,536 rows.                                      65,536 rows ahead of the video, where
                                                        the line buffer's own rows alias too.
====  ======================================  ========  ======================================  ================

Five faults were then found by simulating release 1.4 at the ports of both
levels, and the top's IR sign-off was found fed at release 1.0's tap places.
Each fault has a run that failed on release 1.4 (run 048).

====  ======================================  ========  ======================================  ====================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by
====  ======================================  ========  ======================================  ====================
P1    A line that starts late, then a jump    serious   A prefetch holds the floor from its     late_jump, both
      to a later line or frame: the prefetch            injection to the cycle after its        forms
      held the floor at its first row until             lookup, and no longer for the
      a position behind it passed the                   positions behind it.
      select, and that position needed rows
      that only this floor held back. Every
      beam stopped.
P2    The 16-bit wrap of the global row       serious   Every order of global rows takes the    check-port-faults
      count: the lowest read owed and the               sign of the 16-bit difference.          (floor_wrap)
      pipeline floor were compared as
      unsigned numbers, so the floor jumped
      a row ahead or fell.
P3    A BIST start request still high when    serious   The request synchronizer and the        bist_reset
      the core leaves a reset, with ``tck``             acknowledge reset to 1, so the request
      stopped, started a run.                           is acknowledged without a run.
P4    ``presetn`` in an access whose fields   minor     The fields of every crossing take no    check-port-faults
      the core is about to read: a clear                reset, and MBIST_STATUS reads 0 while   (apb_reset)
      arriving bit by bit made the core                 the TAP sees the core in reset.
      decode another access.
P5    A row switch: positions already taken   serious   The switch is made inside the band,     check-row-switch and
      wait for the new pair's reads, up to              the other pair fetched in the free      check-switch-latency
      24 cycles without contention against              cycle, with six staging entries per
      18.                                               emitter and six request credits, four
                                                        of them open to words ahead, in the
                                                        larger outline of the limits (run
                                                        052). At most 18 cycles on the grids
                                                        run (run 054).
P6    The top's IR sign-off fed at release    minor     Fed over the supply taps, the block     ir of the top's
      1.0's tap places, up to 80 um off the             pins of the layout.                     sign-off
      layout's taps.
====  ======================================  ========  ======================================  ====================

The row switch mend of run 052 changes the sizing of the plan (six staging
entries per emitter, six request credits and lane queues of six) and the
outlines, so it was reviewed before its sign-off by working cases through the
changed RTL. Both findings failed a run before their fix.

====  ======================================  ========  ======================================  ====================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by
====  ======================================  ========  ======================================  ====================
T1    Six reads owed: ``pos_in`` aged a read  serious   The age counts modulo the queue's       orders with video
      by subtracting pointers modulo 8 in a             length.                                 holds, late_jump
      queue that wraps at 6, so an owed read
      was left out of the floor and the
      floor rose above it.
T2    A line that starts late right behind    serious   No free cycle follows a prefetch.       late_band, both gap
      its prefetch, with dy in the band: the                                                    bases
      free cycle after the prefetch read the
      lower pair at word 0 while the first
      position's floor had risen to word 5,
      so the floor fell for a cycle.
====  ======================================  ========  ======================================  ====================
