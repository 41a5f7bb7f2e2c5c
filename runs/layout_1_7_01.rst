==========================
Release 1.7 layouts
==========================

Release 1.7 lays out both levels of the 1.25 GHz grade again from release 1.5's synthesized netlists, with its clock gates, in release 1.4's outline, pins, spare groups and grids (architecture, Speed grade 1.25 GHz on the current RTL). The partition uses release 1.5's clock tree settings, each gate copied beside its registers, and the top delays the partitions' clock feed and the column's tree at the clock port, so that every port group's registers are clocked where release 1.4 clocks them. This record gives the layout runs that decided a setting, in the work build with 4 flow threads. Each layout of either level took one to two minutes.

Partition
=========

The first layout kept release 1.4's constraints. Its cells start at 51.7% of the outline, against the 52% from which release 1.4's outline was set (floorplan log: ``outline: 69.120 um wide at 52%, held at 69.120 um, where the cells start at 51.7%``). The router left one short on M4 between two bank read nets at the bank's pin column, and the final report stopped on it::

   violation type: Short
           srcs: net:_04922_ net:_05042_
           bbox = (51.0610, 45.5040) - (51.1490, 45.5280) on Layer M4
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The bank stands turned by 180 degrees, so its pins lie on its east edge at x = 50.9 um, one M4 track apart. A hook after detailed routing (``flow/scripts/route_repair.tcl``) first took the wire off the two marker nets and routed them again, three rounds, and each round left four markers on the same pin pair (two end-of-line keep-outs, one end-of-line spacing and one spacing fault). The hook was then changed to reroute every signal net with a pin within a micron of a marker, 44 nets here, and one round left no marker. Sign-off's timing, power and drop checks on that layout passed with +18.3 ps of setup, +3.3 ps of hold and 27.34 mW.

Flat timing of the first top (below) found the samples reaching reader 0 at 59.3% of the period past the partition's mean clock arrival, above the west input budget of 59% that release 1.4 set. Release 1.5's tree spreads the partition's registers over 183 to 218 ps from its clock pin, where release 1.4's spread over 209 to 235 ps, so the mean lies further from the port registers. The west input budget moved to 61%, between that outside delay and the edge's room of 63.7%, in the grade's own constraints. Release 1.4's constraints moved unchanged into ``constraints/release_1_4``, and release 1.4's partition rebuilt from them to its recorded DEF (efacf49f). The partition laid out at the new budget needs no reroute round, and gave SIGNOFF PASS with +14.8 ps of setup, +6.7 ps of hold and 27.41 mW.

Spares and starting utilization
===============================

``make measure GRADE=1250`` on that layout failed the spare reach at 800 ps at both levels. Release 1.4's four groups at the partition's register block left a register 13.88 um from the nearest spare buffer and flop, and its six at the top's left one 14.42 um from a spare flop, against R = 13.58 um. The top's block took seven groups and passed. The partition's took five, which left a register 13.74 um from a spare oai21, and then six, which passed but started the partition at 52.52% (3,108.1 um2 of cells and 260 spare cells of 27.7 um2 over 5,971.1 um2), over the bar of 52.5%. The streamer's own group stood 3.9 um from the grid group at (34.5, 75.0) um, so it went. With six groups at the register block and 19 in all, the partition starts at 52.49% and both levels pass the reach. Its cells alone start at 52.05% of the outline (3,108.1 um2), against the 52% from which release 1.4's outline was set. This final partition gives SIGNOFF PASS with +19.4 ps of setup, +6.8 ps of hold and 27.07 mW.

Top
===

