===========
Release 1.8
===========

Release 1.8 replaces the top of all three parts. In each skew buffer the adjacent change queue now drops a change once it is 2,048 cycles old, also while a read lane takes a new set delay, so a change that fits the queue is kept at the end of that time (design review finding DR-42, `Adjacent change queue at the end of its retention <queue_retention_01.rst>`__). The shift mode of every level leaves ``scan_en`` free at the 5 ns shift clock, so its tree is signed off (DR-43). The three tops are laid out again from the mended RTL in the settings of the release that each replaces, beside the partitions of releases 1.5 (1.1 GHz), 1.7 (1.25 GHz) and 1.6 (compact), which are unchanged.

Layouts
=======

The new builds ``crosstrack_top_1_8``, ``crosstrack_top_1_8_1250`` and ``crosstrack_top_1_8_compact`` (flow variants ``release_1_8``, ``release_1_8_1250`` and ``release_1_8_compact``) take the current top synthesis, 15,291 cells against 15,312 for release 1.7's RTL, and include the configuration of the release that they replace. The tops of releases 1.5 to 1.7 now lay out the synthesis of release 1.7's top RTL, a copy of the current files with ``eco/release_1_7.patch`` reversed, whose netlist equals the one that they were built from. All fourteen recorded DEFs were built again on this machine before the first change and again after the builds were split, each equal to its record.

The first compact top, at release 1.6's column aim of 297 ps, failed the clock measure against release 1.6:

::

   decisions           16 registers,   291.4 ps, reference    16 registers,   280.3 ps, moved +11.1 ps, FAIL
   servo               96 registers,   288.4 ps, reference    96 registers,   277.9 ps, moved +10.5 ps, FAIL
   axi                 91 registers,   292.6 ps, reference    91 registers,   276.2 ps, moved +16.4 ps, FAIL

The tree builder had taken ``BUFx4_ASAP7_75t_L`` where release 1.6 has ``BUFx8_ASAP7_75t_L`` for the column's two delay buffers, and the placement's estimate of the column (296.2 ps against 294.7 ps) did not show the 11 to 16 ps that the extraction added. Aimed 10 ps earlier, at 287 ps, the column's groups lie -1.7 to +8.4 ps and the partitions' -1.4 to -0.8 ps from release 1.6's. The 1.1 GHz and 1.25 GHz tops passed with their releases' settings.

The whole sign-off of the six levels with ``--record`` in the work build passed at five levels. The 1.1 GHz top failed the crossings check in the shift mode alone:

::

   FAIL  crossings    5 of 6 items passed, 82 s
         fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_axi_n (asynchronous) to axi_reset_sync.stages[0] (clk), rst_n (asynchronous) to core_reset_sync.stages[0] (clk).

With ``scan_en`` held at 1, the shift mode had selected the synchronizers' scan inputs, so the check never saw the resets there. With ``scan_en`` free, the capture cycle takes both resets through their two-flop ``reset_sync``, as in the functional mode. Each top now lists that crossing for the shift mode with its reason (commit 16e0fbd), and the check passed on the same layout before the release run.

Release run
===========

The release run started from a clean clone of commit e22c777 with an empty ``build/`` and an empty ``HOME``, 2026-12-24, with a copy of the locked files (the six limits files and the testbench) beside the checkout, so that the lock check compared them. The flow ran with its 4 threads and sign-off with ``-j 8``. The project's own scripts ran beside ``make signoff`` in the same checkout. The run took 88.0 minutes, from 05:35 to 07:04 UTC.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``signoff lock``
     - 1 s
     - LOCK PASS
   * - ``make synth synth-1.3 synth-compact rtl-1.3``
     - 17 s
     - the netlists of every release, release 1.7's top among them
   * - ``make -j2 release-1.8 release-1.7 release-1.6 release-1.5 release-1.4 release-1.3 release-1.1 release-1.2 release-1.0``
     - 11.4 min
     - all seventeen layouts routed
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 76.3 min
     - SIGNOFF PASS at all six levels under the release bars, each record check compared and passed
   * - ``make measure GRADE=1100``, ``GRADE=1250``, ``GRADE=compact``
     - 7.6, 7.4 and 6.9 min
     - 8 of 8 steps pass in each part
   * - ``make scan-shift`` for each part
     - 5 to 6 s each
     - all 20 chains shift their stitched length in each part
   * - ``make picture-routed`` for each part
     - 6 to 7 s each
     - the routed tops, the 1.1 GHz one committed as ``img/crosstrack_top_routed_08.png``, equal to the work build's
   * - ``make handoff``
     - 63 s
     - 22 views in each of ``build/handoff``, ``build/handoff_1250`` and ``build/handoff_compact``
   * - ``make mask-list``
     - 4 s
     - FAIL before any check ran: its configuration still took the 1.1 GHz top's routed files from release 1.5's path, and its own guard stopped it. Run again in the same checkout at commit ede0837, which mends that path: the masks that release 1.3 changed are M1, V1, M2, V2 and M3, with 31 to 33 changes each, and every other layer has none, as recorded

