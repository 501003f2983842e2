===============================================
028 Whole sign-off of both levels: PASS
===============================================

Both levels were signed off whole with ``--record`` from a clean worktree of commit b83e435: the
partition's layout of run 024 and the top's layout with the supply taps of run 027 (runs 028 and 029 of
runs.csv). The bench is that of commit cb7344f, which catches the partition's mutants (26 of 30 in the
general draw and 16 of 20 in the control draw). The last lines of the two runs::

    SIGNOFF PASS mbf_beam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures of the two runs are listed below. Both runs wrote their figures to runs/signoff.csv.

==================================  ===================  ===================
Figure                              mbf_beam             mbf_top
==================================  ===================  ===================
Setup, slow, every mode (ns)        +0.712               +0.428
Hold, fast, every mode (ns)         +0.125               +0.110
Router violations, DRC markers      0, 0                 0, 0
DRC rules run                       main and extra       main
LVS                                 pass                 pass
Static IR drop, worst rail          0.02%                0.43%
Mutants, general and control draw   26/30, 16/20         27/30, 17/20
Coverage, lines and branches        -                    98.6%, 96.1%
Cells after synthesis               22,410               20,745
==================================  ===================  ===================

The top's IR drop in this table is the sign-off command's, which counts each partition at the 10.51 mW of
its own run. The project's check with each partition at its measured full-load power is in run 027.

Own checks
==========

The project's checks were run on the same layouts and the sign-off command's exports of them (``make
check-flat check-insertion check-scan check-four-state check-tm2 check-floorplan-final`` and the bad case of
each). Every one passed, and every bad case was rejected.

================================  ====================
Check                             Result
================================  ====================
Flat timing, setup, slow          +0.164 ns
Flat timing, hold, fast           +0.080 ns
Insertion, partition flops        2.924 ns (limit 5.1)
Insertion, top flops              3.048 ns (limit 5.1)
Insertion inside a partition      1.658 ns (share 2.2)
Scan shift                        8 and 40 chains pass
Four-state after reset            pass
TopMetal2 spacing (TM2.bR)        0 places
Floorplan, final stage            pass (start 0.584)
================================  ====================

Clean rebuild
=============

``make signoff`` was then run from a clean clone of commit bec445a, with an empty build folder. It
rebuilt both levels from the RTL in 67 minutes, signed both off (PASS, with the record check holding
every figure within its margin of runs/signoff.csv), wrote the hand-off views and ran every own check and
bad case. One step failed, the power check on partial load, at the same 70.4% as run 027::

    FAIL  partial power 70.4% of full load (64.874 of 92.135 mW), limit 65%
    SIGNOFF STEPS FAILED: check-power

Not run or left out
===================

The top's DRC ran the kit's main rules only, as a release of over 10,000 cells does. Density was not
checked at either level, and the signed-off layouts carry no fill. The fill of ``flow/fill.mk`` was run on
earlier layouts (partition of 05:57, top of 06:27). With it the partition fails only TM2.c, since its
TopMetal2 is left to the top, and the top fails only M1Fil.h to M5Fil.h, at 17.0% to 23.3% against 25%, in
the two 800 um windows over the fuse keep-out, which is closed to Metal1 to Metal5. Its fill keeps 0.45 um
from wires, and no timing run has seen its coupling. The partial-load power of run 027 (70.4% against 65%)
is the one target of the project's own checks that is missed.
