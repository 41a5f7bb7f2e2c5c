=============================
Scan shift through the chains
=============================

Run ``make scan-shift`` on 2026-12-21, on the routed netlists of both levels (RTL of commit c956fcf). The testbench ``tb/scan_shift_tb.sv`` holds ``scan_en`` at 1 and clocks ``clk`` at the 5 ns shift period. Every ``scan_in`` bit takes its own 2,048-bit pattern at once: 256 bits of walking one, 256 of walking zero and 1,536 random bits. The pattern is longer than the longest chain (1,240 flops). Each ``scan_out`` must give the pattern back, bit for bit over all 2,048 bits, exactly as many cycles later as the chain has flops. Since the SDFH flop has only QN, a chain of odd length returns the pattern inverted. The expected lengths are read from the stitch reports of the layout flow (``scan_chains.txt`` of each level), and the top's chain 4r+c is chain c of reader r.

The simulator runs four-state from X and without the cells' timing. It reads the kit's RVT cell models (with run-time copies under the LVT and SLVT names) and the project's SRAM models. The partition run simulates ``crosstrack_reader`` alone (4 chains). The top run links the partition's netlist into the four instances ``u_reader0`` to ``u_reader3`` (20 chains). The resets are held deasserted, since no scan flop has a reset pin. Both runs together take under 10 s.

Results
=======

Every chain returned its pattern after exactly its stitched length, in both runs with seeds 1 and 7, and in the top run with seed 3. A second top run with ``rst_n`` and ``rst_axi_n`` held low (``SCAN_PLUSARGS=+reset_asserted``) passed as well.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level and flops
     - Length
     - Returned
     - Partition run
     - Top run
   * - 0
     - partition
     - 1,223
     - inverted
     - pass
     - pass, through each reader (0, 4, 8, 12)
   * - 1, 2, 3
     - partition
     - 1,224
     - true
     - pass
     - pass, through each reader (1 to 3, 5 to 7, 9 to 11, 13 to 15)
   * - 16
     - top, core clock
     - 1,239
     - inverted
     - not simulated
     - pass
   * - 17, 18
     - top, core clock
     - 1,240
     - true
     - not simulated
     - pass
   * - 19
     - top, ``axi_clk``
     - 94
     - true
     - not simulated
     - pass

Lines from the top run::

   chain 12: 1223 stages, inverted, pass
   chain 16: 1239 stages, inverted, pass
   chain 19: 94 stages, true, pass
   20 chains, 3352 shift cycles of 5.0 ns
   SCAN PASS

A trace of the netlist connections backward from each ``scan_out`` agrees with the reports. It gives the same lengths and the same first and last flops for every chain. All 4,895 flops of the partition and all 3,813 of the top lie on a chain. The repair inverters on the scan paths come in pairs (2, 2, 12 and 6 on the partition's chains, none at the top).

Bad inputs
==========

Each of these was run through the same make target, with a netlist copy or a copy of the stitch report given by ``SCAN_READER_NETLIST`` or ``SCAN_READER_CHAINS``. Each ended with ``SCAN FAIL`` and a non-zero exit.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Result
   * - SI pins of the 100th and 200th flops of chain 1 swapped, which cuts a loop of 100 flops out of the chain
     - partition
     - ``chain 1: FAIL, expected 1224 stages, true, first mismatch at bit 0, the pattern is seen after 1124 stages, true``
   * - The same netlist linked into the top
     - top
     - chains 1, 5, 9 and 13 fail alike, the other 16 pass
   * - SI of one flop of chain 3 tied low
     - partition
     - ``chain 3: FAIL, expected 1224 stages, true, first mismatch at bit 1, the pattern is not seen at any length``
   * - Report with chain 2 one flop too long (1,225)
     - partition
     - ``chain 2: FAIL, expected 1225 stages, inverted, first mismatch at bit 1, the pattern is seen after 1224 stages, true``

Zero-delay models in Verilator
==============================

The partition netlist was also built in Verilator 5.046 with the same cell models (86 s on 4 threads). Every chain then came out about half as long as stitched (605 to 617 stages for 1,224), because a flop behind a deeper branch of the clock tree takes the value that its neighbour launched on the same edge. With 50 ps of delay on QN in a run-time copy of the models, all four chains passed at their stitched lengths. The make target therefore uses the simulator of the latency measurement, which gave the stitched lengths without added delays.

Not covered
===========

- Shift timing. The run has no delays, so setup and hold of the shift paths rest on the sign-off timing of the ``shift`` mode.
- Capture. Only shifting is checked, and no pattern is captured or compared after a capture cycle.
- The order of flops inside a chain. The reports give only each chain's length and its first and last flops.
- The top with its own chains alone. The top run always needs the partition netlist, so that chains 0 to 15 can pass through the readers.
- Verilator was tried on the partition only, and ``+reset_asserted`` on the top only.
