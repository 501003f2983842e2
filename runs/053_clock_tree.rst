========================================================
053 Partition clock gates at the pin, top repair margins
========================================================

Run 052's layout met every target but two: the partition's internal clock
insertion reached 2.299 ns against its 2.2 ns share, and flat setup was
+0.081 ns against the +0.10 ns that the project keeps for the difference
between the sign-off's and the flow's cell Liberty. This run moves the
partition's root and emitter clock gates to the clock pin, which rebuilds
the top around the new partition views, and changes three repair settings of
the top that the new top layout called for. The grid run of the testbench
gains writes with byte strobes that catch a mutant survivor of the top. The
RTL, constraints and outlines are run 052's.

Partition clock tree
====================

In run 052 the placer left the root clock gate (``u_clk.u_root_gate``) and
the three emitter gates near (952, 400) um, about 700 um from the ``clk`` pin
at the middle of the south edge. The port's driver carried that wire alone
(0.087 pF), and each emitter tree began two buffers behind the root gate. The
slowest path of the tree ran through ``clkbuf_0_clk``, the root gate, a
buf_16, the emitter gate and a buf_8 on 0.216 pF before the allocation, tag
and leaf levels.

The variants below were tried on the placed database of run 052, each with
the tree builder's settings of the flow. The latency is the maximum of the
skew report after the clock tree stage, derates included:

=============================================  ===================
Variant                                        Maximum latency
=============================================  ===================
Run 052 (gates where the placer left them)     2.26 ns
Root buffer buf_16                             2.43 ns
Maximum slew 0.12 ns                           2.62 ns
Root gate fixed at the pin                     2.13 ns
Root gate at the pin, emitter gates 200 um up  2.14 ns
Root gate at the pin, root buffer buf_8        2.20 ns
Root and emitter gates at the pin (kept)       2.00 ns
=============================================  ===================

A move that left the gates PLACED was undone by the legalizer's next pass,
so the clock tree stage now finds the root gate on the netlist (the gate on
``clk`` with the most gates behind it) and its three emitter gates (the gates
of the same unit that it drives), places the root gate in the first row above
the pin and the emitter gates four rows up, 10 um apart, fixes them and
legalizes the rest. The tree builder then gave latencies of 1.835 to 1.940 ns
at the registers, 105 ps of skew and 90 ps of slew at most at a register.

Top repair
==========

The partition's timing views changed with its tree, so the top's placement
and tree were built again from the same scripts. Flat timing of that first
top layout read three paths short of the +0.10 ns:

====================================================================  ===========
Path (func, slow)                                                     Flat slack
====================================================================  ===========
``g_bank[5]`` SRAM ``A_DOUT[4]`` to ``g_bank[5].u_bank.out_data[4]``  -0.030 ns
``u_sched.g_lane[5].row_q[2]`` to ``g_bank[4]`` ``A_ADDR[3]``         +0.037 ns
``u_beam3/u_fetch.track_idx[37]`` to ``scan_out[35]``                 +0.033 ns
====================================================================  ===========

The first path had +0.111 ns in the flow's own timing. The electrical repair
of the ECO stage, which runs after its setup repair, had put a buf_2 on
0.15 pF into it (``load_slew34923``, 0.58 ns). The ECO stage now repairs
setup and hold once more after the electrical repair, which took that path to
+0.411 ns in the flow. The setup repair of the ECO stage only sizes cells and
stopped at about 0.4 ns against its 0.5 ns margin, so the repair at global
route, which can still buffer, now keeps the same 0.5 ns instead of 0.3 ns.
Flat timing reads the partitions' scan outputs to the west edge about 0.5 ns
worse than the top's own timing (+0.517 ns in the flow against +0.033 ns
flat on ``scan_out[35]``), through the partition's output path and sign-off's
wire capacitance on nets of several millimetres. Both repair stages now hold
the core clock's scan outputs 0.7 ns tighter than their budget. The SDC of the
sign-off and of the hand-off is unchanged. A further try with
a higher effort and a higher price on area in the ECO stage's repair gained
0.014 ns in the flow and was not kept.

Mutant 11 of the top
====================

