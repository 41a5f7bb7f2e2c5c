=====================================
Release 1.5 layouts and clock arrival
=====================================

Release 1.5 lays both 1.1 GHz levels out again from the RTL with clock gates (specification, section Power), in release 1.3's outlines and pins. The runs below are the ones that decided a setting, in order, each from the same committed flow but for the change named. The partition was judged by the sign-off power check on its routed layout (``signoff run signoff/crosstrack_reader.toml --only power``), and both levels by ``make measure-clock``, which compares the mean clock arrival at SS of each port group's registers with release 1.3's and fails above 10 ps (design review finding DR-32).

Memory gates and the SRAM clock repair
======================================

The first layout with the memory gates drew 27.127 mW in the partition, against 27.377 mW at release 1.3. The clock repair after the tree takes every SRAM's clock pin off its net and hangs it on a buffer fed from the ungated register tree, so the coefficient bank was clocked from the tree beside its gate, and its clock pin kept the full clock activity. The layout was also unequal to its RTL. The repair now puts a gated SRAM back behind its gate.

With the bank behind its gate the partition outline grew from 69.120 to 69.552 um, because the outline script sizes the die from the cell area at 52%, and the top failed global routing (GRT-0232, an overflow of 70,271 after repair inserted 11,695 buffers). Both outlines are now held at release 1.3's (``OUTLINE_WIDTH``). In the final layouts the cells start at 51.7% of the partition's outline and at 51.5% of the top's column, against the 52% from which both outlines were set; with the flop gates the partition's cells would have sized the same 69.120 um. The top still failed. Two trial tops through global routing separated the cause: the release-1.5 top netlist with release 1.3's partition views routed, and the release-1.3 top netlist with release 1.5's partition views failed. In those views the partition's clock reached its pins at 201.9 to 413.2 ps, where release 1.3's reached them at 175.6 to 199.3 ps. The one-drive gate stood where the placer had left it and took 194 ps to clock the bank, and the tree builder had balanced the rest against the gate's clock pin.

The gate now leaves the clock net before the tree with its SRAM, and after the tree it takes the place of the SRAM's clock buffer, at four times the drive, fed from the level of the tree, up to three buffers above the leaf, at which the SRAM is clocked nearest to its neighbouring registers. In release 1.5's layouts the bank is clocked 1.5 ps from its neighbouring registers and the skew memories 19.2 and 17.7 ps from theirs, by the placement's estimate.

Partition clock tree
====================

