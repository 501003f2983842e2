=========================================
 cottage-mbf Integration Notes
=========================================

``mbf_top`` is delivered as a hard block with the four ``mbf_beam`` partitions
placed inside it. The chip sees only the ports of ``mbf_top``, which are given
in section 1.1 of the interface specification. These notes give what the chip
must provide around the block and what the block hands over.

------------------
1 Clocks
------------------

The chip provides the three clocks of section 3.1 of the specification from
independent sources, with no phase relation between them. During scan shift it
drives ``clk`` and ``pclk`` at the shift period, while ``tck`` keeps its own
period. The block's clock tree starts at its ``clk`` port and reaches every
flop within the insertion delay of section 12.1 of the specification, so the
chip balances its own registers on the core interfaces to that figure. The
budgets of section 3 count from the mean clock arrival at the block's
registers.

------------------
2 Resets
------------------

The chip provides ``rst_n``, ``presetn`` and ``test_rst_n``, each asserted
asynchronously and held for at least the minimum length given in section 5 of
the interface specification. The block releases each of them through its own
synchronizer, so the release needs no timing relation to the clocks.
``test_rst_n`` is the power-on reset of the test domain and comes from the
chip's reset controller, not from the test port's wires. The grids survive
``rst_n``, so the chip may reset the core without reloading the calibration.
A reset that abandons a BIST run leaves STATUS bit 4 (grids lost) set, and
the grids must then be reloaded. The bit is lost with ``presetn``, so software
that resets the APB domain after a BIST run must reload the grids.

-------------------------
3 Port timing budgets
-------------------------

The budgets of the top ports are listed below, in ``func`` and ``bist``. Each
is the delay outside the block, counted from the mean clock arrival, so the
block has the rest of the period. Every input is driven by ``sg13g2_buf_4``
and every output sees 20 fF.

====================  ================  ==========  ==========
Ports                 Interface         Input       Output
====================  ================  ==========  ==========
``vid_*``             Video             4.8 ns      4.8 ns
``pos*``              Scan positions    3.5 ns      3.5 ns
``emit*``             Emitter samples   3.5 ns      3.5 ns
``apb_*``             APB               9.0 ns      9.0 ns
``jtag_*``            Test port         20.0 ns     20.0 ns
====================  ================  ==========  ==========

In ``shift`` every port has 20 ns of the 40 ns shift period. The test port
keeps its budget in all three modes.

The partition's port budgets split each core-clock path between the top and
the partition. A path has the period less the setup uncertainty, 8.434 ns, and
the external delay is the top's part of it. The top's parts below take wire on
Metal3 and Metal4 at 0.5 ns a millimetre when buffered at the slow corner and
a register's clock-to-output at 0.5 ns (estimates). The budgets hold in
``func`` and ``bist``.

=============================  =========  ========  ====================================================
Partition ports                External   Inside    Top's part of the path
=============================  =========  ========  ====================================================
``pos_valid``, ``pos_data``    4.0 ns     4.43 ns   East position register and up to 2.7 mm to the
                                                    partition, 2.1 ns
``pos_ready``                  4.0 ns     4.43 ns   Up to 2.7 mm back to the east register, its skid
                                                    logic and setup, 2.4 ns
``smp_valid``, ``smp_data``    4.0 ns     4.43 ns   Straight to ``emit{b}``, which keeps 3.5 ns outside,
                                                    plus 0.3 mm and the port buffer, 0.5 ns
``smp_ready``                  4.0 ns     4.43 ns   ``emit{b}_ready``, 3.5 ns outside, plus 0.5 ns of
                                                    wire and buffer
``xb_req_*``                   4.5 ns     3.93 ns   Up to 1.8 mm along the spine to the lane queue, its
                                                    write select and setup, 2.4 ns
``xb_rsp0_*``, ``xb_rsp1_*``   3.5 ns     4.93 ns   Crossbar lane register in the spine channel and up
                                                    to 1.5 mm through the bank gaps, 1.3 ns
