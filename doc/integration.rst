=================
Integration notes
=================

``crosstrack_top`` is placed as one hard block of 376.704 by 125.184 um beside the read channel, which faces its west edge. The detector and the formatter face the north edge, and servo and the AXI4-Lite interconnect the east edge. The block takes one core clock and two resets, and it makes its own AXI clock. Port sides are given in the specification (Floorplan). Figures below come from the layouts of release 1.2, signed off and measured by the project's scripts in `Release 1.2 <../runs/release_1_2.rst>`__. Release 1.5's figures, in its own section, come from its release run (`Release 1.5 <../runs/release_1_5.rst>`__), and so do release 1.8's (`Release 1.8 <../runs/release_1_8.rst>`__). Releases 1.0 and 1.1 are described in `Release 1.0 <../runs/release_1_0.rst>`__ and `Release 1.1 <../runs/release_1_1.rst>`__.

Views
=====

``make handoff`` writes every view of both levels into ``build/handoff`` from a clean checkout. The partition's views are needed only to read the top's netlist and GDS below the top level.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Made by, and what it rests on
   * - GDS
     - ``crosstrack_top.gds``, ``crosstrack_reader.gds``
     - Routing and GDS merge of each level. The top's GDS holds the four partitions merged. Both passed the kit's DRC deck and LVS in sign-off.
   * - LEF
     - ``crosstrack_top.lef``, ``crosstrack_reader.lef``
     - Abstract of each routed level, with its pins and supply straps and every routing layer it uses marked as blocked.
   * - Liberty
     - ``crosstrack_top_slow.lib``, ``_typical.lib``, ``_fast.lib``, and the same for ``crosstrack_reader``
     - Timing model of each routed level with its extracted parasitics, written in a session of its own for each corner, from the level's SDC without the driving cell on the ports. Every arc through an SRAM rests on the SRAMs' typical-only Liberty and is an estimate.
   * - Netlist
     - ``crosstrack_top.v``, ``crosstrack_reader.v``
     - Verilog of each level after routing, with the scan chains stitched. The top instantiates ``crosstrack_reader`` four times.
   * - SPEF
     - ``crosstrack_top_slow.spef``, ``_typical.spef``, ``_fast.spef``, and the same for ``crosstrack_reader``
     - Extraction of each routed level. The platform's extraction rules have a single RC corner, so the three files of a level are the same extraction under each corner's name. Flat timing reads the partition's file once for each instance.
   * - SDC
     - ``crosstrack_top_func.sdc``, ``crosstrack_top_shift.sdc``, and the same for ``crosstrack_reader``
     - Each mode's constraints as read on the routed level at the slow corner, so that every port delay names the register clock pin nearest the tree's mean arrival. They need no other file.

Release 1.8
===========

Release 1.8 replaces the top of each part under the same level and cell names: release 1.5's at 1.1 GHz, release 1.7's in the 1.25 GHz grade and release 1.6's in the compact derivative. The partitions are those releases' own. The top keeps the adjacent change queue's oldest change for exactly 2,048 cycles, also while a read lane takes a new set delay, so a change that fits the queue is no longer refused at the end of that time (Specification, Skew buffers). Firmware and the formatter see no other change. The function otherwise, the register map, the cycle counts at every port, the ports, the pins, their order and the outline of each level are those of the release replaced, by sign-off's frozen tables. ``make handoff`` writes the three parts' views into ``build/handoff``, ``build/handoff_1250`` and ``build/handoff_compact``, under the names listed under Views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Views
     - Against the release replaced
   * - GDS, LEF, Liberty, netlist and SPEF of the partition
     - Unchanged, the same layout.
   * - SDC of the partition in the shift mode
     - Changed. ``scan_en`` is free, with 60% of the shift period outside (Scan).
   * - LEF of the top
     - The same outline, pins and pin order by the frozen table, and the same grid. Not compared byte for byte.
   * - Liberty of the top at each corner
     - Changed. Timing and area of the new layout.
   * - SDC of the top
     - The functional mode's port delays in ps are unchanged. In the shift mode ``scan_en`` is free, with 2 ns outside (Scan).
   * - Netlist, GDS and SPEF of the top
     - Changed. The mended netlist placed, clocked and routed again with the settings of the release replaced. The compact top's column is aimed 10 ps earlier.

The SoC balances its boundary to the clock arrival at the block's port registers. ``make measure-clock`` measures the mean arrival at SS of each port group's registers on the extracted final layouts of release 1.8 and of the release replaced, in each part, and every group lies within the 10 ps bound.