The first sign-off run of the top (below) left mutant 11 of the draw over all
modules alive: bit 3 of the APB strobes' load held at 1, so that a write to a
core register takes byte 3 whatever its strobe. Every write of the testbench
with a fourth byte set all four strobes. The grid run now writes the node
buffer with strobes 0111 and then 1000 and reads it back after each. With the
mutant planted by hand in a scratch copy of the APB slave, the run failed with
``GRID_LO after a write without byte 3: register 014 reads a5c33c5a, expected
12c33c5a``, and it passes on the RTL.

Results
=======

``make signoff SIGNOFF_FLAGS=--record`` first ran from a clean clone of
commit 6586c58 with ``build/`` empty. Both levels gave SIGNOFF PASS and their
figures were recorded in runs/signoff.csv, and every project step passed
through ``check-sram-fills-bad``. It was then stopped, during
``check-reset-seeds``, to free the machine for the second run. After the
testbench change, ``make signoff`` ran from a clean clone of commit e980055,
with the record compared. It gave:

.. code-block:: text

   SIGNOFF PASS mbf_beam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS  record       25 of 25 items passed, 0 s

and it passed the hand-off and every project step through
``check-sram-fills-bad``. It was still in ``check-reset-seeds`` when this
record was written, with about an hour and a half of steps left, and it was not
run to its end. The steps from ``check-reset-seeds`` on
(``check-reset-seeds`` and its bad case, ``check-beam-feeds`` and its bad case,
``check-row-switch``, ``check-port-faults`` and its bad case, and
``check-switch-latency``) were run by themselves with make from a build of
commit a4ea60b, whose RTL, testbench and scripts are e980055's and whose
layouts are the same files. Each passed and each bad case was rejected. CI
(``.ci/run``) passed on a clean clone of a4ea60b.

The clones were not beside the locked limits, so the lock check had nothing to
compare there; CI runs it. The layouts of both runs are the same files, and the
project's checks gave the figures below:

.. code-block:: text

   PASS  func   insertion, every flop          2.078  limit 2.2  at u_pos.last_line[7]$_DFF_PN0_/CLK
   PASS  func   insertion, top flops           3.716  limit 5.1  at u_xbar.g_lane[7].data_q[9]$_DFF_PP0_/CLK
   PASS  func   slow   setup           0.181      0
   PASS  func   fast   hold            0.106      0
   PASS  partial power 64.1% of full load (43.918 of 68.478 mW), limit 65%
   PASS  IR drop VDD: 0.87% at 1.25 x full load (top 0.73%, partition 0.13%), limit 2%

==================================  ==========================  ==========================
Figure                              Run 052                     Run 053
==================================  ==========================  ==========================
Partition internal insertion        2.299 ns                    2.078 ns
Top flops insertion                 3.794 ns                    3.716 ns
Partition setup, hold (sign-off)    +0.400 ns, +0.098 ns        +0.372 ns, +0.109 ns
Top setup, hold (sign-off)          +0.089 ns, +0.108 ns        +0.264 ns, +0.108 ns
Flat setup, hold                    +0.081 ns, +0.089 ns        +0.181 ns, +0.106 ns
Mutants, partition                  26 of 30, 16 of 20          26 of 30, 16 of 20
Mutants, top                        26 of 30, 16 of 20          27 of 30, 16 of 20
Full load, partial load             67.794 mW, 64.1%            68.478 mW, 64.1%
Beams 2 and 3 off, idle, BIST       55.6%, 3.2%, 44.1%          55.5%, 3.6%, 45.0%
IR drop at 1.25 x full load         1.06% VDD, 0.85% VSS        0.87% VDD, 0.83% VSS
==================================  ==========================  ==========================

The partition's survivors are those of run 052 (10, 11, 14 and 18), and the
top's are 21, 27 and 28. The design's own testbench alone caught 23 of 30 at
the top and 22 of 30 in the partition.

Not run
=======

No ``make signoff`` run reached its end at commit e980055, so the release is
not yet signed off by the project's rule of one run. The release runs
(``--release``) and the top's extra DRC rules were not run on this layout. The
power runs and the IR drop stay on grid w.
