=======================================
Older releases built from their own RTL
=======================================

Release 1.3 changed one line of ``rtl/top/control_registers.sv`` that the release-1.0 reverse patch uses as context. The patch is applied with no fuzz, so it stopped the build of release 1.0, and with it release 1.1 and ``make signoff``. Applied to the release-1.3 file it gives::

   1 out of 3 hunks FAILED

The release-1.2 top was laid out from ``build/crosstrack_top/synth.v``, the synthesis of the current RTL, so the change would have laid release 1.2 out again with the new SKEW bound in it (Design review, DR-21). That netlist (MD5 22daa3d0) is not the one that made release 1.2 (c8938a2a).

Each older release is now built from its own RTL. ``eco/release_1_2.patch`` is the reverse of the release-1.3 change, and make applies it to copies in ``build/rtl_1_2``. ``eco/release_1_0.patch`` is unchanged but for its header, and make applies it to a copy of that folder in ``build/rtl_1_0``. The release-1.2 top is synthesized from its copies into ``build/crosstrack_top/release_1_2/synth.v`` with a stamp of its own, and the release-1.2 top build lays that netlist out. ``build/crosstrack_top/synth.v`` stays the synthesis of the current RTL, and the partition keeps its one synthesis. The flow's ``SYNTH_NETLIST_FILES`` now names each build's own netlist too. The flow reads it only if its own synthesis runs, which the build prevents, so it changes no output. ``make release-1.2`` builds both levels of release 1.2 to their routed DEFs.

Run
===

From an empty build folder at commit ec4cc79::

   /usr/bin/time -v make release-1.0 release-1.1 release-1.2 FLOW_THREADS=4 SYNTH_THREADS=4

It took 4 min 15 s of wall time at 170% CPU, and the largest process peaked at 1,109,360 KB resident (about 1.06 GiB). The copies were made in this order::

   patch -s -F 0 -d build/rtl_1_2 -p1 --no-backup-if-mismatch < eco/release_1_2.patch
   cp -R build/rtl_1_2/. build/rtl_1_0
   patch -s -F 0 -d build/rtl_1_0 -p1 --no-backup-if-mismatch < eco/release_1_0.patch

Every stamp was written new, among them ``crosstrack_top.release.synth`` for release 1.0 and ``crosstrack_top.release_1_2.synth`` for release 1.2. The release-1.0 copy hashes as in the recorded stamp (0d269ced), and the release-1.2 copy equals ``control_registers.sv`` at commit 00e7f70. The flow's final report gives a worst setup slack of +110.91 ps at the release-1.2 top and +31.65 ps in the release-1.2 partition, as in the earlier release-1.2 builds.

.. list-table::
   :header-rows: 1

   * - DEF
     - Recorded MD5
     - Built MD5
   * - Top, release 1.0 (``build/crosstrack_top/release_1_0/final.def``)
     - 42ae273b
     - 42ae273b
   * - Top, release 1.1 (``build/crosstrack_top/release_1_1/final.def``)
     - 62f2d78a
     - 62f2d78a
   * - Partition, releases 1.0 and 1.1 (``build/crosstrack_reader/final.def``)
     - 3e083353
     - 3e083353
   * - Partition, release 1.2 (``build/crosstrack_reader/release_1_2/final.def``)
     - 7f7141f5
     - 7f7141f5
   * - Top, release 1.2 (``build/crosstrack_top/release_1_2/final.def``)
     - f329eeea
     - f329eeea

Every DEF came out equal to its record on the first run, so no netlist had to be traced. The synthesized netlists also equal those of the recorded builds. The release-1.0 top gives 86ea6ac7, the release-1.2 top c8938a2a (the netlist that the recorded release-1.2 layout took in) and the partition 7805c652. The current top's synthesis, made afterwards for the early checks, gives 22daa3d0, as recorded after the release-1.3 change.

.. list-table::
   :header-rows: 1

   * - Case
     - Before (commit 51ea872)
     - After (commit ec4cc79)
   * - ``make release-1.0``
     - stops, the patch fails on the release-1.3 file
     - 42ae273b
   * - ``make release-1.1``
     - stops with release 1.0
     - 62f2d78a
   * - release-1.2 top
     - laid out from the release-1.3 synthesis (not built)
     - laid out from the release-1.2 synthesis, f329eeea
   * - ``make release-1.2``
     - no such target
     - both levels routed, 7f7141f5 and f329eeea

Checks
======

A context line of ``eco/release_1_2.patch`` was changed by hand and make was run on release 1.0's synthesis in a scratch build folder. It stopped at the first copy, which make deleted::

   1 out of 2 hunks FAILED -- saving rejects to file rtl/top/control_registers.sv.rej
   make: *** [tools/synth.mk:41: /tmp/rel13fail/rtl_1_2/rtl/top/control_registers.sv] Error 1
   make: *** Deleting file '/tmp/rel13fail/rtl_1_2/rtl/top/control_registers.sv'

With the patch restored, its new date made make redo both sets of copies in the build folder. Their content was the same, so every stamp was kept and no stage was redone. A second call ran nothing.

In the same build folder, ``make ci-place-reader equivalence-reader early`` took 1 min 23 s and passed. The partition's floorplan check and placed checks passed, the placed partition was proved equal to its RTL, and the early runs of both levels passed every check that they run (5 of the partition, 4 of the top). ``make -n signoff`` and ``make -n handoff`` resolve. The first lists the synthesis of the current top and the two sign-off runs, and the second lists the views and mode SDCs of release 1.2 and the 22 copies.

Not run or open
===============

``make signoff`` was not run. Its top configuration still takes the synthesis of the current RTL as the equivalence reference of the release-1.2 layout, so its equivalence check is expected to fail until sign-off moves to release 1.3. The rest of ``make ci`` (model tests, mutants, the protocol checkers and the four-state run) was not run, since it reads none of the changed rules. The latency run's synthesized pair still reads the current synthesis. ``make -n`` on an empty build folder stops at the first synthesis stamp of an older release, because only a real run makes the patched copies that the stamp hashes.
