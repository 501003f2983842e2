============================================
034 Survivors of the partition's mutant draw
============================================

Release 1.0 left six survivors in the partition's draw over all modules (24 of 30 caught, against 26).
Each was taken to the sign-off command's own prover with more time, to a sequential equivalence proof of
the partition from reset, and to the testbenches. The RTL, the mutant seed and ``mutants.keep`` are those
of release 1.0.

Patience
========

The mutants check of the partition was run alone with ``patience`` at 4 and at 8. Both runs gave the
release run's verdicts for all 50 mutants, so the same six survivors in the draw over all modules and the
same two in control logic.

==========  ===========  ==========================  =================================
Patience    Check time   Draw over all modules       Survivors
==========  ===========  ==========================  =================================
1           883 s        24 of 30                    2, 10, 11, 14, 23, 28 (release run 033)
4           581 s        24 of 30                    the same
8           1045 s       24 of 30                    the same
==========  ===========  ==========================  =================================

The check times follow the load of the machine, which ran equivalence jobs and simulator builds beside
the run at patience 8. The prover's command lines are the same at every patience. Each proof of a
mutant is limited to 20 s of CPU and stops at a local conflict limit of 500, and the analysis that sets
mutants aside is limited to 12 s::

    prlimit --cpu=20 --core=0 yosys-abc -c '... &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
    No output failed in 0 frames.  Time =     0.05 sec
    Reached local conflict limit (500).

Survivors 2, 10, 14, 23 and 28 reach the conflict limit in 0.05 s at every patience, and the proof of
survivor 11 finds a difference in its first frame. Patience therefore does not decide any survivor, and
the partition's configuration keeps none.

Equivalence proofs
==================

``tools/mutant_equiv.sh`` proves one mutant against the partition without mutants, both taken from the
mutants check's own view (``mutated.v``) with the mutant select fixed. The golden is the word-level
reference of synthesis, and the candidate the same view lowered to gate cells without optimization. The
proof runs from reset at the partition's ports with both resets held for four cycles and free after,
``scan_en`` and ``test_mode`` held low, and every SRAM compared at its pins. The held run of mutant 11
was made with the script, and the others with the same job files written by hand before the script
took them over. The results are listed below.

========  ==================  ==================  ============================================================
Mutant    Ports               Result              Detail
========  ==================  ==================  ============================================================
11        free                not equivalent      The SRAM clock differs in frame 12, after ``pin_rst_n`` is
                                                  low for one cycle while ``rst_n`` is high (3 min 38 s)
11        top's reset order   equivalent          Certificate accepted by the Lean checker (5 min 8 s)
10        free                no answer           No relation between the registers found in 1,863 s
14        free                no answer           Wall budget of 2,400 s used up
2         free                no answer           Wall budget of 1,200 s used up
23        free                not equivalent      ``row_floor[4]`` differs in frame 89 (1 min 5 s)
28        free                not equivalent      ``row_floor[0]`` differs in frame 97 (2 min 19 s)
========  ==================  ==================  ============================================================

The top's reset order is the one constraint taken from the top. ``rst_sync`` makes ``pin_rst_n`` (pin3)
and the core reset (stage1) from the same pin2 on the same edge, and clears stage1 at once on the port,
so the partition's ``pin_rst_n`` is low only while its ``rst_n`` is low, and in test mode both are the
port. The job's wrapper holds ``pin_rst_n`` high while ``rst_n`` is high. Under it survivor 11 is proved
equivalent::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; the run starts
    from a reset, no tick of any clock counted: rst_n=0, pin_rst_n=0, all at once; golden_x: dont_care (an
    x in the golden may be any value); control_rule: off (glitches on clocks and resets are not looked
    for); boxes, compared at their pins alone: 1

For survivors 10 and 14 the checker found no relation between the registers of the two designs. Each gate
term is covered by the other terms only through an invariant of the reachable states (a position in the
fetch also holds an emitter enable, a read owed is tracked with its emitters), which the relation search
does not build. Both stay undecided.

Survivors 23 and 28 change ``row_floor`` at the partition's ports, in sequences where lane returns come
at any time. The top returns a read only after its request and in lane order, so a test has to reach a
cycle in which a read owed sets the floor. Both mutants can only raise the floor, and the floor check of
the second testbench fails when the floor rises above a read owed.

Reads that hold the floor
=========================

A read sets the row floor only when the positions in flight have moved past it while it is still owed.
A probe bound into ``pos_in`` for this study (not kept) counted the cycles in which the lowest read owed
lay below the lowest position in flight. It found none in the orders, jumps, enables and backpressure
runs, nor in orders and jumps with 60% of the video cycles left empty. With 85% of them empty, beam 1
gave four such cycles at the start of line 13, whose path steps from x = 0 to 300::

    BIND 541280.0 beam 1 read_low row 12 word 1 pipe row 12 word 55 upper 2 lower 4 held 5
    BIND 541306.0 beam 1 read_low row 12 word 1 pipe row 12 word 55 upper 1 lower 3 held 5

