===========
Release 1.3
===========

The release run started from a clean clone of commit ad9d7b1 with an empty ``build/`` and an empty ``HOME``, 2026-12-22, with a copy of the locked limits beside the checkout. It ran these commands in order, each with the sign-off's ``-j 8`` and the flow's 4 threads, and then the project's own scripts in the same checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``signoff lock``
     - 1 s
     - LOCK PASS, 0 of 2 locked files missing or changed
   * - ``make signoff``
     - 24.1 min, with the synthesis of both levels and of the release-1.0 and release-1.2 tops, the layouts of releases 1.0 and 1.2 at both levels, the ECO of release 1.1 and the change of release 1.3
     - SIGNOFF PASS at both levels, the lock check, the frozen tables and the record check included
   * - ``signoff run signoff/crosstrack_reader.toml --release -j 8``
     - 6.5 min
     - SIGNOFF PASS, release bars
   * - ``signoff run signoff/crosstrack_top.toml --release -j 8``
     - 12.9 min
     - SIGNOFF PASS, release bars
   * - ``make mask-list``
     - 41 s
     - the mask list below
   * - ``make measure``
     - 5.2 min
     - 7 of 7 steps pass
   * - ``make scan-shift``
     - 3 s
     - all 20 chains shift their stitched length
   * - ``make handoff``
     - 12 s
     - all 22 views of both levels written
   * - ``make picture-routed picture-spares picture-eco``
     - 6 s
     - the pictures in the README
   * - ``make release-1.0 release-1.1 release-1.2 release-1.3``
     - 1 s
     - all built already by ``make signoff``, nothing to redo

The whole run took 49.7 minutes. The verdict lines of the two release runs::

   SIGNOFF PASS crosstrack_reader: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_top: 31 passed; not applicable: antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing left unrun. In ``make signoff`` and in both release runs the lock check compared both locked files (``0 of 2 locked files are missing or changed``), and the record check compared 16 figures of the partition and 17 of the top with ``runs/signoff.csv`` and passed. ``signoff/pending`` is empty.

Older releases
==============

``make signoff`` built releases 1.0, 1.1 and 1.2 beside release 1.3, each from its own RTL, since the partition's frozen table starts from release 1.1 and the top's from release 1.2. Every DEF equals its record:

.. list-table::
   :header-rows: 1

   * - DEF
     - MD5
   * - Top, release 1.0 (``build/crosstrack_top/release_1_0``)
     - 42ae273b, as in `Release 1.0 <release_1_0.rst>`__
   * - Top, release 1.1 (``build/crosstrack_top/release_1_1``)
     - 62f2d78a, as in `Release 1.1 <release_1_1.rst>`__
   * - Partition, releases 1.0 and 1.1 (``build/crosstrack_reader``)
     - 3e083353, as in `Release 1.2 <release_1_2.rst>`__
   * - Partition, releases 1.2 and 1.3 (``build/crosstrack_reader/release_1_2``)
     - 7f7141f5, as in `Release 1.2 <release_1_2.rst>`__
   * - Top, release 1.2 (``build/crosstrack_top/release_1_2``)
     - f329eeea, as in `Release 1.2 <release_1_2.rst>`__
   * - Top, release 1.3 (``build/crosstrack_top/release_1_3``)
     - 1750d5f4, as in `Metal-only change for release 1.3 <metal_eco_01.rst>`__

The top's frozen table, against the release-1.2 DEF, held ports, pins, pin order, outline, base layers, clock tree and the 14 layers from V3 to Pad with 0 changes each: 0 cells added, removed, resized or moved, and 33 nets routed again. The partition's table against release 1.1 gave the figures of `Release 1.2 <release_1_2.rst>`__. Equivalence of the top with the synthesis of the 1.3 RTL passed, and sign-off's netlist runs of the top's twelve runs, skew_range among them, passed on the routed release-1.3 netlist.

``make mask-list`` gave the mask list of release 1.3: M1 and V1 with 32 nets changed, M2 with 33, V2 and M3 with 31, and V0 and V3 to Pad with none.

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
     - +113.5 ps
     - +113.479 ps
   * - Hold slack, top, FF
     - +11.2 ps
     - +11.233 ps
   * - Power, partition and top
     - 27.38 and 131.08 mW
     - 27.377 and 131.083 mW
   * - IR drop, partition VDD and VSS, top VDD and VSS
     - 0.28%, 0.29%, 1.76%, 1.95%
     - 0.282%, 0.293%, 1.759%, 1.947%
   * - Coverage, top lines and branches
     - 99.3% and 98.0%
     - 99.25% and 97.97%
   * - Mutants, top
     - 30 of 30 and 20 of 20
     - 100% and 100%
   * - Flat timing, func setup and hold, shift setup and hold
     - +39.5, +7.7, +839.6, +8.8 ps
     - the same
   * - Insertion delay, clk and axi_clk
     - 286.5 and 284.6 ps
     - the same
   * - SLVT share overall
     - 3.7%
     - 3.7%, 111,318 cells and 1,220 free spares apart
   * - Spares used, top
     - 15
     - 8 of ``registers2``, 6 of ``c24r4``, 1 of ``slave1``; every kind within R of every register-block flop

Every figure of ``make measure`` and every line of the spare reach equal those of the work build (`Metal-only change for release 1.3 <metal_eco_01.rst>`__), and the 22 hand-off views equal the work build's byte for byte but the two GDS files, which equal it with the dates of writing zeroed (``scripts/gds_digest.py``). Against release 1.2 the partition's eleven views are equal, and the top's changes are those in the integration notes.

Not run in this checkout: CI's own steps, which passed 8 of 8 on a clean clone of commit 28f6bf9, whose later commits to ad9d7b1 change only documents, run records and signoff.csv, and the checks seen to fail of `Metal-only change for release 1.3 <metal_eco_01.rst>`__, which ran in a scratch variant of the work build.
