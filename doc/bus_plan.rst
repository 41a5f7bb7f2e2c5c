========
Bus plan
========

Every long bus between the west edge, the four partitions and the top column runs as a feedthrough chain through the partitions, with one station in each partition it crosses. The partitions sit in a row and are identical, so each one passes its lanes to its neighbour shifted by one, and the strap ``reader_index`` tells a partition its place. Every partition input is captured by a flop and every output comes from a flop, so each hop is one flop-to-flop path across one 12 um channel.

Pins of every bus sit on M4 over the full height of both partition edges, at the same height on the west and east edges, so a hop crosses its channel straight on M4. Inside a partition the router takes the station's nets on M2 to M5.

Buses
=====

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 12 22 18

   * - Bus
     - Width
     - Direction
     - Route
     - Stations
     - Latency (cycles)
   * - Samples
     - 4 lanes of 32 at reader 0, one lane fewer at each crossing
     - west to east
     - feedthrough
     - one flop per partition crossed (reader r's lane crosses r + 1), then 3 - r padding stages
     - 5 from the ``smp_`` port to the buffer write, in every reader
   * - Coefficients
     - 4 lanes of 64, valid and beat number, ready back
     - east to west
     - feedthrough
     - one relay station per partition crossed
     - reader r's beat leaves its bank r + 1 stations before the ``coef_`` port
   * - Broadcast
     - streams 84, valid, sector start and end, hold, apply, commit pending, Gram beat 32 with valid and index, core reset
     - east to west
     - feedthrough
     - broadcast launch, one flop per partition, then ``reader_index`` alignment stages
     - 10 from the ``dec_`` port to every correlator input register, beyond the set delay for the adjacent tracks
   * - Register requests
     - write, address 14, data 32
     - east to west
     - feedthrough
     - one relay station per partition
     - one cycle per partition crossed, and more where a station stops
   * - Register responses
     - data 32, error
     - west to east
     - feedthrough
     - one relay station per partition
     - one cycle per partition crossed, and more where a station stops
   * - Offsets
     - 4 lanes of offset 16, flag, set 6, valid
     - west to east
     - feedthrough
     - one flop per partition crossed, then the servo port register
     - reader r's offset reaches the ``servo_`` port 4 - r cycles after its partition's solver finishes

The latencies of the samples and of the decisions were shown in a netlist simulation of both synthesized levels (``make latency``, recorded in ``runs/measure_01.rst``): the sample reached the buffer write port at cycle 5 in all four readers, the main decision reached every correlator input register at cycle 10, and the adjacent decisions at cycle 26 with a set delay of 16 cycles.

Slack of the hops
=================

The figures come from flat timing across both levels (``make flat-timing``, ``scripts/flat_timing.tcl``) on the routed databases that passed the partition's sign-off and the top's whole run of 2026-12-21, each level's netlist linked and its parasitics read per instance, recorded in ``runs/measure_02.rst``. Setup is taken at the slow corner and hold at the fast one, in the functional mode. The SRAMs have a typical view only, so paths through them are estimates. Every hop carries all the buses that cross it, and the figure is the worst of them.

.. list-table::
   :header-rows: 1

   * - Hop
     - Direction
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - ports and reader 0
     - into reader 0
     - 150.7
     - 14.7
   * - ports and reader 0
     - out of reader 0
     - 158.9
     - 71.7
   * - reader 0 and reader 1
     - east
     - 322.6
     - 71.9
   * - reader 0 and reader 1
     - west
     - 288.5
     - 75.3
   * - reader 1 and reader 2
     - east
     - 320.9
     - 66.2
   * - reader 1 and reader 2
     - west
     - 280.4
     - 75.0
   * - reader 2 and reader 3
     - east
     - 342.1
     - 71.8
   * - reader 2 and reader 3
     - west
     - 288.0
     - 75.5
   * - reader 3 and top
     - into reader 3
     - 382.9
     - 58.9
   * - reader 3 and top
     - out of reader 3
     - 203.1
     - 58.2

Partition budgets
=================

The first cut gives every partition input and output 60% of the period outside the partition (545 ps), which leaves 364 ps inside, less the uncertainty, for the station's flop and its pin wiring. Under these budgets the partition's worst setup path in its own sign-off is an input port path (``east_reg_req_addr``) at +34.7 ps, while flat timing gives the hops between partitions 280 to 383 ps and the hop from the top into reader 3 383 ps. The outside share of the first cut is therefore much larger than the hops use. A rebudget that hands part of that difference to the inside of the partition, checked against the west ports of reader 0 (151 ps in flat timing), has not been applied yet, so the partition's configuration still carries the first cut.
