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
``scan_en`` and ``test_mode`` held low, and every SRAM compared at its pins. The results are listed
below.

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
at any time. The top returns a read only after its request and in lane order, and the floor check of the
second testbench sees every difference of the floor that the top can cause.

Open items
==========

- Survivors 10, 14 and 2 are undecided by both provers.
- Survivor 11 is proved only with the top's reset order. No test can reach it through the top.
- Survivors 23 and 28 need a run in which a read owed on one lane alone holds the row floor. The first
  results of that work follow in this record.
