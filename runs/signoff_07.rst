==============================
Sign-off of the 1.25 GHz grade
==============================

Both levels of the 1.25 GHz grade (release 1.4) were laid out and signed off at 800 ps, 2026-12-22, in the project's working build on a new machine, from an empty ``build/``. The layout inputs are those of commit 91d174b; commit 877e247 adds only the recorded sign-off figures. The flow ran with its default 4 threads, sign-off with ``-j 8`` for the recording runs and ``-j 4`` for the release runs. This is not the release run from a clean checkout, which is recorded in `Release 1.4 <release_1_4.rst>`__.

Commands and results
====================

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth-reader synth-top``, then ``make grade-1250`` beside ``make release-1.3 release-1.1 release-1.2 release-1.0``
     - both 1.25 GHz levels routed with 0 router markers, 65 min; the six DEFs of releases 1.0 to 1.3 equal their records (below)
   * - ``signoff run signoff/crosstrack_reader_1250.toml --record -j 8``
     - SIGNOFF PASS crosstrack_reader_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (7.7 min)
   * - ``signoff run signoff/crosstrack_top_1250.toml --record -j 8``
     - SIGNOFF PASS crosstrack_top_1250: 30 passed; not applicable: antenna, rebuilt, faults, record (15.2 min)
   * - ``signoff run signoff/crosstrack_reader_1250.toml --release -j 4``
     - SIGNOFF PASS crosstrack_reader_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults (12.8 min)
   * - ``signoff run signoff/crosstrack_top_1250.toml --release -j 4``
     - SIGNOFF PASS crosstrack_top_1250: 31 passed; not applicable: antenna, rebuilt, faults (23.5 min)
   * - ``make measure GRADE=1250``
     - 7 passed, 0 failed
   * - ``make scan-shift GRADE=1250``
     - 20 chains, 3,365 shift cycles of 5.0 ns, every chain its stitched length
   * - ``make handoff``
     - 22 views in ``build/handoff`` (1.1 GHz, release 1.3) and 22 in ``build/handoff_1250``
   * - ``make picture-routed GRADE=1250``
     - ``runs/img/crosstrack_top_1250_routed.png``

In the release runs the record check compared the figures with ``runs/signoff.csv`` (14 of the partition, 15 of the top) and passed, and the frozen tables against the release-1.3 DEFs held ports, pins, pin order and outline with 0 changes at both levels.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit at 800 ps
     - Partition
     - Top
   * - Setup, func, SS
     - 0
     - +17.4 ps, ``west_coef_ready[1]`` to ``streamer.lanes[0].station.out_data[24]``
     - +44.9 ps, ``coef_ready[1]`` to ``u_reader0/west_coef_ready[1]``
   * - Hold, func, FF
     - 0
     - +7.5 ps, ``west_offset_value[32]`` to ``offsets.passed_value[32]``
     - +10.9 ps, ``dec_valid`` to ``decisions.port_valid``
   * - Minimum period, func, SS
     - 0
     - +643 ps (coefficient bank)
     - +16.1 ps at ``u_reader0/clk``
   * - Static drop, VDD and VSS
     - 0.4% partition, 2.1% top, 2.5% together
     - 0.320% and 0.367%
     - 1.637% and 1.589%; together 1.957% and 1.956%
   * - Power (workload, TT)
     - estimate only
     - 31.16 mW
     - 149.21 mW in all
   * - Equivalence with the synthesized netlist
     - all proved
     - 4,913 registers, 674 outputs
     - 3,846 registers, 406 outputs
   * - Coverage, lines and branches
     - 90%
     - 99.35% and 97.49%
     - 99.25% and 97.97%
   * - Mutants, all and control
     - 85% and 70%
     - 29 of 30 and 19 of 20, the two survivors of release 1.3
     - 30 of 30 and 20 of 20
   * - Die
     - 8,250 and 47,200 um2
     - 8,241.3 um2
     - 47,157 um2

