============================================
038 Start state of the SRAMs in netlist runs
============================================

Release 1.1 (run 037) failed five project checks on its own netlists. The power replay found the
netlists' ``vid_ready`` one cycle late, and the BIST runs of the second testbench found a clock gate
passing an edge with its enable low. Both came from the same source. No register that reset leaves
unset reaches a port. The SRAM models start with no defined contents, and the grids are read before
software has loaded them.

Port difference of the power replay
===================================

The power check records the workload run of the RTL, with every register and memory at zero, and
replays it on the netlists, whose registers and memories start at random values. In run 037 the two
parted at the 9th change after the last reset::

    FAIL  activity: gate-level run workload differs from the RTL at the ports, change 9,
          RTL 1962319 ps vid_ready 1, netlists 1971015 ps vid_ready 1

The RTL alone shows the same thing. Its workload run was repeated from random starts with seeds 1
to 3, the simulator setting every register and memory, and compared from the last reset at 1,340,000
ps. Seeds 1 and 2 parted at change 9 exactly as the netlists did, and seed 3 at change 8
(``vid_ready`` falling at 1,962,319 ps instead of 1,953,623 ps). Both runs were then traced from
1,200 to 2,000 ns and compared signal by signal.

The signals below were the first to part, in time order. Registers that hold data without a reset,
such as the position register, the read floors of ``pos_in`` and the bank output registers, differed
from the start and are left out, because none of them is read before it is written.

============  ==================================================  ===============  ===============
Time (ps)     Signal                                              From zero        From seed 3
============  ==================================================  ===============  ===============
1,318,815     ``u_beam0.u_pos.limit`` and others computed from    0000000000001    1101111001001
              the position register, unused without a valid
1,814,487     ``cfg_vsync``, the first sof beat after the reset   1                1
1,831,879     ``u_beam1.u_offset.g_lane[0].dx00``, a grid node    0000000000       1001101011
              of the restart prefetch
1,953,623     ``vid_ready`` falls                                 0                0
1,962,319     ``vid_ready`` rises                                 1                0
============  ==================================================  ===============  ===============

After a restart each partition makes a prefetch for its first line as soon as ``cfg_vsync`` is high
(specification section 5.4). The testbench's runs start their video during the grid load since
release 1.1, so the prefetch reads grid nodes that software has not yet written. Its dx and dy then
choose the rows and words that it requests, and those requests take bank cycles from the writer, so
the cycle in which ``vid_ready`` rises again follows the grid's contents. With the four grid SRAMs
set to zero before the start, the RTL from random starts with seeds 1 to 3 gave 335,281 port changes
from the last reset, all equal to those of the run from zeros.

The design does what the specification says. A grid holds data that software loads, and a read of it
before the load is a read of data that nothing has written, like a read of any SRAM. The fault was
in the set-up of the replay, which let the two simulators start the memories differently, so the
netlists were held to a record that a different start changes. It is of the set-up kind, not a
register that reset leaves unset.

Gate check of the BIST runs
===========================

The BIST runs on the netlists are four-state runs in which the registers start at random values of a
fixed seed, but the SRAM models start unknown. In the bist_fault_1 run the waves of u_beam0's
delay-line gate show the chain below.

============  ==============================================================================
Time (ps)     Event
============  ==============================================================================
1,884,055     ``u_grid.slot`` (the node cache) turns unknown, loaded by the restart prefetch
              from an unwritten grid word
1,910,143     ``u_offset.g_lane.dx_top`` and ``dy_top`` unknown
1,927,535     ``GATE`` of ``u_fetch.u_delay_en_gate.u_icg`` unknown, from ``en_step``
1,931,883     the cell's latch output unknown while ``CLK`` is low
1,936,231     ``GCLK`` rises to unknown, and the probe reports the edge
============  ==============================================================================

From 1,880 ns on, ``SCE`` stayed 0, ``rst_n`` of the partition stayed 1, and the probe's own copy of
the latch (``latched``) stayed 0, with ``primed`` set. The cell did not pass an edge with a known
low enable, and the probe did not take the enable in another order than the cell. The enable was
unknown, and the probe's copy of the latch was a two-state variable, which turned the unknown into 0
and named it a low enable.

Fixes
=====

* Power replay: every SRAM model of the RTL run and of the netlist replay is bound to a fill that
  sets each word from a hash of the SRAM's index and the address at time zero. Both sides start from
  the same contents, which differ from word to word as a powered-up SRAM's do. The comparison is
  unchanged. It still covers every change at the top's ports from the last reset to the end of the
  window, in every run.
* A new step of the power check reruns each of the five RTL runs from two random starts (seeds 1 and
  2, every register and memory random, then the fill) and requires every port change from the last
  reset to equal the recorded run's. With the fill left out (``+sram_fill=off``), as the set-up of
  release 1.1 was, the step fails on the workload run at release 1.1's RTL::

      FAIL  activity: RTL run workload from random start 1 differs from its run from zeros at the
            ports, change 9, RTL 1962319 ps vid_ready 1, random start 1971015 ps vid_ready 1

  This is now a bad case of ``check-power-bad``. A second bad case inverts the buffer that drives
  ``vid_ready`` in a copy of the top's netlist, and the replay must report that port.
* Second testbench: its SRAM probe fills each macro in the same way at time zero, and the gate probe
  keeps the latched enable in four states. An edge passed with an unknown enable now fails as
  "passed a clock edge with its enable unknown", and one with a low enable as before. Without the
  fill, the netlist runs fail with the new message at 1,936 ns. With it, all three runs pass on the
  release 1.1 netlists.
* The bad case of ``check-bist-netlist`` is rejected again for its wrong fail mask (``BIST fail bits
  aa4, expected a24`` at 306,039 ns). A second bad case ties the test enable of the delay-line gate
  high in a copy of the partition's netlist, and both bist_fault runs then fail with "u_beam0's
  delay-line gate passed a clock edge with its enable low and scan off" at 93 ns.

Results on the release 1.1 netlists
===================================

The table below compares the two set-ups on the netlists of run 037.

===================================  ==================================  =============================
Check                                Release 1.1 set-up (run 037)        With the fill
===================================  ==================================  =============================
RTL from random starts, 10 reruns    not made; differs at change 9       10 of 10 alike
Power replay, five runs              workload differs at change 9        5 of 5 follow the RTL
check-bist-netlist, three runs       0 of 3 (gate probe at 1.9 us)       3 of 3
check-bist-netlist-bad               rejected through the gate probe     rejected for the fail mask
                                                                         and for the open gate
===================================  ==================================  =============================

With the activity of those replays, the power check passed on the same netlists: idle 2.8%, partial
64.5%, beams 2 and 3 off 56.1% and BIST 43.8% of full load (65.676 mW), at most four SRAMs enabled
in a cycle of the BIST run, no SRAM enable toggle in the idle window and 99.5% of flops behind clock
gates. The workload replay took 471 s and the netlists' build 628 s.

What was not run: the netlists were not traced in the replay, because the RTL from random starts
repeated the netlists' difference to the cycle and the fill removed it.