The verdict lines::

   SIGNOFF PASS crosstrack_reader: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_reader_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_reader_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS crosstrack_top_1250: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS crosstrack_top_compact: 31 passed; not applicable: antenna, rebuilt, faults

Lines from the 1.1 GHz top's report (``build/signoff/crosstrack_top/report.json``)::

   goals power_mw 113.68 (at most 122.18)
   ir drop/VDD 1.5453 % (at most 2), 10.8 mV at u_reader1 (118.633, 62.642)
   ir drop/VSS 1.7109 % (at most 2), 12 mV at u_reader0 (37.508, 62.379)
   frozen ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
   levels crosstrack_reader build/signoff/crosstrack_reader/report.json says PASS
   crossings unlisted/shift 0 crossings with no [[crossing]] entry
   crossings synchroniser/rst_n#2 2 crossings
   slack setup/shift/SS 0.77497 ns (at least 0), scan_en to u_reader0/scan_en
   slack hold/shift/FF 0.012256 ns (at least 0), rebuild.redundant[2][3][19]$_DFF_P_/QN to rebuild.redundant[2][1][6]$_DFF_P_/SI
   record timed_endpoints 24345, recorded as 24345 (within 487)

``tb/`` equals the locked testbench, which every level played on the RTL and on the synthesized and final netlists, the estimate latency of 115 - r cycles checked on every estimate. The frozen tables start from release 1.3's DEFs at 1.1 GHz, release 1.4's in the 1.25 GHz grade and release 1.5's in the compact derivative, each built in the same run.

``scan_en`` in the shift mode
=============================

Sign-off now times ``scan_en`` at 5 ns at every level, with the tester side given 2 ns at the top and the partitions' pins 60% of the period. Its slowest paths reach the scan enables of partition flops and clock gates, whose tree layout builds for hold alone, since the layout constraints leave its setup out at the core period.

.. list-table::
   :header-rows: 1

   * - Level
     - Shift setup at SS, sign-off
     - Left of the 3 ns, flat timing at SS
   * - 1.1 GHz partition and top
     - +960.4 and +775.0 ps
     - 764.8 ps, to ``u_reader0/correlation.energy_accumulated[28]``
   * - 1.25 GHz partition and top
     - +280.1 and +226.9 ps
     - 213.5 ps, to the clock gate ``u_reader0/bank.words[6].word_gate``
   * - Compact partition and top
     - +869.7 and +678.0 ps
     - 673.0 ps, to ``u_reader0/correlation.cross_rows[2][18]``

Hold at FF in the shift mode equals the functional mode's at five levels. At the compact top it is +10.0 ps in the shift mode against +11.6 ps in the functional mode, and that is the level's hold figure.

Measures
========

Every step of ``make measure`` passed in each part, each figure equal to the work build's at commit 16e0fbd.

.. list-table::
   :header-rows: 1

   * - Measure
     - 1.1 GHz
     - 1.25 GHz
     - Compact
   * - Clock arrival, every port group, against the release replaced
     - -1.8 to +5.5 ps
     - -4.2 to +9.3 ps
     - -1.7 to +8.4 ps
   * - Insertion, ``clk`` and ``axi_clk``
     - 290.8 and 281.5 ps
     - 329.8 and 306.9 ps
     - 291.1 and 285.3 ps
   * - Flat timing, func setup (SS) and hold (FF)
     - +21.4 and +8.3 ps
     - +14.3 and +8.9 ps
     - +17.9 and +8.7 ps
   * - Flat timing, shift setup (SS) and hold (FF)
     - +764.8 and +9.1 ps
     - +213.5 and +8.9 ps
     - +673.0 and +8.7 ps
   * - Spares, worst kind at the register block, partition and top
     - 12.55 and 12.99 um (R 15.3 um)
     - 9.50 and 10.64 um (R 13.58 um)
     - 10.26 and 13.15 um (R 15.3 um)
   * - SLVT, partition, top and overall
     - 3.8%, 5.4% and 4.2%
     - 9.3%, 17.1% and 11.0%
     - 3.1%, 5.7% and 3.6%
   * - Least clock gate enable slack at SS
     - 156.2 ps
     - 181.7 ps
     - 167.7 ps
   * - Latency, decisions and samples
     - 10 and 5 cycles
     - 10 and 5 cycles
     - 10 and 5 cycles