The spine that feeds the four partitions gets delay buffers at the clock port, ahead of its middle repeater, and the column's tree gets its own, also at the port. Both chains are sized together to land nearest their aims by the placement's estimate (``flow/scripts/top_spine.tcl``, which releases 1.4, 1.5 and the compact derivative share and with which all three rebuild to their recorded DEFs). The clock measure compares each port group's mean arrival at SS with release 1.4's layouts, rebuilt from release 1.3's RTL (`Clock arrival at the port registers <measure_05.rst>`__ gives the groups).

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Aims (ps, estimate)
     - Partition pins, estimate and extracted (ps)
     - Moves against release 1.4 (ps)
     - Flat timing
   * - 1
     - first
     - spine 130, column 326
     - 126.6 and 107.3
     - partitions -15.3 to -7.6, FAIL at readers 2 and 3; column +5.1 to +8.4
     - not run
   * - 2
     - first
     - spine 142, column 320
     - 138.7 and 117.8
     - -4.5 to +5.3, pass
     - hold at FF -0.5 ps (func) and -1.0 ps (shift) on ``dec_adj_minus[0]``, FAIL
   * - 3
     - first
     - as run 2, flat offset 10 ps
     - as run 2
     - not measured
     - hold +4.4 and +3.8 ps; west input outside 59.3% over its 59% budget, FAIL
   * - 4
     - at 61%
     - as run 3
     - 135.0 and 118.5
     - partitions +6.9 to +15.0, FAIL at readers 0 and 1 and the samples and coefficients; column -7.2 to -1.0
     - pass
   * - 5
     - at 61%
     - partition 330 (pins and the view's tree), column 324
     - 126.3 and 107.3
     - -4.4 to +7.6, pass
     - pass, hold at FF +4.5 ps (func, ``dec_sector_start``) and +9.5 ps (shift)
   * - 6
     - six groups
     - as run 5, offset 10 ps
     - 138.7 and not read
     - AXI -11.3, FAIL; the others -8.4 to +8.5
     - hold at FF +2.8 ps (func) and -1.2 ps (shift) on ``dec_valid``, FAIL
   * - 7
     - six groups
     - column 328, offset 25 ps
     - 139.2 and not read
     - -8.5 to +7.7, pass
     - hold at FF +2.3 ps (func) and -1.6 ps (shift) on ``dec_adj_minus[0]``, FAIL
   * - 8
     - six groups
     - as run 7, offset 20 ps kept through routing
     - 139.2 and not read
     - -8.6 to +7.8, pass
     - pass, hold at FF +6.9 ps (func, ``dec_adj_valid``) and +3.0 ps (shift)

The second partition's own tree came out 7 ps later in its slow view (198.6 against 191.5 ps) and its port registers 11 ps later behind the same pin, so run 4's partitions moved by that much. Run 5 aims the partitions' registers, the pins' estimate plus the latest tree of the partition's view, in place of the pins alone, so that a later layout of the partition moves the spine with it (``PARTITION_AIM``). Runs 6 to 8 lay the top out on the final partition. The column aimed at 324 ps landed at 320.7 ps and its AXI registers, behind the divider's gate, 11.3 ps early, so it aims at 328 ps. The clock measure of run 8, the final layouts::

   insertion of clk: 324.6 ps against 595 ps, ok
   insertion of axi_clk: 310.0 ps against 714 ps, ok
     samples            128 registers,   295.3 ps, reference   128 registers,   295.9 ps, moved -0.6 ps, ok
     decisions           16 registers,   317.8 ps, reference    16 registers,   311.0 ps, moved +6.8 ps, ok
     servo               96 registers,   309.3 ps, reference    96 registers,   307.6 ps, moved +1.7 ps, ok
     axi                 91 registers,   309.2 ps, reference    91 registers,   314.8 ps, moved -5.6 ps, ok
     axi_phase            1 registers,   313.2 ps, reference     1 registers,   305.4 ps, moved +7.8 ps, ok
     u_reader3/east    1061 registers,   293.8 ps, reference  1061 registers,   302.4 ps, moved -8.6 ps, ok
   clock of crosstrack_top: pass

The same measure with release 1.5's layouts in place of the grade's, against release 1.4's reference, failed every group by -26.3 to -35.3 ps (``clock of crosstrack_top: FAIL, 14 faults``), as finding DR-40 says it must.

Hold at the column's inputs
===========================

Flat timing counts the top's input delays from the register nearest the mean arrival over both levels, a partition register, while the top's own timing counts from the column's registers (finding DR-41). Run 2 took the compact derivative's offset of 40 ps for the repair after the tree on ``dec_*`` and ``scan_in*``. The hold buffers that this asked for ran into the decision inputs' setup room. A buffer that gives 13 ps at FF costs about 40 ps at SS, and the decision paths keep 97 ps of setup at SS, so the repair stopped near zero against its shifted reference. The path that failed in flat timing at FF::

   155.0   clock network delay to the reference (u_reader0/solver.divider.divisor[0])
   210.7   data arrival at decisions.adjacent_minus[0]/D, after four hold buffers
   211.1   data required time (capture clock 194.8, uncertainty 10.0, hold 6.4)
    -0.5   slack (VIOLATED)

The top's own timing of the same layout put its reference at 161.5 ps and the path at +6.1 ps. The offset is the difference of the two references, 6.5 ps, rounded up to 10 ps (``FLAT_REFERENCE_OFFSET``), which held runs 3 to 5. On the final partition (run 6) the two references lay 149.6 and 167.7 ps apart and ``dec_valid`` failed at -1.2 ps in shift. An offset of 25 ps (run 7) reached +15.0 ps after the tree against the moved reference, but the setup repair after global routing, which reads the level's own constraints, took buffers back and left -1.6 ps. Run 8 repairs with 20 ps, the measured 18.1 ps rounded up, and keeps the moved minimum input delay of ``dec_*`` and ``scan_in*`` in the constraints that the later stages read (``FLAT_REFERENCE_KEPT``). Flat timing of run 8 at the slow and fast corner in both modes::

   func slow worst setup 14.3 ps, u_reader0/solver.step[3] to u_reader0/solver.divider.remainder[61]
   func fast worst hold 6.9 ps, dec_adj_valid to decisions.adjacent_valid
   shift slow worst setup 723.1 ps, rst_axi_n to axi_reset_sync.stages[0]
   shift fast worst hold 3.0 ps, dec_adj_valid to decisions.adjacent_valid

Clock gates
===========

``make measure-gates`` reads each level's database after the clock tree and reports the enable setup slack of every clock gate at its own clock pin, at SS with placement parasitics, by gate group (a gate and the copies that the tree builder made of it). Every group of both levels of run 5 passes at 800 ps, as do those of the final layouts in the release run. The bank's word gates have the least, 138.4 ps, and the bank's memory gate, clocked at 100.9 ps from the partition's pin where its registers are clocked at about 160 ps, keeps 236.5 ps::

   bank_memory_gate_gate_cell              1 gates, clock pin at  100.9 ps, worst slack   236.5 ps, ok
   bank_words_0_word_gate_gate_cell        2 gates, clock pin at  165.1 ps, worst slack   138.4 ps, ok
   registers_shadow_gate_gate_cell        11 gates, clock pin at  261.9 ps, worst slack   257.4 ps, ok
   clock gates of crosstrack_reader: pass
   clock gates of crosstrack_top: pass

With the partition's SDC copied at a period of 150 ps, the measure failed every group of the partition and exited 1 (``bank_memory_gate_gate_cell 1 gates, clock pin at 100.9 ps, worst slack -413.5 ps, FAIL``).

Not done here: a layout of the partition with a longer tree in place of the top's spine delay, which the architecture rates dearer in power; the enable slack read again on the routed layouts, where sign-off's slack check times the same gates.
