===========
Release 1.2
===========

The release run started from a clean clone of commit 00e7f70 with an empty ``build/`` and an empty ``HOME``, 2026-12-22. It ran these commands in order, each with the sign-off's ``-j 8`` and the flow's 4 threads, and then the project's own scripts in the same checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make signoff``
     - 24.1 min, with the synthesis of both levels and of the release-1.0 top, the layouts of releases 1.0 and 1.2 at both levels and the ECO of release 1.1
     - SIGNOFF PASS at both levels, the frozen tables and the record check included
   * - ``signoff run signoff/crosstrack_reader.toml --release -j 8``
     - 6.6 min
     - SIGNOFF PASS, release bars
   * - ``signoff run signoff/crosstrack_top.toml --release -j 8``
     - 12.4 min
     - SIGNOFF PASS, release bars
   * - ``make measure``
     - 5.2 min
     - 7 of 7 steps pass
   * - ``make scan-shift``
     - 3 s
     - all 20 chains shift their stitched length
   * - ``make handoff``
     - 13 s
     - all 22 views of both levels written
   * - ``make picture-routed picture-spares``
     - 5 s
     - the pictures in the README
   * - ``make release-1.0 release-1.1``
     - 1 s
     - both built already by ``make signoff``, nothing to redo

The whole run took 48.8 minutes. The verdict lines of the two release runs::

   SIGNOFF PASS crosstrack_reader: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_top: 31 passed; not applicable: antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing left unrun. The record check compared 16 figures of the partition and 17 of the top with ``runs/signoff.csv`` and passed. ``signoff/pending`` is empty.

The checkout had no copy of the locked limits beside it while ``make signoff`` ran, so that run's lock check was not applicable (``there is no ../shared/lock, so nothing was compared``). It was in place for both ``--release`` runs, whose lock checks compared both files and passed. Every other check of ``make signoff`` ran and passed, with the figures of the release runs.

Releases 1.0 and 1.1
====================

``make signoff`` built releases 1.0 and 1.1 beside release 1.2, since both frozen tables start from release 1.1. Their DEFs equal the recorded ones, and release 1.2 equals the build of `Sign-off of release 1.2 <signoff_05.rst>`__:

.. list-table::
   :header-rows: 1

   * - DEF
     - MD5
   * - Top, release 1.0 (``build/crosstrack_top/release_1_0``)
     - 42ae273b, as in `Release 1.0 <release_1_0.rst>`__
   * - Top, release 1.1 (``build/crosstrack_top/release_1_1``)
     - 62f2d78a, as in `Release 1.1 <release_1_1.rst>`__
   * - Partition, releases 1.0 and 1.1 (``build/crosstrack_reader``)
     - 3e083353
   * - Partition, release 1.2 (``build/crosstrack_reader/release_1_2``)
     - 7f7141f5
   * - Top, release 1.2 (``build/crosstrack_top/release_1_2``)
     - f329eeea

The frozen tables, against the release-1.1 DEF of each level::

   PASS  frozen       4 of 4 items passed, 49 s     (partition)
   PASS  frozen       4 of 4 items passed, 56 s     (top)

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Partition
     - Top
   * - cells_added
     - 342, 195 of them spares
     - 1,723, 455 of them spares
   * - cells_removed
     - 177
     - 1,715
   * - cells_resized
     - 2,720
     - 14,469
   * - cells_moved
     - 20,000
     - 23,509
   * - nets_rerouted
     - 23,676
     - 28,890

Figures against the README
==========================

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup slack, partition, func, SS
     - +39.2 ps
     - +39.236 ps
   * - Hold slack, partition, FF
     - +9.0 ps
     - +8.991 ps
   * - Setup slack, top, func, SS
     - +113.1 ps
     - +113.129 ps
   * - Hold slack, top, FF
     - +11.3 ps
     - +11.289 ps
   * - Die area, partition and top
     - 8,241 and 47,157 um2
     - 8,241.3 and 47,157 um2
   * - Power, partition and top
     - 27.38 and 131.08 mW
     - 27.377 and 131.083 mW
   * - Static drop, partition and top (worst rail)
     - 0.29% and 1.95%
     - 0.293% and 1.947%
   * - Synthesized cells, partition and top
     - 17,467 and 15,283 logic cells
     - 17,473 and 15,289 cells in the netlists, of which 17,467 and 15,283 logic cells
   * - Estimate latency
     - 115 cycles at reader 0
     - 115 cycles (workload run)

Own scripts
===========

Every own script passed in the release checkout, on sign-off's final netlists and extracted parasitics, and printed the same lines as on the build of `Sign-off of release 1.2 <signoff_05.rst>`__.

.. list-table::
   :header-rows: 1

   * - Script
     - Release 1.2
     - Release 1.1
   * - Flat timing, func, setup at SS and hold at FF
     - +39.5 and +7.7 ps
     - +26.2 and +7.8 ps
   * - Flat timing, shift, setup at SS and hold at FF
     - +839.6 and +8.8 ps
     - +853.6 and +9.8 ps
   * - Port budgets of the partition's edges
     - all four between their outside delay and room, east inputs' room 57.0%
     - the same, 57.1%
   * - Insertion delay of ``clk`` and ``axi_clk``
     - 286.5 and 284.6 ps
     - 301.6 and 289.8 ps
   * - SLVT share, partition, top and overall, spares apart
     - 3.4%, 4.7% and 3.7%
     - 3.2%, 9.5% and 4.6%
   * - Cells placed over all levels
     - 111,303, and 1,235 spare cells
     - 111,870
   * - Channels
     - 12.000 um between partitions, 11.972 um to the top column
     - the same
   * - Starting utilization of the partition
     - 52.28% with the spares, 51.93% without
     - 51.9%
   * - Spare reach, R = 15.28 um
     - pass at both levels; worst distance from a register of the register block to a spare of any kind 14.39 um in the partition and 13.10 um at the top
     - no spares
   * - Latency on the synthesized and routed netlists, set delays of 48 and 8,163 bits
     - 5 cycles to the sample buffer, 10 to every correlator, in all four readers
     - the same
   * - Scan shift on both final netlists
     - 20 chains pass, 3,363 shift cycles, chain 19 of 95 flops
     - 20 chains pass, 3,352 shift cycles, chain 19 of 94 flops

Flat timing's worst setup path lies inside a partition in both releases, now in reader 0's correlator, so its figure follows the partition's own setup slack: +26.2 ps in release 1.1 and +39.5 ps now.

Views against release 1.1
=========================

``make handoff`` wrote 22 files, equal by SHA-256 (the GDS files with their dates zeroed, ``scripts/gds_digest.py``) to those of the build of `Sign-off of release 1.2 <signoff_05.rst>`__. Against release 1.1's release run, both LEFs are equal and every other view changed, as the integration notes list. The pictures equal the committed ones.