.. list-table::
   :header-rows: 1

   * - Part
     - Moved, every port group
     - Closest to the bound
     - Insertion delay, ``clk`` and ``axi_clk``
   * - 1.1 GHz, against release 1.5
     - -1.8 to +5.5 ps
     - ``servo``, +5.5 ps
     - 290.8 and 281.5 ps
   * - 1.25 GHz, against release 1.7
     - -4.2 to +9.3 ps
     - ``u_reader2`` and ``u_reader3``, +9.2 to +9.3 ps
     - 329.8 and 306.9 ps
   * - Compact, against release 1.6
     - -1.7 to +8.4 ps
     - ``axi``, +8.4 ps
     - 291.1 and 285.3 ps

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1 GHz, release 1.5 and 1.8
     - 1.25 GHz, release 1.7 and 1.8
     - Compact, release 1.6 and 1.8
   * - Power in all at the sign-off workload
     - 113.67 and 113.68 mW
     - 128.05 and 128.35 mW
     - 112.52 and 112.34 mW
   * - Top's static drop, VDD and VSS
     - 1.545% and 1.711%; 1.545% and 1.711%
     - 1.233% and 1.381%; 1.277% and 1.381%
     - 1.607% and 1.705%; 1.606% and 1.705%
   * - Top's setup at SS and hold at FF
     - +121.2 and +13.1 ps; +119.8 and +12.3 ps
     - +36.8 and +8.2 ps; +44.2 and +13.1 ps
     - +112.5 and +10.8 ps; +112.5 and +10.0 ps

The partitions' figures are those of their own releases. Power and drop rest on the SRAMs' assumed power and their typical-only Liberty, and are estimates.

Every scan chain keeps the length that it has in the release replaced, and the partitions' chains are unchanged. The top's chains 16 to 19 are stitched again by location on the new placement, so a test program must take their new order of flops from the stitch reports (``make scan-shift``).

Release 1.5
===========

Release 1.5 is a drop-in replacement of release 1.3 at 1.1 GHz that draws less power. The function, the register map, the cycle counts at every port, the ports, the pins and their order and the outline are those of release 1.3 at both levels, by sign-off's frozen tables against release 1.3's DEFs, and the cells keep the names ``crosstrack_top`` and ``crosstrack_reader``. Both levels are laid out again from RTL with clock gates on the coefficient bank, the skew memories, the correlator totals, the skew buffers' change history and the servo port registers (Specification, Clock gates), and with smaller clock trees (`Release 1.5 layouts and clock arrival <../runs/layout_1_5_01.rst>`__). Its release run wrote release 1.5's views into ``build/handoff`` under the names listed under Views, where ``make handoff`` now writes release 1.8's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Views
     - Against release 1.3
   * - ``crosstrack_reader.lef``
     - equal, apart from the tool's comment lines
   * - ``crosstrack_top.lef``
     - the same outline, pins with their shapes, supply pins and obstructions, listed in another order, since release 1.3's view was written from a database read back from DEF
   * - Liberty of both levels at each corner
     - changed: timing and area of the new layouts
   * - SDC of both levels in each mode
     - changed only where the port delays name a register clock pin near the new tree's mean arrival; the values in ps are those of release 1.3
   * - Netlist, GDS and SPEF of both levels
     - changed: both levels placed, clocked and routed again

The figures that the SoC budgets are given below, with release 1.3's beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.5
     - Release 1.3
   * - Power at the workload, each partition
     - 24.05 mW
     - 27.38 mW
   * - Power at the workload, in all
     - 113.67 mW
     - 131.08 mW
   * - Static drop, partition
     - 0.282% VDD, 0.291% VSS
     - 0.28% VDD, 0.29% VSS
   * - Static drop, top
     - 1.545% VDD, 1.711% VSS
     - 1.76% VDD, 1.95% VSS
   * - Static drop, together
     - 1.83% VDD, 2.00% VSS
     - 2.04% VDD, 2.24% VSS
   * - SRAM power assumed
     - 3.0 mW for each 256x32 or 128x64, 6.0 mW for each 64x256
     - the same
   * - Scan chain lengths, each partition
     - 1,228, 1,228, 1,228 and 1,229 stages
     - 1,227, 1,228, 1,227 and 1,228 stages
   * - Scan chain lengths, chains 16 to 19
     - 1,251, 1,251, 1,251 and 95 stages
     - the same

