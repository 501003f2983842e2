===============================================
027 Supply taps beside the partitions
===============================================

Run 026 measured the power of the layouts of run 024 on exact replays and found the drop of both levels
over its limit on both rails. The own IR-drop check was run again on the layout of run 025
(``build/lead_power``, the workload's activity), with the result below::

    VDD   mbf_top      104.000     18.400    1.53%     1.2%      1.92%
    VSS   mbf_top      104.000     18.800    1.57%     1.2%      1.96%
    FAIL  IR drop VDD: 2.12% at 1.25 x full load (top 1.92%, partition 0.20%), limit 2%
    FAIL  IR drop VSS: 2.21% at 1.25 x full load (top 1.96%, partition 0.25%), limit 2%

Cause
=====

The drop map, taken as the worst node in each 500 um square, showed 16 to 17 mV along the south edge
within 100 um of the south VDD taps, and less than 6 mV near the north edge. The taps stood at sixths of
the width, and four of the ten (VDD at 1358.72 and 2717.44 um in the south, VSS at the same places in the
north) lay over partitions. The top owns no TopMetal1 over a partition and its analysis sees only its own
metal, so a tap there fed one 10 um TopMetal2 strap that carried its whole current 470 to 780 um east or
west before any TopMetal1 strap took it north or south.

Fix
===

``supply_taps.tcl`` now finds the partitions on each half of the die by query and places the five taps of
that edge in the free spans beside them: three in the west span at a quarter, half and three quarters of
it, and two in the east span at a third and two thirds. The order of the rails along each edge is kept, so
each rail still has three taps on one edge and two on the other, and the own tap check still counts five
a rail. ``power.sources`` in signoff/mbf_top.toml follows the new taps.

================  ====================  ====================
Figure            Taps at sixths        Taps beside blocks
================  ====================  ====================
Top VDD, full     18.4 mV (1.53%)       8.5 mV (0.71%)
Top VSS, full     18.8 mV (1.57%)       8.6 mV (0.72%)
Both, x1.25, VDD  2.12%                 1.09%
Both, x1.25, VSS  2.21%                 1.17%
Top setup, flow   +0.476 ns             +0.354 ns
Router violations 0                     0
================  ====================  ====================

The right column is the final check (``make check-power check-ir``) on the layout of commit 31b9da9, with
the activity of the bench of commit cb7344f. The full-load VDD map is doc/images/mbf_top_ir.png.

Power on the final layout
=========================

The same run gave the standard-cell power below, at the typical corner with extracted wires, macros
apart. Every gate-level run equalled the RTL at the ports from the last reset change.

================  ==========  ==========  ==========  ==========  ========  ========
Run               Cells (mW)  Top (mW)    Beams (mW)  SRAMs (mW)  Share     Limit
================  ==========  ==========  ==========  ==========  ========  ========
workload          92.135      26.583      65.551      11.944      100%
partial           64.874      19.717      45.157      5.602       70.4%     65%
beams 2, 3 off    64.218      19.475      44.743      6.193       69.7%
idle              6.225       5.168       1.057       0.016       6.8%      15%
================  ==========  ==========  ==========  ==========  ========  ========

96.1% of the 17,683 flops are behind clock gates (target 90%), and no SRAM enable moves in the idle
window. The partial run misses its limit by 5.4 points, for the reason that run 026 gives: every partition
keeps carrying every position. Partitions 2 and 3 with every emitter off still draw 5.8 and 5.9 mW.
