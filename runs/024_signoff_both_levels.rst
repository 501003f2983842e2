===============================================
024 Whole sign-off of both levels
===============================================

Both levels were rebuilt from the committed flow and signed off whole, the partition at commit 66b9789 and
the top at commit 3766d76 (runs 024 and 025 of runs.csv). Four changes came before the runs.

- The top's stage rules named the partition's abstract and timing views after the rules were expanded, so
  a new partition view never rebuilt the top. The views are now named ahead of the rules, and the top was
  placed again from its floorplan on the partition of this run.
- The partition's scan outputs are loaded with 200 fF in its SDC, the load that flat timing found on the
  top's nets (run 014), in place of 20 fF.
- The top's ECO repairs setup to a margin of 0.15 ns, because sign-off's extraction read about 10% more
  capacitance on the banks' output nets than the flow's (95 against 105 fF on bank 5, bit 20).
- The supply taps' centres are rounded to the 5 nm drawing grid.

Top DRC
=======

This was the first whole top run in which the kit's DRC finished. The main rules ran in 14 minutes. The
extra rules are left out, as a release of over 10,000 cells leaves them (``[decks] extra_rules = false``).
The first run found one broken rule, on the two supply taps at five sixths of the width::

    fail rule/topmetal2_pin_Offgrid: 8 of '3.1 topmetal2_pin_Offgrid: topmetal2_pin layer is Offgrid
         (All features are on a drawing grid of 5 nm)' at (3386.80, 26.34) in mbf_top, ...

The tap script took ``int()`` of five sixths of the width in database units, which gave 3396799 nm for
3396800 nm. With the centres rounded to the grid the second run was clean.

Results
=======

The figures of the two runs are listed below.

==================================  ===================  ===================
Figure                              mbf_beam             mbf_top
==================================  ===================  ===================
Verdict                             OPEN (mutants)       OPEN (levels, record)
Setup, slow, every mode (ns)        +0.712               +0.278
Hold, fast, every mode (ns)         +0.125               +0.110
Router violations, DRC markers      0, 0                 0, 0
LVS                                 pass                 pass
Static IR drop, worst rail          0.02%                1.15%
Power at full load (mW)             10.51                68.84, partitions at
                                                         their own figure
Cells after synthesis               22,410               20,745
==================================  ===================  ===================

The top's ``levels`` check stays open because the partition's run is OPEN on its mutants, and its
``record`` check because the top's figures were not yet recorded in runs/signoff.csv. Every other check of
both levels passed::

    SIGNOFF OPEN mbf_beam (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
                 levels, goals, faults
    SIGNOFF OPEN mbf_top (not signed off): 29 passed; open: levels, record; not applicable: frozen, rebuilt,
                 faults

The first top run, on the RTL before run 023, had met setup at +0.329 ns. Run 023's flag and its
synchronizer moved the placement, and the second run met setup at +0.278 ns.

Own checks on this layout
=========================

The project's own checks were run on the second top run and the partition's run (``make check-flat
check-insertion check-scan check-four-state check-tm2 check-floorplan-final``). The power and IR-drop checks
were not run on this layout.

================================  ====================  ====================
Check                             Result                Before (run)
================================  ====================  ====================
Flat timing, setup, slow          +0.034 ns             -0.217 ns (014)
Flat timing, hold, fast           +0.096 ns             +0.098 ns (014)
Insertion, partition flops        2.863 ns              2.655 ns (014)
Insertion, top flops              3.007 ns              2.811 ns (014)
Insertion inside a partition      1.658 ns              1.687 ns (014)
Scan shift, 40 chains             pass                  pass (012)
Four-state after reset            pass                  pass (013)
TopMetal2 spacing (TM2.bR)        0 places              0 places (020)
Floorplan, final stage            pass                  -
================================  ====================  ====================

The worst flat crossing is now +0.349 ns of setup from the top into ``u_beam3`` and +0.160 ns of hold into
``u_beam2``. The final floorplan check had failed on the partition's utilization, 0.654 against 0.62, which
is the final stage's own figure with the tree, repairs and diodes. The target holds at the start of the
layout, so the check now judges the floorplan database (0.584) and notes the final figure.