The read channel, the detector, the formatter and servo balance their boundary flops to the clock arrival at the block's port registers. Release 1.5 holds the mean arrival at SS of each port group's registers within 10 ps of release 1.3's, measured by ``make measure-clock`` on the extracted final layouts of both releases (`Clock arrival at the port registers <../runs/measure_05.rst>`__). A partition's group counts the registers behind its west or east pins, at the top's arrival at that partition's clock pin plus its own.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Port group
     - Registers
     - Release 1.5 (ps)
     - Release 1.3 (ps)
     - Moved (ps)
   * - Samples, ``smp_*``
     - 128
     - 269.6
     - 264.3
     - +5.3
   * - Decisions, ``dec_*``
     - 16
     - 282.2
     - 277.0
     - +5.2
   * - Coefficients, ``coef_*``
     - 473
     - 268.6
     - 264.7
     - +3.9
   * - Servo, ``servo_*``
     - 96
     - 277.0
     - 279.3
     - -2.3
   * - AXI channels, ``axi_clk``
     - 91
     - 282.3
     - 283.9
     - -1.6
   * - ``axi_phase``
     - 1
     - 275.5
     - 278.0
     - -2.5
   * - Partitions, west pins
     - 966 each
     - 267.8 to 268.4
     - 264.3 to 265.1
     - +3.3 to +3.5
   * - Partitions, east pins
     - 1,061 each
     - 267.1 to 267.7
     - 264.2 to 265.0
     - +2.7 to +2.9

Each partition of release 1.5 has 18 spare groups, where release 1.3 has 15, four of them at its register block, and the top keeps 35. The 20 chains keep their ports and their split by reader and clock, and chain 19 still holds only the AXI-domain flops, but a test program made for release 1.3 must take the partitions' new chain lengths.

Speed grade 1.25 GHz
====================

This section describes the grade as release 1.4 built it, from release 1.3's RTL. Release 1.7 replaced release 1.4's layouts and views under the same names (Release 1.7), and release 1.8 replaced release 1.7's top (Release 1.8), whose views ``build/handoff_1250`` now holds. The 1.25 GHz grade is a drop-in part for release 1.3. It takes ``clk`` at 800 ps and has the function, the register map, the cycle counts, the ports, the pins and their order and the outline of release 1.3 at both levels (Specification, Speed grade 1.25 GHz). Its cells keep the names ``crosstrack_top`` and ``crosstrack_reader``, so the SoC's netlist instantiates either grade unchanged. Only one grade's views can be read at a time.

Release 1.4's release run wrote both grades, the 1.1 GHz design of release 1.3 into ``build/handoff`` and the 1.25 GHz grade into ``build/handoff_1250``. Each folder holds the same 22 file names, eleven for each level, as listed under Views. The DEF files are not handed off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Views
     - Against release 1.3
   * - LEF of both levels
     - The same outline and signal pins. The supply straps differ, the partition's M5 straps at an offset of 1.0 um in place of 0.744 um, and the top's M8 straps 0.85 um wide at a 2.7 um pitch in place of 1.6 um at 5.4 um.
   * - Liberty of both levels at each corner
     - Changed. Timing from the grade's layouts at 800 ps, and the area of the grade's Vt, sizing, hold buffers and spare cells.
   * - SDC of both levels in each mode
     - Changed. ``clk`` at 800 ps and ``axi_clk`` at 1,600 ps, with the top's port delays in ps as in release 1.3. The partition's budgets are 59% in and 65% out on the west edge and 48% in and 64% out on the east edge.
   * - Netlist, GDS and SPEF of both levels
     - Changed. Both levels are placed, clocked and routed again from the same synthesized netlists, with more spare groups at each register block.

The grade's figures for the boundary are given below. The measured ones come from the grade's own layouts and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - 1.25 GHz grade
   * - ``clk`` at the port
     - 800 ps in the functional mode, 5 ns in shift
   * - ``axi_clk``, inside the block
     - 1,600 ps, ``clk`` divided by 2, with its phase on ``axi_phase`` as in release 1.3
   * - Port delays, functional mode
     - As in release 1.3 in ps (Port budgets), which leaves the block 109 ps less inside on the core-clock ports and 218 ps less on the AXI channels
   * - Scan ports
     - 2,000 ps in and out at the 5 ns shift clock, and 320 ps in the functional mode
   * - Insertion delay limit
     - 595 ps on ``clk``, 714 ps on ``axi_clk``
   * - Insertion delay measured
     - largest insertion 324.0 ps on ``clk`` and 315.5 ps on ``axi_clk`` at the slow corner (``make measure-clock GRADE=1250``, release run of commit 89d2eb1, record "Release 1.4")
   * - Static IR drop limit per rail
     - 0.4% in a partition, 2.1% at the top, 2.5% together, with the bump map of release 1.3
   * - Power and drop measured
     - 31.16 mW a partition and 149.21 mW in all; drop 0.320% VDD and 0.367% VSS in the partition, 1.637% and 1.589% at the top, 1.957% and 1.956% together (release run of commit 89d2eb1, record "Release 1.4")
   * - Partition power ceiling
     - 33.9 mW, set by the partition's 0.4% share on the grade's partition grid, scaled from the release run's drop (Specification, Speed grade 1.25 GHz)
   * - SRAM power assumed
     - 3.41 mW for each 256x32 or 128x64, 6.82 mW for each 64x256

