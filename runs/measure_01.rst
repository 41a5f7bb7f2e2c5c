===================================================
Targets outside sign-off on the first routed levels
===================================================

Run ``make measure``, 2026-12-21, on the first layouts of both levels that reached a routed database. The layouts were being rebuilt during the day, so the databases were first copied aside and every script read the copies (``make measure BUILD_DIR=build/measure/snapshot``). Sign-off had not yet written its own final netlists and parasitics, so the scripts that want them read the layout flow's routed databases and the parasitics that the flow extracted from them. The run took about 9 minutes, 6 of them in flat timing.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Written
   * - partition
     - ``2_floorplan.odb``, ``3_place.odb``, ``6_final.odb`` with ``6_final.spef``
     - 09:48 to 09:49
   * - top
     - ``2_floorplan.odb``, ``3_place.odb``, ``6_final.odb`` with ``6_final.spef``
     - 09:24 to 09:26
   * - partition views read by the top
     - ``crosstrack_reader_slow.lib``
     - 09:23
   * - both
     - ``synth.v`` (latency simulation)
     - 09:18

Results
=======

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Verdict
     - Script
   * - Partition utilization
     - 52% starting
     - 58.4% in the floorplan database, 61.2% placed
     - fail
     - ``scripts/measure_utilization.tcl``
   * - Channels
     - at most 12 um
     - 12.000 um between partitions, 12.026 um from reader 3 to the top column
     - fail
     - ``scripts/measure_channels.tcl``
   * - SLVT share
     - at most 35% of cells
     - 3.5% partition, 7.7% top, 4.5% whole design
     - pass
     - ``scripts/measure_vt.py``
   * - Insertion delay, core clock
     - at most 595 ps
     - 331.2 ps
     - pass
     - ``scripts/measure_clock.tcl``
   * - Insertion delay, ``axi_clk``
     - at most 714 ps
     - 312.7 ps
     - pass
     - ``scripts/measure_clock.tcl``
   * - Flat timing
     - no negative slack in either mode or corner
     - ``func`` setup -217.5 ps at slow, hold -4.4 ps at fast, both on ``scan_in``; every partition hop positive
     - fail
     - ``scripts/flat_timing.tcl``
   * - Decision port to every correlator
     - at most 10 cycles beyond the set delay, equal in all partitions
     - 10 cycles in all four, adjacent tracks 16 + 10
     - pass
     - ``tb/latency_tb.sv``
   * - Sample port to the buffer write
     - at most 5 cycles
     - 5 cycles in all four
     - pass
     - ``tb/latency_tb.sv``

Utilization
===========

Utilization is the standard-cell area, taps, fill and decaps left out, over the core less the macros and their halos from the level's flow settings.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Cells
     - Cell area (um2)
     - Free core (um2)
     - Utilization
   * - partition
     - floorplan
     - 17,558
     - 3,108.4
     - 5,321.2
     - 58.4%
   * - partition
     - placed
     - 19,486
     - 3,256.1
     - 5,321.2
     - 61.2%
   * - top
     - floorplan
     - 15,757
     - 2,669.1
     - 11,401.7
     - 23.4%
   * - top
     - placed
     - 19,088
     - 2,973.5
     - 11,401.7
     - 26.1%

The partition outline is sized at 52% from the cells of the synthesized netlist, before the scan flops are swapped in. The swap runs in the floorplan step, so the floorplan database already holds 4,685 scan flops, each 0.27 um wider than the flop it replaces (1.35 against 1.08 um). That adds 341.5 um2, or 6.4 points, and 52.0% becomes 58.4%. The outline has to count the scan flop area to start at 52%. The top's figure covers the channels and margins too, and the specification sets no target for it.

Channels
========

The three channels between partitions are 12.000 um. The top column has no fence, so its west edge is taken as the keep-out of its westernmost macro, the skew buffer ``skew_minus.memory.macro`` less its 1 um halo. That edge lies 12.026 um east of reader 3. The floorplan aims the buffer at 12 um plus the halo and rounds its origin to the nearest 0.054 um site, which here rounds up by 26 nm. Rounding down would give 11.972 um.