With the gate in place the partition's tree came out 8 to 10 ps later than release 1.3's, one level deeper, with 169 buffers where release 1.3 has 279. Trees were built on the same placement with other settings of the tree builder (each ``do-cts`` alone, latency from the builder's own report):

.. list-table::
   :header-rows: 1

   * - Tree settings beyond the stock list and a 20 ps skew limit
     - Buffers
     - Depth
     - Latency (ps)
   * - none
     - 169
     - 6 to 7
     - 189.1 to 200.2
   * - leaves of up to 20 registers
     - 278
     - 6
     - 194.5 to 204.2
   * - BUFx24 among the buffers
     - 175
     - 6 to 7
     - 187.5 to 194.3
   * - BUFx24, leaves of up to 40
     - 161
     - 5 to 6
     - 181.6 to 193.0
   * - BUFx24, leaves of up to 32
     - 240
     - 4 to 6
     - 178.7 to 190.5
   * - BUFx24, leaves of up to 64
     - 206
     - 6 to 7
     - 195.5 to 202.3
   * - BUFx24, register slew at most 30 ps
     - 262
     - 5 to 7
     - 180.3 to 197.6

The gates on the correlator totals then moved the tree to 231.6 to 241.0 ps: the builder balances gated branches against the rest, and 128 registers behind one gate made the deepest branch. With the gates copied beside their registers (``-clone_clock_gates``) the same settings gave these trees:

.. list-table::
   :header-rows: 1

   * - Tree settings, gates copied
     - Buffers
     - Depth
     - Latency (ps)
   * - stock list
     - 126
     - 6
     - 187.8 to 193.3
   * - BUFx24, leaves of up to 40
     - 112
     - 5 to 6
     - 183.4 to 190.5
   * - BUFx24, leaves of up to 32
     - 143
     - 6 to 7
     - 197.5 to 203.3
   * - BUFx24, leaves of up to 48
     - 143
     - 5 to 6
     - 188.7 to 197.1
   * - BUFx24, leaves of up to 40, register slew at most 30 ps
     - 191
     - 6
     - 177.4 to 187.8
   * - BUFx24, leaves of up to 40, skew limit 30 ps
     - 104
     - 5
     - 173.8 to 182.4

The last settings are release 1.5's. The wider skew limit leaves the builder less reserve to hold back, so it built one level fewer on that placement. On the final placement, with four spare groups at the register block (below), the same settings built 139 buffers, where release 1.3 has 279, at 181.9 to 190.0 ps with a skew of 8.1 ps, against 178.0 to 185.5 ps and 7.5 ps at release 1.3. The top's column tree has 113 buffers, where release 1.2's layout, which release 1.3 keeps, has 159.

Top clock
=========

The top's spine hangs the partitions' clock pins on the clock port through two buffers, and the column's tree is delayed by buffers ahead of its root until its registers meet the partition's latest clock path from its view. In the first routed release-1.5 top the spine and the column both came out late. A spine of BUFx24 cells was slower still (partition pins at 134.0 ps by the placement's estimate, against 106.4 ps for release 1.3's layout), since the port drives their input. The column's root stood 47 um east and 30 um south of the clock port, and its delay buffers with it, so the port drove 106 um of wire where release 1.3's drives 31 um, and the spine's input slew was 56 ps. Those buffers now stand at the port.

The column's delay came in steps of a whole buffer, about 15 ps, and no count of buffers kept all the column's groups within 10 ps. The delay buffers are now sized together, from BUFx2 to BUFx12f, to land nearest an aim. Aimed past the partition's latest clock path, the column followed whichever memory or register the partition's tree clocked last, which moved by 20 ps from one partition layout to the next. It now aims at a fixed 294 ps by the placement's estimate, which lay 12 to 23 ps above the extracted final arrival in these layouts. The measure's rounds at the top:

.. list-table::
   :header-rows: 1

   * - Column delay
     - Partitions (ps)
     - Samples (ps)
     - Decisions (ps)
     - Servo (ps)
     - AXI (ps)
     - Verdict
   * - BUFx4 at the root, the partition's earlier tree
     - +7.3 to +8.2
     - +12.5
     - +13.4
     - +0.7
     - +5.1
     - FAIL
   * - one BUFx4
     - -5.8 to -7.1
     - -5.0
     - -2.3
     - -11.1
     - -13.6
     - FAIL
   * - three BUFx12f
     - -0.4 to -1.4
     - +0.7
     - +19.5
     - +11.0
     - +8.1
     - FAIL
   * - two BUFx3, 5 ps past the partition's latest path
     - -5.1 to -6.2
     - -4.1
     - +9.6
     - +0.8
     - -1.8
     - pass
   * - three BUFx5, the same aim, new partition spares
     - +1.0 to +1.8
     - +2.6
     - +20.6
     - +12.8
     - +7.7
     - FAIL
   * - two BUFx4, aimed at 299 ps
     - +2.2 to +3.0
     - +4.8
     - +13.6
     - +6.3
     - +6.7
     - FAIL
   * - two BUFx5, aimed at 294 ps
     - +2.7 to +3.5
     - +5.3
     - +5.2
     - -2.3
     - -1.6
     - pass

Each figure is the change of a group's mean arrival at SS from release 1.3's, read from the extracted final layouts. In the last, release 1.5's layout, the AXI phase register moved -2.5 ps and the coefficient registers +3.9 ps.

Partition spares
================

The partition keeps release 1.3's spare grid and anchors, but the register block spread wider in release 1.5's placement. With one group at the register block a register lay 17.2 um from the nearest spare AOI22, and with two groups 16.5 um from a buffer, past the reach of 15.28 um (``make measure-spares``). With four groups spread over it every register of the block has a spare of each kind within reach. The top's groups were within reach from the first layout (13.9 um at worst).

What was not tried
==================

The tree settings were compared on one placement each; a change of the netlist moves the tree by as much as the settings do, so they were judged again on every new layout. Buffer and Vt recovery on data paths was not tried, since the memory gates, the flop gates and the smaller trees met both power goals.