The read channel, the detector, the formatter and servo balance their own boundary flops to the grade's measured insertion delays, as they do for release 1.3. Port delays in the SDC count from the mean clock arrival at the block's port registers.

The grade has 18 spare groups in each partition and 39 at the top, where release 1.3 has 15 and 35, and each group holds one spare scan flop. The 20 chains keep their ports and their split by reader and clock, and chain 19 still holds only the AXI-domain flops. The partitions' chains and chains 16 to 18 are longer, and their lengths come from the grade's stitch reports: 1,228, 1,228, 1,228 and 1,229 stages in each partition, and 1,252, 1,252, 1,253 and 95 in chains 16 to 19 (``make scan-shift GRADE=1250``, release run of commit 89d2eb1, record "Release 1.4"). A test program made for release 1.3 must take these lengths.

Release 1.7
===========

Release 1.7 replaces release 1.4 as the 1.25 GHz grade under the same level names, ``crosstrack_reader_1250`` and ``crosstrack_top_1250``, and cells ``crosstrack_reader`` and ``crosstrack_top``. It has release 1.4's function, register map, cycle count at every port, ports, pins, pin order and outline, by sign-off's frozen tables against release 1.4's DEFs, and is laid out again from release 1.5's RTL with its clock gates (Specification, Release 1.7 on the current RTL). Its release run wrote its 22 views into ``build/handoff_1250``, under the names listed under Views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Views
     - Against release 1.4
   * - LEF of the partition
     - Unchanged, byte for byte.
   * - LEF of the top
     - The same outline, pins and pin order by the frozen table, and release 1.4's grids. Not compared byte for byte.
   * - Liberty of both levels at each corner
     - Changed. Timing from the new layouts, with the partition's clock tree latency of release 1.5's tree (the latest path 184.5 to 229.5 ps in the slow view, by input slew), and the area of the new cells.
   * - SDC of both levels in each mode
     - Changed in the partition's west input budget, 61% in place of 59% (Port budgets). The top's port delays in ps are release 1.4's.
   * - Netlist, GDS and SPEF of both levels
     - Changed. Release 1.5's synthesized netlists, placed, clocked and routed again, with the clock gates, the top's delay buffers ahead of its spine and column, and six spare groups at the partition's register block and seven at the top's.

The SoC balances its boundary to the clock arrival at the block's port registers, and release 1.7 keeps release 1.4's. ``make measure-clock GRADE=1250`` measures the mean arrival at SS of each port group's registers on the extracted final layouts of both releases. The figures below come from the work build of commit 056f3d7 (`Release 1.7 layouts <../runs/layout_1_7_01.rst>`__).

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Release 1.4 (ps)
     - Release 1.7 (ps)
     - Moved (ps)
   * - ``samples``
     - 128
     - 295.9
     - 295.3
     - -0.6
   * - ``decisions``
     - 16
     - 311.0
     - 317.8
     - +6.8
   * - ``coefficients``
     - 473
     - 295.5
     - 293.8
     - -1.7
   * - ``servo``
     - 96
     - 307.6
     - 309.3
     - +1.7
   * - ``axi``
     - 91
     - 314.8
     - 309.2
     - -5.6
   * - ``axi_phase``
     - 1
     - 305.4
     - 313.2
     - +7.8
   * - ``u_reader0`` and ``u_reader1``, west and east
     - 966 and 1061 each
     - 295.8 to 296.1
     - 294.2 to 294.5
     - -1.8 to -1.4
   * - ``u_reader2`` and ``u_reader3``, west and east
     - 966 and 1061 each
     - 302.2 to 302.5
     - 293.8 to 294.1
     - -8.6 to -8.2

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.4
     - Release 1.7
   * - Power, partition and in all, at the sign-off workload
     - 31.16 and 149.21 mW
     - 27.07 and 128.05 mW
   * - Partition power ceiling from its drop share
     - 33.9 mW
     - 33.8 mW
   * - Static drop, partition and top, VDD and VSS
     - 0.320% and 0.367%; 1.637% and 1.589%
     - 0.320% and 0.320%; 1.233% and 1.381%
   * - Largest insertion delay at SS, ``clk`` and ``axi_clk``
     - 324.0 and 315.5 ps
     - 324.6 and 310.0 ps
   * - Flat hold at FF on the decision inputs, func and shift
     - +1.9 and +2.4 ps
     - +6.9 and +3.0 ps

The power figures rest on the SRAMs' assumed power and on their typical-only Liberty, and are estimates (`Power of release 1.7 at 1.25 GHz <../runs/power_04.rst>`__).

Compact derivative
==================