SLVT share
==========

Cells are counted in the netlists written from the routed databases, taps, fill and decaps left out. The partition counts once for each of its four instances in the whole design.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - LVT
     - RVT
     - SLVT
     - SLVT share
   * - partition
     - 21,624
     - 3,458
     - 17,402
     - 764
     - 3.5%
   * - top, own cells
     - 25,721
     - 2,492
     - 21,244
     - 1,985
     - 7.7%
   * - whole design
     - 112,217
     - 16,324
     - 90,852
     - 5,041
     - 4.5%

Insertion delay and hop skew
============================

Arrivals are the late rising-edge arrivals at SS with extracted parasitics, propagated clocks and the SDC's 5% late derate, from the ``clk`` port. The partition is timed alone from its own ``clk`` pin (200.5 to 219.9 ps to its 4,897 register and SRAM clock pins), and the top adds its own arrival at each partition's clock pin.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Count
     - Insertion delay (ps)
   * - top flops on ``clk``
     - 3,719
     - 305.1 to 329.8
   * - skew buffer SRAMs
     - 2
     - 326.7 to 331.2
   * - top flops on ``axi_clk``
     - 94
     - 310.4 to 312.7
   * - registers and SRAMs in ``u_reader0`` to ``u_reader3``
     - 4 x 4,897
     - 280.3 to 300.0

Skew at a hop is the capture clock arrival less the launch clock arrival, over every launch and capture flop pair of the hop. The specification sets no number for it, and the hop slacks of flat timing below judge it.

.. list-table::
   :header-rows: 1

   * - Hop
     - Pairs
     - Skew (ps)
   * - reader r to reader r+1 (samples, offsets, responses)
     - 206
     - -80.0 to 9.4
   * - reader r+1 to reader r (broadcast, coefficients, requests)
     - 377
     - -6.5 to 8.3
   * - top to reader 3
     - 176
     - -30.4 to -19.6
   * - reader 3 to top
     - 420
     - 17.9 to 29.5

Flat timing
===========

The top's routed netlist was linked with the partition's routed netlist for all four instances, and each level's extracted parasitics were read, the partition's once per instance. Each mode and corner ran in a session of its own, with the slow or fast cell Liberty and the typical-only SRAM Liberty, so paths through the SRAMs are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``func``, slow
     - -217.5, ``scan_in[1]`` to the SI pin of ``u_reader0/offsets.own_set[5]``
     - +25.4, ``smp_data[45]`` to ``u_reader0/samples.lanes[45]``
   * - ``func``, fast
     - +145.5, the same path
     - -4.4, ``scan_in[19]`` to the SI pin of ``slave.req_addr[0]``
   * - ``shift``, slow
     - +854.5, ``rst_n`` to ``core_reset_sync.stages[0]``
     - +25.8, ``smp_data[45]`` to ``u_reader0/samples.lanes[45]``
   * - ``shift``, fast
     - +877.7, the same path
     - +3.6, ``dec_sector_start`` to ``decisions.port_start``

Both failures are port paths into scan inputs. The ``func`` SDC keeps the 364 ps input budget of ``scan_in`` and its setup check at the core period, while the layout SDC takes that setup check out, so layout never repaired the path from the east edge to the first flop of reader 0's chain 1. The fast hold miss is the first flop of the AXI-domain chain, reached from ``scan_in[19]`` with a minimum input delay of 0 ps. Whether ``scan_in`` is timed in ``func`` at all is a constraint decision that needs its written reason, and the fast hold needs a hold buffer or a budget.

Every partition hop has positive slack. Setup is taken at the slow corner and hold at the fast one, which bind. In ``shift`` every hop has more than 4.2 ns of setup slack and within 1.1 ps of the hold slack in ``func``.

