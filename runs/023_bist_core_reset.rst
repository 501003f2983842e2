==============================================
023 GRIDS_LOST kept through a core reset
==============================================

Review finding L6 holds that a core reset which interrupts a BIST run leaves the grids undefined with no
status bit. GRIDS_LOST was one register in ``cfg_bridge``, set one cycle after the run's last step and
cleared by the pin reset of the core. ``mbist_ctrl`` takes the same reset, so a run abandoned in the grid
group left a mix of March C- patterns in the grids, and STATUS read 0 after the reset.

The rule is now that of the interface specification, section 8.1. ``apb_regs`` keeps a second flag on
``pclk``, reset only by ``presetn``. It is set at every ``pclk`` edge at which the run's busy is high,
taken from the ``mbist_ctrl`` register through a new two-flop ``cdc_sync``. It is cleared by a STATUS
write with bit 4 and byte strobe 0 that ends with OKAY while that synchronized busy is low, so a set wins
over a clear and an access that ends with PSLVERR never clears it. A STATUS read returns the OR of this
flag and the core's, which is unchanged and still covers an APB reset after a completed run. The core
learns of nothing new, and the APB side already learns of the core reset through its own ``rst_sync``,
so the reset rules of the specification, section 3.2, are kept. ``mbist_ctrl`` and ``cfg_bridge`` are
unchanged. The top passes its existing ``bist_busy`` net to the new input of ``apb_regs``.

Busy reaches the flag within four ``pclk`` edges (80 ns). The grids are first written after the two bank
groups, more than 10,000 core cycles (87 us) into the run, so a core reset that arrives before the flag
is set has left the grids intact.

Results
=======

The committed bench was run by the sign-off command's bench check (17 items, unchanged bench), before and
after the change. A scratch test outside the repository (a copy of the testbench with one added run) then
started BIST through the test port, read and wrote STATUS in the run, asserted ``rst_n`` in the grid
group and in the first bank group, ran a whole BIST followed by ``presetn`` and ``rst_n``, and asserted
``presetn`` in the middle of a run. On the RTL before the change it fails on eight of its 16 GRIDS_LOST
checks, the first of them::

   ERROR 4977.0 ns [bist_reset] during the run: register 00c reads 00000000, expected 00000010 under mask 00000010
   ERROR 110297.0 ns [bist_reset] after rst_n in the grid group: register 00c reads 00000000, expected 00000010 under mask 00000010

The results are listed below.

=====================================  ============================  ============================
Check                                  Before                        After
=====================================  ============================  ============================
Sign-off bench check                   17 of 17 items pass, 51 s     17 of 17 items pass, 50 s
``bench_line_cycles`` (workload)       4,147                         4,147
Scratch GRIDS_LOST test, 16 checks     8 fail                        all pass
Lint of the top, all warnings          14                            the same 14
=====================================  ============================  ============================

Not checked
===========

No synthesis, equivalence, crossing or layout check was run on the change. The sign-off crossing check
needs the rebuilt netlist; its listing already names ``u_mbist.busy`` as a synchronizer source. The scratch
test is not part of the bench, and the bench's own test of the rule is still to be written. The flag
costs three flops on ``pclk`` by count in the RTL, with no synthesis figure.
