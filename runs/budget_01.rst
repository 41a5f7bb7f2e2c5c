===========================================
Partition port budgets from flat timing
===========================================

The first cut gave every ``west_`` and ``east_`` port of the partition 60% of the period outside. Flat timing (``scripts/flat_timing.tcl``, functional mode, slow corner) was run on the layouts of commit d8bad12 as signed off with the configuration of commit 95d3bae, reading both final netlists and the SS parasitics that sign-off extracted for each level, the partition's once for each of the four instances. For every partition port it measured the outside delay on the partition's own basis, from the mean clock arrival at that partition's registers: the arrival at the input's port buffer, or the period less the setup uncertainty less the required time at the output's port buffer. The mean clock arrivals were 251.5, 251.2, 254.7 and 254.7 ps in readers 0 to 3.

An edge's budget must cover its largest outside delay, or a neighbour can't meet it. At the least sum of outside delay and slack over the edge's ports (the room), some partition's inside would have no slack left. The new budgets lie midway between the two, rounded to a whole percent.

.. list-table::
   :header-rows: 1

   * - Edge
     - Largest outside delay
     - Room
     - First cut
     - New budget
   * - west inputs
     - 51.4% (reader 0, ``west_smp_data``, from the die's sample ports)
     - 65.5% (reader 0, ``west_coef_ready``)
     - 60%
     - 58%
   * - west outputs
     - 54.9% (reader 0, ``west_coef_data``, to the die's coefficient ports)
     - 70.1% (reader 3, ``west_coef_data``)
     - 60%
     - 62%
   * - east inputs
     - 38.3% (reader 2, ``east_coef_data``)
     - 65.2% (reader 3, ``east_reg_rsp_ready``)
     - 60%
     - 52%
   * - east outputs
     - 53.7% (reader 3, ``east_offset_valid``, into the top column)
     - 70.0% (reader 2, ``east_smp_data``)
     - 60%
     - 62%

The edges that meet the die's ports (west of reader 0) and the top column (east of reader 3) set three of the four budgets, since the hops between partitions use far less. The east inputs, whose paths were the partition's worst in its own sign-off (``east_reg_req_addr``, +34.7 ps), get 8% of the period back inside. The strap and the scan ports keep 60%. The two budgets that meet across a hop sum to 114% (east inputs and west outputs) or 120% (west inputs and east outputs) of the period. The inside shares of both neighbours then leave at least 157 ps of the period, less the setup uncertainty, for the channel wire and the clock offset between them, so a partition that uses all of its inside share still meets its neighbour's budget.

Lines from the report::

   budget west input  outside  51.4% (u_reader0/west_smp_data[124]), room  65.5% (u_reader0/west_coef_ready[3]), balanced  58.4%, budget  60.0%, ok
   budget west output outside  54.9% (u_reader0/west_coef_data[46]), room  70.1% (u_reader3/west_coef_data[59]), balanced  62.5%, budget  60.0%, ok
   budget east input  outside  38.3% (u_reader2/east_coef_data[15]), room  65.2% (u_reader3/east_reg_rsp_ready), balanced  51.8%, budget  60.0%, ok
   budget east output outside  53.7% (u_reader3/east_offset_valid[3]), room  70.0% (u_reader2/east_smp_data[6]), balanced  61.9%, budget  60.0%, ok

Flat timing now reads the budgets from the partition's SDC and fails an edge whose budget lies outside its outside delay and room. Run on the same layouts with the west input budget set to 40% in a copy of the SDC, it failed as it should::

   budget west input  outside  51.4% (u_reader0/west_smp_data[124]), room  65.5% (u_reader0/west_coef_ready[3]), balanced  58.4%, budget  40.0%, FAIL
   flat timing func slow: FAIL

Hold was not budgeted again. Every input and output keeps a -min of 0, and the hops' hold slack in flat timing at the fast corner is in the bus plan. The check reads only the functional mode at the slow corner, since the shift mode's period leaves every port path thousands of picoseconds to spare.
