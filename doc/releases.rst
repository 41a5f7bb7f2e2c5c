========
Releases
========

The cross-track position estimator is released in three parts, each with a top and four instances of one hardened partition. The 1.1 GHz part has the levels ``crosstrack_reader`` and ``crosstrack_top``, the 1.25 GHz grade has ``crosstrack_reader_1250`` and ``crosstrack_top_1250``, and the compact derivative has ``crosstrack_reader_compact`` and ``crosstrack_top_compact``. Each release is built from a clean checkout of its commit and signed off there by ``make signoff`` and ``signoff run --release``, with the locked limits and testbench beside it, and its release record gives that run. Every older release is built from its own RTL, which make recreates from committed files by a chain of reverse patches (Engineering changes, Builds), and its layouts rebuild to their recorded DEFs.

The views that each release hands off, and how they differ from the release before, are given in the integration notes.

Release history
===============

.. list-table::
   :header-rows: 1
   :widths: 8 9 50 33

   * - Release
     - Commit
     - What changed
     - Release run
   * - 1.0
     - fbf5358
     - First release.
     - From a clean checkout of abe4667, whose later commits change only a bench recipe, the tools document and the release records (`Release 1.0 <../runs/release_1_0.rst>`__).
   * - 1.1
     - 6b7d193
     - STATUS bit 1 is write-1-to-clear, and a STATUS write is answered with OKAY in place of SLVERR.
     - From a clean checkout of 6b7d193. Later commits change only documents, run records and a script that compares GDS files without their dates (`Release 1.1 <../runs/release_1_1.rst>`__).
   * - 1.2
     - 00e7f70
     - No change of function, port, pin or outline. Both levels are laid out again with spare cells in their base layers, for a later change in metal alone.
     - From a clean checkout of 00e7f70. Later commits change only the README and the run records (`Release 1.2 <../runs/release_1_2.rst>`__).
   * - 1.3
     - ad9d7b1
     - A SKEW write above 8,163 is answered with SLVERR and changes nothing. The change is made in M1, V1, M2, V2 and M3 of the top alone, on 15 spare cells of release 1.2.
     - From a clean checkout of ad9d7b1. Later commits change only the README and the run records (`Release 1.3 <../runs/release_1_3.rst>`__).
   * - 1.4
     - 89d2eb1
     - A 1.25 GHz grade of both levels beside release 1.3, with the same RTL, ports, pins, pin order and outline, laid out at 800 ps with its own constraints, spare groups and grids.
     - From a clean checkout of 89d2eb1. Later commits change only documents, run records and the spare script's form, with which every DEF rebuilt equal (`Release 1.4 <../runs/release_1_4.rst>`__).
   * - 1.5
     - d826a48
     - A drop-in replacement of release 1.3 at 1.1 GHz, with the same function, register map, cycle counts, ports, pins, pin order and outline, laid out again with clock gates on the coefficient bank, the skew memories and three rarely loaded register groups, and with smaller clock trees. It draws 24.05 mW a partition and 113.67 mW in all, where release 1.3 draws 27.38 and 131.08 mW.
     - From a clean checkout of d826a48. Later commits change only documents, run records and the flow include, whose calls of the flow's own make now take one job each, so that ``make -j`` keeps the flow's stages in order (`Release 1.5 <../runs/release_1_5.rst>`__).
   * - 1.6
     - 28ab690
     - The compact derivative beside release 1.5 and the 1.25 GHz grade. The coefficient bank is on a 256x64 memory, streamed from a four-entry buffer, with commands that never wait for ``coef_ready`` and a commit's write burst that a stream or a core reset lets finish. Both levels are laid out again at 52% starting utilization in a 3:1 outline, 7,399.6 and 43,390 um2, and draw 23.77 mW a partition and 112.52 mW in all.
     - From a clean checkout of 28ab690. Later commits change only documents, run records, the tools document and the form of the partition's layout scripts, with which all twelve DEFs rebuilt equal (`Release 1.6 <../runs/release_1_6.rst>`__).
   * - 1.7
     - 056f3d7
     - The 1.25 GHz grade laid out again from release 1.5's RTL, with its clock gates, as a drop-in replacement of release 1.4. It draws 27.07 mW a partition and 128.05 mW in all, where release 1.4 draws 31.16 and 149.21 mW.
     - From a clean checkout of 056f3d7, the grade's two levels alone. Later commits change only documents and run records (`Release 1.7 <../runs/release_1_7.rst>`__).
   * - 1.8
     - e22c777
     - The adjacent change queue drops a change once it is 2,048 cycles old, also while a read lane takes a new set delay, so a change that fits is no longer refused then. ``scan_en`` is timed in the shift mode of every level. The three tops are laid out again from the mended RTL, beside the partitions of releases 1.5, 1.7 and 1.6.
     - From a clean checkout of e22c777. Later commits change only documents, run records, the mask list's path to the 1.1 GHz top, with which it then passed in the same checkout, and CI's cores and the protocol checkers' testbench build, with which CI takes 17.2 minutes (`Release 1.8 <../runs/release_1_8.rst>`__).

Release 1.0
===========

Release 1.0 is the first release of both 1.1 GHz levels, at commit fbf5358 (`Release 1.0 <../runs/release_1_0.rst>`__). ``make release-1.0`` builds its routed top again.

Release 1.1
===========

