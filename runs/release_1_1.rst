===========
Release 1.1
===========

The release run started from a clean clone of commit 6b7d193 with an empty ``build/`` and an empty ``HOME``, 2026-12-21. It ran these commands in order, each with the sign-off's ``-j 8`` and the flow's 4 threads, and then the project's own scripts in the same checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make signoff``
     - 23.5 min, 2.7 of them for synthesis, the partition's layout, the release-1.0 top's layout and the ECO
     - SIGNOFF PASS at both levels, the record check included
   * - ``signoff run signoff/crosstrack_reader.toml --release -j 8``
     - 6.8 min
     - SIGNOFF PASS, release bars
   * - ``signoff run signoff/crosstrack_top.toml --release -j 8``
     - 13.7 min
     - SIGNOFF PASS, release bars
   * - ``make measure``
     - 5.2 min
     - 6 of 6 steps pass
   * - ``make scan-shift``
     - 2 s
     - all 20 chains shift their stitched length
   * - ``make handoff``
     - 14 s
     - all 22 views of both levels written
   * - ``make picture-routed``
     - 3 s
     - the picture in the README

The whole run took 49.5 minutes. The verdict lines of the two release runs::

   SIGNOFF PASS crosstrack_reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_top: 31 passed; not applicable: antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing left unrun. The record check compared 16 figures of the partition and 17 of the top with ``runs/signoff.csv`` and passed. ``signoff/pending`` is empty. The top's frozen and equivalence checks::

   PASS  equiv        6 of 6 items passed, 67 s
   PASS  frozen       6 of 6 items passed, 69 s

The ECO
=======

The checkout built the release-1.0 top from its reverse patch, and its routed DEF equals the release-1.0 run's (MD5 42ae273b). The ECO then added the same 8 cells in the same places as in `ECO stage for release 1.1 <eco_01.rst>`__, and the routed DEF of release 1.1 equals that of the build in `Sign-off of release 1.1 after its ECO <signoff_04.rst>`__ (MD5 62f2d78a)::

   eco: 8 new cells, 25 nets to route

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Value
   * - cells_added
     - 8
   * - cells_removed
     - 0
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 25

Figures against the README
==========================

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup slack, partition, func, SS
     - +26.2 ps
     - +26.176 ps
   * - Hold slack, partition, FF
     - +7.1 ps
     - +7.078 ps
   * - Setup slack, top, func, SS
     - +95.8 ps
     - +95.787 ps
   * - Hold slack, top, FF
     - +13.2 ps
     - +13.220 ps
   * - Die area, partition and top
     - 8,241 and 47,157 um2
     - 8,241.3 and 47,157 um2
   * - Power, partition and top
     - 27.2 and 130.3 mW
     - 27.189 and 130.33 mW
   * - Static drop, partition and top (worst rail)
     - 0.29% and 1.93%
     - 0.294% and 1.935%
   * - Coverage, top, lines and branches
     - 99.3% and 98.0%
     - 99.25% and 97.97%
   * - Synthesized cells of the release-1.1 RTL, top
     - 15,289
     - 15,289 cells in the netlist, of which 15,283 logic cells
   * - Estimate latency
     - 115 cycles at reader 0
     - 115 cycles (workload run)

Own scripts
===========

Every own script passed in the release checkout, on sign-off's final netlists and extracted parasitics. Its lines equal those of the same scripts on the build of `Sign-off of release 1.1 after its ECO <signoff_04.rst>`__, and the flat-timing lines equal release 1.0's (`Targets outside sign-off on the final layouts <measure_04.rst>`__) but for one bus slack.

.. list-table::
   :header-rows: 1

   * - Script
     - Release 1.1
     - Release 1.0
   * - Flat timing, func, setup at SS and hold at FF
     - +26.2 and +7.8 ps
     - the same
   * - Flat timing, shift, setup at SS and hold at FF
     - +853.6 and +9.8 ps
     - the same
   * - Setup slack of the register requests bus, func, SS
     - +242.5 ps
     - +242.4 ps
   * - Port budgets of the partition's edges
     - all four between their outside delay and room, east inputs' room 57.1%
     - the same
   * - Insertion delay of ``clk`` and ``axi_clk``
     - 301.6 and 289.8 ps
     - the same
   * - SLVT share, partition, top and overall
     - 3.2%, 9.5% and 4.6%
     - the same
   * - Cells placed over all levels
     - 111,870
     - 111,862
   * - Channels
     - 12.000 um between partitions, 11.972 um to the top column
     - the same
   * - Starting utilization of the partition
     - 51.9%
     - the same
   * - Latency on the synthesized and routed netlists, set delays of 48 and 8,163 bits
     - 5 cycles to the sample buffer, 10 to every correlator, in all four readers
     - the same
   * - Scan shift on both final netlists
     - 20 chains pass, 3,352 shift cycles
     - the same

Flat timing lists the same 29 drivers without parasitics as before: the 4 unread AXI byte-offset inputs and 25 unused carry outputs of adder cells.

Views against release 1.0
=========================

``make handoff`` wrote 22 files. Their SHA-256 was compared with the files of the release-1.0 run. The GDS files hold the dates of writing, so ``scripts/gds_digest.py`` hashes them with those fields zeroed. It stops on a GDS cut short (``bad record length 44 at byte 962``) and tells the two tops apart.

.. list-table::
   :header-rows: 1

   * - Views
     - Against release 1.0
   * - The partition's netlist, LEF, three Liberty files, three SPEF files and two mode SDCs
     - equal
   * - The partition's GDS
     - equal with the dates zeroed (47ef34a2), different as written
   * - The top's LEF
     - equal
   * - The top's GDS, netlist, Liberty, SPEF and mode SDCs
     - changed, as the integration notes list

Every view of the top equals the one of the build of `Sign-off of release 1.1 after its ECO <signoff_04.rst>`__, the GDS with its dates zeroed.
