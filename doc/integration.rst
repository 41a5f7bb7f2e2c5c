=================
Integration notes
=================

``crosstrack_top`` is placed as one hard block of 376.704 by 125.184 um beside the read channel, which faces its west edge. The detector and the formatter face the north edge, and servo and the AXI4-Lite interconnect the east edge. The block takes one core clock and two resets, and it makes its own AXI clock. Port sides are given in the specification (Floorplan).

Clocking
========

The SoC drives ``clk`` at 909 ps into the port at the middle of the north edge. Inside the block the clock reaches every flop and SRAM clock pin within 595 ps of the port at the slow corner, and the divided clock within 714 ps. The plan spends about 560 ps on both, so the AXI flops are clocked together with the core flops. The read channel, the detector, the formatter and servo balance their own flops at this boundary to that insertion delay. Port delays count from the mean clock arrival at the block's port registers, not from the ``clk`` port.

``axi_clk`` is the core clock divided by 2 inside the block and never leaves it. The SoC follows its phase on ``axi_phase``, a core-clock output straight from the divider's phase flop. ``axi_phase`` is high in the core cycle that ends on a rising edge of ``axi_clk``. The AXI master runs on ``clk`` with ``axi_phase`` as its enable. It changes its AXI outputs only on a ``clk`` edge that ends a cycle with ``axi_phase`` high, and it samples the block's AXI outputs on those edges only. The phase flop is cleared in the first cycle of every core reset, so the phase after a reset depends on the reset's length. The master must therefore follow ``axi_phase`` and never count cycles from a reset.

In shift mode ``scan_en`` holds every clock gate open, and ``axi_clk`` follows ``clk`` at 5 ns.

Resets
======

``rst_n`` resets the core domain and ``rst_axi_n`` the AXI domain. Both are active low and asynchronous at the port, and each is synchronized inside the block in its own domain. Each must be held low for at least 8 core cycles. They can be asserted and released in any order, and together. What each reset does alone, and how accesses meet it, is given in the specification (Resets) and in *Interface* (Where requests meet).

In four-state simulation the divider's phase flop becomes known at the first core reset that follows a known high ``rst_n``. A testbench should therefore drive ``rst_n`` high for at least 4 cycles before the first reset.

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

The partitions' budgets are set by edge from flat timing with extracted parasitics across both levels. Outside the partition they give 58% of the period to the west inputs, 62% to the west outputs, 52% to the east inputs and 62% to the east outputs, counted from the mean clock arrival at the partition's registers, and 60% to the strap and the scan ports. The specification gives them in a table (Boundary margins), and the bus plan derives them and records each hop's latency and slack.

Scan
====

The block has 20 scan chains on ``scan_in`` and ``scan_out``, four per reader and four in the top column. Chain 19 holds only the AXI-domain flops. The scan ports exist in the RTL with the outputs tied low, and the chains are stitched after placement.

Power feed
==========

The block has one supply rail and one ground rail. The partitions use M1 to M5 with power pins as M5 straps, and the top column adds signals to M7 and a mesh on M8 and M9, joined to the partitions' straps by via stacks. The static IR drop limit of 2.5% is shared as 0.5% inside a partition, fed at its pins, and 2.0% at the top.

The SoC feeds the top through bumps. Each rail's bumps are taken as 50 um apart in both directions. Along a row, supply and ground pads alternate every 25 um, and the rows are 50 um apart. On the 376.704 by 125.184 um die three rows at y = 12.592, 62.592 and 112.592 um, with 14 pads a row from at least 17 um inside the die's ends, give 21 pads on VDD and 21 on VSS, centred on the die. Each bump is represented in the IR check by a square pad of 16 um on the M9 straps of its rail, with feed points along every strap of that rail that crosses the pad. Feeding every strap end to end is not used, because it shows a drop far below what the bumps give.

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

The 16 um pad cuts the spreading drop of a single point to less than a quarter, and it leaves 9 um between neighbouring supply and ground pads. A 24 um pad would halve the drop again but leave only 1 um between them. Taking the whole 1.6% that point feeds give for the memories alone as spreading drop, 16 um pads bring the memories' part to about 0.36%. The top's 2.0% share then leaves room for logic of up to about four times the memories' power density. This is an estimate, and the sign-off IR check with these sources at both levels will measure it (planned).

Hand-off views
==============

The Makefile builds the following views of both levels from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - The partition, and the top with the four partitions merged.
   * - LEF
     - Abstracts of the partition, which the top uses, and of the top.
   * - Liberty
     - Slow, typical and fast views of the partition and the top. Each view is written in a session with one corner loaded, from constraints without a driving cell on the clock port, so that the views carry neither the slow corner's clock-to-output nor the port driver's delay.
   * - Netlist
     - Verilog of both levels after routing, with the scan chains stitched.
   * - SPEF
     - Extracted parasitics of each level for each corner. Flat timing reads the partitions' files once for each instance.
   * - SDC
     - Constraints of both levels for the functional and shift modes.

The memories have a single typical Liberty view, so timing through them carries a 10% derate and every figure that depends on them is an estimate.
