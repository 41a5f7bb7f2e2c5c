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
     - `synth_01.rst <synth_01.rst>`_
   * - ``make synth``, commit bebb268
     - top
     - synthesis
     - +3.3 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 2,264 um2 cells
     - `synth_01.rst <synth_01.rst>`_
   * - ``make place-reader``, commit fd45274
     - partition
     - detailed placement
     - +2.65
     - 0
     - -4.01 (ideal clocks)
     - 109 gcell edges over the adjusted capacity, none over the full capacity
     - not routed
     - 64.8 x 114.048 um, 61.7% placed
     - `place_reader_01.rst <place_reader_01.rst>`_
   * - ``make place-top``, commit fd45274
     - top
     - detailed placement
     - -71.09
     - -573.70
     - +7.53 (ideal clocks)
     - 9 gcell edges over the adjusted capacity, none over the full capacity
     - not routed
     - 359.424 x 120 um
     - `place_top_01.rst <place_top_01.rst>`_
   * - ``make route-reader``, commit c956fcf
     - partition
     - GDS and views
     - +31.35 (sign-off +34.7)
     - 0
     - +8.92 (sign-off +9.1)
     - 13 gcell edges over the adjusted capacity, none over the full capacity
     - 0 router, 0 deck
     - 72.144 x 114.048 um, 65.2%
     - `route_reader_01.rst <route_reader_01.rst>`_
   * - ``make route-top``, commit c956fcf
     - top
     - GDS, partition merged
     - +84.14 (sign-off +87.2)
     - 0
     - +12.55 (sign-off +9.0)
     - 1 gcell edge over the adjusted capacity, none over the full capacity
     - 0 router, 0 deck
     - 390.96 x 120 um
     - `route_top_01.rst <route_top_01.rst>`_
   * - ``signoff run``, partition, commit c956fcf
     - partition
     - whole sign-off, PASS
     - +34.7
     - 0
     - +9.1
     - routed
     - 0
     - 8,228 um2 die
     - `signoff_reader_01.rst <signoff_reader_01.rst>`_
   * - ``signoff run``, top, commit c956fcf
     - top
     - whole sign-off, OPEN
     - +87.2
     - 0
     - +9.0
     - routed
     - 0
     - 46,915 um2 die
     - `signoff_top_01.rst <signoff_top_01.rst>`_
   * - ``make route-top``, commit eec3379
     - partition
     - GDS and views, 3:1 outline, new budgets
     - +19.48 (sign-off +26.2)
     - 0
     - 0 violations (sign-off +7.1)
     - 3 tracks over on 3 gcell edges, none short
     - 0 router, 0 deck
     - 69.120 x 119.232 um, 65.4%
     - `route_02.rst <route_02.rst>`_
   * - ``make route-top``, commit eec3379
     - top
     - GDS, partition merged
     - +88.18 (sign-off +95.3)
     - 0
     - 0 violations (sign-off +12.6)
     - 7 tracks over on 7 gcell edges, none short
     - 0 router, 0 deck
     - 376.704 x 125.184 um
     - `route_02.rst <route_02.rst>`_
   * - ``signoff run``, partition, commit d2778d8
     - partition
     - whole sign-off, PASS
     - +26.2
     - 0
     - +7.1
     - routed
     - 0
     - 8,241 um2 die
     - `signoff_02.rst <signoff_02.rst>`_
   * - ``signoff run``, top, commit d2778d8
     - top
     - whole sign-off, PASS
     - +95.3
     - 0
     - +12.6
     - routed
     - 0
     - 47,157 um2 die
     - `signoff_02.rst <signoff_02.rst>`_
   * - ``make signoff SIGNOFF_ARGS=--record``, clean checkout, commit c1f9a2b
     - partition
     - GDS, whole sign-off, PASS
     - +26.2
     - 0
     - +7.1
     - 1 track over on 1 gcell edge, none short
     - 0 router, 0 deck
     - 8,241 um2 die, 65.4%
     - `signoff_03.rst <signoff_03.rst>`_
   * - ``make signoff SIGNOFF_ARGS=--record``, clean checkout, commit c1f9a2b
     - top
     - GDS, whole sign-off, PASS, no unloaded buffers
     - +95.8
     - 0
     - +13.2
     - 7 tracks over on 7 gcell edges, none short
     - 0 router, 0 deck
     - 47,157 um2 die
     - `signoff_03.rst <signoff_03.rst>`_
   * - ``signoff run --release``, clean checkout, commit abe4667
     - partition
     - whole sign-off, release bars, PASS
     - +26.2
     - 0
     - +7.1
     - 1 track over on 1 gcell edge, none short
     - 0 router, 0 deck
     - 8,241 um2 die, 65.4%
     - `release_1_0.rst <release_1_0.rst>`_
   * - ``signoff run --release``, clean checkout, commit abe4667
     - top
     - whole sign-off, release bars, PASS
     - +95.8
     - 0
     - +13.2
     - 7 tracks over on 7 gcell edges, none short
     - 0 router, 0 deck
     - 47,157 um2 die
     - `release_1_0.rst <release_1_0.rst>`_
   * - ``signoff run --only lock,design,bench,coverage,mutants``, commit 2b3851c
     - top
     - RTL function checks, PASS: 12 bench runs, lines 99.3%, branches 98.0%, mutants 30 of 30 and 20 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - `status_w1c_01.rst <status_w1c_01.rst>`_, `mutants_03.rst <mutants_03.rst>`_
   * - ``make mutants``, commit 2b3851c
     - partition
     - RTL function checks, PASS: lines 99.4%, branches 97.5%, mutants 29 of 30 and 19 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - `mutants_03.rst <mutants_03.rst>`_
   * - ``make route-top`` (ECO on the routed release-1.0 top), commit 61ef298
     - top
     - GDS: 8 cells added, 25 nets rerouted, release cells in place
     - +84.0 (global route estimate)
     - 0
     - +15.0 (global route estimate)
     - not reported
     - 0 router
     - 47,157 um2 die
     - `eco_01.rst <eco_01.rst>`_
   * - ``make signoff SIGNOFF_ARGS=--record``, commit 5f72d17
     - partition
     - whole sign-off, PASS, layout unchanged
     - +26.2
     - 0
     - +7.1
     - as in ``signoff_03.rst``
     - 0 router, 0 deck
     - 8,241 um2 die, 65.4%
     - `signoff_04.rst <signoff_04.rst>`_
   * - ``make signoff SIGNOFF_ARGS=--record``, commit 5f72d17
     - top
     - whole sign-off with the frozen table, PASS
     - +95.8
     - 0
     - +13.2
     - not reported
     - 0 router, 0 deck
     - 47,157 um2 die
     - `signoff_04.rst <signoff_04.rst>`_
   * - ``make signoff``, clean checkout, commit 6b7d193
     - partition
     - GDS, whole sign-off with the record check, PASS
     - +26.2
     - 0
     - +7.1
     - as in ``signoff_03.rst``
     - 0 router, 0 deck
     - 8,241 um2 die, 65.4%
     - `release_1_1.rst <release_1_1.rst>`_
   * - ``make signoff``, clean checkout, commit 6b7d193
     - top
     - release-1.0 GDS, ECO, whole sign-off with the frozen table and the record check, PASS
     - +95.8
     - 0
     - +13.2
     - not reported
     - 0 router, 0 deck
     - 47,157 um2 die
     - `release_1_1.rst <release_1_1.rst>`_
   * - ``signoff run --release``, clean checkout, commit 6b7d193
     - partition
     - whole sign-off, release bars, PASS
     - +26.2
     - 0
     - +7.1
     - as above
     - 0 router, 0 deck
     - 8,241 um2 die
     - `release_1_1.rst <release_1_1.rst>`_
   * - ``signoff run --release``, clean checkout, commit 6b7d193
     - top
     - whole sign-off, release bars, PASS
     - +95.8
     - 0
     - +13.2
     - as above
     - 0 router, 0 deck
     - 47,157 um2 die
     - `release_1_1.rst <release_1_1.rst>`_
   * - ``make mutants``, commit 9e37b42
     - partition
     - RTL function checks, PASS: lines 99.4%, branches 97.5%, mutants 29 of 30 and 19 of 20, survivor 26 shown out of reach
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - `mutants_04.rst <mutants_04.rst>`_
   * - ``make mutants``, commit 9e37b42
     - top
     - RTL function checks, PASS: 12 bench runs, lines 99.3%, branches 98.0%, mutants 30 of 30 and 20 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - `mutants_04.rst <mutants_04.rst>`_
   * - ``make route-reader route-top``, release 1.2 builds with spares, commit 71185de to 561cd49
     - partition
     - GDS and views, 15 spare groups
     - +31.65 (flow's final report)
     - 0
     - flow's hold repair to 10 ps
     - 4 tracks over on 4 gcell edges, none short
     - 0 router
     - 69.120 x 119.232 um, 65.6%
     - `spares_01.rst <spares_01.rst>`_
   * - first ``signoff run`` of the release-1.2 top, repair to zero slack
     - top
     - whole sign-off, FAIL on the record alone
     - +18.6
     - 0
     - +11.1
     - not reported
     - 0 router, 0 deck
     - 47,157 um2 die
     - `spares_01.rst <spares_01.rst>`_
   * - ``make route-top`` with a setup margin of 90 ps, commit 561cd49
     - top
     - GDS and views, 35 spare groups
     - +110.91 (flow's final report)
     - 0
     - flow's hold repair to 15 ps
     - 6 tracks over on 6 gcell edges, none short
     - 0 router
     - 376.704 x 125.184 um
     - `spares_01.rst <spares_01.rst>`_
   * - ``make signoff SIGNOFF_ARGS=--record``, commit 561cd49 with the merged testbench
     - partition
     - whole sign-off with the frozen table against release 1.1, PASS
     - +39.2
     - 0
     - +9.0
     - as above
     - 0 router, 0 deck
     - 8,241 um2 die
     - `signoff_05.rst <signoff_05.rst>`_
   * - ``make signoff SIGNOFF_ARGS=--record``, commit 561cd49 with the merged testbench
     - top
     - whole sign-off with the frozen table against release 1.1, PASS
     - +113.1
     - 0
     - +11.3
     - as above
     - 0 router, 0 deck
     - 47,157 um2 die
     - `signoff_05.rst <signoff_05.rst>`_
   * - ``make signoff``, clean checkout, commit 00e7f70
     - partition
     - releases 1.0, 1.1 and 1.2 built to GDS, whole sign-off of release 1.2 with the frozen table and the record check, PASS
     - +39.2
     - 0
     - +9.0
     - 4 tracks over on 4 gcell edges, none short
     - 0 router, 0 deck
     - 8,241 um2 die, 65.6%
     - `release_1_2.rst <release_1_2.rst>`_
   * - ``make signoff``, clean checkout, commit 00e7f70
     - top
     - whole sign-off of release 1.2 with the frozen table and the record check, PASS
     - +113.1
     - 0
     - +11.3
     - 6 tracks over on 6 gcell edges, none short
     - 0 router, 0 deck
     - 47,157 um2 die
     - `release_1_2.rst <release_1_2.rst>`_
   * - ``signoff run --release``, clean checkout, commit 00e7f70
     - partition
     - whole sign-off, release bars, PASS
     - +39.2
     - 0
     - +9.0
     - as above
     - 0 router, 0 deck
     - 8,241 um2 die
     - `release_1_2.rst <release_1_2.rst>`_
   * - ``signoff run --release``, clean checkout, commit 00e7f70
     - top
     - whole sign-off, release bars, PASS
     - +113.1
     - 0
     - +11.3
     - as above
     - 0 router, 0 deck
     - 47,157 um2 die
     - `release_1_2.rst <release_1_2.rst>`_
   * - ``make release-1.0 release-1.1 release-1.2``, empty build folder, commit ec4cc79
     - both
     - routed DEFs of releases 1.0, 1.1 and 1.2, each equal to its recorded MD5
     - +110.91 top, +31.65 partition, release 1.2 (flow's final report)
     - 0
     - as in ``release_1_2.rst``
     - as in ``release_1_2.rst``
     - 0 router
     - unchanged
     - `releases_01.rst <releases_01.rst>`_
   * - ``make signoff``, commit dd419ea
     - top
     - release 1.3, the change in metal alone on release 1.2, whole sign-off with the frozen table against release 1.2 and equiv against the 1.3 RTL, PASS
     - +113.5
     - 0
     - +11.2
     - as in ``release_1_2.rst``
     - 0 router, 0 deck
     - 47,157 um2 die
     - `metal_eco_01.rst <metal_eco_01.rst>`_
   * - ``signoff run --only lock,design,bench,coverage,mutants``, commit 08beba5
     - top
     - RTL function checks, PASS: 12 bench runs with skew_range, lines 99.3%, branches 98.0%, mutants 30 of 30 and 20 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
     - `skew_range_01.rst <skew_range_01.rst>`_
   * - ``make signoff SIGNOFF_ARGS=--record``, commit 444788f
     - both
     - release 1.3 with skew_range in the top's list, netlist runs of it on the routed top, record taken, PASS
     - +113.5 top, +39.2 partition
     - 0
     - +11.2 top, +9.0 partition
     - as in ``release_1_2.rst``
     - 0 router, 0 deck
     - unchanged
     - `signoff_06.rst <signoff_06.rst>`_
   * - ``make signoff``, clean checkout, commit ad9d7b1
     - partition
     - releases 1.0 to 1.3 built to GDS, whole sign-off with the lock check compared, the frozen table and the record check, PASS
     - +39.2
     - 0
     - +9.0
     - as in ``release_1_2.rst``
     - 0 router, 0 deck
     - 8,241 um2 die, 65.6%
     - `release_1_3.rst <release_1_3.rst>`_
   * - ``make signoff``, clean checkout, commit ad9d7b1
     - top
     - whole sign-off of release 1.3 with the lock check compared, the frozen table against release 1.2 and the record check, PASS
     - +113.5
     - 0
     - +11.2
     - as in ``release_1_2.rst``
     - 0 router, 0 deck
     - 47,157 um2 die
     - `release_1_3.rst <release_1_3.rst>`_
   * - ``signoff run --release``, clean checkout, commit ad9d7b1
     - partition
     - whole sign-off, release bars, PASS
     - +39.2
     - 0
     - +9.0
     - as in ``release_1_2.rst``
     - 0 router, 0 deck
     - 8,241 um2 die
     - `release_1_3.rst <release_1_3.rst>`_
   * - ``signoff run --release``, clean checkout, commit ad9d7b1
     - top
     - whole sign-off, release bars, PASS
     - +113.5
     - 0
     - +11.2
     - as in ``release_1_2.rst``
     - 0 router, 0 deck
     - 47,157 um2 die
     - `release_1_3.rst <release_1_3.rst>`_

Other records
=============

- ``synth_01.rst``: cell counts by unit and the choice of ``CORRELATED_PHASES``.
- ``mutants_01.rst``: coverage and mutants at both levels, with the survivors and their reasons.
- ``checks_01.rst``: every check of the project's own, seen to fail once on a bad input.
- ``measure_01.rst`` and ``measure_02.rst``: utilization, channels, SLVT share, insertion delay, flat timing and the latency simulation, on the first routed layouts and on the signed-off ones.
- ``scan_01.rst``: the scan shift simulation through every chain of both final netlists.
- ``rtl_freeze.rst``: the RTL freeze and the state at that commit.
- ``signoff_clean_01.rst``: ``make signoff`` from a clean checkout, both levels SIGNOFF PASS, at the first outline.
- ``budget_01.rst``: the partition's port budgets set by edge from flat timing, and the budget check seen to fail.
- ``route_02.rst`` and ``signoff_02.rst``: both levels at the 3:1 outline with the new budgets, the two hook defects found on the way, and the sign-off of both.
- ``measure_03.rst``: the project's own scripts, flat timing with the budget check and the scan shift on those layouts.
- ``signoff_clean_02.rst``: ``make signoff`` and ``make handoff`` from a clean checkout at the 3:1 outline, both levels SIGNOFF PASS with the same figures.
- ``mutants_02.rst``: the estimate latency fixed at 115 - r cycles and checked on every estimate, which catches mutant 14; coverage and mutants at both levels.
- ``latency_01.rst``: the decision and sample latencies on the routed, scan-stitched netlists at the shortest and the longest set delay, and the latency check seen to fail.
- ``reuse_01.rst``: build stages reused by the content of their inputs, so that a fresh checkout with a kept build folder redoes nothing, and a changed SDC or hook redoes its own stage and those after it.
- ``assertions_01.rst``: the RTL's internal protocol assertions restored as checkers bound from the testbench, each seen to fire once, and why sign-off's bench lists leave them out.
- ``ir_01.rst``: the top's static drop by rail, read from the drop maps, its cause in the bump positions against the partitions, and a checkerboard bump map tried.
- ``signoff_03.rst``: the whole sign-off of both levels from a clean checkout with the outline goals, and the buffers without a load removed at their cause.
- ``measure_04.rst``: the project's own scripts, flat timing with the bus slacks, the latency on the final netlists, the scan shift and the hand-off views on those layouts.
- ``release_1_0.rst``: the release run from a clean checkout, ``make signoff``, ``signoff run --release`` at both levels and ``make handoff``, with its figures against the README.
- ``status_w1c_01.rst``: the testbench cases of STATUS write-1-to-clear in release 1.1, the overflow in the clearing cycle located from the ports, and the AXI master's stalled responses seen by the response checkers.
- ``mutants_03.rst``: coverage and mutants at both levels with write-1-to-clear, and each change of the new logic made by hand and caught.
- ``eco_01.rst``: the ECO stage of release 1.1 on the routed release-1.0 top, the faults met while it was built, the places of the new cells, the frozen figures and a last-repair trial.
- ``signoff_04.rst``: the whole sign-off of release 1.1, the top with its frozen table and the equivalence check against the release-1.1 RTL.
- ``release_1_1.rst``: the release run of release 1.1 from a clean checkout, ``make signoff``, ``signoff run --release`` at both levels and the project's own scripts in that checkout, with its figures against the README and each view against release 1.0.
- ``mutants_04.rst``: the RTL read for the solver's clamp, the proof that no specified input reaches it with its check in the model, and coverage and mutants at both levels.
- ``spares_01.rst``: the spare stage of release 1.2 at both levels, its groups and chains, the faults met on the way, the top's setup margin and its cause, and the new checks seen to fail.
- ``signoff_05.rst``: the whole sign-off of release 1.2 with the frozen tables against release 1.1, and its figures against release 1.1.
- ``release_1_2.rst``: the release run of release 1.2 from a clean checkout, ``make signoff``, ``signoff run --release`` at both levels and the project's own scripts in that checkout, the DEFs of releases 1.0 and 1.1 built beside it, and its figures against the README and release 1.1.
- ``releases_01.rst``: releases 1.0, 1.1 and 1.2 each built from its own RTL, recreated by a chain of reverse patches, with each routed DEF equal to its record.
- ``metal_eco_01.rst``: the change of release 1.3 made in metal alone on the spares of the routed release-1.2 top, its runs, the spares taken, the frozen table and the mask list, the spare reach after it, and its new checks seen to fail.
- ``skew_range_01.rst``: the testbench run of the release-1.3 SKEW range, which takes the place of skew_bits in the top's list of twelve, its failure on the release-1.2 control registers, the write swept across a core reset, and each change of the new logic made by hand.
- ``signoff_06.rst``: the sign-off of release 1.3 with skew_range in the top's list and its netlist runs on the routed top, and the record taken.
- ``release_1_3.rst``: the release run of release 1.3 from a clean checkout with the locked limits beside it, ``make signoff``, ``signoff run --release`` at both levels, the mask list and the project's own scripts in that checkout, the DEFs of releases 1.0 to 1.2 built beside it, and its figures against the README.
- ``survey_1250_01.rst``: the routed release-1.3 netlists timed at 800 ps before any change, the failing end points grouped by unit with the fix planned for each, and the outcome.
- ``ir_trial_1250_01.rst``: the top's drop at 1.25 GHz on the release-1.3 grid, where it lies, the M8 trial adopted for the grade and the partition's power ceiling.
- ``signoff_07.rst``: both levels of the 1.25 GHz grade laid out and signed off at 800 ps, also under ``--release``, in the working build; the measures, worst paths before and after, the layout runs that decided, the older releases' DEFs, and what is open.