The compact derivative of release 1.5 has release 1.5's function, register map, cycle counts at the ports, ports and pin order at both levels, and puts each partition's coefficient bank on a 256x64 memory in smaller outlines (Specification, Compact derivative). Its cells keep the names ``crosstrack_top`` and ``crosstrack_reader``, so the SoC's netlist instantiates it unchanged, but its LEF has another outline. Its release run wrote its 22 views into ``build/handoff_compact`` under the names listed under Views. Figures below come from its sign-off and the project's scripts in the work build of commit 28ab690 (`Sign-off of the compact derivative <../runs/signoff_compact_01.rst>`__), which the release run repeats (`Release 1.6 <../runs/release_1_6.rst>`__).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Views
     - Against release 1.5
   * - LEF of both levels
     - A smaller outline, 64.800 by 114.192 um for the partition and 361.152 by 120.144 um for the top, with the same pins in the same order along each edge, at the heights below, and the supply straps of release 1.5's grids over the new outline.
   * - Liberty of both levels at each corner
     - Changed: timing and area of the compact layouts. The partition's coefficient lane now leaves from a 64-bit head register of the beat buffer.
   * - SDC of both levels in each mode
     - The same port delays in ps as release 1.5, each naming a register clock pin near the compact tree's mean arrival. The partition's budgets stay 58% in and 62% out on the west edge and 52% in and 62% out on the east edge.
   * - Netlist, GDS and SPEF of both levels
     - Changed: the partition synthesized from the compact RTL, both levels placed, clocked and routed again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Compact derivative
   * - Outline
     - 361.152 by 120.144 um, 43,390 um2, 3.006:1; partitions 64.800 by 114.192 um, 12.000 um apart, 11.972 um from the top column, readers 0 to 3 from the west and the column at the east end
   * - Partition pins
     - 683 on the west edge and 618 on the east edge on M4, in release 1.5's order and tracks, from 2.124 um up to 110.988 um (west) and 112.044 um (east) above the partition's south edge
   * - Top pins
     - release 1.5's ports, sides and order, spread over the new edges
   * - Power at the workload
     - 23.77 mW a partition, 112.52 mW in all
   * - Static drop
     - 0.296% VDD and 0.303% VSS in the partition, 1.607% and 1.705% at the top, 1.90% and 2.01% together, with release 1.5's grids
   * - Bump map
     - the rule under Power feed on the smaller die: rows at y = 10.072, 60.072 and 110.072 um, 14 pads a row from at least 17 um inside the die's ends, 21 pads on each rail, centred on the die
   * - Insertion delay
     - 291.7 ps on ``clk`` and 276.8 ps on ``axi_clk`` at the slow corner
   * - Partition port budgets
     - release 1.5's, each between its outside delay and its room in flat timing of the compact layouts (Bus plan, Compact derivative)
   * - Scan chain lengths
     - 1,234, 1,235, 1,235 and 1,235 stages in each partition; 1,250, 1,250, 1,251 and 95 in chains 16 to 19
   * - SRAM power assumed
     - 3.0 mW for each 256x32 or 128x64, 6.0 mW for each 256x64

The clock arrival at the port registers follows release 1.5's within 10 ps in every port group (``make measure-clock GRADE=compact``), measured on the extracted final layouts of both. A partition's group counts the registers behind its west or east pins, at the top's arrival at that partition's clock pin plus its own.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Port group
     - Registers
     - Compact (ps)
     - Release 1.5 (ps)
     - Moved (ps)
   * - Samples, ``smp_*``
     - 128
     - 267.6
     - 269.6
     - -2.0
   * - Decisions, ``dec_*``
     - 16
     - 280.3
     - 282.2
     - -1.9
   * - Coefficients, ``coef_*``
     - 476
     - 266.4
     - 268.6
     - -2.2
   * - Servo, ``servo_*``
     - 96
     - 277.9
     - 277.0
     - +0.9
   * - AXI channels, ``axi_clk``
     - 91
     - 276.2
     - 282.3
     - -6.1
   * - ``axi_phase``
     - 1
     - 272.7
     - 275.5
     - -2.8
   * - Partitions, west pins
     - 969 each
     - 265.3 to 265.8
     - 267.8 to 268.4
     - -2.5 to -2.6
   * - Partitions, east pins
     - 1,061 each
     - 265.3 to 265.8
     - 267.1 to 267.7
     - -1.8 to -1.9

A test program made for release 1.5 must take the new chain lengths.

Changes in release 1.3
======================

