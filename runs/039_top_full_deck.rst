====================================
039 Full DRC deck on the top's GDS
====================================

The top's sign-off runs the kit's main DRC rules only, as a release run of over 10,000 cells does. The
kit's extra rules were run once on the release 1.1 GDS of the top (run 037, the layout that release
1.2 repeats), in a scratch clone of commit c895874 whose ``signoff/mbf_top.toml`` had
``extra_rules = true`` and ``patience = 8``. The sign-off command ran its drc check alone, in a
folder of its own, with the partition's run 037 report beside it, and took 2,208 s (37 minutes)
beside other work.

Result
======

The drc check passed with 0 violations counted:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2208 s
            note: black boxes, not checked inside: mbf_beam (passed in build/signoff/mbf_beam/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads "ran 862 KLayout rules", against 590 in run 037, which ran the main rules alone. The extra rules
run in six parts, and five of them reported no marker. The longest part took 1,900 s on one core.

The last part reported two raw markers of M3.d (a Metal3 shape of at least 0.144 um2), which the
check did not count. Both lie inside a partition's outline, 0.74 um from its edge on the spine side,
where the top's wire meets a partition pin.

==========================  =========  ===============================  ==============================
Place (um)                  Partition  Shape in the checked GDS         Shape in the merged GDS
==========================  =========  ===============================  ==============================
(3273.165, 1708.94)         u_beam1    0.52 x 0.20 um, 0.104 um2        0.71 x 0.21 um, 0.1449 um2
(1410.575, 883.575)         u_beam2    0.29 x 0.21 um, 0.061 um2        0.77 x 0.21 um, 0.1569 um2
==========================  =========  ===============================  ==============================

The checked GDS is the command's copy, in which the partition's contents are left out, so only the
top's stub is left there. In the top's own GDS, which contains the partition, the stub joins the
partition's pin metal, and both shapes meet M3.d. Those two shapes were measured with KLayout's
Python module on both files. The partition's interior passed the main and the extra rules in its own
sign-off.

Nothing needs fixing. The run was made once and is not part of ``make signoff``, because the extra
rules more than double the top's DRC time. Density was not checked, as in every run, and the GDS is
handed over without fill (integration notes, section 9).
