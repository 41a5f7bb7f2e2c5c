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

The latencies of the samples and of the decisions were shown in a netlist simulation of both synthesized levels (``make latency``, recorded in `Targets outside sign-off on the first routed levels <../runs/measure_01.rst>`__ and again on the netlists of commit eec3379 in `Targets outside sign-off at the 3:1 outline <../runs/measure_03.rst>`__), and then on the routed, scan-stitched netlists of both levels in the functional mode at the shortest and the longest set delay, 48 and 8,163 bits (``make latency-final``, `Fixed latencies on the routed netlists <../runs/latency_01.rst>`__, and on the release layouts in `Targets outside sign-off on the final layouts <../runs/measure_04.rst>`__). In every run the sample reached the buffer write port at cycle 5 in all four readers, and the main and adjacent decisions reached every correlator input register 10 cycles after the port, beyond the set delay for the adjacent tracks.

Routes and slack
================

Every bus runs as a feedthrough, and none takes a channel route of its own. Its pins sit on M4 at both edges of every partition, so each hop between neighbours crosses its 12 um channel on M4. Between the die's west edge and reader 0, and between reader 3 and the top column, the top's router takes M2 to M7. The slacks come from flat timing across both levels (``make flat-timing``, ``scripts/flat_timing.tcl``) on the release-1.2 layouts, with each level's final netlist linked and sign-off's extracted parasitics read for each instance (`Release 1.2 <../runs/release_1_2.rst>`__). Releases 1.0 and 1.1 had other layouts and other figures (`Targets outside sign-off on the final layouts <../runs/measure_04.rst>`__, `Release 1.1 <../runs/release_1_1.rst>`__). Setup is taken at the slow corner and hold at the fast one, in the functional mode, and each figure is the worst path through any pin of the bus on any partition. The SRAMs have a typical view only, so paths through them are estimates.

.. list-table::
   :header-rows: 1

   * - Bus
     - Partition pins
     - Layer across a channel
     - Route
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - Samples
     - 896
     - M4
     - feedthrough
     - +234.7
     - +16.3
   * - Coefficients
     - 1,904
     - M4
     - feedthrough
     - +142.6
     - +23.8
   * - Broadcast
     - 1,016
     - M4
     - feedthrough
     - +333.8
     - +65.3
   * - Register requests
     - 392
     - M4
     - feedthrough
     - +265.9
     - +61.7
   * - Register responses
     - 280
     - M4
     - feedthrough
     - +318.1
     - +48.3
   * - Offsets
     - 672
     - M4
     - feedthrough
     - +211.6
     - +78.7

The same run gives each hop's worst path over all the buses that cross it.

.. list-table::
   :header-rows: 1

   * - Hop
     - Direction
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - ports and reader 0
     - into reader 0
     - +142.6
     - +16.3
   * - ports and reader 0
     - out of reader 0
     - +201.6
     - +82.3
   * - reader 0 and reader 1
     - east
     - +353.8
     - +76.0
   * - reader 0 and reader 1
     - west
     - +287.9
     - +78.8
   * - reader 1 and reader 2
     - east
     - +350.6
     - +72.3
   * - reader 1 and reader 2
     - west
     - +281.9
     - +77.0
   * - reader 2 and reader 3
     - east
     - +355.3
     - +75.9
   * - reader 2 and reader 3
     - west
     - +288.5
     - +78.8
   * - reader 3 and top
     - into reader 3
     - +333.8
     - +65.3
   * - reader 3 and top
     - out of reader 3
     - +211.6
     - +48.3

The hops between partitions keep at least 281 ps of setup and 70 ps of hold. The two ends of the row bind: the sample and coefficient paths between the die's west ports and reader 0, whose port budgets leave the least, and the register response path from reader 3 into the top column.

Partition budgets
=================

The four partitions are identical, so each edge has one budget for all of them, counted from the mean clock arrival at the partition's registers. Flat timing measures the outside delay of every partition port on the same basis: for an input, the arrival at its port buffer, and for an output, the period less the setup uncertainty less the required time at its port buffer. An edge's budget must cover the largest outside delay of its ports, or some neighbour can't meet it. Its room is the least sum of outside delay and slack over its ports, the budget at which some partition's inside would have no slack left. Each budget lies midway between the two, rounded to a whole percent, from flat timing on the layouts of the first cut (60% everywhere), recorded in `Partition port budgets from flat timing <../runs/budget_01.rst>`__.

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

