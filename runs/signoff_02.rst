===========================================
Sign-off at the 3:1 outline and new budgets
===========================================

Run ``signoff run signoff/LEVEL.toml -j 8 --record --out build/signoff/LEVEL``, whole, in both modes, for the partition and then the top, 2026-12-21, on the layouts of `Both levels to GDS at the 3:1 outline and new budgets <route_02.rst>`__. The last pair is on the third layout run, commit eec3379, and wrote both levels' rows of ``runs/signoff.csv`` with commit d2778d8. Each partition run took about 10 minutes and each top run about 19.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Partition
     - Top
   * - 1
     - first run of `Both levels to GDS at the 3:1 outline and new budgets <route_02.rst>`__
     - PASS
     - FAIL: equiv, rtl, gatesim, power, ir
   * - 2
     - third run, both hook fixes
     - PASS
     - PASS

In the first top run equivalence found the minus skew buffer's clock input changed (``1 of 2582 macro inputs differ from the synthesised netlist: skew_minus.memory.macro/clk``), and every gate-level test on the final netlist failed at reader 3's first estimate. Power and IR drop failed after them, since their activity comes from the workload on the final netlist. The cause was the clock hook, which had hung that SRAM on a leaf behind the Gram holding clock gate (`Both levels to GDS at the 3:1 outline and new budgets <route_02.rst>`__). A second top run on the layout with only that fix was stopped, since the pin fix meant another layout run anyway.

The verdict lines of the last pair::

   SIGNOFF PASS crosstrack_reader: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS crosstrack_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the last pair
========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, func, SS
     - +26.2 ps (``correlation.sample_in`` to ``correlation.cross_product``)
     - +95.3 ps (``gram.stream_in`` to ``gram.product``)
   * - Hold slack, func, FF
     - +7.1 ps (``scan_in[2]`` to a correlator product flop's scan input)
     - +12.6 ps (a scan path in the Gram accumulator)
   * - Setup slack, shift, SS
     - +1,643 ps
     - +854 ps
   * - Clock latency (mean at the registers, SS), skew, port skew
     - 180.6 ps, 9.1 ps, 4.6 ps
     - 265.0 ps, 12.6 ps, 5.2 ps
   * - Clock slew at TT (limit 60 ps)
     - 28.2 ps
     - 33.9 ps
   * - Static drop (limits 0.5% and 2.0%)
     - VDD 0.28%, VSS 0.29%
     - VDD 1.75%, VSS 1.93%, fed at 16 um bumps
   * - Power
     - 27.2 mW, 18.1 of it in the SRAMs
     - 130.3 mW with the four partitions
   * - Outline
     - 69.120 by 119.232 um
     - 376.704 by 125.184 um
   * - Cells
     - 17,467 logic cells, 21,635 placed, 65.4% of the free core
     - 15,311 logic cells, 25,375 placed; 85,179 logic cells over all levels
   * - Router markers, DRC markers
     - 0, 0 (19,866 in rules that stock blocks break too, not judged)
     - 0, 0
   * - Wire length
     - 148,362 um
     - 133,803 um

Lines from the last pair::

   crosstrack_reader slack setup/func/SS 0.026176 ns (at least 0), correlation.sample_in[3][2]$_DFF_P_/QN to correlation.cross_product[0][3][13]$_DFF_P_/D
   crosstrack_reader ir drop/VSS 0.29429 % (at most 0.5), 2.06 mV at rebuffer1430 (4.968, 6.48)
   crosstrack_top slack setup/func/SS 0.09526 ns (at least 0), gram.stream_in[2][3][6]$_SDFF_PP0_/QN to gram.product[2][3][12]$_DFF_P_/D
   crosstrack_top ir drop/VSS 1.9349 % (at most 2), 13.5 mV at u_reader0 (37.508, 62.379)

Against the first sign-off (`Partition sign-off <signoff_reader_01.rst>`__, `Top sign-off <signoff_top_01.rst>`__), the partition's worst setup path has left the ports. Under the first cut it was ``east_reg_req_addr`` into the request station at +34.7 ps; now the east inputs have 52% outside, and the worst path is a correlator product at +26.2 ps, the path that the requirements name as critical. Timing repair stops once paths meet, so the slack itself did not grow. The partition's drop fell from 0.45% to 0.29%, while the top's rose from 1.79% to 1.93%, because the narrower die holds 21 bumps on VDD where it held 24.

Not checked
===========

- The DRC deck ran on 36 of the partition's 84 windows and on 99 of the top's 494, as sign-off samples them.
- The top's drop on VSS is 1.93% against 2.0%, near reader 0 between two bump rows, and has little room left.
- Paths through the SRAMs and their power are estimates, since their Liberty is a typical view only.
