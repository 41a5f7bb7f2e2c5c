===================================
Top placement and the scan_en paths
===================================

Run ``make place-top``, 2026-12-21, on 8 threads, followed by ``timing-top``, ``check-floorplan-top`` and ``picture-top``. The synthesized top (14,856 cells, 3,535 registers) was placed through detailed placement with the four partitions as macros, each described by the LEF and the slow, typical and fast Liberty views written from the placed partition (see the partition's record of the same day). Timing is at the slow corner with ideal clocks, placement parasitics, 5% OCV and 30 ps of setup uncertainty. Paths into and out of the partitions rest on views of a placed, not routed, partition, and paths through the skew buffers on their typical-only Liberty, so those figures are estimates.

Results
=======

.. image:: img/crosstrack_top_placed.png
   :width: 700

The picture shows the placement density in 3 um tiles over the four partitions and the two skew buffers near the north edge of the top column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 359.424 by 120.000 um
   * - Standard cells
     - 19,152, with 5,461 taps, 2 SRAMs and 4 partitions
   * - Scan chains
     - 16 to 18 of 1,147 flops each, 19 of the 94 flops on ``axi_clk``
   * - Utilization (cells over the core less macros and halos)
     - 25.6% of 11,168 um2, channels and margins included
   * - SLVT cells
     - 2.7%
   * - Setup WNS and TNS
     - -71.09 ps, -573.70 ps (17 endpoints)
   * - Worst hold (ideal clocks)
     - +7.53 ps
   * - Congestion estimate
     - 9 gcell edges over the adjusted capacity by one track each, all with free tracks
   * - Run time
     - 33 s placement, 13 s floorplan check

Lines from the placed timing report and the floorplan check::

   worst slack max -71.09
   tns max -573.70
   worst slack min 7.53
   rebuild.stream[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  855.41  926.49  -71.09 (VIOLATED)
   gram.term_sum[2][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  841.47  875.91  -34.43 (VIOLATED)
   scan_out[2] (output)                  515.00  546.08  -31.08 (VIOLATED)
   chain 19: 94 flops, 94 on axi_clk
   floorplan check of crosstrack_top: pass

The five worst setup paths share one startpoint:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Logic
   * - -71.09
     - ``rebuild.redundant[1][2][12]``
     - ``rebuild.stream[43]``
     - main-track FIR sum and saturation, 23 stages (10 full adders in a ripple carry, 15 cells RVT)
   * - -70.81
     - ``rebuild.redundant[1][2][12]``
     - ``rebuild.stream[46]``
     - the same sum
   * - -70.76
     - ``rebuild.redundant[1][2][12]``
     - ``rebuild.stream[42]``
     - the same sum
   * - -70.07
     - ``rebuild.redundant[1][2][12]``
     - ``rebuild.stream[44]``
     - the same sum
   * - -70.00
     - ``rebuild.redundant[1][2][12]``
     - ``rebuild.stream[45]``
     - the same sum

The other failing endpoints are Gram accumulator sums (``gram.term_sum[2][14]`` at -34.43 ps) and ``scan_out[1]`` and ``scan_out[2]`` (-21.38 and -31.08 ps), whose chains end in reader 0 at the west end and cross the die to the east edge at the core period. In the run before the change (below) the same FIR sum met with +126 ps, with LVT full adders, where this placement left them RVT. Both are the placer's own sizing on the same netlist, and setup repair comes only after the clock tree, so the FIR figure is expected to move.

scan_en
=======

The layout SDC leaves ``scan_en`` free, so that the shift paths stay timed and get hold repair, while the sign-off modes hold it by case analysis. Left free, the top's ``scan_en`` was timed for setup at the core period into each partition's ``scan_en`` pin, whose view asked about 300 ps of setup for the partition's own tree. Placed earlier the same day against the previous partition views, those four pins were the worst four endpoints of the top (-108.25, -90.21, -65.06 and -8.79 ps).

The flow now reads ``constraints/crosstrack_top_layout.sdc``, which sources the top SDC and adds a setup-only false path from ``scan_en``, with its reason written above it, as the partition's layout SDC does. The partition views are written against the partition SDC without that exception, so they keep a setup arc on ``scan_en``. Both runs below place the same top netlist on the same day, each with the views of its own partition run.

.. list-table::
   :header-rows: 1

   * - Figure
     - scan_en timed for setup
     - Setup false path
   * - Setup WNS
     - -95.50 ps
     - -71.09 ps
   * - Setup TNS
     - -818.93 ps
     - -573.70 ps
   * - Failing endpoints
     - 37
     - 17
   * - From ``scan_en``: failing, TNS
     - 2, -96.20 ps (worst -52.95 ps at ``u_reader0``)
     - not timed
   * - From ``scan_in``: failing, TNS
     - 2, -104.27 ps (worst -95.50 ps at ``u_reader0``)
     - 0 (worst +41.17 ps)
   * - To ``scan_out``: failing, TNS
     - 2, -57.09 ps
     - 2, -52.46 ps
   * - TNS of all other endpoints
     - -561.37 ps
     - -521.24 ps
   * - Worst hold
     - +8.13 ps
     - +7.53 ps
   * - Congestion estimate
     - 6 gcell edges over
     - 9 gcell edges over

Nothing times the ``scan_en`` change between shift and capture any longer. With the exception taken off in a scratch session, ``scan_en`` reaches ``u_reader0`` 1,040 ps after the port at the slow corner, through 16 buffers in a chain, and the partition's view adds 1,230 ps of setup. The last SE pin of reader 0 so settles about 2.3 ns after the port, against the 3 ns that a 5 ns shift cycle leaves after the tester's 40%. That margin of about 0.7 ns is measured before the clock tree and routing.

Early sign-off
==============

The early sign-off run on ``build/crosstrack_top/synth.v`` passed lock, exceptions, constrained and sdc in 35 s, with placement not applicable. On ``build/crosstrack_top/placed.def`` it also passed placement (taps, 19,152 of 19,152 cells on a row), with 19,218 timed endpoints, in 57 s.

Not checked
===========

- 17 endpoints miss setup at placement. Setup repair after the clock tree, the tree itself, hold repair and routing were not run.
- ``scan_out[1]`` and ``scan_out[2]`` carry the 364 ps port budget of ``func`` across the die, and will need a station or a different budget.
- The ``scan_en`` change between shift and capture is timed nowhere.
- Timing across the partition boundaries rests on views of the placed partition, and flat timing was not run.
- Shift-mode timing was not run.
- The design description still names ``constraints/crosstrack_top.sdc`` as the flow's SDC, which the early sign-off run notes.