The west edge of reader 0 meets the die's sample and coefficient ports, and the east edge of reader 3 meets the top column. Those two set the largest outside delays of three edges, while the hops between partitions use far less. The strap and the scan ports keep the first cut's 60%. Flat timing reads the budgets from the partition's SDC and fails an edge whose budget lies outside its outside delay and room. On the release-1.2 layouts it gave:

.. list-table::
   :header-rows: 1

   * - Edge
     - Largest outside delay
     - Room
     - Budget
   * - west inputs
     - 50.7% (reader 0, ``west_smp_data``)
     - 63.8%
     - 58%
   * - west outputs
     - 55.9% (reader 0, ``west_coef_data``)
     - 72.4%
     - 62%
   * - east inputs
     - 36.5% (reader 3, ``east_bcast_stream``)
     - 57.0% (reader 3, ``east_reg_req_addr``)
     - 52%
   * - east outputs
     - 53.3% (reader 3, ``east_offset_value``)
     - 74.1%
     - 62%

The layouts of releases 1.0 and 1.1 gave bounds within a point of these (`Targets outside sign-off on the final layouts <../runs/measure_04.rst>`__), and every budget lies between them in every release. The room of the east inputs fell from 65.2% to 57.1% with the new budgets, because timing repair inside the partition stops once a path meets its budget, so the request station's address paths took up most of the 8% that the east inputs gained. The budgets are not iterated further on that account.

Slack at 1.25 GHz
=================

The 1.25 GHz grade keeps every bus, station, route, layer and latency above, because its ports, pins and outline are those of release 1.3, and release 1.7's clock gates change no station. Only the slack changes. Every path keeps 909 - 800 = 109 ps less of the period, so the coefficients, with +142.6 ps at 909 ps, kept +33.6 ps at 800 ps on the release-1.3 netlists (record "Timing survey of release 1.3 at 1.25 GHz").

The figures below come from flat timing of release 1.7's layouts (``make flat-timing GRADE=1250``) in the work build of commit 056f3d7, with the flow's extracted parasitics (record "Release 1.7 layouts"). Flat timing links the final netlists of both levels, reads the parasitics for each instance and the grade's SDCs, and reports one line for each bus. Setup is taken at the slow corner and hold at the fast one, in the functional mode, and each figure is the worst path through any pin of the bus on any partition. Release 1.4's figures, from its release run of commit 89d2eb1 (record "Release 1.4"), stand beside them.

.. list-table::
   :header-rows: 1

   * - Bus
     - Partition pins
     - Setup at 800 ps, slow, release 1.4 and 1.7 (ps)
     - Hold, fast, release 1.4 and 1.7 (ps)
   * - Samples
     - 896
     - +105.3 and +90.0
     - +16.2 and +10.2
   * - Coefficients
     - 1,904
     - +62.7 and +71.6
     - +19.2 and +13.3
   * - Broadcast
     - 1,016
     - +235.0 and +263.9
     - +56.8 and +75.2
   * - Register requests
     - 392
     - +172.0 and +191.5
     - +64.7 and +54.5
   * - Register responses
     - 280
     - +208.0 and +167.1
     - +61.5 and +54.6
   * - Offsets
     - 672
     - +172.8 and +181.1
     - +58.9 and +78.6

Partition budgets at 1.25 GHz
=============================

The grade's budgets are shares of the 800 ps period, counted from the mean clock arrival at the partition's registers as above. Flat timing with GRADE=1250 reads them from the grade's partition SDC and fails an edge whose budget lies outside its largest outside delay and its room.

.. list-table::
   :header-rows: 1

   * - Edge
     - Budget
     - Release-1.3 netlists at 800 ps, outside delay and room
     - Release 1.4's layouts in the release run of 89d2eb1, outside delay and room
     - Release 1.7's layouts, work build of 056f3d7, outside delay and room
   * - west inputs
     - 59% (472 ps), 61% (488 ps) in release 1.7
     - 57.6% and 58.9%
     - 57.2% (reader 0, ``west_smp_data``) and 63.1% (reader 0, ``west_coef_ready``)
     - 57.7% (reader 0, ``west_smp_data``) and 64.8% (reader 0, ``west_coef_ready``)
   * - west outputs
     - 65% (520 ps)
     - 63.5% (reader 0, ``west_coef_data``) and 68.7%
     - 62.1% (reader 0, ``west_coef_data``) and 72.2%
     - 63.4% (reader 0, ``west_coef_data``) and 70.0%
   * - east inputs
     - 48% (384 ps)
     - 41.4% (reader 3, ``east_bcast_stream``) and 51.1% (reader 3, ``east_reg_req_addr``)
     - 40.3% (reader 3, ``east_bcast_stream``) and 52.6% (reader 3, ``east_reg_req_addr``)
     - 37.6% (reader 3, ``east_bcast_stream``) and 52.3% (reader 3, ``east_reg_req_addr``)
   * - east outputs
     - 64% (512 ps)
     - within the bounds at 62%, figures not recorded
     - 54.5% (reader 3, ``east_offset_set``) and 72.4%
     - 55.2% (reader 3, ``east_offset_valid``) and 70.3%

