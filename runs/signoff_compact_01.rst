==================================
Sign-off of the compact derivative
==================================

Both levels of the compact derivative were signed off in the work build on the layouts of commit 4a262e1, the partition first, each in the folder that ``make signoff`` uses (``build/signoff/crosstrack_reader_compact`` and ``build/signoff/crosstrack_top_compact``), with ``--record`` since neither had rows in ``runs/signoff.csv``. The top's check of levels read the partition's run. Both frozen tables start from release 1.5's DEFs and hold ports and pin order.

The partition's first whole run failed two checks. Its frozen table could not read release 1.5's DEF, which holds the 64x256 bank, whose LEF the configuration did not name::

   ERROR frozen       0 of 1 items passed, 35 s
           error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram7_64x256) for instance (bank.memory.macro)

The configuration now lists that macro by name, and the check passed (2 of 2). The record check failed for want of rows, which the second run wrote.

Lines from the reports::

   SIGNOFF PASS crosstrack_reader_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   goals die_area_um2 7399.6 (at most 7500)
   goals power_mw 23.887 (at most 25.54)
   ir drop/VSS 0.37314 % (at most 0.5), 2.61 mV at delay.memory.macro_clock_buffer (20.034, 2.16)
   slack setup/func/SS 0.020312 ns (at least 0), east_reg_req_addr[11] to node.partition.request_station.auxiliary_data[29]$_DFFE_PP_/D
   slack hold/func/FF 0.008512 ns (at least 0), streamer.lanes[1].station.out_data[17]$_DFFE_PP_/QN to solver.weight_register[1].value[10]$_DFF_P_/SI

   SIGNOFF PASS crosstrack_top_compact: 30 passed; not applicable: antenna, rebuilt, faults, record
   levels crosstrack_reader build/signoff/crosstrack_reader_compact/report.json says PASS
   frozen ports 0 changes
   frozen pin_order 0 changes
   goals die_area_um2 43390 (at most 44000)
   goals power_mw 112.95 (at most 122.18)
   ir drop/VDD 1.6147 % (at most 2), 11.3 mV at u_reader3 (265.77, 59.946)
   ir drop/VSS 1.7136 % (at most 2), 12 mV at u_reader0 (35.365, 59.946)

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Release 1.5, partition and top
   * - Die
     - 64.800 x 114.192 um, 7,399.6 um2
     - 361.152 x 120.144 um, 43,390 um2, 3.006:1
     - 8,241 and 47,157 um2
   * - Cell area, placed cells
     - 3,461.9 um2, 21,122
     - 3,486.1 um2, 24,722
     -
   * - Logic cells
     - 17,365
     - 15,306 (84,766 over both levels)
     - 17,563 and 15,306
   * - Setup, SS
     - +20.3 ps
     - +104.1 ps
     - +27.1 and +121.2 ps
   * - Hold, FF
     - +8.5 ps
     - +11.1 ps
     - +7.2 and +13.1 ps
   * - Power at the workload
     - 23.89 mW
     - 112.95 mW in all
     - 24.05 and 113.67 mW
   * - Static drop, VDD and VSS
     - 0.287% and 0.373%
     - 1.615% and 1.714%
     - 0.282% and 0.291%; 1.545% and 1.711%
   * - Clock latency, SS
     - 167.9 ps mean
     - 256.8 ps mean at the top's own registers
     -
   * - Coverage, lines and branches
     - 99.41% and 97.72%
     - 99.30% and 98.09%
     - 99.35% and 97.47%; 99.26% and 97.96%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20; 30 of 30, 20 of 20

The drops of the two levels add to 1.90% on VDD and 2.09% on VSS against 2.5%.

The project's own scripts, ``make measure GRADE=compact``, all pass (7 of 7) on sign-off's final netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
   * - Utilization
     - 52.03% starting with the spares (target 52%, under 52.5%); 57.4% routed
   * - Spare reach
     - every register of both register blocks within 15.28 um of a spare of each kind, 12.12 um at worst in the partition and 12.23 um at the top
   * - Channels
     - 12.000 um between partitions, 11.972 um to the top column
   * - SLVT share
     - 3.4% partition, 5.7% top, 3.9% overall, free spares apart
   * - Insertion delay
     - 285.7 ps on ``clk`` and 279.8 ps on ``axi_clk``, against 595 and 714 ps
   * - Clock arrival at the port registers
     - every group's mean within -3.6 to +2.9 ps of release 1.5's
   * - Flat timing
     - func setup +23.0 ps (SS), hold +8.3 ps (FF); shift setup +826.8 ps (SS), hold +6.1 ps (FF)
   * - Latency
     - 5 cycles from the sample port and 10 from the decision ports to every correlator, in all four readers, on the synthesized and routed netlists at set delays of 48 and 8,163

