====================================
Top to GDS: clock spine and routing
====================================

Run ``make route-top`` on 8 threads, 2026-12-21, after the partition's record of the same day (`Partition to GDS: clock tree, routing, views <route_reader_01.rst>`__). The top's netlist (15,323 cells, 3,813 registers, RTL as of commit c956fcf) was placed with the four partitions as macros, described by the LEF and the three Liberty views written from the routed partition, and taken through the clock tree, timing repair, routing on M2 to M7, filler cells, the final report and GDS, with the partition's GDS merged in. Timing in the flow is at the slow corner with extracted parasitics, 5% OCV and 30 ps of setup uncertainty. Paths into and out of the partitions rest on their views, and paths through the skew buffers on their typical-only Liberty, so those figures are estimates.

Results
=======

.. image:: img/crosstrack_top_routed.png
   :width: 700

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 390.960 by 120.000 um, partitions at x = 2.976, 87.120, 171.264 and 255.408 um, top column 48 um wide
   * - Setup WNS and TNS, flow
     - +84.14 ps, 0 ps
   * - Worst hold, flow
     - +12.55 ps
   * - Clock tree of the top column
     - 85 buffers, 216 to 227 ps from ``clk`` by the tree builder's estimate
   * - Spine to the partitions
     - 3 buffers, partition clock pins at 109.6 ps (slow corner, late)
   * - Balance, slow corner, late
     - partition registers about 295.3 ps (pin and view), top column registers 302.1 ps behind 2 delay buffers
   * - Hold buffers
     - 861 after the tree, 377 at global route
   * - Buffers at global route
     - 5,388 on 5,329 nets, mostly hops between partitions whose edges were too slow for the partitions' input limits
   * - Global route
     - 1 gcell edge over the adjusted capacity, 76% in the tightest place
   * - Router markers
     - 0
   * - Static drop in the flow's report (fed at every strap end)
     - 1.02% on VDD
   * - Run time
     - 1 min 19 s from the netlist to the merged GDS

Lines from the final report::

   tns max 0.00
   worst slack max 84.14
   clk period_min = 824.86 fmax = 1212.33
   axi_clk period_min = 1304.23 fmax = 766.74
   hold violation count 0

Clock spine
===========

``clk`` enters at the middle of the north edge. The partitions' clock pins are taken off the clock net before the tree is built, so the tree builder covers the top column alone: its registers, its three clock gates and the divider's gate, whose branch it balances against the rest. After the tree, a spine of the project's own runs along the north margin at y = 118.53 um. Its middle repeater (BUFx16f) stands in the channel between readers 1 and 2 at x = 165.24 um, and it drives one repeater (BUFx12f) in each of the channels between readers 0 and 1 (x = 81.11 um) and between readers 2 and 3 (x = 249.59 um). Each of these drives the clock pins of its two neighbours, so every partition pin lies two stages and the same length of wire from the port.

The partitions' registers lie behind their pins by the view's clock tree path (182 ps, slow corner, late). The column's tree came out shorter, so buffers are put ahead of its root one at a time until the column's registers are no earlier than the partitions' registers less 6 ps. Two BUFx4 were needed. The skew buffers' clock pins get a buffer of their own beside the leaf of their nearest register, as in the partition.

The flow's report_clock_skew counts the partitions' clock pins as registers and so shows about 200 ps of setup skew against ``u_reader3/clk``. That figure is not the skew between registers.

Causes and fixes
================

The first tree of the day stopped while the constraints were read again after it. The top SDC found the divider's clock gate by its cell name, ICGx1_ASAP7_75t_R, and the tree builder had resized that gate. The SDC now matches any ICG cell under ``divider``, with the reason written above it. The constraints are shared with sign-off, which reads the same routed gate.

The first whole sign-off of the top (see `Top sign-off <signoff_top_01.rst>`__) failed its drop and DRC checks on the power grid:

- The M5 to M8 via stacks, over the partitions and in the top column, had V6 cuts 34 nm apart where the deck asks for 45, and M6 pads as tall as the 1.6 um M8 strap where M6 allows 640 nm across its direction. ``add_pdn_connect`` now gets a cut pitch of 0.08 um and at most 8 rows, which leaves 48 nm between cuts and M6 pads of 614 nm.
- With M8 and M9 straps every 10.8 um, a 16 um bump pad crossed one or two straps of its rail, and the drop at the partitions' pins reached 3.6% on VSS. The strap pairs now repeat every 5.4 um. That brought the drop to 2.1%. The rest sat between the partitions' M5 pins and the mesh, since the top's own cells in the channels dropped under 1.5 mV while the partitions' pins dropped 13 to 15 mV. Eight rows of cuts in each stack instead of four brought the partitions' pins from 14.9 to 12.5 mV on VSS. The sign-off's own drop script, run again by hand on the regridded database, gave 1.69% on VDD and 1.79% on VSS, and the final whole run gave the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - 5.4 um mesh, 4-row stacks
     - 5.4 um mesh, 8-row stacks
   * - Static drop VDD, VSS (limit 2.0%)
     - 2.70%, 3.63%
     - 1.93%, 2.13%
     - 1.69%, 1.79%
   * - DRC markers in rules that stock blocks do not break
     - 39,647 V6.S.1-2-3, 597 M6.W.2, 32 M6.W.3
     - 0
     - 0
   * - Setup WNS, flow
     - +75.90 ps (368.064 um die)
     - +90.73 ps
     - +84.14 ps

The die also grew from 368.064 um to 390.960 um in this pass, because the partition's outline now counts each flop at the size of its scan flop. The bump rows were redrawn for it: 15 pads a row, 25 um apart from at least 17 um inside the die's ends, so 24 pads on VDD and 21 on VSS.

Sign-off
========

The whole sign-off of this layout is recorded in `Top sign-off <signoff_top_01.rst>`__.

Not checked
===========

- Flat timing across both levels was not run here. The insertion delay through both levels, measured by the project's own script, is in the sign-off record (300.4 ps at most on ``clk``, 284.6 ps on ``axi_clk``).
- The 5,388 buffers at global route were not broken down by net; their count should fall once the partitions' output drivers and input limits are looked at.
- The flow's drop figure feeds every strap end and is not the bump-fed figure of sign-off.
- The integration notes still give the pads for a die 359 um wide (21 a rail); the die is now 391 um wide.