The release-1.3 figures come from the record "Timing survey of release 1.3 at 1.25 GHz", timed with the 1.1 GHz shares. The coefficient ports take a fixed 400 ps outside, so the west outputs' outside delay at reader 0 grows from 55.9% of 909 ps to 63.5% of 800 ps, above the old 62%. The east inputs' room fell to 51.1%, below the old 52%, on the register node's address paths. The grade moves the west outputs to 65% and the east inputs to 48%, both between those bounds. The west inputs' 59% lies 0.1 point above the room of the release-1.3 partition, so that edge holds only once the grade's layout of the partition gains room on its west inputs, where the ``coef_ready`` stop into the coefficient relay stations is the partition's worst port path. The grade's layout gives that edge a room of 63.1%, so all four budgets lie between their outside delay and room in flat timing at 800 ps (record "Sign-off of the 1.25 GHz grade"). Release 1.7's partition tree spreads its registers wider about their mean, so the first layout of release 1.7 put the samples' outside delay at 59.3%, over 59%, and release 1.7 sets the west inputs to 61%, between that outside delay and the room of 63.7% (record "Release 1.7 layouts").

Compact derivative
==================

The compact derivative keeps every bus, station, pin order, layer and latency above. Its partitions are 64.800 um wide in place of 69.120 um and 114.192 um tall in place of 119.232 um, so a feedthrough crosses 4.3 um less of each partition, and the pins of each edge stand on the same M4 tracks from the south edge up, ending 5.0 um lower. The partition's own coefficient lane now leaves straight from the head register of the bank's beat buffer.

The figures below come from flat timing of the compact layouts (``make flat-timing GRADE=compact``) in the work build of commit 28ab690, which the release run repeats (record "Release 1.6"). Setup is taken at the slow corner and hold at the fast one, in the functional mode, and each figure is the worst path through any pin of the bus on any partition. Every bus runs as a feedthrough across M4 at each channel.

.. list-table::
   :header-rows: 1

   * - Bus
     - Stations
     - Latency (cycles)
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - Samples
     - one flop per partition crossed, then 3 - r padding stages
     - 5 to the buffer write in every reader
     - +172.5
     - +21.9
   * - Coefficients
     - one relay station per partition crossed
     - reader r's beat leaves its bank r + 1 stations before the port
     - +120.6
     - +24.6
   * - Broadcast
     - launch, one flop per partition, alignment stages
     - 10 to every correlator beyond the set delay
     - +400.8
     - +68.0
   * - Register requests
     - one relay station per partition
     - one cycle per partition crossed, more where a station stops
     - +229.2
     - +57.3
   * - Register responses
     - one relay station per partition
     - one cycle per partition crossed, more where a station stops
     - +237.5
     - +44.1
   * - Offsets
     - one flop per partition crossed, then the servo port register
     - 115 - r from the sector end
     - +289.9
     - +70.9

The latencies were shown again on the compact partition's synthesized and routed netlists with the top at set delays of 48 and 8,163 bits (``make latency GRADE=compact``): the sample reached the buffer write at cycle 5 and every decision reached every correlator 10 cycles after the port, in all four readers.

The partition keeps release 1.5's budgets, because each lies between its largest outside delay and its room in flat timing of the compact layouts:

.. list-table::
   :header-rows: 1

   * - Edge
     - Budget
     - Outside delay
     - Room
   * - west inputs
     - 58%
     - 51.6% (reader 0, ``west_smp_data``)
     - 62.3% (reader 0, ``west_coef_ready``)
   * - west outputs
     - 62%
     - 52.7% (reader 0, ``west_coef_data``)
     - 70.2% (reader 1, ``west_bcast_stream``)
   * - east inputs
     - 52%
     - 36.6% (reader 1, ``east_coef_data``)
     - 55.7% (reader 3, ``east_reg_req_addr``)
   * - east outputs
     - 62%
     - 51.8% (reader 3, ``east_reg_req_ready``)
     - 74.3% (reader 2, ``east_smp_data``)