``row_floor``                  4.5 ns     3.93 ns   Up to 1.8 mm to the writer and its release compare
                                                    of four floors, 3.4 ns
``cfg_*``, ``bist_*`` inputs   4.5 ns     3.93 ns   Configuration bridge and BIST control in the
                                                    north-west pocket, up to 3.0 mm, 2.0 ns
``cfg_*``, ``bist_*`` outputs  4.5 ns     3.93 ns   Up to 3.0 mm back to the same units and their
                                                    capture logic
``rst_n``                      4.5 ns     3.93 ns   The top's synchronized core reset and its tree
``scan_in``, ``scan_out``      4.348 ns   4.09 ns   Half the core period, since they carry nothing
                                                    outside shift
=============================  =========  ========  ====================================================

In ``shift`` every partition port has 20 ns of the 40 ns period. The minimum
input and output delays are 0 ns in every mode, so hold at a port is checked
against the clock edge itself. The partition registers every output and takes
every input into a register at its edge. The emitter paths are split exactly,
with 3.5 ns outside the die and 0.5 ns in the top, and the top's part of
``row_floor`` leaves 1.1 ns spare.

-------------------------
4 Pin sides
-------------------------

The ports of ``mbf_top`` are placed on the die edges listed below.

=========================================================================  ======  ============================
Ports                                                                      Edge    Span
=========================================================================  ======  ============================
``vid_*``                                                                  west    South of the spine
``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  west    Beside the spine
``apb_*``, ``pclk``, ``presetn``, ``jtag_*``, ``tck``, ``test_rst_n``      west    North-west pocket
``pos{b}_*``                                                               east    Below the keep-out
``emit0_*``, ``emit1_*``                                                   north   Over ``u_beam0`` and
                                                                                   ``u_beam1``
``emit2_*``, ``emit3_*``                                                   south   Under ``u_beam2`` and
                                                                                   ``u_beam3``
=========================================================================  ======  ============================

Pins are on Metal3 and Metal4.

------------------------------
5 Power and keep-out
------------------------------

Supply enters the block on TopMetal2 at the five taps of each edge given in
section 11 of the specification, on the outermost strap of each net beside
the partitions (at 223.08, 446.16, 669.24, 3612.89 and 3844.87 um from the west
edge, alternating between the rails). The chip's
supply must meet every tap, and its own TopMetal2 near the block keeps to the
kit's rule TM2.bR. The block routes up to TopMetal2 and its partitions up to
TopMetal1.

The block leaves the trim-fuse keep-out of section 10.3 of the specification
free of cells and of Metal1 to Metal5 at its north-east corner. The keep-out
is open to TopMetal1 and TopMetal2, and the block's straps on both layers
cross it.

---------------------------
6 Scan
---------------------------

The block has ``SCAN_CHAINS`` scan chains with their own ports, split as in
section 9 of the specification. ``test_mode`` is high for the whole scan test
and ``scan_en`` during shift, and both are low in functional use.
``test_mode`` takes every synchronized reset from its port, so the tester
controls the resets during capture. Each partition's chains can be shifted
alone. The ``tck`` domain is not on the chains, so the test port stays usable
throughout scan.

---------------------------
7 Hand-off views
---------------------------

The views below are built by ``make`` for ``mbf_top`` and for ``mbf_beam``.

============  ============================================================
View          Content
============  ============================================================
GDS           Layout, with the partitions merged into the top
LEF           Abstract with pins, obstructions and supply pins
Liberty       Timing views at each corner
Netlist       Verilog netlist after routing, scan stitched
SPEF          Extracted parasitics at each corner
SDC           Constraints by mode (``func``, ``shift``, ``bist``)
============  ============================================================

The power reports of the full, partial and idle runs, the full-load IR-drop
map and the BIST pass through the test port on the final netlist go with
these views. The netlists, layouts and parasitics are built from the checkout
and are not kept in the repository.
