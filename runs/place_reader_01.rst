=========================================
Partition placement and the scan_en paths
=========================================

Run ``make place-reader``, 2026-12-21, on 8 threads, followed by ``abstract-reader``, ``check-floorplan-reader``, ``ci-place-reader`` and ``equivalence-reader``. The synthesized partition (17,067 cells, 4,685 registers) was taken through floorplan, scan flop swap, global placement, chain stitching and detailed placement. Timing is at the slow corner with ideal clocks, placement parasitics, 5% OCV and 30 ps of setup uncertainty. Paths into and out of the two SRAMs rest on their typical-only Liberty with a 10% derate, so their figures are estimates.

Results
=======

.. image:: img/crosstrack_reader_placed.png
   :width: 300

The picture shows the placement density in 3 um tiles, with the sample buffer (west) and the coefficient bank on the south edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 64.800 by 114.048 um
   * - Standard cells
     - 19,098, with 1,449 taps and 2 SRAMs
   * - Scan chains
     - 4, of 1,171, 1,171, 1,171 and 1,172 flops
   * - Utilization (cells over the core less SRAMs and halos)
     - 61.7% of 5,124 um2
   * - SLVT cells
     - 3.5%
   * - Setup WNS and TNS
     - +2.65 ps, 0 ps
   * - Worst hold (ideal clocks)
     - -4.01 ps
   * - Congestion estimate
     - 109 gcell edges over the adjusted capacity by one track each, all with free tracks
   * - Run time
     - 30 s placement, 15 s for the three views, 21 s for the CI checks, 7 s for the equivalence check

Lines from the placed timing report and the floorplan check::

   worst slack max 2.65
   tns max 0.00
   worst slack min -4.01
   utilization 61.7% of 5124 um2
   chain 3: 1172 flops, 0 on axi_clk
   floorplan check of crosstrack_reader: pass

The five worst setup paths:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Logic
   * - +2.65
     - ``solver.mac.accumulator[36]``
     - ``solver.mac.accumulator[71]``
     - solver multiply-accumulate, 25 stages (7 full adders, 4 majority gates, carry select)
   * - +5.64
     - ``solver.mac.accumulator[36]``
     - ``solver.mac.accumulator[72]``
     - the same adder, 24 stages
   * - +17.66
     - ``correlation.cross_product[0][1][0]``
     - ``correlation.cross_sum[0][16]``
     - correlator sum, 23 stages (12 full adders, 4 majority gates)
   * - +18.78
     - ``correlation.cross_product[0][1][0]``
     - ``correlation.cross_sum[0][15]``
     - the same sum, 22 stages
   * - +24.40
     - ``correlation.sample_in[2][6]``
     - ``correlation.cross_product[1][2][14]``
     - 8x7 product, 15 stages

The worst hold path runs from ``scan_in[3]``, which has a minimum input delay of 0 ps, straight onto the SI pin of the first flop of chain 3. Hold is repaired after the clock tree is built.

scan_en
=======

The layout SDC leaves ``scan_en`` free, so that the shift paths from QN to SI stay timed and get hold repair. A case value on ``scan_en`` would cut them. The sign-off modes hold ``scan_en`` at 0 in ``func`` and at 1 in ``shift`` instead. Left free, ``scan_en`` was also timed for setup as an input with 60% of the 909 ps period outside, so its tree to 4,685 SE pins and 32 clock gates had about 260 ps, and the placer built it from SLVT buffers. On the partition RTL placed earlier the same day, those SE pins were the worst endpoints after the correlator sums (-20 ps against a WNS of -21.6 ps).

The flow now reads ``constraints/crosstrack_reader_layout.sdc``, which sources the partition SDC and adds a setup-only false path from ``scan_en``, with its reason written above it. Hold from ``scan_en`` and every shift path stay timed. The flow also reads the netlist and SDC into its first database on every run now, because it used to keep an older database when only these two had changed. Both runs below place the same netlist on the same day.

.. list-table::
   :header-rows: 1

   * - Figure
     - scan_en timed for setup
     - Setup false path
   * - Setup WNS, TNS
     - +4.92 ps, 0 ps
     - +2.65 ps, 0 ps
   * - Worst setup slack from ``scan_en``
     - +17.2 ps
     - not timed
   * - ``scan_en`` to the latest SE pin
     - 248 ps, 8 stages, 7 of them SLVT
     - 1,157 ps, 14 stages, no SLVT
   * - Worst hold
     - -4.33 ps
     - -4.01 ps
   * - SLVT cells
     - 5.6%
     - 3.5%
   * - Utilization
     - 62.2%
     - 61.7%
   * - Congestion estimate
     - 220 gcell edges, 224 tracks over
     - 109 gcell edges, 109 tracks over
   * - ``scan_en`` arcs of the slow view, setup and hold
     - 300 ps, -89 ps
     - 1,230 ps, -157 ps

The first set of views written after the change had no setup arc on ``scan_en`` at all, because the views took the exception from the placed database's SDC. The views are now written against the partition SDC itself, without its driving cell. ``scan_en`` then has a setup arc of 1,230, 814 and 586 ps at the slow, typical and fast corners, and a hold arc of -157, -107 and -74 ps. The larger setup arc is the 14-stage chain that the placer now builds for ``scan_en`` from slew and fanout limits alone. It fits a 5 ns shift cycle, but nothing times the ``scan_en`` change between shift and capture any longer: not the layout SDC, and not the sign-off modes. The top's record gives the sum from the top port.

Equivalence and early sign-off
==============================

The equivalence target now checks the last netlist of the CI flow, the placed and stitched partition written from the placed database (``build/crosstrack_reader/placed.v``), with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. The equivalence checker dropped the 1,449 taps by itself and proved the netlist equal to the RTL in 7 s. A copy with one AND2 turned into an OR2 was reported not equivalent, so the target fails on a bad netlist.

The early sign-off run on ``build/crosstrack_reader/placed.def`` passed lock, placement (taps, 19,098 of 19,098 cells on a row), exceptions, constrained and sdc (20,948 timed endpoints) in 61 s. ``ci-place-reader`` found no unconstrained endpoint, no constraint that matches nothing, no illegal macro and no unconnected supply.

Not checked
===========

- Hold is judged with ideal clocks, and the clock tree, hold repair and routing were not run.
- Shift-mode timing was not run on the placed partition.
- The ``scan_en`` change between shift and capture is timed nowhere.
- Congestion is a global route of the placed cells, not a routed result.
- The design description still names ``constraints/crosstrack_reader.sdc`` as the flow's SDC, which the early sign-off run notes.