Release 1.1, at commit 6b7d193, makes STATUS bit 1 write-1-to-clear, and a STATUS write is answered with OKAY in place of SLVERR (`Release 1.1 <../runs/release_1_1.rst>`__). It is an engineering change on the routed release-1.0 top. The partition is unchanged. The top keeps the placement, clock tree, pins and outline of release 1.0, and 8 new cells beside the registers they change, with 25 nets routed again, carry the change (`ECO stage for release 1.1 <../runs/eco_01.rst>`__). The interface and the model carry the new rule, and a twelfth testbench run checks it (`STATUS write-1-to-clear in the bench <../runs/status_w1c_01.rst>`__). The change is described in Engineering changes (Release 1.1) and its views in the integration notes (Changes in release 1.1).

Release 1.2
===========

Release 1.2, at commit 00e7f70, lays the release-1.1 RTL out again at both levels, each in a flow variant and build folder of its own, with groups of spare gates and a spare scan flop placed after global placement and before the scan chains are stitched (Specification, Spare cells, and `Spare cells of release 1.2 <../runs/spares_01.rst>`__). Its outline, ports, pins and pin order equal release 1.1's at both levels, by sign-off's frozen table and by the LEF checksums (`Release 1.2 <../runs/release_1_2.rst>`__).

Release 1.3
===========

Release 1.3, at commit ad9d7b1, answers a SKEW write above 8,163 with SLVERR and changes nothing. It is a change in metal alone on the routed release-1.2 top, and its partition is release 1.2's. Fifteen spare cells beside the register block, chosen by script, gate the SLVERR register's refused term and the shadow clock gate's write term, and 33 nets are routed again on M2 and M3 in a session that holds every other wire (`Metal-only change for release 1.3 <../runs/metal_eco_01.rst>`__). No cell is added, moved or resized, and the base layers, the clock tree and every via and metal from V3 up equal release 1.2's by sign-off's frozen table. The interface, the model and the testbench carry the new rule (`SKEW range of release 1.3 in the bench <../runs/skew_range_01.rst>`__). Every older release builds from its own RTL, recreated from committed files by a chain of reverse patches, and ``make release-1.0 release-1.1 release-1.2`` give the recorded DEFs (`Older releases built from their own RTL <../runs/releases_01.rst>`__).

Release 1.3 was signed off in its own release run (`Release 1.3 <../runs/release_1_3.rst>`__). Release 1.5 replaces it, and its layouts still build to their recorded DEFs.

.. figure:: ../runs/img/eco_01.png

   The change of release 1.3 at the top's register block, about 30 by 25 um (``make picture-eco``, from the routed release-1.3 top of the release-1.5 run in `Release 1.5 <../runs/release_1_5.rst>`__). The 15 spares that it uses are drawn in red, the free spares nearby in yellow, the wire of the 33 nets that it routed again in light blue, on M2 and M3, and the other cells in grey.

Release 1.4
===========

Release 1.4, at commit 89d2eb1, adds a 1.25 GHz grade (800 ps at SS) of both levels, ``crosstrack_reader_1250`` and ``crosstrack_top_1250``, beside release 1.3. It lays out release 1.3's RTL again, with the same ports, pins, pin order and outline, at 800 ps with its own constraints, spare groups and grids (Specification, Speed grade 1.25 GHz). The end points that failed at 800 ps in the survey (`Timing survey of release 1.3 at 1.25 GHz <../runs/survey_1250_01.rst>`__) closed with the layout's Vt swaps and sizing, and the grade has its own spare groups and power grids (`Top drop at 1.25 GHz and M8 trial <../runs/ir_trial_1250_01.rst>`__).

Both levels of the grade are signed off. In the release run from a clean checkout of commit 89d2eb1, ``make signoff`` gives SIGNOFF PASS at all four levels, ``crosstrack_reader_1250`` and ``crosstrack_top_1250`` at 800 ps with frozen tables that hold ports, pins, pin order and outline to release 1.3's DEFs, and ``signoff run --release`` passes at all four. The project's own measures of both grades all pass in that checkout, and the six DEFs of releases 1.0 to 1.3 built there equal their records (`Release 1.4 <../runs/release_1_4.rst>`__). The grade's layout runs are in `Sign-off of the 1.25 GHz grade <../runs/signoff_07.rst>`__. The grade gives SIGNOFF PASS again in release 1.5's release run, laid out from release 1.3's RTL recreated by its reverse patch, and in ``make signoff`` of release 1.6's release run.

