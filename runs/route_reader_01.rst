=============================================
Partition to GDS: clock tree, routing, views
=============================================

Run ``make synth`` (4 threads), then ``make route-reader`` and ``make views-reader`` on 8 threads, 2026-12-21. The netlist of the carry-save RTL (17,518 cells, 4,895 registers, synthesis aiming at 90% of the period) was taken from floorplan through placement, clock tree, timing repair, global and detailed routing, filler cells, the final report and GDS. The LEF and the slow, typical and fast Liberty views were then written from the routed database, one corner to a session. Timing in the flow is at the slow corner with extracted parasitics, 5% OCV and 30 ps of setup uncertainty. Paths through the two SRAMs rest on their typical-only Liberty with a 10% derate, so their figures are estimates.

The figures below are of the last pass, with the RTL as of commit c956fcf and an outline that counts each flop at the size of its scan flop (72.144 um wide, 66.528 um before). The causes and fixes further down were found on the earlier outline.

Results
=======

.. image:: img/crosstrack_reader_routed.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 72.144 by 114.048 um
   * - Utilization in the flow (cells, taps and SRAMs over the core)
     - 65%
   * - Setup WNS and TNS, flow
     - +31.35 ps, 0 ps
   * - Worst hold, flow
     - +8.92 ps
   * - Clock tree
     - 199 buffers, 188 to 193 ps from ``clk`` by the tree builder's estimate
   * - Hold buffers
     - 1,332 after the tree, 377 at global route
   * - Global route
     - 13 gcell edges over the adjusted capacity by one track each, all with free tracks
   * - Router markers
     - 0
   * - Run time
     - 1 min 43 s from the netlist to GDS (placement 17 s, tree and repair 11 s, global route 9 s, detailed route 33 s), 25 s for the views

Lines from the final report::

   tns max 0.00
   worst slack max 31.35
   clk period_min = 877.65 fmax = 1139.41
   190.21 source latency solver.busy$_DFFE_PP_/CLK ^
   hold violation count 0

The partition's tree starts at its clock pin in the middle of the north edge. The tree builder works with clock wires estimated on M5, a BUFx24 root, BUFx4 to BUFx16f buffers and a skew bound of 20 ps. The SRAM clock pins are taken off the clock net before the tree is built, and afterwards each SRAM gets a buffer of its own, driven from the same net as the leaf buffer of its nearest ungated register. The constraints are then read again against the built tree, and setup and hold are repaired at both corners with a hold margin of 10 ps.

The slow view gives a clock tree path of 182 ps late and 149 ps early at the smallest input slew. The top balances its own registers against the late figure.

Causes and fixes
================

The first pass of the day routed with two router markers and failed three sign-off checks. The table compares it with the pass after the fixes, both on the 66.528 um outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - After the fixes
   * - Clock slew at TT, worst register
     - 74.8 ps, 49 of 4,895 pins over 60 ps
     - 28.8 ps, none over
   * - Static drop on VSS
     - 0.541% (limit 0.5%)
     - 0.265%
   * - Router markers (M4 spacing)
     - 2
     - 0
   * - Global route
     - 68 gcell edges over the adjusted capacity, 4 short of free tracks
     - 8 over, none short
   * - Setup and hold at sign-off
     - +17.3 ps, +8.1 ps
     - +30.4 ps, +8.5 ps

- Clock slew. The SRAM clock pins were first hung straight on the leaf net of the nearest register. Each of them loads 25 fF, as much as 50 flop clock pins, so the sample buffer's two pins slowed the 49 registers of that leaf. Each SRAM now has a buffer of its own beside that leaf buffer.
- IR drop. The rows beside the sample buffer end 2 um short of it, and the VSS strap of the pair nearest to them fell inside the SRAM's halo, where it has no via to the rails. Those rows were fed over 2.9 um of M1 and M2 rail from one side. The M5 straps now start at an offset of 0.744 um instead of 1.488 um, so both straps of that pair fall on the rows. A try with straps at half the pitch cut the tracks beside the coefficient bank, and global route failed there (530 nets across an edge of 469 tracks).
- Router markers. The sample buffer's LEF starts its M4 supply rails 24 nm beside two of its pins (``rdata_out[18]`` and ``rdata_out[53]``), closer than the end-of-line spacing, so every wire into those pins broke the rule. A mending pass after routing did not clear them. Layout and sign-off now read a run-time copy of the LEF, made by the make include, whose rails start at 0.1 um, where its M4 obstruction starts.
- Congestion. With the new LEF and straps, global route failed beside the coefficient bank (23 tracks over on 23 gcell edges at about (55, 26) um), and a placement density of 0.64 in place of 0.68 did not cure it. The strips beside the SRAMs carry every lane that enters below their top edge, and the stock adjustment kept a quarter of their tracks back. The partition now adjusts M2 to M5 by 0.15 before global route, and the detailed router closed without markers.

Sign-off
========

The whole sign-off of this layout is recorded in `Partition sign-off <signoff_reader_01.rst>`__.

Not checked
===========

- Flat timing across both levels, and the insertion delay from the top's ``clk`` port, are left to the project's own scripts.
- The congestion beside the coefficient bank stays the tightest place (111% of what detailed routing can fill over one gcell at about (52, 43) um).
- The partition inserts about 1,700 hold buffers, most of them behind input ports whose minimum delay is 0 ps against the mean clock arrival.