The flat hold at FF on the decision inputs, which release 1.7 left at +3.0 ps in shift on ``dec_adj_valid``, is no longer the grade's worst hold, which lies inside a partition at +8.9 ps.

Figures against the release replaced
====================================

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz, release 1.5 and 1.8
     - 1.25 GHz, release 1.7 and 1.8
     - Compact, release 1.6 and 1.8
   * - Top setup at SS and hold at FF
     - +121.2 and +13.1 ps; +119.8 and +12.3 ps
     - +36.8 and +8.2 ps; +44.2 and +13.1 ps
     - +112.5 and +10.8 ps; +112.5 and +10.0 ps
   * - Power in all
     - 113.67 and 113.68 mW
     - 128.05 and 128.35 mW
     - 112.52 and 112.34 mW
   * - Top's static drop, VDD and VSS
     - 1.545% and 1.711%; 1.545% and 1.711%
     - 1.233% and 1.381%; 1.277% and 1.381%
     - 1.607% and 1.705%; 1.606% and 1.705%
   * - Top's logic cells
     - 15,306 and 15,285
     - 15,306 and 15,285
     - 15,306 and 15,285
   * - Top's coverage, lines and branches
     - 99.26% and 97.96%; 99.26% and 97.47%
     - 99.26% and 97.96%; 99.26% and 97.47%
     - 99.30% and 98.09%; 99.30% and 97.63%

The tops' branch coverage fell by about half a point, since the locked testbench never drops a change in the cycle of a lane's retarget, the case that the mend adds. Every top catches all 30 and 20 of its mutants, as before.

DEFs
====

.. list-table::
   :header-rows: 1

   * - DEF
     - MD5
   * - Partition, releases 1.0 and 1.1; top, releases 1.0 and 1.1
     - 3e083353; 42ae273b and 62f2d78a, as recorded
   * - Partition, releases 1.2 and 1.3; top, releases 1.2 and 1.3
     - 7f7141f5; f329eeea and 1750d5f4, as recorded
   * - Release 1.4, partition and top
     - efacf49f and 238dbaab, as recorded
   * - Release 1.5, partition and top
     - b0b2778d and 35db1ef5, as recorded
   * - Release 1.6, partition and top
     - 014d0abb and 39bf8a32, as recorded
   * - Release 1.7, partition and top
     - 83279d23 and 661c74ca, as recorded
   * - Release 1.8, tops at 1.1 GHz, at 1.25 GHz and of the compact derivative
     - 2bdf717c, 797d2a47 and 84b13d7b, equal to the work build's

What was not run or not met
===========================

- ``make mask-list`` failed in the run as given above, and passed only at the later commit.
- ``make power-1.4`` was not run in the release run. In the work build of commit b7a21ac, which maps the grade's new top paths to release 1.4's, it gave 31.155 mW a partition and 24.587 mW for the top's own logic, equal to its record (`Power of release 1.7 at 1.25 GHz <power_04.rst>`__).
- The protocol checkers were not run at 800 ps or on the compact partition, as in the releases before.
- CI ran on its own after this run. On a clean clone of commit c77e09d with an empty ``HOME``, 20 of 20 steps passed in 20.1 minutes (1,205 s), 5 s over the aim of 20 minutes, with 14 cores for each step's sign-off runs and simulator builds; ``assertions-bench`` took 251 s, almost all of it the optimizing compile of the model. With that build compiled without optimization (commit ceb18a5), 20 of 20 steps passed in 17.2 minutes (1,031 s), ``assertions-bench`` in 44 s, ``mutants`` in 219 s and the three ``early`` runs in 102 to 138 s.
