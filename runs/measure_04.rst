=============================================
Targets outside sign-off on the final layouts
=============================================

Run ``make measure``, ``make scan-shift``, ``make handoff`` and ``make picture-routed``, 2026-12-21, in the checkout of `Sign-off with the outline goals and no idle buffers <signoff_03.rst>`__ after it passed, at commit 9f432e5, whose only changes since c1f9a2b are the bus lines of flat timing. The content stamps found every layout stage unchanged, so only the top's views were written anew. Flat timing read both levels' final netlists and the parasitics that sign-off extracted, the partition's once for each instance, in both modes at both corners. The latency bench ran on the synthesized and the routed, scan-stitched netlists, in the functional mode, at the shortest and the longest set delay (48 and 8,163 bits).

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
     - 3.2% of the partition's cells, 9.5% of the top's own, 4.6% of the 111,862 cells of the design
     - pass
   * - Insertion delay, ``clk``
     - at most 595 ps
     - 301.6 ps worst, from the ``clk`` port to every flop and SRAM clock pin through both levels, 80.6 to 80.8 ps to the partitions' clock pins
     - pass
   * - Insertion delay, ``axi_clk``
     - at most 714 ps
     - 289.8 ps worst
     - pass
   * - Flat timing
     - no negative slack in either mode or corner
     - ``func`` setup +26.2 ps (slow), hold +7.8 ps (fast); ``shift`` setup +853.6 ps (slow), hold +9.8 ps (fast)
     - pass
   * - Partition budgets in flat timing
     - each edge's budget between its outside delay and its room
     - all four edges (bus plan, Partition budgets)
     - pass
   * - Decision port to every correlator
     - at most 10 cycles beyond the set delay, equal in all partitions
     - 10 cycles in all four, on the synthesized and the routed netlists at both set delays
     - pass
   * - Sample port to the buffer write
     - at most 5 cycles
     - 5 cycles in all four, on the same runs
     - pass
   * - Scan shift
     - every chain shifts its stitched length
     - all 20 chains of the top run and the partition's 4 on their own
     - pass
   * - Hand-off views
     - every view of both levels
     - 22 files (GDS, LEF, three Liberty and three SPEF files, netlist and two SDC files per level)
     - written

Lines from the reports::

   crosstrack_reader 2_floorplan.odb: 17513 cells, 3100.7 um2 over 5971.1 um2, utilization 51.9%
   design (4 x crosstrack_reader): 111862 cells (LVT 15810, RVT 90854, SLVT 5198), SLVT 4.6%
   clk, partition clock pins              4 pins,    80.6 to    80.8 ps
   insertion of clk: 301.6 ps against 595 ps, ok
   insertion of axi_clk: 289.8 ps against 714 ps, ok
   func slow worst setup 26.2 ps, u_reader0/correlation.sample_in[3][2]$_DFF_P_/QN to u_reader0/correlation.cross_product[0][3][13]$_DFF_P_/D
   func fast worst hold 7.8 ps, scan_in[19] to slave.req_addr[1]$_DFFE_PP_/SI
   shift fast worst hold 9.8 ps, u_reader0/node.partition.request_station.auxiliary_data[34]$_DFFE_PP_/QN to u_reader0/node.partition.request_station.auxiliary_data[5]$_DFFE_PP_/SI
   bus coefficients         1904 pins setup    144.8 hold     39.3
   budget east input  outside  35.6% (u_reader1/east_coef_data[61]), room  57.1% (u_reader3/east_reg_req_addr[12]), balanced  46.4%, budget  52.0%, ok
   Found 29 unannotated drivers.
   sample at the buffer write port                 5    5    5    5
   main decision at the correlator                10   10   10   10
   20 chains, 3352 shift cycles of 5.0 ns

The hop and bus slacks and the budget check of each edge are in the bus plan. The 29 drivers without parasitics in flat timing are the 4 unread AXI byte-offset inputs and 25 unused carry outputs of adder cells, and the top holds no buffer without a load (`Sign-off with the outline goals and no idle buffers <signoff_03.rst>`__). The insertion script reads the layout's own extraction, not sign-off's. The typical corner was not run in flat timing, and paths through the SRAMs rest on their typical-only Liberty. The bus lines of flat timing report slack only. Their check for a bus with no pins was seen to fail once, with a copy of the script that names a bus whose pins match nothing (``bus nothing: FAIL, no partition pin matches *_nothing_*``, then ``flat timing func slow: FAIL``). After the bus and hop columns were moved into one procedure at commit 550d955, flat timing gave the same lines again on these layouts.
