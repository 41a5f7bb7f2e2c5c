====
Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty; before the clock tree it is taken with ideal clocks. Figures that rest on the SRAMs' typical-only Liberty or on a partition's placed views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - ``make synth``, commit bebb268
     - partition
     - synthesis
     - +3.9 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 2,664 um2 cells
     - `First synthesis and the correlated phases <synth_01.rst>`__
   * - ``make synth``, commit bebb268
     - top
     - synthesis
     - +3.3 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 2,264 um2 cells
     - `First synthesis and the correlated phases <synth_01.rst>`__
   * - ``make place-reader``, commit fd45274
     - partition
     - detailed placement
     - +2.65
     - 0
     - -4.01 (ideal clocks)
     - 109 gcell edges over the adjusted capacity, none over the full capacity
     - not routed
     - 64.8 x 114.048 um, 61.7% placed
     - `Partition placement and the scan_en paths <place_reader_01.rst>`__
   * - ``make place-top``, commit fd45274
     - top
     - detailed placement
     - -71.09
     - -573.70
     - +7.53 (ideal clocks)
     - 9 gcell edges over the adjusted capacity, none over the full capacity
     - not routed
     - 359.424 x 120 um
     - `Top placement and the scan_en paths <place_top_01.rst>`__
   * - ``make route-reader``, commit c956fcf
     - partition
     - GDS and views
     - +31.35 (sign-off +34.7)
     - 0
     - +8.92 (sign-off +9.1)
     - 13 gcell edges over the adjusted capacity, none over the full capacity
     - 0 router, 0 deck
     - 72.144 x 114.048 um, 65.2%
     - `Partition to GDS: clock tree, routing, views <route_reader_01.rst>`__
   * - ``make route-top``, commit c956fcf
     - top
     - GDS, partition merged
     - +84.14 (sign-off +87.2)
     - 0
     - +12.55 (sign-off +9.0)
     - 1 gcell edge over the adjusted capacity, none over the full capacity
     - 0 router, 0 deck
     - 390.96 x 120 um
     - `Top to GDS: clock spine and routing <route_top_01.rst>`__
   * - ``signoff run``, partition, commit c956fcf
     - partition
     - whole sign-off, PASS
     - +34.7
     - 0
     - +9.1
     - routed
     - 0
     - 8,228 um2 die
     - `Partition sign-off <signoff_reader_01.rst>`__
   * - ``signoff run``, top, commit c956fcf
     - top
     - whole sign-off, OPEN
     - +87.2
     - 0
     - +9.0
     - routed
     - 0
     - 46,915 um2 die
     - `Top sign-off <signoff_top_01.rst>`__
   * - ``make route-top``, commit eec3379
     - partition
     - GDS and views, 3:1 outline, new budgets
     - +19.48 (sign-off +26.2)
     - 0
     - 0 violations (sign-off +7.1)
     - 3 tracks over on 3 gcell edges, none short
     - 0 router, 0 deck
     - 69.120 x 119.232 um, 65.4%
     - `Both levels to GDS at the 3:1 outline and new budgets <route_02.rst>`__
   * - ``make route-top``, commit eec3379
     - top
     - GDS, partition merged
     - +88.18 (sign-off +95.3)
     - 0
     - 0 violations (sign-off +12.6)
     - 7 tracks over on 7 gcell edges, none short
     - 0 router, 0 deck
     - 376.704 x 125.184 um
     - `Both levels to GDS at the 3:1 outline and new budgets <route_02.rst>`__
   * - ``signoff run``, partition, commit d2778d8
     - partition
     - whole sign-off, PASS
     - +26.2
     - 0
     - +7.1
     - routed
     - 0
     - 8,241 um2 die
     - `Sign-off at the 3:1 outline and new budgets <signoff_02.rst>`__
   * - ``signoff run``, top, commit d2778d8
     - top
     - whole sign-off, PASS
     - +95.3
     - 0
     - +12.6
     - routed
     - 0
     - 47,157 um2 die
     - `Sign-off at the 3:1 outline and new budgets <signoff_02.rst>`__
   * - ``make signoff SIGNOFF_ARGS=--record``, clean checkout, commit c1f9a2b
     - partition
     - GDS, whole sign-off, PASS
     - +26.2
     - 0
     - +7.1
     - 1 track over on 1 gcell edge, none short
     - 0 router, 0 deck
     - 8,241 um2 die, 65.4%
     - `Sign-off with the outline goals and no idle buffers <signoff_03.rst>`__
   * - ``make signoff SIGNOFF_ARGS=--record``, clean checkout, commit c1f9a2b
     - top
     - GDS, whole sign-off, PASS, no unloaded buffers
     - +95.8
     - 0
     - +13.2
     - 7 tracks over on 7 gcell edges, none short
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Sign-off with the outline goals and no idle buffers <signoff_03.rst>`__
   * - ``signoff run --release``, clean checkout, commit abe4667
     - partition
     - whole sign-off, release bars, PASS
     - +26.2
     - 0
     - +7.1
     - 1 track over on 1 gcell edge, none short
     - 0 router, 0 deck
     - 8,241 um2 die, 65.4%
     - `Release 1.0 <release_1_0.rst>`__
   * - ``signoff run --release``, clean checkout, commit abe4667
     - top
     - whole sign-off, release bars, PASS
     - +95.8
     - 0
     - +13.2
     - 7 tracks over on 7 gcell edges, none short
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Release 1.0 <release_1_0.rst>`__
   * - ``signoff run --only lock,design,bench,coverage,mutants``, commit 2b3851c
     - top
     - RTL function checks, PASS: 12 bench runs, lines 99.3%, branches 98.0%, mutants 30 of 30 and 20 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - `STATUS write-1-to-clear in the bench <status_w1c_01.rst>`__, `Mutants with STATUS write-1-to-clear <mutants_03.rst>`__
   * - ``make mutants``, commit 2b3851c
     - partition
     - RTL function checks, PASS: lines 99.4%, branches 97.5%, mutants 29 of 30 and 19 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - `Mutants with STATUS write-1-to-clear <mutants_03.rst>`__
   * - ``make route-top`` (ECO on the routed release-1.0 top), commit 61ef298
     - top
     - GDS: 8 cells added, 25 nets rerouted, release cells in place
     - +84.0 (global route estimate)
     - 0
     - +15.0 (global route estimate)
     - not reported
     - 0 router
     - 47,157 um2 die
     - `ECO stage for release 1.1 <eco_01.rst>`__
   * - ``make signoff SIGNOFF_ARGS=--record``, commit 5f72d17
     - partition
     - whole sign-off, PASS, layout unchanged
     - +26.2
     - 0
     - +7.1
     - as in `Sign-off with the outline goals and no idle buffers <signoff_03.rst>`__
     - 0 router, 0 deck
     - 8,241 um2 die, 65.4%
     - `Sign-off of release 1.1 after its ECO <signoff_04.rst>`__
   * - ``make signoff SIGNOFF_ARGS=--record``, commit 5f72d17
     - top
     - whole sign-off with the frozen table, PASS
     - +95.8
     - 0
     - +13.2
     - not reported
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Sign-off of release 1.1 after its ECO <signoff_04.rst>`__
   * - ``make signoff``, clean checkout, commit 6b7d193
     - partition
     - GDS, whole sign-off with the record check, PASS
     - +26.2
     - 0
     - +7.1
     - as in `Sign-off with the outline goals and no idle buffers <signoff_03.rst>`__
     - 0 router, 0 deck
     - 8,241 um2 die, 65.4%
     - `Release 1.1 <release_1_1.rst>`__
   * - ``make signoff``, clean checkout, commit 6b7d193
     - top
     - release-1.0 GDS, ECO, whole sign-off with the frozen table and the record check, PASS
     - +95.8
     - 0
     - +13.2
     - not reported
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Release 1.1 <release_1_1.rst>`__
   * - ``signoff run --release``, clean checkout, commit 6b7d193
     - partition
     - whole sign-off, release bars, PASS
     - +26.2
     - 0
     - +7.1
     - as above
     - 0 router, 0 deck
     - 8,241 um2 die
     - `Release 1.1 <release_1_1.rst>`__
   * - ``signoff run --release``, clean checkout, commit 6b7d193
     - top
     - whole sign-off, release bars, PASS
     - +95.8
     - 0
     - +13.2
     - as above
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Release 1.1 <release_1_1.rst>`__
   * - ``make mutants``, commit 9e37b42
     - partition
     - RTL function checks, PASS: lines 99.4%, branches 97.5%, mutants 29 of 30 and 19 of 20, survivor 26 shown out of reach
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - `Mutant 26 and the range of the normalised terms <mutants_04.rst>`__
   * - ``make mutants``, commit 9e37b42
     - top
     - RTL function checks, PASS: 12 bench runs, lines 99.3%, branches 98.0%, mutants 30 of 30 and 20 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - `Mutant 26 and the range of the normalised terms <mutants_04.rst>`__
   * - ``make route-reader route-top``, release 1.2 builds with spares, commit 71185de to 561cd49
     - partition
     - GDS and views, 15 spare groups
     - +31.65 (flow's final report)
     - 0
     - flow's hold repair to 10 ps
     - 4 tracks over on 4 gcell edges, none short
     - 0 router
     - 69.120 x 119.232 um, 65.6%
     - `Spare cells of release 1.2 <spares_01.rst>`__
   * - first ``signoff run`` of the release-1.2 top, repair to zero slack
     - top
     - whole sign-off, FAIL on the record alone
     - +18.6
     - 0
     - +11.1
     - not reported
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Spare cells of release 1.2 <spares_01.rst>`__
   * - ``make route-top`` with a setup margin of 90 ps, commit 561cd49
     - top
     - GDS and views, 35 spare groups
     - +110.91 (flow's final report)
     - 0
     - flow's hold repair to 15 ps
     - 6 tracks over on 6 gcell edges, none short
     - 0 router
     - 376.704 x 125.184 um
     - `Spare cells of release 1.2 <spares_01.rst>`__
   * - ``make signoff SIGNOFF_ARGS=--record``, commit 561cd49 with the merged testbench
     - partition
     - whole sign-off with the frozen table against release 1.1, PASS
     - +39.2
     - 0
     - +9.0
     - as above
     - 0 router, 0 deck
     - 8,241 um2 die
     - `Sign-off of release 1.2 <signoff_05.rst>`__
   * - ``make signoff SIGNOFF_ARGS=--record``, commit 561cd49 with the merged testbench
     - top
     - whole sign-off with the frozen table against release 1.1, PASS
     - +113.1
     - 0
     - +11.3
     - as above
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Sign-off of release 1.2 <signoff_05.rst>`__
   * - ``make signoff``, clean checkout, commit 00e7f70
     - partition
     - releases 1.0, 1.1 and 1.2 built to GDS, whole sign-off of release 1.2 with the frozen table and the record check, PASS
     - +39.2
     - 0
     - +9.0
     - 4 tracks over on 4 gcell edges, none short
     - 0 router, 0 deck
     - 8,241 um2 die, 65.6%
     - `Release 1.2 <release_1_2.rst>`__
   * - ``make signoff``, clean checkout, commit 00e7f70
     - top
     - whole sign-off of release 1.2 with the frozen table and the record check, PASS
     - +113.1
     - 0
     - +11.3
     - 6 tracks over on 6 gcell edges, none short
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Release 1.2 <release_1_2.rst>`__
   * - ``signoff run --release``, clean checkout, commit 00e7f70
     - partition
     - whole sign-off, release bars, PASS
     - +39.2
     - 0
     - +9.0
     - as above
     - 0 router, 0 deck
     - 8,241 um2 die
     - `Release 1.2 <release_1_2.rst>`__
   * - ``signoff run --release``, clean checkout, commit 00e7f70
     - top
     - whole sign-off, release bars, PASS
     - +113.1
     - 0
     - +11.3
     - as above
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Release 1.2 <release_1_2.rst>`__
   * - ``make release-1.0 release-1.1 release-1.2``, empty build folder, commit ec4cc79
     - both
     - routed DEFs of releases 1.0, 1.1 and 1.2, each equal to its recorded MD5
     - +110.91 top, +31.65 partition, release 1.2 (flow's final report)
     - 0
     - as in `Release 1.2 <release_1_2.rst>`__
     - as in `Release 1.2 <release_1_2.rst>`__
     - 0 router
     - unchanged
     - `Older releases built from their own RTL <releases_01.rst>`__
   * - ``make signoff``, commit dd419ea
     - top
     - release 1.3, the change in metal alone on release 1.2, whole sign-off with the frozen table against release 1.2 and equiv against the 1.3 RTL, PASS
     - +113.5
     - 0
     - +11.2
     - as in `Release 1.2 <release_1_2.rst>`__
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Metal-only change for release 1.3 <metal_eco_01.rst>`__
   * - ``signoff run --only lock,design,bench,coverage,mutants``, commit 08beba5
     - top
     - RTL function checks, PASS: 12 bench runs with skew_range, lines 99.3%, branches 98.0%, mutants 30 of 30 and 20 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - `SKEW range of release 1.3 in the bench <skew_range_01.rst>`__
   * - ``make signoff SIGNOFF_ARGS=--record``, commit 444788f
     - both
     - release 1.3 with skew_range in the top's list, netlist runs of it on the routed top, record taken, PASS
     - +113.5 top, +39.2 partition
     - 0
     - +11.2 top, +9.0 partition
     - as in `Release 1.2 <release_1_2.rst>`__
     - 0 router, 0 deck
     - unchanged
     - `Sign-off of release 1.3 <signoff_06.rst>`__
   * - ``make signoff``, clean checkout, commit ad9d7b1
     - partition
     - releases 1.0 to 1.3 built to GDS, whole sign-off with the lock check compared, the frozen table and the record check, PASS
     - +39.2
     - 0
     - +9.0
     - as in `Release 1.2 <release_1_2.rst>`__
     - 0 router, 0 deck
     - 8,241 um2 die, 65.6%
     - `Release 1.3 <release_1_3.rst>`__
   * - ``make signoff``, clean checkout, commit ad9d7b1
     - top
     - whole sign-off of release 1.3 with the lock check compared, the frozen table against release 1.2 and the record check, PASS
     - +113.5
     - 0
     - +11.2
     - as in `Release 1.2 <release_1_2.rst>`__
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Release 1.3 <release_1_3.rst>`__
   * - ``signoff run --release``, clean checkout, commit ad9d7b1
     - partition
     - whole sign-off, release bars, PASS
     - +39.2
     - 0
     - +9.0
     - as in `Release 1.2 <release_1_2.rst>`__
     - 0 router, 0 deck
     - 8,241 um2 die
     - `Release 1.3 <release_1_3.rst>`__
   * - ``signoff run --release``, clean checkout, commit ad9d7b1
     - top
     - whole sign-off, release bars, PASS
     - +113.5
     - 0
     - +11.2
     - as in `Release 1.2 <release_1_2.rst>`__
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Release 1.3 <release_1_3.rst>`__
   * - ``make signoff``, clean checkout, commit 89d2eb1
     - partition
     - releases 1.0 to 1.3 and the 1.25 GHz grade built to GDS, whole sign-off of release 1.3 with the lock check compared, the frozen table and the record check, PASS
     - +39.2
     - 0
     - +9.0
     - as in `Release 1.2 <release_1_2.rst>`__
     - 0 router, 0 deck
     - 8,241 um2 die, 65.6%
     - `Release 1.4 <release_1_4.rst>`__
   * - ``make signoff``, clean checkout, commit 89d2eb1
     - partition, 1.25 GHz
     - whole sign-off at 800 ps with the lock check compared, the frozen table against release 1.3 and the record check, PASS
     - +17.4
     - 0
     - +7.5
     - cleared by the router
     - 0 router, 0 deck
     - 8,241 um2 die, 65.9%
     - `Release 1.4 <release_1_4.rst>`__
   * - ``make signoff``, clean checkout, commit 89d2eb1
     - top
     - whole sign-off of release 1.3 with the lock check compared, the frozen table against release 1.2 and the record check, PASS
     - +113.5
     - 0
     - +11.2
     - as in `Release 1.2 <release_1_2.rst>`__
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Release 1.4 <release_1_4.rst>`__
   * - ``make signoff``, clean checkout, commit 89d2eb1
     - top, 1.25 GHz
     - whole sign-off at 800 ps with the lock check compared, the frozen table against release 1.3 and the record check, PASS
     - +44.9
     - 0
     - +10.7
     - cleared by the router
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Release 1.4 <release_1_4.rst>`__
   * - ``signoff run --release``, clean checkout, commit 89d2eb1
     - partition
     - whole sign-off, release bars, PASS
     - +39.2
     - 0
     - +9.0
     - as above
     - 0 router, 0 deck
     - as above
     - `Release 1.4 <release_1_4.rst>`__
   * - ``signoff run --release``, clean checkout, commit 89d2eb1
     - partition, 1.25 GHz
     - whole sign-off, release bars, PASS
     - +17.4
     - 0
     - +7.5
     - as above
     - 0 router, 0 deck
     - as above
     - `Release 1.4 <release_1_4.rst>`__
   * - ``signoff run --release``, clean checkout, commit 89d2eb1
     - top
     - whole sign-off, release bars, PASS
     - +113.5
     - 0
     - +11.2
     - as above
     - 0 router, 0 deck
     - as above
     - `Release 1.4 <release_1_4.rst>`__
   * - ``signoff run --release``, clean checkout, commit 89d2eb1
     - top, 1.25 GHz
     - whole sign-off, release bars, PASS
     - +44.9
     - 0
     - +10.7
     - as above
     - 0 router, 0 deck
     - as above
     - `Release 1.4 <release_1_4.rst>`__
   * - ``make measure-clock``, work build, commits 1de12e7 to 8a7a9ca
     - both
     - release-1.5 layouts routed, the clock arrival at the port registers against release 1.3, FAIL then pass
     - not timed
     - not timed
     - not timed
     - global routing failed once on the partition's early views, then cleared by the router
     - not checked
     - 69.120 and 376.704 um wide, release 1.3's outlines
     - `Release 1.5 layouts and clock arrival <layout_1_5_01.rst>`__
   * - ``signoff run --record``, work build, commit 8a7a9ca
     - partition
     - whole sign-off of release 1.5 with the frozen table against release 1.3 and the power goal, PASS
     - +27.1
     - 0
     - +7.2
     - cleared by the router
     - 0 router, 0 deck
     - 8,241 um2 die, 64.8%
     - `Power of release 1.5 <power_02.rst>`__
   * - ``signoff run --record``, work build, commit 8a7a9ca
     - top
     - whole sign-off of release 1.5 with the frozen table against release 1.3, the power goal and the partition's run, PASS
     - +121.2
     - 0
     - +13.1
     - cleared by the router
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Power of release 1.5 <power_02.rst>`__
   * - ``make signoff``, clean checkout, commit d826a48
     - partition
     - releases 1.0 to 1.5 built to GDS, whole sign-off of release 1.5 with the lock check compared, the frozen table against release 1.3, the power goal and the record check, PASS
     - +27.1
     - 0
     - +7.2
     - cleared by the router
     - 0 router, 0 deck
     - 8,241 um2 die, 64.8%
     - `Release 1.5 <release_1_5.rst>`__
   * - ``make signoff``, clean checkout, commit d826a48
     - top
     - whole sign-off of release 1.5 with the lock check compared, the frozen table against release 1.3, the power goal and the record check, PASS
     - +121.2
     - 0
     - +13.1
     - cleared by the router
     - 0 router, 0 deck
     - 47,157 um2 die
     - `Release 1.5 <release_1_5.rst>`__
   * - ``signoff run --release``, clean checkout, commit d826a48
     - partition
     - whole sign-off, release bars, PASS
     - +27.1
     - 0
     - +7.2
     - cleared by the router
     - 0 router, 0 deck
     - as above
     - `Release 1.5 <release_1_5.rst>`__
   * - ``signoff run --release``, clean checkout, commit d826a48
     - top
     - whole sign-off, release bars, PASS
     - +121.2
     - 0
     - +13.1
     - cleared by the router
     - 0 router, 0 deck
     - as above
     - `Release 1.5 <release_1_5.rst>`__

   * - ``make grade-compact``, work build, commit 9cb0523
     - partition
     - GDS and views, compact derivative, first layout
     - +15.5 (sign-off +20.3)
     - 0
     - +9.0 (sign-off +8.5)
     - 1 track over on 1 gcell edge, none short
     - 0 router
     - 64.800 x 114.192 um, 52.03% starting with spares, 57.4% routed
     - `Compact derivative layouts <layout_compact_01.rst>`__
   * - ``make grade-compact``, work build, commit 9cb0523
     - top
     - GDS, compact partitions merged, release 1.5's column aim; clock arrival FAIL
     - +112.8
     - 0
     - 0 violations
     - 5 tracks over on 5 gcell edges, none short
     - 0 router
     - 361.152 x 120.144 um
     - `Compact derivative layouts <layout_compact_01.rst>`__
   * - ``signoff run --only ir``, trial configuration, commit 9cb0523
     - top
     - static drop on the first routed compact top, release 1.5's grid, partitions at 24.05 mW
     - not run
     - not run
     - not run
     - routed
     - not run
     - VDD 1.626%, VSS 1.725%
     - `Static drop of the compact top <ir_compact_01.rst>`__
   * - ``make grade-compact``, work build, commit 2bb7ce6
     - top
     - GDS, column aim 302 ps; flat hold FAIL
     - +100.0
     - 0
     - 0 violations (flat -2.3 at FF)
     - routed
     - 0 router
     - 361.152 x 120.144 um
     - `Compact derivative layouts <layout_compact_01.rst>`__
   * - ``make grade-compact``, work build, commit 4a262e1
     - top
     - GDS, column aim 297 ps, column inputs repaired against flat timing's reference
     - +103.7 (sign-off +104.1)
     - 0
     - 0 violations (sign-off +11.1, flat +6.1)
     - 1 track over on 1 gcell edge, none short
     - 0 router
     - 361.152 x 120.144 um
     - `Compact derivative layouts <layout_compact_01.rst>`__
   * - ``signoff run --record``, work build, commit 4a262e1
     - partition
     - whole sign-off of the compact partition with the frozen table against release 1.5, PASS
     - +20.3
     - 0
     - +8.5
     - cleared by the router
     - 0 router, 0 deck
     - 7,399.6 um2 die
     - `Sign-off of the compact derivative <signoff_compact_01.rst>`__
   * - ``signoff run --record``, work build, commit 4a262e1
     - top
     - whole sign-off of the compact top with the frozen table against release 1.5 and the partition's run, PASS
     - +104.1
     - 0
     - +11.1
     - cleared by the router
     - 0 router, 0 deck
     - 43,390 um2 die
     - `Sign-off of the compact derivative <signoff_compact_01.rst>`__
   * - ``signoff run --record``, work build, commit 0b569c2
     - partition
     - whole sign-off of the compact partition after the bank's reset change, PASS
     - +25.6
     - 0
     - +8.5
     - cleared by the router
     - 0 router, 0 deck
     - 7,399.6 um2 die
     - `Sign-off of the compact derivative <signoff_compact_01.rst>`__
   * - ``signoff run --record``, work build, commit 0b569c2
     - top
     - whole sign-off of the compact top after the bank's reset change, PASS
     - +112.5
     - 0
     - +10.8
     - cleared by the router
     - 0 router, 0 deck
     - 43,390 um2 die
     - `Sign-off of the compact derivative <signoff_compact_01.rst>`__
   * - release run, clean checkout of commit 28ab690
     - partition
     - ``make signoff`` at all six configurations and ``signoff run --release`` on the compact partition, PASS
     - +25.6
     - 0
     - +8.5
     - cleared by the router
     - 0 router, 0 deck
     - 7,399.6 um2 die
     - `Release 1.6 <release_1_6.rst>`__
   * - release run, clean checkout of commit 28ab690
     - top
     - ``make signoff`` at all six configurations and ``signoff run --release`` on the compact top, PASS
     - +112.5
     - 0
     - +10.8
     - cleared by the router
     - 0 router, 0 deck
     - 43,390 um2 die
     - `Release 1.6 <release_1_6.rst>`__
   * - ``make grade-1250``, work build, commit 4bd108d
     - partition
     - release 1.7, first layout at release 1.4's budgets; one short left by the router, cleared by rerouting 44 nets
     - +18.3
     - 0
     - +3.3
     - cleared by the router
     - 1 router before the reroute, 0 after
     - 8,241.3 um2 die
     - `Release 1.7 layouts <layout_1_7_01.rst>`__
   * - ``make grade-1250``, work build, commits 4bd108d to 056f3d7
     - top
     - release 1.7, eight layouts aiming the spine and column and repairing the column's inputs; clock and flat hold FAIL in five
     - +36.8 (last)
     - 0
     - +8.2 (last)
     - cleared by the router
     - 0 router
     - 47,157 um2 die
     - `Release 1.7 layouts <layout_1_7_01.rst>`__
   * - ``signoff run --record``, work build, commit 056f3d7
     - partition and top
     - whole sign-off of release 1.7's grade levels, PASS
     - +19.4 and +36.8
     - 0
     - +6.8 and +8.2
     - cleared by the router
     - 0 router, 0 deck
     - 8,241.3 and 47,157 um2 die
     - `Power of release 1.7 at 1.25 GHz <power_04.rst>`__
   * - release run, clean checkout of commit 056f3d7
     - partition and top
     - ``signoff run --release`` on both grade levels, PASS
     - +19.4 and +36.8
     - 0
     - +6.8 and +8.2
     - cleared by the router
     - 0 router, 0 deck
     - 8,241.3 and 47,157 um2 die
     - `Release 1.7 <release_1_7.rst>`__
   * - ``make queue-tests queue-faults``, commit 9bd9f81
     - top RTL with four partitions
     - directed test of the change queue, 16 cases PASS, 10 FAIL on the old queue
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - RTL
     - `Adjacent change queue at the end of its retention <queue_retention_01.rst>`__
   * - ``make grade-1100 grade-1250 grade-compact``, work build, commits 96a2e2b to 16e0fbd
     - top
     - release 1.8, the three tops and the compact top again with its column aimed 10 ps earlier; clock FAIL on the first compact top (+16.4 ps)
     - +119.8, +44.2 and +112.5
     - 0
     - +12.3, +13.1 and +10.0
     - cleared by the router
     - 0 router
     - 47,157, 47,157 and 43,390 um2 die
     - `Release 1.8 <release_1_8.rst>`__
   * - ``signoff run --record``, work build, inputs of commit 16e0fbd
     - partition and top, all three parts
     - whole sign-off, PASS at five levels, the 1.1 GHz top FAIL on crossings in shift (the resets' synchronizers, listed since)
     - +27.1, +19.4, +25.6 (partitions)
     - 0
     - +7.2, +6.8, +8.5 (partitions)
     - cleared by the router
     - 0 router, 0 deck
     - as above
     - `Release 1.8 <release_1_8.rst>`__
   * - release run, clean checkout of commit e22c777
     - partition and top, all three parts
     - ``make signoff SIGNOFF_ARGS=--release`` over all six levels, PASS
     - +27.1, +19.4, +25.6; +119.8, +44.2, +112.5
     - 0
     - +7.2, +6.8, +8.5; +12.3, +13.1, +10.0
     - cleared by the router
     - 0 router, 0 deck
     - as above
     - `Release 1.8 <release_1_8.rst>`__

Other records
=============

- `First synthesis and the correlated phases <synth_01.rst>`__: cell counts by unit and the choice of ``CORRELATED_PHASES``.
- `Mutants and coverage on the RTL <mutants_01.rst>`__: coverage and mutants at both levels, with the survivors and their reasons.
- `Project checks seen to fail once <checks_01.rst>`__: every check of the project's own, seen to fail once on a bad input.
- `Targets outside sign-off on the first routed levels <measure_01.rst>`__ and `Targets outside sign-off on the signed-off layouts <measure_02.rst>`__: utilization, channels, SLVT share, insertion delay, flat timing and the latency simulation, on the first routed layouts and on the signed-off ones.
- `Scan shift through the chains <scan_01.rst>`__: the scan shift simulation through every chain of both final netlists.
- `RTL freeze <rtl_freeze.rst>`__: the RTL freeze and the state at that commit.
- `Whole rebuild from a clean checkout <signoff_clean_01.rst>`__: ``make signoff`` from a clean checkout, both levels SIGNOFF PASS, at the first outline.
- `Partition port budgets from flat timing <budget_01.rst>`__: the partition's port budgets set by edge from flat timing, and the budget check seen to fail.
- `Both levels to GDS at the 3:1 outline and new budgets <route_02.rst>`__ and `Sign-off at the 3:1 outline and new budgets <signoff_02.rst>`__: both levels at the 3:1 outline with the new budgets, the two hook defects found on the way, and the sign-off of both.
- `Targets outside sign-off at the 3:1 outline <measure_03.rst>`__: the project's own scripts, flat timing with the budget check and the scan shift on those layouts.
- `Whole rebuild from a clean checkout, 3:1 die <signoff_clean_02.rst>`__: ``make signoff`` and ``make handoff`` from a clean checkout at the 3:1 outline, both levels SIGNOFF PASS with the same figures.
- `Mutants with the estimate latency fixed <mutants_02.rst>`__: the estimate latency fixed at 115 - r cycles and checked on every estimate, which catches mutant 14; coverage and mutants at both levels.
- `Fixed latencies on the routed netlists <latency_01.rst>`__: the decision and sample latencies on the routed, scan-stitched netlists at the shortest and the longest set delay, and the latency check seen to fail.
- `Stages reused by content, not by date <reuse_01.rst>`__: build stages reused by the content of their inputs, so that a fresh checkout with a kept build folder redoes nothing, and a changed SDC or hook redoes its own stage and those after it.
- `Protocol checkers bound from the bench <assertions_01.rst>`__: the RTL's internal protocol assertions restored as checkers bound from the testbench, each seen to fire once, and why sign-off's bench lists leave them out.
- `Static drop at the top by rail and bump <ir_01.rst>`__: the top's static drop by rail, read from the drop maps, its cause in the bump positions against the partitions, and a checkerboard bump map tried.
- `Sign-off with the outline goals and no idle buffers <signoff_03.rst>`__: the whole sign-off of both levels from a clean checkout with the outline goals, and the buffers without a load removed at their cause.
- `Targets outside sign-off on the final layouts <measure_04.rst>`__: the project's own scripts, flat timing with the bus slacks, the latency on the final netlists, the scan shift and the hand-off views on those layouts.
- `Release 1.0 <release_1_0.rst>`__: the release run from a clean checkout, ``make signoff``, ``signoff run --release`` at both levels and ``make handoff``, with its figures against the README.
- `STATUS write-1-to-clear in the bench <status_w1c_01.rst>`__: the testbench cases of STATUS write-1-to-clear in release 1.1, the overflow in the clearing cycle located from the ports, and the AXI master's stalled responses seen by the response checkers.
- `Mutants with STATUS write-1-to-clear <mutants_03.rst>`__: coverage and mutants at both levels with write-1-to-clear, and each change of the new logic made by hand and caught.
- `ECO stage for release 1.1 <eco_01.rst>`__: the ECO stage of release 1.1 on the routed release-1.0 top, the faults met while it was built, the places of the new cells, the frozen figures and a last-repair trial.
- `Sign-off of release 1.1 after its ECO <signoff_04.rst>`__: the whole sign-off of release 1.1, the top with its frozen table and the equivalence check against the release-1.1 RTL.
- `Release 1.1 <release_1_1.rst>`__: the release run of release 1.1 from a clean checkout, ``make signoff``, ``signoff run --release`` at both levels and the project's own scripts in that checkout, with its figures against the README and each view against release 1.0.
- `Mutant 26 and the range of the normalised terms <mutants_04.rst>`__: the RTL read for the solver's clamp, the proof that no specified input reaches it with its check in the model, and coverage and mutants at both levels.
- `Spare cells of release 1.2 <spares_01.rst>`__: the spare stage of release 1.2 at both levels, its groups and chains, the faults met on the way, the top's setup margin and its cause, and the new checks seen to fail.
- `Sign-off of release 1.2 <signoff_05.rst>`__: the whole sign-off of release 1.2 with the frozen tables against release 1.1, and its figures against release 1.1.
- `Release 1.2 <release_1_2.rst>`__: the release run of release 1.2 from a clean checkout, ``make signoff``, ``signoff run --release`` at both levels and the project's own scripts in that checkout, the DEFs of releases 1.0 and 1.1 built beside it, and its figures against the README and release 1.1.
- `Older releases built from their own RTL <releases_01.rst>`__: releases 1.0, 1.1 and 1.2 each built from its own RTL, recreated by a chain of reverse patches, with each routed DEF equal to its record.
- `Metal-only change for release 1.3 <metal_eco_01.rst>`__: the change of release 1.3 made in metal alone on the spares of the routed release-1.2 top, its runs, the spares taken, the frozen table and the mask list, the spare reach after it, and its new checks seen to fail.
- `SKEW range of release 1.3 in the bench <skew_range_01.rst>`__: the testbench run of the release-1.3 SKEW range, which takes the place of skew_bits in the top's list of twelve, its failure on the release-1.2 control registers, the write swept across a core reset, and each change of the new logic made by hand.
- `Sign-off of release 1.3 <signoff_06.rst>`__: the sign-off of release 1.3 with skew_range in the top's list and its netlist runs on the routed top, and the record taken.
- `Release 1.3 <release_1_3.rst>`__: the release run of release 1.3 from a clean checkout with the locked limits beside it, ``make signoff``, ``signoff run --release`` at both levels, the mask list and the project's own scripts in that checkout, the DEFs of releases 1.0 to 1.2 built beside it, and its figures against the README.
- `Timing survey of release 1.3 at 1.25 GHz <survey_1250_01.rst>`__: the routed release-1.3 netlists timed at 800 ps before any change, the failing end points grouped by unit with the fix planned for each, and the outcome.
- `Top drop at 1.25 GHz and M8 trial <ir_trial_1250_01.rst>`__: the top's drop at 1.25 GHz on the release-1.3 grid, where it lies, the M8 trial adopted for the grade and the partition's power ceiling.
- `Sign-off of the 1.25 GHz grade <signoff_07.rst>`__: both levels of the 1.25 GHz grade laid out and signed off at 800 ps, also under ``--release``, in the working build; the measures, worst paths before and after, the layout runs that decided, the older releases' DEFs, and what is open.
- `Release 1.4 <release_1_4.rst>`__: the release run of release 1.4 from a clean checkout with the locked limits and testbench beside it, ``make signoff`` over all four configurations, ``signoff run --release`` on all four, both grades' measures, scan shift, hand-off and pictures in that checkout, the older releases' DEFs built beside it, and its figures against the work build's.
- `Power breakdown of release 1.3 <power_01.rst>`__: the power of release 1.3 at both levels by class, unit and register group from its sign-off runs, what each figure contains, the memories' clock-pin power, and the candidates for clock gates with their load rates.
- `Release 1.5 layouts and clock arrival <layout_1_5_01.rst>`__: the layout runs of release 1.5 that decided a setting, the SRAM clock repair with a gated memory, the outline held, the tree settings tried, the top's clock spine and column delay, and the partition's spares.
- `Clock arrival at the port registers <measure_05.rst>`__: the clock measure's port groups and their mean arrivals, release 1.3's reference, the measure seen to fail on bad references, and release 1.5's moves.
- `Equivalence of the clock gates with release 1.3 <equivalence_02.rst>`__: both levels' netlists proved equal to release 1.3's RTL with the memory gates patched in, the check seen to fail, the testbench with the new gates, and what the proof leaves out.
- `Power of release 1.5 <power_02.rst>`__: release 1.5's power against release 1.3's at both levels by class, unit and register group, where the saving came from, and the goals.
- `Release 1.5 <release_1_5.rst>`__: the release run of release 1.5 from a clean checkout with the locked limits and testbench beside it, ``make signoff`` over all four configurations, ``signoff run --release`` on all four, both grades' measures, scan shift, hand-off and pictures, and the eight older DEFs built beside it.
- `Compact derivative layouts <layout_compact_01.rst>`__: both levels of the compact derivative, the partition's outline from the top's 3:1 shape, the column's aim against release 1.5's clock arrival, the flat hold at the column's inputs and its repair, and release 1.5 built again equal.
- `Static drop of the compact top <ir_compact_01.rst>`__: the top's drop on the first routed compact top with release 1.5's grid and the compact bump map, and why that grid was kept.
- `Sign-off of the compact derivative <signoff_compact_01.rst>`__: the whole sign-off of both compact levels, their figures against release 1.5's, the project's measures, scan shift and the port budgets from flat timing.
- `Coefficient bank tests on the compact partition <bank_tests_01.rst>`__: the tests of findings DR-36 to DR-39 and of commands after a core reset, each seen to fail on its fault patch, the command bounds measured at the bank and at the AXI port, and the bank's change after the last test failed.
- `Equivalence of the top with its RTL <equivalence_03.rst>`__: the top's synthesized netlist, which the compact top lays out, proved equal to the current top RTL, and the check seen to fail on one swapped gate.
- `Mutants of the compact partition's bank <mutants_05.rst>`__: the compact partition's four survivors and what answers each.
- `Power of the compact derivative <power_03.rst>`__: both compact levels' power against release 1.5's by class and unit, with the logic outside the memories.
- `Release 1.6 <release_1_6.rst>`__: the release run of the compact derivative from a clean checkout with the locked limits and testbench beside it, ``make signoff`` over all six configurations, ``signoff run --release`` on both compact levels, the measures, scan shift, hand-off and pictures of both grades and the compact derivative, and the twelve DEFs, the ten older ones as recorded.
- `Release 1.7 layouts <layout_1_7_01.rst>`__: the layout runs of release 1.7 that decided a setting, the router's short at the bank's pins and its reroute, the west input budget, the spare groups for the 800 ps reach, the spine and column aimed at release 1.4's clock arrivals, the column's inputs repaired against flat timing's reference, and the clock gates' enable slack.
- `Power of release 1.7 at 1.25 GHz <power_04.rst>`__: both grade levels' power against release 1.4's by class and unit, with the logic outside the memories, and the partition's power ceiling.
- `Release 1.7 <release_1_7.rst>`__: the release run of release 1.7 from a clean checkout with the locked limits and testbench beside it, ``signoff run --release`` on both grade levels, the grade's measures, scan shift, hand-off and picture, release 1.4's power, and the fourteen DEFs, what the run left out.
- `Adjacent change queue at the end of its retention <queue_retention_01.rst>`__: the directed test of the skew buffers' change queue with a lane retargeted at the end of the oldest change's retention, its sixteen cases on the mended and the old queue, and what it does not see.
- `Release 1.8 <release_1_8.rst>`__: the layouts of release 1.8's three tops, the compact column aimed again, the shift mode with ``scan_en`` free and the resets' crossing it showed, and the release run from a clean checkout with ``make signoff`` over all six configurations under ``--release``, the measures, scan shift, hand-off and pictures of all three parts, the mask list and the seventeen DEFs.
