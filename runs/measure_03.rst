=====================================================
Targets outside sign-off at the 3:1 outline
=====================================================

Run ``make measure`` and ``make scan-shift``, 2026-12-21, on the layouts of commit eec3379 that passed both sign-offs in `Sign-off at the 3:1 outline and new budgets <signoff_02.rst>`__. Flat timing read the final netlists and the parasitics that sign-off extracted for both levels, the partition's once for each instance, and checked the partition's new port budgets (`Partition port budgets from flat timing <budget_01.rst>`__).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Verdict
   * - Partition utilization
     - 52% starting
     - 51.9% in the floorplan database (3,100.7 um2 of cells over 5,971.1 um2)
     - pass
   * - Channels
     - at most 12 um
     - 12.000 um between the partitions, 11.972 um from reader 3 to the top column
     - pass
   * - SLVT share
     - at most 35% of cells
     - 9.5% of the top's own cells, 4.6% of the 111,915 cells of the design
     - pass
   * - Insertion delay, ``clk``
     - at most 595 ps
     - 301.9 ps worst, from the ``clk`` port to every flop and SRAM clock pin through both levels
     - pass
   * - Insertion delay, ``axi_clk``
     - at most 714 ps
     - 290.1 ps worst
     - pass
   * - Flat timing
     - no negative slack in either mode or corner
     - ``func`` setup +26.2 ps (slow), hold +8.2 ps (fast); ``shift`` setup +853.5 ps, hold +9.8 ps
     - pass
   * - Partition budgets in flat timing
     - each edge's budget between its outside delay and its room
     - all four edges (bus plan, Partition budgets)
     - pass
   * - Decision port to every correlator
     - at most 10 cycles beyond the set delay, equal in all partitions
     - 10 cycles in all four, adjacent tracks 16 + 10
     - pass
   * - Sample port to the buffer write
     - at most 5 cycles
     - 5 cycles in all four
     - pass
   * - Scan shift
     - every chain shifts its stitched length
     - all 24 chains, in the partition run (4) and the top run (20)
     - pass

Lines from the reports::

   crosstrack_reader 2_floorplan.odb: 17513 cells, 3100.7 um2 over 5971.1 um2, utilization 51.9%
   design (4 x crosstrack_reader): 111915 cells (LVT 15810, RVT 90907, SLVT 5198), SLVT 4.6%
   insertion of clk: 301.9 ps against 595 ps, ok
   insertion of axi_clk: 290.1 ps against 714 ps, ok
   func slow worst setup 26.2 ps, u_reader0/correlation.sample_in[3][2]$_DFF_P_/QN to u_reader0/correlation.cross_product[0][3][13]$_DFF_P_/D
   func fast worst hold 8.2 ps, scan_in[19] to slave.req_addr[1]$_DFFE_PP_/SI
   budget east input  outside  35.6% (u_reader1/east_coef_data[61]), room  57.1% (u_reader3/east_reg_req_addr[12]), balanced  46.4%, budget  52.0%, ok
   main decision at the correlator        10   10   10   10
   sample at the buffer write port         5    5    5    5
   20 chains, 3352 shift cycles of 5.0 ns

The hop slacks and the budget check of each edge are in the bus plan. The utilization check judges the starting figure within one point of the target, since the outline is a whole number of 0.432 um steps. The latency simulation ran on the synthesized netlists of both levels in the functional mode, with one set delay (64 decisions). The typical corner was not run in flat timing, and paths through the SRAMs rest on their typical-only Liberty. Flat timing listed 82 drivers without parasitics: the 4 unread AXI address inputs, 25 unused carry outputs of adder cells, and 53 buffers in the top that drive no load. Repair left those buffers on partition outputs that the top does not read (u_reader0's lowest ``east_offset`` lane, for example), and they were left in place.