Release 1.3 changes one rule of the top window. A write to SKEW_MINUS or SKEW_PLUS whose field [12:0] lies above D_MAX = 8,163 is answered with SLVERR and changes nothing, as a write below D_MIN always was (Interface, Where requests meet). Release 1.2 took a value of 8,164 to 8,191 with OKAY and gave an alignment that the interface leaves unspecified. Bits [31:13] are still ignored, so a write of 8,240 sets 48. Firmware that writes only set delays from 48 to 8,163 sees no change. Reads, the other registers, the ports and the resets are unchanged.

The top of release 1.3 is a metal-only change of the routed release-1.2 top (`Engineering changes <eco.rst>`__, Metal-only changes). Its cells, their places and the clock tree are those of release 1.2, and 15 spare cells beside the register block carry the change. The partition is release 1.2's. The masks that changed are M1, V1, M2, V2 and M3 of the top; every other layer, the base layers included, is the same as release 1.2's, by sign-off's frozen table (`Metal-only change for release 1.3 <../runs/metal_eco_01.rst>`__).

Against release 1.2, by SHA-256 of the files that ``make handoff`` writes, with the dates of writing zeroed in the GDS files (``scripts/gds_digest.py``):

.. list-table::
   :header-rows: 1

   * - Views
     - Against release 1.2
   * - All eleven of ``crosstrack_reader``
     - equal
   * - ``crosstrack_top.lef``
     - the same pins, shapes and obstructions, with the two supply pins listed first, since the final database was read back from DEF
   * - ``crosstrack_top.gds``, ``crosstrack_top.v``
     - changed: 15 spares joined and 33 nets routed again, on M1 to M3
   * - ``crosstrack_top`` Liberty at each corner
     - changed: the same area, and table entries (ps and fF) that differ by at most 0.04 at the slow corner, 0.02 at the fast and 0.03 at the typical
   * - ``crosstrack_top`` SPEF at each corner
     - changed: the rerouted nets and their neighbours
   * - ``crosstrack_top_func.sdc``, ``crosstrack_top_shift.sdc``
     - changed: the port delays name another register clock pin near the tree's mean arrival, with the same values

Changes in release 1.2
======================

Release 1.2 changes no function, port, pin or outline. Both levels are laid out again from the release-1.1 RTL with spare cells in their base layers, so that the next change of function can be made in the metal and via layers alone (Specification, Spare cells). Each partition holds 15 spare groups of 13 cells and the top 35, 1,235 spare cells in the block. Every spare flop is a scan flop on a chain of its own clock domain, so the chains are longer (Scan).

Against release 1.1, by SHA-256 of the files that ``make handoff`` writes, with the dates of writing zeroed in the GDS files (``scripts/gds_digest.py``):

.. list-table::
   :header-rows: 1

   * - Views
     - Against release 1.1
   * - ``crosstrack_top.lef``, ``crosstrack_reader.lef``
     - equal
   * - GDS, netlist and SPEF of both levels
     - changed: both levels placed, clocked and routed again, with the spares
   * - Liberty of both levels at each corner
     - changed: timing from the new layouts, and a cell area of 5,309.2 um2 for the partition (5,295.1 in release 1.1) and 25,463.8 um2 for the top (25,420.1)
   * - SDC of both levels in each mode
     - changed: the port delays name register clock pins of the new clock trees

Changes in release 1.1
======================

Release 1.1 changes one register of the top window. STATUS bit 1 (adjacent change queue overflowed) is write-1-to-clear, so firmware can re-arm it without a core reset. A write to STATUS is answered with OKAY, where release 1.0 answered SLVERR. Writing 1 to bit 1 clears it unless an overflow comes in the same cycle, writing 0 leaves it, and the other bits ignore writes. Reads, the other registers, the ports and the resets are unchanged.

The top of release 1.1 is an ECO on the routed release-1.0 top, with its placement, clock tree, pins and outline kept (`Engineering changes <eco.rst>`__). The partition is unchanged. Against release 1.0, by SHA-256 of the files that ``make handoff`` writes, with the dates of writing zeroed in the GDS files (``scripts/gds_digest.py``):

.. list-table::
   :header-rows: 1

   * - Views
     - Against release 1.0
   * - All eleven of ``crosstrack_reader``
     - equal
   * - ``crosstrack_top.lef``
     - equal
   * - ``crosstrack_top.gds``, ``crosstrack_top.v``
     - changed: 8 cells added and 25 nets routed again
   * - ``crosstrack_top`` Liberty at each corner
     - changed: 0.77 um2 more area, and table entries (ps and fF) that differ by at most 0.07 at the slow corner, 0.04 at the fast and 0.05 at the typical, from the parasitics near the new wires
   * - ``crosstrack_top`` SPEF at each corner
     - changed: the new and rerouted nets
   * - ``crosstrack_top_func.sdc``, ``crosstrack_top_shift.sdc``
     - changed: the port delays name another register clock pin near the tree's mean arrival, with the same values

Clocking
========

