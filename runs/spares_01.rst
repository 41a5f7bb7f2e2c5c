=============================
Spare cells of release 1.2
=============================

Runs of ``make route-reader route-top`` with the spare stage (``flow/scripts/place_spares.tcl``) in the release-1.2 builds of both levels, 2026-12-22, in a build folder that held releases 1.0 and 1.1. The stamps of releases 1.0 and 1.1 did not change, so none of their stages ran again, and ``make release-1.1`` only copied the ECO's final files into their new folder. The top's DEFs of both releases kept their checksums, 42ae273b for release 1.0 and 62f2d78a for release 1.1 (MD5).

Groups
======

The stage writes ``spares.txt`` beside the scan chain report. The final layouts hold:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid groups
     - Anchored groups
     - Cells
     - Spare flops and their clock
   * - partition
     - 11 of 12 windows of 23 by 30 um, the window over the coefficient bank having no free point
     - ``registers``, ``sequencer``, ``solver``, ``streamer``
     - 195
     - 15 on ``clk``
   * - top
     - 28 windows of 15 by 15 um in the top column, none in the channels or over the partitions
     - ``registers`` twice, ``slave``, ``decisions``, ``launch``, ``skew_minus``, ``skew_plus``
     - 455
     - 34 on ``clk``, 1 on ``axi_clk`` (``slave1``)

The chains after stitching, from the stitch reports::

   partition  chain 0 1227, chain 1 1228, chain 2 1227, chain 3 1228
   top        chain 16 1251, chain 17 1251, chain 18 1251, chain 19 95

Release 1.1 had 1,223 and 1,224 in the partition and 1,239, 1,240, 1,240 and 94 at the top. Each chain took its share of the spare flops, and chain 19 took the AXI slave's spare flop alone.

Faults met on the way
=====================

The first top layout used windows of 20 by 25 um and 18 groups. The spare reach measure failed on the flop, one register of the register block being 15.34 um from the nearest spare flop against R = 15.28 um. The top's windows were made 15 by 15 um, the reach itself, which the top's 23% utilization affords. In the partition the same pitch would cost about 30 groups and take its starting utilization to 52.6%, so the partition keeps its coarser grid (Specification, Spare cells).

A group's clock was first taken from the nearest flop, and the group at the AXI slave came out on ``clk``, since the register block's flops crowd the slave's. Chain 19 then stayed at 94 flops. An anchored group now takes the clock of most of its unit's flops, and a grid group that of most of the 16 flops nearest to it. The slave's group is on ``axi_clk``, and chain 19 has 95 flops, all on ``axi_clk`` by the floorplan check.

The anchor on ``rebuild`` was replaced by one on ``decisions``, which applies the commit and the top hold.

Setup at the top
================

The first sign-off of the release-1.2 top passed every check but the record. Its setup slack was +18.6 ps against release 1.1's +95.8 ps, on the Gram adders::

   Startpoint: gram.rows[2][0]$_DFF_P_
   Endpoint: gram.term_sum[2][15]$_DFF_P_
                                           0.0186   slack (MET)
   SIGNOFF FAIL crosstrack_top (not signed off): 30 passed; failed: record

The flow's own reports placed the loss at global routing.

.. list-table::
   :header-rows: 1

   * - Build
     - After placement (ideal clocks)
     - After the tree and its repair
     - After global routing and its repair
     - Final
   * - Release 1.0 top
     - +97.6 ps
     - +81.3 ps
     - +84.7 ps
     - +88.7 ps
   * - Release 1.2 top with spares
     - +101.5 ps
     - +90.2 ps
     - +9.9 ps
     - +13.0 ps
   * - Release 1.2 top without spares (trial variant)
     - not read
     - +95.1 ps
     - +13.2 ps
     - not routed

The trial without spares lost the same slack, so the spares are not its cause. The release-1.2 top is the first layout of the release-1.1 synthesis, whose Gram adders are mapped slightly differently (1,491 full adders against 1,486), and the layout of release 1.0 had 85 ps at global routing only by its own placement. Repair after global routing stops once no path fails, so it left the adders at +9.9 ps. The release-1.2 top's configuration therefore sets ``SETUP_SLACK_MARGIN = 90`` for the repairs after the tree and after global routing. A trial to global routing gave +107.1 ps, and the routed top +110.9 ps in the flow's final report. The partition's setup slack rose from +26.2 to +39.2 ps without any margin, and its configuration is unchanged.

Checks seen to fail
===================

Each of the new checks was run once on a bad input.

Spare reach, on a copy of the routed partition with the register block's anchored group and its two grid neighbours removed (``scripts/remove_spare_group.tcl``, ``SPARE_GROUPS='^(registers1|c2r0|c2r1)$'``)::

   remove spares: group c2r0, 13 cells
   remove spares: group c2r1, 13 cells
   remove spares: group registers1, 13 cells
   spare reach of crosstrack_reader: FAIL, R is 15.28 um, a register of the register block is farther than R from inv 67.39 um, buf 67.34 um, nand2 66.83 um, nor2 66.34 um, aoi21 66.28 um, oai21 67.42 um, aoi22 66.93 um, flop 66.64 um, and a register of the register block has none within R of inv, buf, nand2, nor2, aoi21, oai21, aoi22, flop

The same measure on release 1.1's partition fails with ``no spare of kind inv``.

Starting utilization, with the spare database a copy of the placed partition in which every spare was made twice by a throwaway script (each ``spare_*`` instance copied in place under the prefix ``spare_extra_``)::

   crosstrack_reader 2_floorplan.odb: 17513 cells, 3100.7 um2
   crosstrack_reader spares from reader_double_spares.odb: 390 cells, 41.6 um2
   crosstrack_reader 2_floorplan.odb with spares: 3142.3 um2 over 5971.1 um2, utilization 52.62%
   utilization of crosstrack_reader: FAIL, 52.62% against a target of 52%, outside 51.0% to under 52.5%

It also fails when the spare database holds no spares, or when the floorplan database already holds them.

Floorplan check, on a copy of the placed partition's DEF with the SI pin of ``spare_registers1_flop_0`` taken off its net, which cuts chain 0 there::

   FAIL scan flop spare_registers1_flop_0 is on no chain
   FAIL chains differ in length by more than 10%: 485 1228 1227 1228
   floorplan check of crosstrack_reader: 744 faults

The check lists every flop behind the cut, 744 lines in all.

Figures
=======

``make measure-utilization`` on the release-1.2 partition::

   crosstrack_reader 2_floorplan.odb: 17513 cells, 3100.7 um2
   crosstrack_reader spares from 3_place.odb: 195 cells, 20.8 um2
   crosstrack_reader 2_floorplan.odb with spares: 3121.5 um2 over 5971.1 um2, utilization 52.28%
   utilization of crosstrack_reader: pass, 52.28% against a target of 52%, within 51.0% to under 52.5%

The spare reach figures of the routed layouts are in `Release 1.2 <release_1_2.rst>`__.

Not run here: a functional change through the spares. The procedures that would take spares in a change file are not written yet (`Engineering changes <../doc/eco.rst>`__).
