=====================================
Metal-only change for release 1.3
=====================================

Release 1.3 refuses a SKEW write above D_MAX = 8,163 with SLVERR (commit 51ea872). The change was made on the routed release-1.2 top by the stage that `Engineering changes <../doc/eco.rst>`__ (Metal-only changes) describes, with the change file ``eco/metal/01_skew_range.tcl``, at commits 7380e08 to dd419ea. The start was the release-1.2 top built from its own RTL, DEF MD5 f329eeea, the same as the release run's.

Runs of the stage
=================

.. list-table::
   :header-rows: 1

   * - Run
     - What happened
     - Cause and fix
   * - 1
     - routed with 31 nets anew and 2 branched, and the routing session's check printed an empty count
     - the data bit 10 came from its QN net, which has wire on M4, where a buffer on QN is wired on M2 alone: the carrier ranking sorted by distance last, so the wiring key was lost; the two keys were swapped. ``detailed_route -check_only`` returns no count, so the check now reads its report
   * - 2
     - the session's check found 4 violations, all between a branch and the held wire of its own net at their shared pin (a short and a small area on M1 and M2)
     - these are one net once spliced, so the check counts them apart; every other violation still stops the stage
   * - 3
     - 32 nets routed anew and 1 branched, 0 violations; the final report's copy of the SDC was missing
     - the stage writes ``6_final.sdc`` from the start SDC, which the flow's copy rule looks for under another name
   * - 4
     - the release-1.3 top, DEF MD5 1750d5f4; rebuilt from the stage's stamp, the same DEF
     -

The change took 15 spares, 8 of the 12 combinational spares of ``registers2`` (one of the two groups at the register block), 6 of ``c24r4`` and 1 of ``slave1``. ``registers1`` is untouched. ``take_spare`` passed over no spare for the reach of the register block, since each taken spare left one of its kind within R of every register-block flop::

   metal eco: skew_range_above = nor2 by spare_c24r4_aoi21_0 (aoi21) at (368.604, 68.175), 0.94 um from its mark
   metal eco: skew_range_refused = oai21 by spare_registers2_oai21_0 (oai21) at (356.832, 71.145), 6.82 um from its mark
   metal eco: _30528_/A1 moves from _19053_ to skew_range_refused
   metal eco: _19592_/A1 moves from _06638_ to skew_range_shadow_write
   metal eco: patch at placement parasitics, worst setup 226.3 ps, worst hold 63.1 ps
   metal eco: route plan of 32 nets routed anew and 1 branched, in 6_0_route_plan.txt
   metal route: branch of _00179_ from _19637_/A, 11.61 um from its new pins
   metal route: 29445 nets held, 4991 of them with wire in the window
   metal route: 0 violations after routing, and 2 where a branch meets its own net
   metal eco: 0 wiring faults and 0 violations in the patched layout

The 32 nets routed anew are the 15 new nets, the three spare groups' tie nets, the two old terms that lost the pins of the hold mux and the enable gate, and 12 nets that the patch taps and that were wired on M3 and below: ten data bits, the decoded SKEW offset and the write flag. Bit 12 of the data has no net on M3 and below, so its QN keeps its wire and the branch joins it at the inverter on it. All routing of the session lies on M2 and M3 and within its window. The whole stage, with the final report and the GDS merge, runs in under a minute.

Timing of the patch
===================

At placement parasitics the worst path through the patch is the data bit 4 to the shadow clock gate's enable, with +226.3 ps of setup slack, and the worst hold is +63.1 ps. With the extracted parasitics of the final layout at the slow corner, the enable's path has +272.1 ps and the SLVERR register's hold is +167.6 ps. No spare needed a buffer.

Sign-off and masks
==================

``make signoff`` on commit dd419ea gave SIGNOFF PASS at both levels, the top with 31 checks, equiv against the 1.3 synthesis among them. The top's frozen table, against the release-1.2 DEF:

.. list-table::
   :header-rows: 1

   * - Item or figure
     - Result
   * - ports, pins, pin_order, outline, base_layers, clock_tree
     - 0 changes
   * - V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad
     - 0 changes
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0
   * - nets_rerouted
     - 33

``make mask-list`` ran the same check with every routing and cut layer held, in ``build/signoff-masks``. Its table is the mask list of release 1.3:

.. list-table::
   :header-rows: 1

   * - Layers
     - Nets changed
   * - V0
     - 0
   * - M1, V1
     - 32
   * - M2
     - 33
   * - V2, M3
     - 31
   * - V3 to Pad
     - 0

M1 changes by the bottom enclosures of the new VIA12s on the spares' and the tapped cells' pins, not by wires.

Against release 1.2 the top's setup slack is +113.5 ps (+113.1) and its hold slack +11.2 ps (+11.3). Power (131.08 mW) and the VSS drop (1.95%) are unchanged at their printed precision.

Spare reach
===========

``make measure-spares`` counts the used spares as logic. On the patched database before routing and on the final one it gives the same figures, line for line. Every register-block flop still has a free spare of each kind within R = 15.28 um. The release-1.2 column is the same measure on the release-1.2 top:

.. list-table::
   :header-rows: 1

   * - Kind
     - Register block worst, 1.2 (um)
     - Worst, 1.3 (um)
     - Fewest within R, 1.2
     - Fewest within R, 1.3
   * - inv
     - 12.20
     - 13.82
     - 4
     - 3
   * - buf
     - 11.45
     - 11.45
     - 2
     - 2
   * - nand2
     - 12.34
     - 15.15
     - 6
     - 1
   * - nor2
     - 12.50
     - 15.15
     - 4
     - 1
   * - aoi21
     - 12.66
     - 14.26
     - 2
     - 1
   * - oai21
     - 13.10
     - 14.45
     - 2
     - 1
   * - aoi22
     - 12.29
     - 12.29
     - 2
     - 2
   * - flop
     - 11.61
     - 11.61
     - 2
     - 2

The NAND2, NOR2, AOI21 and OAI21 spares left near the register block are down to one in reach of its farthest flops, so a next change of the register block of this size would miss the reach there.

Checks seen to fail
===================

Each new check was run once on a bad input, in a scratch variant of the layout folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Patch timing at placement parasitics
     - the start SDC with a 500 ps clock
     - ``worst setup -182.7 ps``, stage stopped
   * - Routing session, wire within the window
     - a window 4 um smaller than the pins of the change
     - ``0 violations and 33 faults in the new wire``, every planned net leaving the window, stage stopped
   * - Wiring and rule check of the spliced layout
     - a route plan without the branch of bit 12
     - ``1 wiring faults and 1 violations``, stage stopped
   * - Spare reach with used spares as logic
     - the final database with every spare of five groups at the register block marked used
     - FAIL, register-block flops 19.09 to 19.95 um from each kind

Not checked: the order in which ``take_spare`` tries stand-ins was not compared with other orders, and no second change was made on top of release 1.3.