.. list-table::
   :header-rows: 1

   * - Hop
     - Direction
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - ports and reader 0
     - into reader 0
     - 148.1
     - 13.9
   * - ports and reader 0
     - out of reader 0
     - 141.9
     - 80.1
   * - reader 0 and reader 1
     - east
     - 338.0
     - 84.1
   * - reader 0 and reader 1
     - west
     - 284.2
     - 84.5
   * - reader 1 and reader 2
     - east
     - 333.8
     - 81.0
   * - reader 1 and reader 2
     - west
     - 278.8
     - 82.0
   * - reader 2 and reader 3
     - east
     - 354.1
     - 83.8
   * - reader 2 and reader 3
     - west
     - 282.8
     - 84.9
   * - reader 3 and top
     - into reader 3
     - 359.3
     - 71.9
   * - reader 3 and top
     - out of reader 3
     - 229.4
     - 43.3

Lines from the report of ``func`` at the slow corner::

   Found 105 unannotated drivers.
   Found 8 partially unannotated drivers.
   func slow worst setup -217.5 ps, scan_in[1] to u_reader0/offsets.own_set[5]$_DFFE_PP_/SI
   func slow worst hold 25.4 ps, smp_data[45] to u_reader0/samples.lanes[45]$_DFF_P_/D
   flat timing func slow: FAIL

Latency
=======

The latency bench drives the synthesized top netlist with the synthesized partition netlist in all four instances, the kit's cell models and the project's SRAM models. It loads tap 0 of every track with 1 and both set delays with 64 decisions (16 cycles) over the AXI port, commits them with a sector start, and after 100 quiet cycles sends one marked cycle on every decision port and every sample lane. Synthesis keeps register names, so the correlator's input registers (``correlation.stream_in``) are watched by their own instance names and the sample buffer at its write data and mask pins, with no internal stage added. Cycles count from the port cycle, as in the specification.

.. list-table::
   :header-rows: 1

   * - Point
     - Reader 0
     - Reader 1
     - Reader 2
     - Reader 3
   * - Sample lane at the partition's west port
     - 0
     - 1
     - 2
     - 3
   * - Sample at the buffer write port
     - 5
     - 5
     - 5
     - 5
   * - Main decision at the partition's east port
     - 8
     - 7
     - 6
     - 5
   * - Main decision at the correlator input register
     - 10
     - 10
     - 10
     - 10
   * - Minus-track decision at the correlator input register
     - 26
     - 26
     - 26
     - 26
   * - Plus-track decision at the correlator input register
     - 26
     - 26
     - 26
     - 26

Bad inputs
==========

Each script was run once on an input that must fail.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Result
   * - ``measure_utilization.tcl``
     - the partition's synthesized database, which has no core
     - ``FAIL, no cells or no free core area``, exit 1
   * - ``measure_channels.tcl``
     - the partition's placed database in place of the top's
     - ``FAIL, expected four partitions, found 0``, exit 1
   * - ``measure_vt.py``
     - a copy of the partition netlist with every RVT cell renamed SLVT
     - ``FAIL, SLVT over 35% in crosstrack_reader, design`` (84.2% and 71.0%), exit 1
   * - ``measure_clock.tcl``
     - an empty file of partition figures, and earlier the placed top with no clock tree
     - ``FAIL, ... has no count``, exit 1, and 8,664.7 ps over 595 ps, exit 1
   * - ``flat_timing.tcl``
     - a top SPEF that does not exist
     - ``cannot read file``, exit 1
   * - ``tb/latency_tb.sv``
     - a copy of the top netlist with reader 1's ``reader_index`` tied to 0
     - reader 1 at 6, 9 and 25 cycles, ``BENCH FAIL``, exit 1

Not checked
===========

- Sign-off's own final netlists and parasitics did not exist yet. Flat timing, insertion delay and the SLVT count rest on the layout flow's routed databases and its own extraction, and the scripts take sign-off's files once it has written them for both levels.
- The top was routed against partition views written at 09:23, before the partition database read here. The partition's own arrivals come from the later database.
- Flat timing leaves 105 drivers unannotated, all without loads (83 repeaters at the top that drive nothing and 22 unconnected full-adder carry outputs). The clock nets of the eight partition SRAMs are only partly annotated, so those SRAM clock arrivals lack part of their wire delay.
- The typical corner was not run in flat timing.
- The hop skew has no target of its own, and no CRPR is applied to it.
- The latency simulation ran on the synthesized netlists, not the routed ones, and only in ``func`` with a set delay of 64 decisions.