The project's own measures at 800 ps (``make measure GRADE=1250``, logs in ``build/measure_1250``):

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
   * - Starting utilization
     - 52.43% with the 234 spares (24.9 um2), target 52%, bar below 52.5%
   * - Spare reach
     - R = 13.58 um at 800 ps; worst register-block distance over the spare kinds 12.23 um in the partition (AOI21) and 12.07 um at the top (buffer)
   * - Channels
     - 12.000 um between partitions, 11.972 um to the top column
   * - Vt
     - SLVT 8.3% of the partition's 21,813 cells, 16.3% of the top's 24,392, 10.0% of the design's 111,644; spares apart
   * - Insertion delay
     - ``clk`` 324.0 ps against 595 ps, ``axi_clk`` 315.5 ps against 714 ps
   * - Flat timing, func
     - SS setup +20.9 ps (``u_reader0/correlation.sample_in[3][5]`` to ``correlation.cross_product[1][3][13]``), hold +28.1 ps; FF hold +1.9 ps (``dec_valid`` to ``decisions.port_valid``)
   * - Flat timing, shift
     - SS setup +723.6 ps, hold +29.0 ps; FF hold +2.4 ps
   * - Port budgets in flat timing
     - west in 59.0% (outside 57.2%, room 63.1%), west out 65.0% (62.1%, 72.2%), east in 48.0% (40.3%, 52.6%), east out 64.0% (54.5%, 72.4%)
   * - Latency, synthesized and routed netlists
     - sample port to buffer 5 cycles, decision port to every correlator 10 cycles beyond the set delay in all four readers, set delays of 48 and 8,163 bits

Worst paths before and after
============================

Before any change, the release-1.3 partition netlist timed at 800 ps failed in func at SS on 277 end points (record "Timing survey of release 1.3 at 1.25 GHz"): the correlator's products at -69.5 ps, the solver's multiplier at -67.7 ps, its divider at -66.5 ps, the solver's other paths at -37.1 ps, port paths at -5.6 ps and the sequencer at -3.6 ps. The top alone closed with +2.7 ps.

After, with the same RTL, the partition's worst register-to-register path in flat timing is the correlator's product at +20.9 ps, and its worst end point in its own sign-off is a port path at +17.4 ps. The divider and the multiplier no longer lead the list. The gain came from the layout: the 800 ps constraints, the flow's repair with Vt swaps and sizing (SLVT 8.3% of the partition's cells against 3.4% at release 1.3), and the partition ports rebudgeted from flat timing. No RTL change was made, so the restructured divider that the survey held in reserve was not needed.

Layout runs that decided
========================

- First 1.25 GHz layout, with one spare group at each register block as in release 1.2: timing met at both levels, but the spare reach at 800 ps failed, worst register-block distance 22.36 um in the partition and 15.5 um at the top against R = 13.58 um. Groups are now placed at several register-block cells chosen far apart by wire distance, four in the partition and six at the top (``flow/scripts/place_spares.tcl``, ``SPARE_ANCHORS``), which gives the figures above.
- With those groups, the partition's VSS drop read 0.435% against 0.4%, worst at the rows west of the sample buffer. The M5 straps at an offset of 1.0 um in place of 0.744 um brought it to 0.367% (``PDN_STRAP_OFFSET`` in the grade's settings). The frozen table covers signal pins only and passed.
- The top with the release-1.3 grid read 2.184% on VSS against 2.1%. The M8 grid of the record "Top drop at 1.25 GHz and M8 trial" brought it to 1.589% (``PDN_M8_STRAPS``).
- The partition's port shares were set again from flat timing at 800 ps (west in 0.59, out 0.65; east in 0.48, out 0.64) and the shift constraints given the same shares.

The figures of those intermediate layouts come from runs of the previous machine, whose build folder was lost with it; only the final layout above was run again here.

Older releases
==============

The same build wrote every older release's DEF from its own RTL, each equal to its record: top 1.0 42ae273b, top 1.1 62f2d78a, partition 1.0 and 1.1 3e083353, partition 1.2 and 1.3 7f7141f5, top 1.2 f329eeea, top 1.3 1750d5f4. The grid scripts take the grade's settings from the environment and draw the release-1.3 grids without them, so these builds are unchanged.

Open
====

- The release run from a clean checkout was not part of this work build. It ran later, from a clean checkout of commit 89d2eb1, and gave every figure above again (`Release 1.4 <release_1_4.rst>`__), with the two 1.1 GHz levels signed off beside the grade.
- The flat hold slack at FF of 1.9 ps (``dec_valid``) is the smallest margin of the grade.