``make scan-shift GRADE=compact`` shifted all 20 chains through both routed netlists: 1,234, 1,235, 1,235 and 1,235 stages in each partition and 1,250, 1,250, 1,251 and 95 at the top, each with its spare flops on a chain of its own clock. ``make picture-routed GRADE=compact`` drew the routed top (``img/crosstrack_top_compact_routed.png``).

Port budgets
============

Flat timing places each edge's budget between the largest outside delay and the room on that edge, so none needs to move, and the partition keeps release 1.5's budgets:

.. list-table::
   :header-rows: 1

   * - Edge
     - Outside
     - Room
     - Budget
   * - West inputs
     - 50.5%
     - 62.8%
     - 58%
   * - West outputs
     - 56.7%
     - 70.8%
     - 62%
   * - East inputs
     - 34.1%
     - 55.7%
     - 52%
   * - East outputs
     - 58.7%
     - 73.0%
     - 62%

After the bank's reset change
=============================

The bank test of commands after a core reset then found that the bank dropped a command in the first three cycles after a reset (`Coefficient bank tests on the compact partition <bank_tests_01.rst>`__), and the bank was changed at commit 4c7214f. Both compact levels were laid out again from the new partition netlist (``make grade-compact``, 2.5 minutes at eight threads) and signed off again with ``--record`` at commit 0b569c2, the partition first, and ``make measure``, ``make scan-shift``, ``make picture-routed`` and ``make handoff-grade`` ran with ``GRADE=compact`` on the new layouts. Both levels give SIGNOFF PASS again, and all seven measures pass.

::

   SIGNOFF PASS crosstrack_reader_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   goals die_area_um2 7399.6 (at most 7500)
   goals power_mw 23.767 (at most 25.54)
   ir drop/VDD 0.29557 % (at most 0.5)
   ir drop/VSS 0.30314 % (at most 0.5)
   slack setup/func/SS 0.025565 ns, west_coef_ready[1] to streamer.lanes[0].station.auxiliary_data[34]
   slack hold/func/FF 0.008511 ns, spare_c0r1_flop_0/QN to solver.mac.multiplicand_held[25]/SI
   SIGNOFF PASS crosstrack_top_compact: 30 passed; not applicable: antenna, rebuilt, faults, record
   goals die_area_um2 43390 (at most 44000)
   goals power_mw 112.52 (at most 122.18)
   ir drop/VDD 1.6067 % (at most 2)
   ir drop/VSS 1.7049 % (at most 2)
   slack setup/func/SS 0.11252 ns, coef_ready[1] to u_reader0/west_coef_ready[1]
   slack hold/func/FF 0.010832 ns, gram.rows[0][0]/QN to skew_plus.change_time[5][12]/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - First layouts, commit 4a262e1
     - After the change, commit 0b569c2
   * - Partition setup at SS and hold at FF
     - +20.3 and +8.5 ps
     - +25.6 and +8.5 ps
   * - Top setup at SS and hold at FF
     - +104.1 and +11.1 ps
     - +112.5 and +10.8 ps
   * - Partition logic cells and cell area
     - 17,365, 3,461.9 um2
     - 17,404, 3,474.0 um2
   * - Power, partition and in all
     - 23.89 and 112.95 mW
     - 23.77 and 112.52 mW
   * - Drop, partition VDD and VSS
     - 0.287% and 0.373%
     - 0.296% and 0.303%
   * - Drop, top VDD and VSS
     - 1.615% and 1.714%
     - 1.607% and 1.705%
   * - Starting utilization with spares
     - 52.03%
     - 52.17%
   * - Insertion delay, ``clk`` and ``axi_clk``
     - 285.7 and 279.8 ps
     - 291.7 and 276.8 ps
   * - Clock arrival against release 1.5
     - -3.6 to +2.9 ps
     - -6.1 to +0.9 ps
   * - Flat timing, func setup (SS) and hold (FF)
     - +23.0 and +8.3 ps
     - +26.8 and +8.5 ps
   * - Flat timing, shift setup (SS) and hold (FF)
     - +826.8 and +6.1 ps
     - +833.7 and +9.3 ps
   * - SLVT, partition, top and overall
     - 3.4%, 5.7% and 3.9%
     - 3.1%, 5.6% and 3.6%
   * - Port budgets in flat timing, outside and room
     - as above
     - west in 51.6% and 62.3%, west out 52.7% and 70.2%, east in 36.6% and 55.7%, east out 51.8% and 74.3%, each budget between them
   * - Scan chains
     - as above
     - the same lengths

The partition's mutants are recorded in `Mutants of the compact partition's bank <mutants_05.rst>`__. The first layouts' figures above are kept as the record of that run.

Open
====

- Two mutants of the partition survive in each bar, the bank's two among them, with their answers in `Mutants of the compact partition's bank <mutants_05.rst>`__.
- ``signoff run --release`` and a whole ``make signoff`` from a clean checkout are in the release run (`Release 1.6 <release_1_6.rst>`__), not here.
- The drops, power and paths through the SRAMs rest on the SRAMs' typical-only Liberty and their power from the requirements, and are estimates.