The grade's figures below come from the release run of commit 89d2eb1. Its targets are those of the 1.1 GHz part at 800 ps, with the static drop shared as 0.4% in a partition and 2.1% at the top. Release 1.4 had no power goal.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Measured at 1.25 GHz
   * - Sign-off, partition
     - SIGNOFF PASS at 800 ps, 30 checks, and under ``--release``, frozen against release 1.3
   * - Sign-off, top
     - SIGNOFF PASS at 800 ps, 31 checks, and under ``--release``, frozen against release 1.3
   * - Against release 1.3
     - Frozen against release 1.3
   * - Clock arrival at the port registers
     - No reference for the grade
   * - Spares
     - R = 13.58 um at 800 ps. The worst register-block distance is 12.23 um in the partition and 12.07 um at the top, with 234 spare cells per partition.
   * - Core clock at SS, partition
     - 800 ps, setup +17.4 ps, hold +7.5 ps (FF)
   * - Core clock at SS, top
     - 800 ps, setup +44.9 ps, hold +10.9 ps (FF)
   * - Flat timing across both levels
     - Functional mode setup +20.9 ps and hold +1.9 ps (FF), shift mode setup +723.6 ps and hold +2.4 ps (FF)
   * - Partition port budgets
     - West 59% in and 65% out, east 48% in and 64% out, each between outside delay and room
   * - Die
     - The same outline, 47,157 and 8,241.3 um2
   * - Estimate latency
     - 115 - r cycles, the locked testbench on the final netlists in sign-off
   * - Decision port to every correlator
     - 10 cycles in all four, synthesized and routed netlists, 48 and 8,163 bits
   * - Sample port to the reader's buffer
     - 5 cycles in all four
   * - Insertion delay
     - 324.0 ps and 315.5 ps
   * - Partition utilization
     - 52.43% starting with the spares
   * - Channels
     - 12.0 um and 11.97 um
   * - SLVT share
     - 8.3% partition, 16.3% top, 10.0% overall
   * - Static IR drop
     - Against the grade's split of 0.4%, 2.1% and 2.5%, partition 0.320% VDD and 0.367% VSS, top 1.637% and 1.589%, 1.957% and 1.956% together
   * - Power
     - 31.16 mW a partition, 149.21 mW in all
   * - Layers
     - As specified, by sign-off's routing check
   * - Cells
     - 17,467 logic cells per partition, 15,298 at the top (sign-off)
   * - Scan
     - 20 chains shift their stitched length
   * - Coverage
     - Top 99.25% and 97.97%, partition 99.35% and 97.49%
   * - Mutants
     - Top 30 of 30 and 20 of 20, partition 29 of 30 and 19 of 20
   * - Protocol assertions
     - Not run at 800 ps
   * - Hand-off views
     - All 22 files in ``build/handoff_1250``

Release 1.5
===========

Release 1.5, at commit d826a48, lays both 1.1 GHz levels out again from RTL with clock gates, for less power at the sign-off workload, as a drop-in replacement of release 1.3 (Specification, Power). The coefficient bank and both skew memories are clocked through gates enabled by their own chip enables, since their Liberty views charge every clock edge. The correlator totals, the skew buffers' change history and the servo port registers sit behind gates enabled by their load conditions, so every register loads exactly as before (`Power breakdown of release 1.3 <../runs/power_01.rst>`__, `Equivalence of the clock gates with release 1.3 <../runs/equivalence_02.rst>`__). The trees copy each gate beside its registers, and the top's column is delayed to hold the clock arrival at every port group's registers within 10 ps of release 1.3's (`Release 1.5 layouts and clock arrival <../runs/layout_1_5_01.rst>`__). Release 1.3's RTL of both levels is kept as a reverse patch, from which every older layout and the 1.25 GHz grade are built, and all eight recorded DEFs of releases 1.0 to 1.4 rebuild equal.

Both levels of release 1.5 are signed off. In the release run from a clean checkout of commit d826a48, ``make signoff`` gives SIGNOFF PASS for the partition ``crosstrack_reader`` and the top ``crosstrack_top``, in both modes. It holds them to the outline goals and the power goals of the locked limits (at most 25.54 mW a partition and 122.18 mW in all), and to frozen tables that hold ports, pins, pin order and outline to release 1.3's DEFs built in the same run. ``signoff run --release`` then gives SIGNOFF PASS at both levels, and the project's own scripts for the targets that sign-off does not measure all pass in that same checkout, the clock arrival at every port group's registers within 10 ps of release 1.3's among them (`Release 1.5 <../runs/release_1_5.rst>`__).

.. figure:: ../runs/img/crosstrack_top_routed_07.png

   The routed top of release 1.5 from its merged GDS, 376.704 by 125.184 um (``make picture-routed``, release run in `Release 1.5 <../runs/release_1_5.rst>`__). Readers 0 to 3 stand from the west, each outlined in yellow (the cell boundary layer, which also outlines the die), with its coefficient bank and sample buffer as the dark blocks along its south edge. The top column with its two skew buffers is at the east end. Wiring is dark blue on M4, green on M5, light blue on M6 and magenta on M7, and the M9 supply mesh is drawn in grey outline.

.. figure:: ../runs/img/spares_02.png

   The spare groups on the same die (``make picture-spares``, same run). Each partition's 18 groups are drawn in green in all four partitions (dark blue) beside their SRAMs (light blue), and the top column's 35 groups in yellow beside its skew buffers. Each mark stands at a group's tie cell.

