======================================================
Targets outside sign-off on the signed-off layouts
======================================================

Run ``make measure``, 2026-12-21, on the layouts of commit d8bad12: the partition that gave SIGNOFF PASS and the top of the whole run recorded in `Top sign-off <signoff_top_01.rst>`__. Flat timing read the final netlists and the parasitics that sign-off extracted for both levels. Utilization was measured again after its check was changed to judge the starting figure within one point of the target, since the outline is a whole number of 0.432 um steps. Each script was seen to fail once on a bad input (`Targets outside sign-off on the first routed levels <measure_01.rst>`__).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Verdict
   * - Partition utilization
     - 52% starting
     - 52.1% in the floorplan database (3,108.4 um2 of cells over 5,961.1 um2)
     - pass
   * - Channels
     - at most 12 um
     - 12.000 um between the partitions, 11.972 um from reader 3 to the top column
     - pass
   * - SLVT share
     - at most 35% of cells
     - 3.3% partition, 8.7% top, 4.5% of the 110,815 cells of the design
     - pass
   * - Insertion delay, ``clk``
     - at most 595 ps
     - 300.4 ps worst, from the ``clk`` port to every flop and SRAM clock pin through both levels
     - pass
   * - Insertion delay, ``axi_clk``
     - at most 714 ps
     - 284.6 ps worst
     - pass
   * - Flat timing
     - no negative slack in either mode or corner
     - ``func`` setup +34.5 ps (slow), hold +6.4 ps (fast); ``shift`` setup +853.1 ps, hold +10.2 ps
     - pass
   * - Decision port to every correlator
     - at most 10 cycles beyond the set delay, equal in all partitions
     - 10 cycles in all four, adjacent tracks 16 + 10
     - pass
   * - Sample port to the buffer write
     - at most 5 cycles
     - 5 cycles in all four
     - pass

Lines from the reports::

   crosstrack_reader 2_floorplan.odb: 17558 cells, 3108.4 um2 over 5961.1 um2, utilization 52.1%
   channel u_reader3 to the top column (skew_minus.memory.macro less its halo): 11.972 um, ok
   design (4 x crosstrack_reader): 110815 cells (LVT 15491, RVT 90292, SLVT 5032), SLVT 4.5%
   insertion of clk: 300.4 ps against 595 ps, ok
   insertion of axi_clk: 284.6 ps against 714 ps, ok
   func slow worst setup 34.5 ps, u_reader0/solver.step[2]$_DFFE_PP_/QN to u_reader0/solver.divider.remainder[61]$_DFF_P_/D
   func fast worst hold 6.4 ps, scan_in[16] to gram.rows[1][0]$_DFF_P_/SI
   main decision at the correlator        10   10   10   10
   sample at the buffer write port         5    5    5    5

The hop slacks of flat timing are in the bus plan. The latency simulation ran on the synthesized netlists of both levels in the functional mode, with one set delay (64 decisions). The typical corner was not run in flat timing, and paths through the SRAMs rest on their typical-only Liberty.
