=================================
055 Release 1.5, ``make signoff``
=================================

``make signoff`` ran once, uninterrupted, from a clean clone of commit
fddb817 into an empty build folder. The commit holds run 053's RTL,
testbench, scripts and layout settings, with an empty signoff/pending. The
run took 249 minutes and ended:

.. code-block:: text

   check-switch-latency PASS
   mbf_beam: SIGNOFF PASS
   mbf_top: SIGNOFF PASS
   SIGNED OFF: both levels give SIGNOFF PASS and every project check passed

Both levels were built from the checkout to GDS and gave:

.. code-block:: text

   SIGNOFF PASS mbf_beam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The hand-off and each of the 31 project steps passed, and each bad case was
rejected. The figures are run 053's, since the flows repeat exactly:

.. code-block:: text

   PASS  func   slow   setup           0.181      0
   PASS  func   fast   hold            0.106      0
   PASS  func   insertion, every flop          2.078  limit 2.2  at u_pos.last_line[7]$_DFF_PN0_/CLK
   PASS  func   insertion, top flops           3.716  limit 5.1  at u_xbar.g_lane[7].data_q[9]$_DFF_PP0_/CLK
   PASS  partial power 64.1% of full load (43.918 of 68.478 mW), limit 65%
   PASS  idle power 3.6% of full load (2.456 of 68.478 mW), limit 15%
   PASS  IR drop VDD: 0.87% at 1.25 x full load (top 0.73%, partition 0.13%), limit 2%
   24 of 24 runs within 18 cycles

Sign-off slacks were +0.372 ns setup and +0.109 ns hold in the partition and
+0.264 ns and +0.108 ns at the top, and the mutant draws gave 26 of 30 and 16
of 20 in the partition and 27 of 30 and 16 of 20 at the top.

Not run
=======

The clone was not beside the locked limits, so the lock check had nothing to
compare there, and CI runs it. The release bars (``--release``) and the top's
extra DRC rules were not run. The power runs and the IR drop are on grid w.
