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
     - reader r's offset reaches the ``servo_`` port 5 - r cycles after its partition's solver raises ``done``, 115 - r cycles after the sector end (specification, Estimate path)

The latencies of the samples and of the decisions were shown in a netlist simulation of both synthesized levels (``make latency``, recorded in ``runs/measure_01.rst`` and again on the netlists of commit eec3379 in ``runs/measure_03.rst``), and then on the routed, scan-stitched netlists of both levels in the functional mode at the shortest and the longest set delay, 48 and 8,163 bits (``make latency-final``, ``runs/latency_01.rst``). In every run the sample reached the buffer write port at cycle 5 in all four readers, and the main and adjacent decisions reached every correlator input register 10 cycles after the port, beyond the set delay for the adjacent tracks.

Slack of the hops
=================

The figures come from flat timing across both levels (``make flat-timing``, ``scripts/flat_timing.tcl``) on the layouts of commit eec3379, which passed both levels' sign-off with the partition budgets below, each level's netlist linked and its parasitics read per instance, recorded in ``runs/measure_03.rst``. Setup is taken at the slow corner and hold at the fast one, in the functional mode. The SRAMs have a typical view only, so paths through them are estimates. Every hop carries all the buses that cross it, and the figure is the worst of them.

.. list-table::
   :header-rows: 1

   * - Hop
     - Direction
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - ports and reader 0
     - into reader 0
     - 144.8
     - 10.5
   * - ports and reader 0
     - out of reader 0
     - 183.8
     - 82.1
   * - reader 0 and reader 1
     - east
     - 354.3
     - 74.0
   * - reader 0 and reader 1
     - west
     - 287.1
     - 82.3
   * - reader 1 and reader 2
     - east
     - 351.5
     - 70.0
   * - reader 1 and reader 2
     - west
     - 281.2
     - 80.1
   * - reader 2 and reader 3
     - east
     - 353.9
     - 73.9
   * - reader 2 and reader 3
     - west
     - 287.1
     - 82.0
   * - reader 3 and top
     - into reader 3
     - 352.8
     - 59.5
   * - reader 3 and top
     - out of reader 3
     - 219.2
     - 50.1

Partition budgets
=================

The four partitions are identical, so each edge has one budget for all of them, counted from the mean clock arrival at the partition's registers. Flat timing measures the outside delay of every partition port on the same basis: for an input, the arrival at its port buffer, and for an output, the period less the setup uncertainty less the required time at its port buffer. An edge's budget must cover the largest outside delay of its ports, or some neighbour can't meet it. Its room is the least sum of outside delay and slack over its ports, the budget at which some partition's inside would have no slack left. Each budget lies midway between the two, rounded to a whole percent, from flat timing on the layouts of the first cut (60% everywhere), recorded in ``runs/budget_01.rst``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Largest outside delay
     - Room
     - Budget
   * - west inputs
     - 51.4%
     - 65.5%
     - 58% (527 ps)
   * - west outputs
     - 54.9%
     - 70.1%
     - 62% (564 ps)
   * - east inputs
     - 38.3%
     - 65.2%
     - 52% (473 ps)
   * - east outputs
     - 53.7%
     - 70.0%
     - 62% (564 ps)

The west edge of reader 0 meets the die's sample and coefficient ports, and the east edge of reader 3 meets the top column. Those two set the largest outside delays of three edges, while the hops between partitions use far less. The strap and the scan ports keep the first cut's 60%. Flat timing reads the budgets from the partition's SDC and fails an edge whose budget lies outside its outside delay and room. On the layouts built with these budgets it gave:

.. list-table::
   :header-rows: 1

   * - Edge
     - Largest outside delay
     - Room
     - Budget
   * - west inputs
     - 51.1% (reader 0, ``west_smp_data``)
     - 64.5%
     - 58%
   * - west outputs
     - 56.4% (reader 0, ``west_coef_data``)
     - 71.7%
     - 62%
   * - east inputs
     - 35.6% (reader 1, ``east_coef_data``)
     - 57.1% (reader 3, ``east_reg_req_addr``)
     - 52%
   * - east outputs
     - 51.3% (reader 3, ``east_reg_rsp_valid``)
     - 73.2%
     - 62%

Every budget lies between its bounds. The room of the east inputs fell from 65.2% to 57.1%, because timing repair inside the partition stops once a path meets its budget, so the request station's address paths took up most of the 8% that the east inputs gained. The budgets are not iterated further on that account.
