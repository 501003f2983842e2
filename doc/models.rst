=================================
 cottage-mbf Protocol Models
=================================

--------
1 Design
--------

The line buffer's read, write, release and merge rules (specification,
sections 5 and 6) are checked in two Murphi models before ``lb_sched`` and
``lb_writer`` are written. The message model (``model/murphi/lb_protocol.m``)
holds the writer, the partitions and the scheduler as processes that exchange
requests, grants, returns, floors, video beats, frame starts, enable changes
and the start of BIST. The grant model (``model/murphi/lb_grant.m``) steps the
scheduler, the banks and the crossbar one clock cycle at a time. Both are
checked with rumur, whose C output is compiled with ``-O2 -mcx16`` and run on
four threads.

Both models run at the smallest size at which requests collide. Two
partitions stand for the four beams and three banks for the eight, with rows
in bank r mod 3. Global rows are counted modulo 12 and compared by their
signed difference (-6 to +5), which exercises the wrap of the 16-bit count.
Data is modelled as the row that a bank word holds, so every return can be
checked against the row and word that its lane asked for.

The sizes are listed below.

================================  ============  ============  =============
Parameter                         Message       Grant         Design
================================  ============  ============  =============
Partitions (beams)                2             2             4
Lanes                             4             4             8
Banks                             3             3             8
Words a row                       3             2             512
Global rows (modulo)              12            12            65,536
Frame height                      6 lines       none          H
Credits a partition               2             2             6
Lane queue depth                  2             2             6
Floor margin                      1 word        exact         20 words
================================  ============  ============  =============

The scaled ring is tighter than the design's. A sweep of two beams with dy in
[-1, +1) reads four rows, one more than the three banks hold, so the fourth
row fills behind the first beam within the sweep. The design keeps two banks
spare for this. Any deadlock that the scaled ring is free of is therefore
also absent with more banks, while a deadlock that needs the missing spare
banks would show up here first and be judged by hand.

---------------
2 Message model
---------------

2.1 Contents
~~~~~~~~~~~~

Each rule fires alone, so any order of messages is explored. The processes
and their state are listed below.

==============  ==============================================================
Process         State and messages
==============  ==============================================================
Video source    Next beat (frame row, word). ``vid_sof`` on word 0 of row 0.
Writer          Discards beats until ``vid_sof``, then raises ``cfg_vsync`` and
                writes global rows from 0. A write is granted when the release
                rule holds against every partition's floor.
Bank (3)        Row tag, written count, whether the previous row is complete,
                and the row that each word holds.
Scan source     Next position (line, word) per beam, lines b, b + 2, ... of a
                frame, sof on the beam's first line.
Partition (2)   Mode (waiting for the frame start, running, held), frame base,
                enable and row pair of the line, two credits of positions in
                order, and the floor register.
Lane queue (4)  In-order requests (row, word), two deep. Only the head
                competes.
Scheduler       Grants one eligible head, with every other head that asks the
                same bank for the same row and word.
Return (4)      Words in flight to each lane, carrying the row read.
BIST            Start, drain, March C-, restart.
==============  ==============================================================

A beam with its emitters off still accepts positions, which take their place
in order behind any position that waits for data. Enables and the row pair
(dy below or above zero) are chosen at each line start. The row pair is
clamped to the frame, so the last line reads its edge row twice.

2.2 Checks
~~~~~~~~~~

The properties are listed below. An assertion fails at the message that
breaks it, so a message that its receiver does not expect is an error.