The read ahead of x = 0 at word 1 has returned from row 12 and waits for the writer in row 13, while the
position at x = 300 waits at the select. The second testbench now holds the video port itself for a set
number of cycles after each beat (``+video_hold=ROW:WORD:CYCLES:BEATS``). A hold of five
cycles after each of the 2,560 beats from row 10 of frame 0 gives the same case for five cycles, and
windows that start at row 11 or later give none. The run ``+test=orders
+video_hold=10:0:5:2560`` was added to the extra bench of both configurations. It ends at 535 us of
simulated time against 406 us for the orders run, and took 12.7 s in the mutants check against 9.6 s.

==================  ==================================  ===================================================
Mutant              orders, video held                  Result
==================  ==================================  ===================================================
none                BENCH PASS                          every sample checked
23                  BENCH FAIL                          beam 1: row floor 12 word 55 above a read owed at
                                                        row 12 word 1
28                  BENCH PASS                          also with holds of 4 to 7 cycles from rows 8 to 10
==================  ==================================  ===================================================

Survivor 28 makes entry 1 of the read queue look 64 rows higher where bit 6 of its row is clear. The one
case of the run has four reads owed, and the lowest cannot be in entry 1, or the floor would have moved
above it. The rows of the orders run are below 64, where the other half of the mutant (entry 1 taken
whenever owed) never shows.

Final draw
==========

The mutants check of the partition was run again with the new run and no patience (536 s, 8 min 57 s
of wall time)::

    OPEN  mutants      1 of 2 items passed, 536 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
            note: all: 73.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

=========  ================  ================  ========================================================
Draw       Release 1.0       Run 034           Survivors
=========  ================  ================  ========================================================
All        24 of 30          25 of 30          2, 10, 11, 14, 28
Control    18 of 20          18 of 20          91, 101
=========  ================  ================  ========================================================

Mutant 23 is caught by ``mbf_inside_tb.test=orders,video_hold=10_0_5_2560``, and every other verdict is
that of the release run. The outcome of each survivor of release 1.0 is listed below.

=======  =================================  ============================================================
Mutant   Outcome                            Evidence
=======  =================================  ============================================================
11       proved, under the top's reset      ``tools/mutant_equiv.sh`` with ``held``: equivalent. Without
         order                              the constraint a difference in frame 12.
23       caught                             floor check in the orders run with the video held
10       undecided                          no answer from either prover, none in 1,863 s of the
                                            project's proof
14       undecided                          no answer from either prover, none in 2,400 s
2        undecided                          no answer from either prover, none in 1,200 s. The
                                            backpressure run ends 16 cycles (140 ns) earlier with it,
                                            and no run asserts that time.
28       survives                           ``row_floor`` differs at the partition's ports. The held
                                            run's one case has its lowest read in another entry.
=======  =================================  ============================================================

The draw over all modules stays one short of its bar of 26, so the partition's pending row still
stands, with survivors 2, 10, 11, 14 and 28.

The top's mutants check, which CI runs, was run with the new run in its extra bench. It passed with the
release run's verdicts (27 of 30 and 17 of 20) in 771 s, 12 min 52 s of wall time, against 1,195 s in the
loaded release build. The new run also passes under the team's simulator in two-state mode with the same
end time (534,897 ns). In four-state mode every run of the second testbench on the RTL, the new one and
the orders run of release 1.0 alike, stops at 6 ns on closed-gate errors of the top's gates, so that mode
was not used.

Open items
==========

- Survivors 10, 14 and 2 are undecided by both provers. The project's proof finds no relation between
  the registers, because each gate term is covered only through an invariant of the reachable states.
- Survivor 11 is proved only with the top's reset order. No test can reach it through the top.
- No line time was derived for a run in which survivor 2's extra reads cost a cycle, and no run asserts
  one.

Survivor 28 caught
==================

The video hold now counts its rows on across frames from the first sof, as the line buffer does, so
that a hold can start in frame 1. The held run in frame 0 is unchanged by this. A hold of 16 cycles
after each of the 768 beats from row 16 (row 0 of frame 1) makes beam 0's read at row 16 word 238 set
the floor from entry 1 of its read queue, with all four entries owed and a position at word 280 waiting.
Survivor 28 takes that entry for 64 rows higher, and the floor check fails::

    ERROR 262108.0 ns [orders] beam 0: row floor 16 word 280 above a read owed at row 16 word 238 (first of this kind)
    BENCH FAIL orders: 1 errors

Without a mutant the run ``+test=orders +video_hold=16:0:16:768`` passes at 439 us of simulated time in
10.3 s of wall time, and it was added to the extra bench of both configurations. The mutant was run
alone from the mutants check's view with the select fixed.

The mutants check of the partition was then run with both held runs and the shorter testbench runs,
whose backpressure run takes seed 7 in both configurations (commit e7fd5d2, 421 s)::

    PASS  mutants      2 of 2 items passed, 421 s
            all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
            control: 90 % (at least 70), 18 of 20 caught
            note: all: 73.3% by the design's own bench alone, which is what binds at a release

The survivors of the draw over all modules are 2, 10, 11 and 14, and the partition's row left the
pending list. With the shorter testbench runs the first held run ends at 457 us of simulated time,
not the 535 us given above, which were measured before those runs were shortened.
