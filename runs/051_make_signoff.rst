=================================================
051 Clean rebuild and checks at commit 8d0b2f6
=================================================

``make signoff`` ran from a clean clone of commit 8d0b2f6, whose RTL, testbench,
flow, constraints and sign-off configurations are those of run 049, with
``build/`` empty. It rebuilt both levels from the RTL to GDS, ran the sign-off
command on each, wrote the hand-off views and ran every project check with its
bad case, in 162 minutes, beside a CI run and the DRC run below. The clone was
not beside the locked limits, so the sign-off command's lock check had nothing
to compare there; CI runs it.

Verdicts
========

The steps gave the results below.

================  ==================================================================================
Step              Result
================  ==================================================================================
signoff-beam      SIGNOFF PASS: 29 passed, mutants 26 of 30 and 18 of 20, record of run 049 matched
signoff-top       SIGNOFF PASS: 30 passed, mutants 26 of 30 and 17 of 20, levels and record passed
handoff           written for both levels
project checks    all passed with their bad cases, except check-row-switch and
                  check-switch-latency (7 of 24 runs within 18 cycles), the two
                  listed misses of fault 5
================  ==================================================================================

The last lines of ``make signoff`` were::

    mbf_beam: SIGNOFF PASS
    mbf_top: SIGNOFF PASS
    project steps failed: check-row-switch check-switch-latency
    NOT SIGNED OFF: check-row-switch check-switch-latency

Every figure equals run 049's: setup and hold +0.389 and +0.101 ns in the
partition and +0.322 and +0.088 ns in the top, flat timing +0.152 and
+0.054 ns, line time 4,147 cycles, full load 67.723 mW, partial load 64.3%,
beams 2 and 3 off 56.2%, idle 3.3%, BIST 43.7%, static IR drop 1.21% VDD and
0.84% VSS at 1.25 times full load, and the same mutant survivors.

Extra DRC rules on the top
==========================

The kit's extra rules had run on the top only once, on release 1.2's GDS (run
039). They ran on this layout in a scratch clone of the same commit whose
``signoff/mbf_top.toml`` had ``extra_rules = true`` and ``patience = 8``, with
the sign-off command's drc check alone, on the GDS that ``make signoff`` built,
in 2,221 s:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2221 s
            note: black boxes, not checked inside: mbf_beam (passed in build/signoff/mbf_beam/report.json)

The deck ran 862 rules and counted no violation. One part reported one raw
marker of M3.d (a Metal3 shape of at least 0.144 um2), which the check did not
count, in the same place as run 039's two: inside u_beam3's outline, 0.74 um
from its spine-side edge, where the top's wire meets a partition pin. Measured
with KLayout's Python module, the shape is 0.104 um2 in the checked GDS, which
leaves the partitions' contents out, and 0.1449 um2 in the top's own GDS, where
it joins the partition's pin metal.