The figures below come from the release run of commit d826a48, sign-off and the project's scripts alike, unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 17 22 39 22

   * - Target
     - Specification
     - Measured
     - Run
   * - Sign-off, partition
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, and under ``--release``, frozen against release 1.3
     - ``make signoff``, ``signoff run --release``
   * - Sign-off, top
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks, and under ``--release``, frozen against release 1.3
     - ``make signoff``, ``signoff run --release``
   * - Release 1.5 against release 1.3
     - A drop-in replacement
     - Ports, pins, pin order and outline of both levels equal to release 1.3's DEFs, and the partition's LEF equal. Both synthesized netlists are equal to release 1.3's RTL with the memory gates patched in.
     - Both sign-offs' frozen tables, ``make equivalence-release`` (`Equivalence of the clock gates with release 1.3 <../runs/equivalence_02.rst>`__)
   * - Clock arrival at the port registers
     - Each port group's mean at SS within 10 ps of release 1.3's
     - From -2.5 to +5.3 ps (samples +5.3, decisions +5.2, coefficients +3.9, servo -2.3, AXI -1.6, partitions' west and east pins +2.7 to +3.5)
     - ``make measure-clock`` (`Clock arrival at the port registers <../runs/measure_05.rst>`__)
   * - Spares
     - Groups near the likeliest changes, every spare flop on a chain
     - 18 groups (234 cells) per partition, four of them at the register block, and 35 (455) at the top. Every register of both register blocks lies within 15.3 um of a spare of each kind (12.6 um at worst in the partition, 14.2 um at the top). Every spare flop, 18 per partition and 35 at the top, is on a chain of its own clock.
     - ``make measure-spares``, ``make scan-shift``
   * - Core clock at SS, partition
     - 909 ps
     - Setup +27.1 ps, hold +7.2 ps (FF). Release 1.3 gave +39.2 and +9.0.
     - Partition sign-off
   * - Core clock at SS, top
     - 909 ps
     - Setup +121.2 ps, hold +13.1 ps (FF). Release 1.3 gave +113.5 and +11.2.
     - Top sign-off
   * - Flat timing across both levels
     - No negative slack
     - Functional mode setup +27.1 ps and hold +9.0 ps (FF), shift mode setup +850.4 ps and hold +9.4 ps (FF)
     - ``make flat-timing``
   * - Partition port budgets
     - Rebudgeted from flat timing
     - West 58% in and 62% out, east 52% in and 62% out, each between its outside delay and room in flat timing (west 50.6% to 63.8% in and 55.2% to 72.1% out, east 35.6% to 58.3% in and 54.0% to 75.1% out)
     - ``make flat-timing`` (`Partition port budgets from flat timing <../runs/budget_01.rst>`__)
   * - Die
     - 3:1, long side east-west, locked goals 8,250 and 47,200 um2
     - 376.704 by 125.184 um, 3.01:1, 47,157 um2. Partition 69.120 by 119.232 um, 8,241 um2.
     - Sign-off goals
   * - Estimate latency
     - At most 400 cycles
     - Exactly 115 - r cycles for reader r, checked on every estimate
     - Testbench, every run (`Mutants with the estimate latency fixed <../runs/mutants_02.rst>`__)
   * - Decision port to every correlator
     - At most 10 cycles beyond the set delay, equal in all partitions
     - 10 cycles in all four, synthesized and routed netlists, set delays of 48 and 8,163 bits
     - ``make latency``
   * - Sample port to the reader's buffer
     - At most 5 cycles
     - 5 cycles in all four, synthesized and routed netlists
     - ``make latency``
   * - Insertion delay
     - 595 ps on ``clk``, 714 ps on ``axi_clk``
     - 291.3 ps and 283.3 ps
     - ``make measure-clock``
   * - Partition utilization
     - 52% starting
     - 52.31% starting with the spares in release 1.3's outline, 64.8% routed
     - ``make measure-utilization``, partition sign-off
   * - Channels
     - At most 12 um
     - 12.0 um between partitions, 11.97 um to the top column
     - ``make measure-channels``
   * - SLVT share
     - At most 35% of cells
     - 3.8% partition, 6.2% top, 4.4% overall, free spares apart
     - ``make measure-vt``
   * - Static IR drop
     - 0.5% partition, 2.0% top, 2.5% together
     - 0.282% VDD and 0.291% VSS in the partition, 1.545% VDD and 1.711% VSS at the top, fed at 16 um bumps, 1.83% and 2.00% together. Release 1.3 gave 0.28% and 0.29%, 1.76% and 1.95%, 2.04% and 2.24%.
     - Both sign-offs
   * - Power
     - At most 25.54 mW a partition and 122.18 mW in all, the top's own logic reported against 14.02 mW
     - 24.05 mW a partition, 113.67 mW in all, the top's own logic 8.98 mW (its whole power table 11.47 mW). Release 1.3 gave 27.38 and 131.08 mW, own logic 9.38 mW (15.58 mW).
     - Both sign-offs (`Power of release 1.5 <../runs/power_02.rst>`__)
   * - Layers
     - Partitions M1 to M5, top to M7, power M8 and M9
     - As specified, checked by sign-off's routing check
     - Both sign-offs
   * - Cells
     - 22,000 per partition, 19,000 at the top (estimates)
     - 17,563 logic cells per partition and 15,306 at the top. 110,539 are placed with scan, buffers and repair, 1,391 free spare cells among them.
     - Both sign-offs, ``make measure-vt``, choice of phases in `First synthesis and the correlated phases <../runs/synth_01.rst>`__
   * - Scan
     - Full scan, four chains per partition and four at the top, AXI flops on their own
     - 20 chains shift their stitched length on both final netlists, 1,228, 1,228, 1,228 and 1,229 stages in each partition and 1,251, 1,251, 1,251 and 95 at the top. Chain 19 holds the 95 AXI-domain flops with their spare.
     - ``make scan-shift``
   * - Coverage
     - 90% of lines and branches
     - Top 99.26% and 97.96%, partition 99.35% and 97.47%
     - Both sign-offs
   * - Mutants
     - 85% of 30 and 70% of 20
     - Top 30 of 30 and 20 of 20, partition 29 of 30 and 19 of 20, with one survivor out of reach of any specified input and one equivalent
     - Both sign-offs (`Mutant 26 and the range of the normalised terms <../runs/mutants_04.rst>`__)
   * - Protocol assertions
     - Restored, each seen to fire
     - 12 checkers pass in all 12 testbench runs, each fires on its forced case (13 cases), and 5 clean cases pass
     - ``make assertions-bench assertions-forced`` (`Protocol checkers bound from the bench <../runs/assertions_01.rst>`__)
   * - Hand-off views
     - GDS, LEF, Liberty and SPEF by corner, netlist, SDC by mode
     - All 22 files of both levels of release 1.5 in ``build/handoff``. Against release 1.3 the partition's LEF is equal and the rest changed (Integration notes, Release 1.5).
     - ``make handoff``

Release 1.6
===========

Release 1.6, at commit 28ab690, adds the compact derivative of the 1.1 GHz part, ``crosstrack_reader_compact`` and ``crosstrack_top_compact``. It has release 1.5's function, register map, cycle counts, ports and pin order, with the coefficient bank on a 256x64 memory behind a four-entry beat buffer, in outlines of 7,400 and 43,390 um2 in place of 8,241 and 47,157 um2 (Specification, Compact derivative). Release 1.5 and the 1.25 GHz grade are built and signed off beside it unchanged.

Both levels of the compact derivative are signed off. In the release run from a clean checkout of commit 28ab690, ``make signoff`` gives SIGNOFF PASS at all six configurations, ``crosstrack_reader_compact`` and ``crosstrack_top_compact`` among them. It holds the compact levels to their die-area and power goals (at most 7,500 and 44,000 um2, 25.54 and 122.18 mW) and to frozen tables that hold ports and pin order to release 1.5's DEFs built in the same run, and ``signoff run --release`` passes at both compact levels. The project's own measures of the compact derivative and of both grades pass in that checkout, and the ten DEFs of releases 1.0 to 1.5 and of the 1.25 GHz grade built there equal their records (`Release 1.6 <../runs/release_1_6.rst>`__). The bank's findings DR-36 to DR-39 each have a test in ``make bank-tests``, seen to fail on a bank that breaks its rule (``make bank-faults``, `Coefficient bank tests on the compact partition <../runs/bank_tests_01.rst>`__). The layout runs are in `Compact derivative layouts <../runs/layout_compact_01.rst>`__, `Static drop of the compact top <../runs/ir_compact_01.rst>`__ and `Sign-off of the compact derivative <../runs/signoff_compact_01.rst>`__.

.. figure:: ../runs/img/crosstrack_top_compact_routed.png

   The routed top of the compact derivative from its merged GDS, 361.152 by 120.144 um (``make picture-routed GRADE=compact``, release run in `Release 1.6 <../runs/release_1_6.rst>`__), drawn as release 1.5's top. Each partition is 64.800 um wide, with its sample buffer (8.36 by 33.6 um) and, east of it, its 256x64 bank (16.72 by 42.0 um) on its south edge.

The figures below come from the release run of commit 28ab690, whose figures equal those of the work build at the same commit. The targets are those of release 1.5, with the die-area goals of 7,500 and 44,000 um2. The check counts of the two sign-off rows, 29 and 30, are those of the work build's sign-off (`Sign-off of the compact derivative <../runs/signoff_compact_01.rst>`__), in which the record check was not applicable. The verdict lines of the release run count 30 and 31.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Measured, compact derivative
   * - Sign-off, partition
     - SIGNOFF PASS, 29 checks, and under ``--release``, frozen against release 1.5 (ports, pin order)
   * - Sign-off, top
     - SIGNOFF PASS, 30 checks, and under ``--release``, frozen against release 1.5 (ports, pin order)
   * - Against release 1.5
     - The top's synthesized netlist is equal to release 1.5's top RTL (``make equivalence-top``, `Equivalence of the top with its RTL <../runs/equivalence_03.rst>`__), and the partition's netlist to its compact RTL in sign-off.
   * - Clock arrival at the port registers
     - From -6.1 to +0.9 ps against release 1.5 (samples -2.0, decisions -1.9, coefficients -2.2, servo +0.9, AXI -6.1, partitions' pins -1.8 to -2.6)
   * - Spares
     - 18 groups (234 cells) per partition and 33 (429) at the top. Every register of both register blocks lies within 15.3 um of a spare of each kind (10.3 um at worst in the partition, 12.9 um at the top). Every spare flop, 18 per partition and 33 at the top, is on a chain of its own clock.
   * - Core clock at SS, partition
     - Setup +25.6 ps, hold +8.5 ps (FF)
   * - Core clock at SS, top
     - Setup +112.5 ps, hold +10.8 ps (FF)
   * - Flat timing across both levels
     - Functional mode setup +26.8 ps and hold +8.5 ps (FF), shift mode setup +833.7 ps and hold +9.3 ps (FF)
   * - Partition port budgets
     - Release 1.5's, each between outside delay and room (west 51.6% to 62.3% in and 52.7% to 70.2% out, east 36.6% to 55.7% in and 51.8% to 74.3% out)
   * - Die
     - 361.152 by 120.144 um, 3.006:1, 43,390 um2 (goal 44,000). Partition 64.800 by 114.192 um, 7,399.6 um2 (goal 7,500).
   * - Estimate latency
     - 115 - r cycles, the locked testbench on RTL and final netlists in sign-off
   * - Decision port to every correlator
     - 10 cycles in all four, synthesized and routed netlists, 48 and 8,163 bits
   * - Sample port to the reader's buffer
     - 5 cycles in all four
   * - Insertion delay
     - 291.7 ps and 276.8 ps
   * - Partition utilization
     - 52.17% starting with the spares, 60.9% routed
   * - Channels
     - 12.0 um and 11.97 um
   * - SLVT share
     - 3.1% partition, 5.6% top, 3.6% overall
   * - Static IR drop
     - Partition 0.296% VDD and 0.303% VSS, top 1.607% and 1.705%, 1.90% and 2.01% together
   * - Power
     - 23.77 mW a partition, 112.52 mW in all. The logic outside the memories draws 8.56 mW a partition (8.86 in release 1.5) and 8.95 mW at the top (8.98) (`Power of the compact derivative <../runs/power_03.rst>`__).
   * - Layers
     - As specified, by sign-off's routing check
   * - Cells
     - 17,404 logic cells per partition, 15,306 at the top (sign-off)
   * - Scan
     - 20 chains shift their stitched length, 1,234 and 1,235 stages in each partition, 1,250, 1,250, 1,251 and 95 at the top
   * - Coverage
     - Top 99.30% and 98.09%, partition 99.41% and 97.72%
   * - Mutants
     - Top 30 of 30 and 20 of 20, partition 28 of 30 and 18 of 20 (`Mutants of the compact partition's bank <../runs/mutants_05.rst>`__)
   * - Protocol assertions
     - Not run on the compact partition
   * - Hand-off views
     - All 22 files in ``build/handoff_compact``

Release 1.7
===========

Release 1.7 lays the 1.25 GHz grade out again from release 1.5's RTL, with its clock gates, as a drop-in replacement of release 1.4 under the same level names, ``crosstrack_reader_1250`` and ``crosstrack_top_1250``. Both levels keep release 1.4's ports, pins, pin order and outline by sign-off's frozen tables against release 1.4's DEFs, and every port group's clock arrival within 10 ps of release 1.4's (`Release 1.7 layouts <../runs/layout_1_7_01.rst>`__). The grade's locked limits now hold release 1.7's power goals, at most 28.04 mW a partition and 134.29 mW in all, 90% of release 1.4's 31.16 and 149.21 mW. Release 1.7 draws 27.07 and 128.05 mW (`Power of release 1.7 at 1.25 GHz <../runs/power_04.rst>`__). Both levels give SIGNOFF PASS under ``signoff run --release`` in the release run of commit 056f3d7 (`Release 1.7 <../runs/release_1_7.rst>`__). Release 1.4's layouts are still built, from release 1.3's RTL and release 1.4's own constraints, by ``make release-1.4``. They are the reference of the grade's frozen tables and clock measure, and ``make power-1.4`` measures their power at the workload.

Release 1.8
===========

Release 1.8 mends a fault of the top's RTL in all three parts and times ``scan_en`` at every level. In each skew buffer the oldest entry of the adjacent change queue stayed in the queue in the cycle in which a read lane took a new set delay and in the next, so a change that came up to two cycles after that entry's retention was refused, STATUS bit 1 was set and the sectors of the next 4,096 cycles were held. A change now leaves the queue once it is 2,048 cycles old, whatever the lanes do (design review finding DR-42, `Adjacent change queue at the end of its retention <../runs/queue_retention_01.rst>`__). The shift mode of every level leaves ``scan_en`` free at the 5 ns shift clock, so its tree, which no mode timed before, is signed off ahead of and after each capture edge (DR-43, Integration notes, Scan).

The three tops, ``crosstrack_top``, ``crosstrack_top_1250`` and ``crosstrack_top_compact``, are laid out again from the mended RTL in the settings of the release that each replaces, with the partitions of releases 1.5, 1.7 and 1.6 unchanged. The compact top's column aims 10 ps earlier than release 1.6's. Each top keeps its part's ports, pins, pin order and outline by sign-off's frozen tables, and its port registers' clock arrival within 10 ps of the release before (`Release 1.8 <../runs/release_1_8.rst>`__). Release 1.7's top RTL is kept as a reverse patch, from which the tops of releases 1.5 to 1.7 rebuild to their recorded DEFs.

Open items
==========

The items below are open in the releases above. Each names the run record that holds its reason.

- The saving of the memory gates, about 3.0 mW a partition and 3.7 mW at the top, rests on the memories' Liberty views, which charge every clock edge the same energy whatever the chip enable. A real memory's idle clock power was not modelled (`Power of release 1.5 <../runs/power_02.rst>`__).
- That the gated memories see the same accesses as in release 1.3 rests on the memory models doing nothing on an edge with the chip enable low. The equivalence check proves every register and the gates' form against release 1.3 with the gates patched in, and a proof with the memories modelled ended without an answer after 7.8 minutes (`Equivalence of the clock gates with release 1.3 <../runs/equivalence_02.rst>`__).
- The top's own logic, its total less its memory power as design review finding DR-33 asks, is 8.98 mW against 14.02 mW. That figure leaves out the skew memories' Liberty power, which the 15.576 mW of release 1.3 on which the 14.02 mW rests includes, so release 1.3 already met it with 9.38 mW. The top's whole power table is 11.47 mW against 15.576 mW (`Power breakdown of release 1.3 <../runs/power_01.rst>`__).
- The coefficient relay stations and the request stations are not gated, since their load reads a valid/ready stop (design review finding DR-34), and sizing and Vt recovery on data paths were not tried. Both power goals were met without them (`Power of release 1.5 <../runs/power_02.rst>`__).
- A 1.25 GHz partition of release 1.7 may draw at most 33.8 mW, 6.7 mW above its measured 27.07 mW, before its own 0.4% share of the drop binds. That ceiling is scaled from the drop at 27.07 mW and was not run at that power (`Power of release 1.7 at 1.25 GHz <../runs/power_04.rst>`__). Release 1.4's was 33.9 mW.
- Release 1.8's smallest margins are readers 2 and 3 of the 1.25 GHz grade, whose port registers are clocked 9.2 to 9.3 ps after release 1.7's against the bound of 10 ps, the compact top's ``axi`` registers at +8.4 ps against release 1.6's, and ``scan_en`` in the 1.25 GHz grade, whose slowest path leaves 0.21 ns of its 3 ns at SS in flat timing (`Release 1.8 <../runs/release_1_8.rst>`__). The trees move by a few ps from one layout of a netlist to the next, and each top keeps the column aim of the release it replaces, the compact top's moved by 10 ps.
- The directed test of the change queue does not see alone the second part of its mend, by which a lane that retargets in the cycle of a drop starts after the dropped entry. Without it the lane would take the same value one cycle later, inside its 32 cycles of settling, in which no sector reads it (`Adjacent change queue at the end of its retention <../runs/queue_retention_01.rst>`__).
- The reference model holds no sector for a read lane's settling, neither one that applies a SKEW write that changed the shadow fewer than 33 cycles before its start nor one whose start applies a commit fewer than 34 cycles after the previous apply, if that apply moved a set delay (Specification, Fill and hold), and it refuses no stimulus that does so. Its vectors write every commit after the previous apply and at least 100 cycles before the start that applies it, so none reaches those holds.
- Two mutants of the partition survive, each with its reason in `Mutant 26 and the range of the normalised terms <../runs/mutants_04.rst>`__. Mutant 26 changes the value of the solver's clamp, which no input allowed by the specification reaches (Specification, Range of the normalised terms). The model's tests check that bound on drawn sectors and meet both ends of the range. Mutant 103 is equivalent in every reachable state.
- The protocol checkers are bound into the testbench in the project's own RTL runs (``make assertions-bench``), not in sign-off's bench, whose design check refuses a testbench that reaches inside the design (`Protocol checkers bound from the bench <../runs/assertions_01.rst>`__).
- The top's static drop on VSS is 1.71% against its 2.0% share, and 2.00% together with the partition's against 2.5%. Its cause is the position of the bumps against reader 0 (`Static drop at the top by rail and bump <../runs/ir_01.rst>`__), and the figure rests on the assumed bump map.
- The partition's spare grid is coarser than the spare reach of 15.3 um, because its starting utilization must stay below 52.5% (`Spare cells of release 1.2 <../runs/spares_01.rst>`__). Its register block has every kind of spare within 12.6 um, but logic cells elsewhere lie up to 26.7 um from the nearest spare of a kind, and the 95th percentile is 18.9 um at most. The top's grid is at the reach.
- Sign-off's design check takes at most twelve testbench runs a level, so the top's run skew_range plays the vectors of skew_bits as its traffic and takes its place in the top's list. The partition's list keeps skew_bits (`SKEW range of release 1.3 in the bench <../runs/skew_range_01.rst>`__).
- The sign-off configurations of releases 1.1 to 1.3, with the top's frozen tables against releases 1.0 to 1.2, are not kept as files of their own, since a configuration must include the locked limits file of its own name, and that file now holds release 1.5's power goals (`Release 1.5 <../runs/release_1_5.rst>`__). Their last runs stay recorded in `Release 1.1 <../runs/release_1_1.rst>`__, `Release 1.2 <../runs/release_1_2.rst>`__ and `Release 1.3 <../runs/release_1_3.rst>`__. ``make mask-list`` still runs release 1.3's frozen check with every layer held, from the top's configuration with release 1.3's files.
- The east inputs' room in flat timing is 58.3% against a budget of 52%. The budgets were kept from the first rebudget (`Partition port budgets from flat timing <../runs/budget_01.rst>`__), since each still lies between its outside delay and its room (Bus plan, Partition budgets).
- Two mutants of the compact bank survive sign-off's draw, within its bars (28 of 30 and 18 of 20). Mutant 106 leaves the stream's read flag set, which stops every later bank command. The locked testbench issues no bank command after a stream, and four of the bank tests catch it, but sign-off does not run them. Mutant 23 is equivalent under the specified reset of at least 8 cycles (`Mutants of the compact partition's bank <../runs/mutants_05.rst>`__).
- The bank tests run in the four-state simulator, not in sign-off's bench. The bound test starts its streams by forcing the selection inside reader 0 and runs no sector through the estimator, and the unit benches drive the bank's reset without the partition's synchronizer (`Coefficient bank tests on the compact partition <../runs/bank_tests_01.rst>`__).
- The compact bank's command bound (13 and 17 core cycles, 20 ``axi_clk`` cycles at reader 0) rests on selections at least a sector of 256 cycles apart, which the specification's sector length gives. A shorter sector is outside the specification (`Coefficient bank tests on the compact partition <../runs/bank_tests_01.rst>`__).
- The wide bank's beat register gate, older than release 1.5, has an enable that reads ``coef_ready`` through its beat advance, where the specification said no gate's enable read a valid/ready stop. The specification now says so (Specification, Clock gates), and the released RTL is unchanged. The compact bank's gates read no stop.
- The compact top's grid was to be settled by a drop check on its first placed layout, but sign-off's drop check needs extracted wires, so the trial ran on the first routed compact top, which kept release 1.5's grid (1.63% VDD and 1.73% VSS with partitions at 24.05 mW, `Static drop of the compact top <../runs/ir_compact_01.rst>`__).
- The protocol checkers were not bound into the compact partition's runs, and were not run at 800 ps (`Release 1.6 <../runs/release_1_6.rst>`__, `Release 1.5 <../runs/release_1_5.rst>`__).
- Paths through the SRAMs, power and drop rest on the SRAMs' typical-only Liberty and on their power from the requirements, and are estimates (`Power of release 1.5 <../runs/power_02.rst>`__).
- Release 1.4 can no longer be signed off under its level names, whose limits now hold release 1.7's power goals. Its last whole sign-off is in the release run of release 1.6 (`Release 1.6 <../runs/release_1_6.rst>`__).

RTL freeze
==========

The RTL was frozen at commit c956fcf (`RTL freeze <../runs/rtl_freeze.rst>`__). A later RTL change needs a reason from a report, a design review or a failing test. The changes since are the register-map changes of releases 1.1 and 1.3, the clock gates of release 1.5, the compact derivative's bank, whose last change followed a failing test of commands after a core reset, and the change queue's drop of release 1.8, which followed a failing directed test. All runs are listed in `Runs <../runs/README.rst>`__.

Builds and targets
==================

``make ci`` is the test command that CI runs. It runs the model's tests, the sign-off function checks with coverage and mutants at both levels and the function checks of the 1.25 GHz grade and of the compact partition, the bank tests and each one's fault, the change queue's directed test and its fault, and the protocol checkers on their forced cases and bound into the testbench. It then runs the partition's flow through detailed placement with its floorplan and scan checks, and the equivalence check of that placed netlist against the RTL, of release 1.7's synthesized netlists of both levels against release 1.3's RTL with the memory gates patched in and of the top's current netlist against its own RTL. Last come ``signoff run --early`` at both levels of the 1.1 GHz part, the 1.25 GHz grade and the compact derivative, and the four-state simulation of the top with either partition. Each step prints its time, and the last line counts the steps that passed and failed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Builds or runs
   * - ``make bench``
     - The twelve testbench runs, in a few seconds
   * - ``make cases``
     - The vectors, regenerated with the reference model
   * - ``make synth``
     - The synthesized netlists of the current RTL at both levels, with release 1.3's at both levels and release 1.7's top
   * - ``make place-reader route-reader views-reader``, ``make route-top``
     - The partition of release 1.5 and the top of release 1.8
   * - ``make grade-1100``, ``make grade-1250``, ``make grade-compact``
     - Both levels of each part: release 1.8's top with the partition of release 1.5, 1.7 or 1.6. ``make release-1.8`` builds all three.
   * - ``make release-1.5``, ``make release-1.6``, ``make release-1.7``
     - Both levels of releases 1.5 (1.1 GHz), 1.6 (compact) and 1.7 (1.25 GHz), the tops from release 1.7's top RTL
   * - ``make release-1.0``
     - The routed release-1.0 top
   * - ``make release-1.1``
     - The ECO of release 1.1 on the release-1.0 top
   * - ``make release-1.2``
     - Both levels of release 1.2
   * - ``make release-1.3``
     - The top of release 1.3, the change in metal alone on the top of release 1.2, with release 1.2's partition
   * - ``make rtl-1.3``, ``make synth-1.3``, ``make synth-1.7``
     - Release 1.3's RTL from its reverse patch and its synthesis at both levels, and the synthesis of release 1.7's top
   * - ``make release-1.3-patch``, ``make release-1.7-patch``
     - The reverse patches, written again after a change of the RTL
   * - ``make equivalence-release``
     - Release 1.7's netlists of both levels against release 1.3's RTL
   * - ``make equivalence-top``
     - The top's current netlist against its RTL
   * - ``make release-1.4``
     - Both levels of the 1.25 GHz grade of release 1.4
   * - ``make bench-1250``, ``make early-1250``
     - The grade's function checks and early sign-off, in CI
   * - ``make grade-compact``
     - Both levels of the compact derivative, whose stages are ``make synth-compact``, ``make place-reader-compact``, ``make route-reader-compact`` and ``make place-top-compact``
   * - ``make bench-compact``, ``make early-compact``
     - The compact derivative's function checks and early sign-off
   * - ``make four-state-compact``
     - The four-state simulation of the compact top
   * - ``make bank-tests``, ``make bank-faults``
     - The compact bank's tests, and each seen to fail on its fault patch
   * - ``make queue-tests``, ``make queue-faults``
     - The change queue's directed test at the end of its retention, and the test seen to fail on the old queue
   * - ``make signoff``
     - Every level of the three parts from the netlists to GDS, releases 1.0 to 1.7 included, then the whole sign-off of all six configurations, the partitions first
   * - ``make mask-list``
     - The masks that release 1.3 changed
   * - ``make measure``
     - The project's own scripts, the spare reach among them
   * - ``make scan-shift``
     - The scan shift simulation
   * - ``make assertions-bench``, ``make assertions-forced``
     - The testbench runs with the protocol checkers bound, and each checker seen to fire once
   * - ``make handoff``
     - GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode of both levels
   * - ``make picture-routed``, ``make picture-spares``, ``make picture-eco``
     - The pictures of the routed top and its spares, and of release 1.3's change
   * - ``GRADE=1250`` on ``make measure``, ``make scan-shift`` and ``make picture-routed``
     - The same at 800 ps. ``make all-1250`` runs all three.
   * - ``GRADE=compact`` on ``make measure``, ``make scan-shift``, ``make picture-routed`` and ``make handoff-grade``
     - The same for the compact derivative. ``make all-compact`` runs the first three.
   * - ``make all``
     - Every result, rebuilt from the committed files

``build/`` holds every output and is never committed.

Each stage keeps a stamp in ``build/stamps/`` with the hashes of the files it reads and of the stages before it. The stages are the synthesis of each level and of each older release's RTL, then for each release's build of each level the floorplan, placement, clock tree, routing, finish and views, and the top's ECO of release 1.1 and its change of release 1.3, each with its finish. The tops of releases 1.5 to 1.8 are builds of their own. Make redoes a stage when that content changes, together with the stages after it, and not for the dates that a checkout gives its files, so a kept ``build/`` serves a fresh clone. Deleting a stage's stamp redoes that stage (`Stages reused by content, not by date <../runs/reuse_01.rst>`__).