The SoC drives ``clk`` at 909 ps into the port at the middle of the north edge. A spine along the north margin carries it to the four partitions' clock pins and to the top column's tree. ``axi_clk`` is the core clock divided by 2 inside the block and never leaves it. The insertion delays at the slow corner are these (``make measure-clock``).

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - From the ``clk`` port to
     - Pins
     - Insertion (ps)
     - Limit (ps)
   * - The four partitions' clock pins
     - 4
     - 85.1 to 85.9
     -
   * - Flops and SRAM clock pins inside each partition, ``clk``
     - 4,912 each
     - 260.7 to 285.3
     - 595
   * - The top column's flops, ``clk``
     - 3,753
     - 273.3 to 283.4
     - 595
   * - The top column's SRAM clock pins, ``clk``
     - 2
     - 284.8 to 286.5
     - 595
   * - The AXI flops, ``axi_clk``
     - 95
     - 282.8 to 284.6
     - 714

The read channel, the detector, the formatter and servo balance their own flops at the boundary to these arrivals. Port delays in the SDC count from the mean clock arrival at the block's port registers, not from the ``clk`` port.

The SoC follows the phase of ``axi_clk`` on ``axi_phase``, a core-clock output straight from the divider's phase flop. ``axi_phase`` is high in the core cycle that ends on a rising edge of ``axi_clk``. The AXI master runs on ``clk`` with ``axi_phase`` as its enable. It changes its AXI outputs only on a ``clk`` edge that ends a cycle with ``axi_phase`` high, and it samples the block's AXI outputs on those edges only. The phase flop is cleared in the first cycle of every core reset, so the phase after a reset depends on the reset's length. The master must therefore follow ``axi_phase`` and never count cycles from a reset.

In shift mode ``scan_en`` holds every clock gate open, and ``axi_clk`` follows ``clk`` at 5 ns.

Resets
======

``rst_n`` resets the core domain and ``rst_axi_n`` the AXI domain. Both are active low and asynchronous at the port, and each is synchronized inside the block by two flops of its own domain. Each must be held low for at least 8 core cycles, with ``clk`` running. They can be asserted and released in any order, and together.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Reset
     - Sequence
     - Ports meanwhile
   * - ``rst_n``
     - Synchronized at the top, then carried to the partitions with the broadcast, so that all four leave reset on the same cycle, 4 cycles after the broadcast launch flop. The top keeps a copy delayed to match. ``axi_clk`` runs throughout.
     - ``coef_valid`` and ``servo_valid`` low, a beat on offer withdrawn. No AXI ready rises until the partitions have left reset, and an access in flight is answered with SLVERR. ``axi_phase`` keeps toggling after the first reset cycle. Decisions and samples are ignored.
   * - ``rst_axi_n``
     - Resets the AXI slave alone. Registers keep their values and estimation runs on.
     - AXI ready and valid outputs low. After the reset no ready rises until an access cut by it has left the register chain, and its response is discarded.

In four-state simulation the divider's phase flop becomes known at the first core reset that follows a known high ``rst_n``. A testbench should therefore drive ``rst_n`` high for at least 4 cycles before the first reset. Interface (Where requests meet) lists how accesses meet each reset.

Scan
====

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. ``scan_in[4r+3:4r]`` and ``scan_out[4r+3:4r]`` are reader r's four chains, and chains 16 to 19 are the top column's. Chain 19 holds only the 95 AXI-domain flops, one of them a spare, so that no chain mixes the two clock branches. Every flop is an ``SDFHx1`` scan flop, which has only an inverted output, so a chain of odd length returns its pattern inverted. The lengths come from the stitch reports of the release layouts, and include the spare flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Length
     - Returned
   * - 4r and 4r + 2, reader r
     - partition, core clock
     - 1,227
     - inverted
   * - 4r + 1 and 4r + 3, reader r
     - partition, core clock
     - 1,228
     - true
   * - 16 to 18
     - top column, core clock
     - 1,251
     - inverted
   * - 19
     - top column, AXI clock
     - 95
     - inverted

``scan_en`` is held at 0 in the functional mode. The shift mode runs ``clk`` at 5 ns with ``scan_en`` free, so sign-off times the shift paths and the capture paths at that clock, and the tester side takes 2 ns of the period outside ``scan_en``, ``scan_in`` and ``scan_out``, counted from the mean clock arrival at the registers. Capture therefore runs at 5 ns. ``scan_en`` must fall at least 3 ns before the capture edge, that is within 2 ns of the shift edge before it, and it may rise again from the capture edge on, since its hold is signed off with no delay outside. Its slowest path, to the scan enable of a partition's flop or clock gate, leaves 0.76 ns of the 3 ns unused at SS in flat timing at 1.1 GHz, 0.21 ns in the 1.25 GHz grade and 0.67 ns in the compact derivative (``make flat-timing``, `Release 1.8 <../runs/release_1_8.rst>`__). The scan shift simulation passed every chain on both levels' routed netlists (``make scan-shift``).