====================================================  =====================================
Property                                              Kind
====================================================  =====================================
A write never replaces a word that a queued read      ownership (assertion and invariant)
still wants
A partition never asks below its own floor            ownership
A return carries exactly the row and word of the      data and order
oldest read of its lane that has not returned
No return reaches a partition that has no read        message not expected
outstanding, or that waits for the frame start
The writer's row count agrees with ``vid_sof``        restart
The writer is never more than three rows (the ring)   release
ahead of a floor
No state whose moves all lead back to it              deadlock (rumur's check)
From every state each partition can again have no     deadlock (rumur liveness)
position outstanding, each partition can run again,
and BIST can finish
====================================================  =====================================

2.3 Configurations
~~~~~~~~~~~~~~~~~~

The scan source runs freely unless the sweep-synchronous option is set. That
option stands for a source that starts a sweep only after every partition has
staged the last one. A BIST start can always restart the engine and so makes
every liveness property hold, which is why the traffic and sweep runs leave
BIST out and the restart run adds it. A state after a restart is
the same as the initial state, in which the video and the scan start at any
point of their frames. ``make model`` runs the configurations below.

=========  ==========================================  ==================================
Run        Settings                                    Covers
=========  ==========================================  ==================================
traffic    Free scan, enables change at line starts    release, merge, floors, frame
                                                       edge, enables (R2, R3, R6)
sweep      Sweep-synchronous scan                      last row of a sweep (S1)
restart    Free scan, enables, BIST at any time        BIST and restart (R7, S4, S5)
grant      Grant model                                 R4, merge, eligibility
=========  ==========================================  ==================================

2.4 Left out
~~~~~~~~~~~~

The model leaves out pixel data, dx (a position reads its own word, and the
margin covers only the positions in flight), the grid and interpolation, the
output FIFO, round-robin fairness (any eligible head may win), timing and the
sweep gap. A core reset is the initial state. A beam's scan is held at most
one row ahead of the writer at a line start, since a beam with its emitters
off could otherwise run ahead until the 12-row count wraps, which the 16-bit
count does not reach in practice.

-------------------
3 Grant model
-------------------

3.1 Contents
~~~~~~~~~~~~

One rule is one clock edge. Its inputs are a request from each partition and
a video beat. Every register is updated from the values before the edge, with
no bypass beyond the two that the specification states (a lane's next entry
is its head in the cycle after a grant, and a write granted in one cycle
makes its word eligible in the next). The stages are listed below.

======  =====================================================================
Cycle   Register or table
======  =====================================================================
t       Partition request register, two lanes, credit taken
t + 1   Lane queue head (two deep), writer request register
t + 2   Grant: per-bank round-robin pointer over four heads and the writer,
        eligibility from the bank's row tag and written count, same-word
        merge, SRAM write
t + 3   Bank output register, with the lanes of the grant
t + 4   Crossbar lane register, the OR of the bank outputs of the lane
======  =====================================================================

The partition's floor is the oldest read that it has outstanding, or its next
read, so the release rule here is exact and the model isolates the pipeline.
The partition return register is folded into the lane register, which only
moves the credit return by one cycle.

3.2 Checks and left out
~~~~~~~~~~~~~~~~~~~~~~~

The model checks that a lane register never takes two words in one cycle
(R4), that a merge never joins different rows, that every return is the row
and word of the lane's oldest outstanding read, that no write replaces a
queued word, and deadlock with rumur's check. A liveness proof over its 1.1
million states did not finish within five minutes, so the grant model has no
liveness property and that check rests on the message model. Frames,
restarts, BIST and enables are left out.

---------------------
4 Decisions
---------------------

The models had to fix points that the first draft of the interface left open. Each is
listed below with the choice made.

* The sof bit must be set on the first position of each beam's first line
  (line b), because only beam 0 ever sees line 0. The models set it so.
* ``cfg_vsync`` falls when a restart begins, so a partition can never start
  on the flag of the run before.
* The floor margin in the model is one word, for the two positions that a
  partition can have in flight, in place of the design's 20 words.
* Positions of a beam with its emitters off still pass in order through the
  partition, so they cannot overtake a position that waits for data.
* The write of word 0 of a new row retags the bank, and the bank remembers
  whether the row before was complete, which makes its tail readable.

-----------------------------------
5 Counterexamples and tests
-----------------------------------

Each rule as first drafted is kept as a model option, and ``make model-cex``
checks that it still gives its counterexample. The counterexamples and the
cases that the testbench must carry are listed below. The rows are those of
the message model, with the run of the grant model that found the same fault
named in the text.

===============  ============================  ==============================================  ============================
Run              Rule as first drafted         Counterexample                                  Test case
===============  ============================  ==============================================  ============================
cex_merge        Every head that asks the      Beam 1 on line 1 reads row 0, word 0, while     backpressure: two beams a
                 same bank for the same word   beam 0, a sweep ahead on line 2, waits at its   sweep apart ask rows R and
                 is merged                     lane head for row 3, word 0 of the same bank.   R + 8 of one word in one
                                               The grant of row 0 is merged into beam 0's      cycle
                                               lane, which returns row 0 for row 3
                                               (cex_grant_merge finds it cycle by cycle).
cex_floor        The floor follows the last    Beam 0 has its last read of line 0 (row 0,      enables: a beam switched off
                 accepted position, also       word 2) queued and accepts the first position   at a line start while the
                 across a line change          of line 2. The floor jumps from (0, 1) to       last reads of the line
                                               (1, 0), and the writer puts row 3 over row 0    before are queued
                                               up to word 2 while that read still waits.
cex_margin       No margin for the positions   The older of two positions in flight reads a    edges: dx at -32 pixels
                 in flight                     word below the floor word, which the writer     under full load
                                               then replaces.
cex_tail         A read is eligible only when  Beam 0 on line 0 has floor (0, 1) and reads of  workload: beam 0 with
                 the bank's row tag is its     (0, 1) and (0, 2) queued. The writer writes     dy < 0 reads the tail of
                 row                           (3, 0), the tag of bank 0 becomes 3, the reads  row y - 1 after row y + 7
                                               never become eligible, and the writer waits     has started
                                               for the floor. Deadlock (cex_grant_tail finds
                                               it cycle by cycle).
cex_raise        No floor raise at the line    Beam 0 has finished line 2 and holds floor      latency, and a scan source
                 end (S1)                      (1, 1). Beam 1's last reads on line 3 need      that starts a sweep only
                                               words 1 and 2 of row 4, which replace row 1     once the last one is staged
                                               and wait for beam 0's floor. Beam 0's next
                                               line, which would raise it, waits for the
                                               sweep to end. Deadlock.
cex_bist         BIST drains every queued      BIST starts while a read waits for a word that  bist: start while a read
                 read (S4)                     the held video never writes. The drain never    waits for video
                                               ends. Deadlock.
cex_head         Every queued entry competes   Two entries of lane 3 are granted by banks 1    lane assertion
                 (R4)                          and 2 in one cycle, and the lane register
                                               takes two words.
===============  ============================  ==============================================  ============================

The passing variants below show which rules carry the result.

==============  ==============================================================
Run             Result
==============  ==============================================================
sweep           With the raise, the sweep-synchronous scan has no deadlock.
free_noraise    With a free scan the raise only shortens waits, since the next
                line's first position raises the floor.
no_vsync_wait   Without the wait for ``cfg_vsync`` the model still passes,
                because a waiting partition's floor of (0, 0) holds the
                writer. The wait is kept, so that a partition does not start
                a frame on which the video has not yet started.
oldest_floor    A floor taken from the oldest position in flight is also safe.
==============  ==============================================================

-----------------------------------
6 Rules that the models require
-----------------------------------

The specification's sections 5 and 6 carry the rules below, with which every
run passes.

* A read of (R, k) is eligible when the bank holds word k of row R: its tag
  is R and k is below the written count, or its tag is R + 8, the row before
  was complete, and k is at or above the written count.
* Within a line the floor follows the last accepted position less a margin
  that covers the positions in flight. It moves to the next line only when
  the last position of the line has all its words staged, even when a
  position of the next line was accepted earlier.
* A merge joins only heads that ask for the same row and word.
* A BIST run cancels every read that has not been granted and waits only for
  granted ones.
* Only the head of a lane queue competes.

-------
7 Runs
-------

The runs below were made with rumur 2025.02.02 on four threads. The four runs
of ``make model`` take 282 seconds together, plus a few seconds of compilation
each, and a run that passes five minutes is stopped and fails.

===============  ===========  ============  ===========  ===================
Run              States       Rules fired   Time (s)     Result
===============  ===========  ============  ===========  ===================
traffic          2,987,255    14,481,340    90           pass
sweep            1,147,271    5,278,681     35           pass
restart          3,473,751    18,606,842    92           pass
grant            1,112,767    8,902,136     65           pass
cex_merge        26,266       78,080        0            stale return
cex_floor        303,930      1,439,657     2            word overwritten
cex_margin       37,697       119,363       0            word overwritten
cex_tail         221,129      969,836       2            deadlock
cex_raise        259,181      1,156,932     2            deadlock
cex_bist         1,763        3,047         0            deadlock
cex_head         13,341       51,152        0            two words on a lane
cex_grant_merge  62,250       371,696       3            stale return
cex_grant_tail   36,354       197,728       2            deadlock
free_noraise     2,893,013    13,973,245    95           pass
no_vsync_wait    3,483,767    18,637,054    79           pass
oldest_floor     2,702,486    12,996,508    86           pass
===============  ===========  ============  ===========  ===================

The counts of the failing runs are those explored up to the first error.