Power feed
==========

The block has one supply rail and one ground rail at 0.7 V. The partitions use M1 to M5 with power pins as M5 straps. The top column adds signals to M7 and a mesh of 1.6 um straps at a 5.4 um pitch for each rail on M8 and M9, joined to the partitions' straps by via stacks. The static IR drop limit of 2.5% is shared as 0.5% inside a partition, fed at its pins, and 2.0% at the top.

The SoC feeds the top through bumps. Each rail's bumps are taken as 50 um apart in both directions. Along a row, supply and ground pads alternate every 25 um, and the rows are 50 um apart. On the die three rows at y = 12.592, 62.592 and 112.592 um, with 14 pads a row from at least 17 um inside the die's ends, give 21 pads on VDD and 21 on VSS, centred on the die. Each bump is represented in the IR check by a square pad of 16 um on the M9 straps of its rail, with feed points along every strap of that rail that crosses the pad. Feeding every strap end to end is not used, because it shows a drop far below what the bumps give.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - VDD drop
     - VSS drop
     - Share
   * - ``crosstrack_reader``, fed at its pins
     - 27.4
     - 0.28%
     - 0.29%
     - 0.5%
   * - ``crosstrack_top``, fed at the bumps, with the four partitions
     - 131.1
     - 1.76%
     - 1.95%
     - 2.0%
   * - Sum
     -
     - 2.04%
     - 2.24%
     - 2.5%

The drops of the two levels add, so the worst rail reaches 2.24% on VSS against the limit of 2.5%. The worst node of the top is a partition's supply pins on the rail that has the fewer pad columns near it, and a bump map with another phase against the partitions moves drop from one rail to the other (`Static drop at the top by rail and bump <../runs/ir_01.rst>`__). Power and drop rest on the workload run's activity without glitches, and on the SRAMs' power from the requirements, and are estimates.

The pad size follows from the spread of current in the M8 and M9 mesh around one bump. Each bump feeds a cell of 50 by 50 um, taken as a disc of the same area, with radius R = 28.2 um. For a disc fed over a central area of radius a, the spreading drop is proportional to R^2 ln(R/a) - (R^2 - a^2)/2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Feed
     - a
     - Spreading drop, relative to R^2
   * - One point on a 1.6 um strap
     - 0.8 um
     - 3.06
   * - Pad of 8 um
     - 4.5 um
     - 1.35
   * - Pad of 16 um
     - 9.0 um
     - 0.69
   * - Pad of 24 um
     - 13.5 um
     - 0.35

The 16 um pad cuts the spreading drop of a single point to less than a quarter, and it leaves 9 um between neighbouring supply and ground pads. A 24 um pad would halve the drop again but leave only 1 um between them.

Port budgets
============

Every top port has the same external driver and load, a ``BUFx4_ASAP7_75t_L`` and 5 fF. The delays below are the largest outside each port, and the smallest is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - Ports
     - Mode
     - Delay
     - Clock
   * - ``smp_data``
     - func
     - 410 ps in
     - ``clk``
   * - ``dec_*``
     - func
     - 455 ps in
     - ``clk``
   * - ``coef_data``, ``coef_valid``, ``coef_beat``
     - func
     - 400 ps out
     - ``clk``
   * - ``coef_ready``
     - func
     - 400 ps in
     - ``clk``
   * - ``servo_*``
     - func
     - 500 ps out
     - ``clk``
   * - ``axi_phase``
     - func
     - 500 ps out
     - ``clk``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - func
     - 910 ps in and out
     - ``axi_clk``, 1,818 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 2,000 ps in and out
     - ``clk`` at 5 ns

The samples are captured directly by reader 0's station and the coefficients leave from reader 0's relay stations, so the west-edge ports have no flops of the top column on their paths. The decisions, the servo offsets and the AXI channels have port registers in the top column.

The partitions' own budgets are set by edge. Flat timing across both levels, with each level's netlist and extracted parasitics, measured the outside delay at every partition port and the room left at each edge on the layouts of the first cut (60% everywhere), and each edge's budget was set midway between its largest outside delay and its room (`Partition port budgets from flat timing <../runs/budget_01.rst>`__). Outside the partition they give 58% of the period to the west inputs, 62% to the west outputs, 52% to the east inputs and 62% to the east outputs, counted from the mean clock arrival at the partition's registers, and 60% to the strap and the scan ports. Flat timing checks on every layout that each budget still lies between its bounds. The bus plan gives the figures of the release layouts.
