===========
Release 1.5
===========

The release run started from a clean clone of commit d826a48 with an empty ``build/`` and an empty ``HOME``, 2026-12-23, with a copy of the locked files (the four limits files and the testbench) beside the checkout, so that the lock check compared them. The flow ran with its 4 threads and sign-off with ``-j 8``. After ``make signoff`` the four release runs went one after another while the project's own scripts ran beside them in the same checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``signoff lock``
     - 1 s
     - LOCK PASS, 0 of 21 locked files missing or changed, 0 pending rows off the locked list
   * - ``make synth synth-1.3 rtl-1.3``
     - 11 s
     - release 1.5's netlists of both levels, release 1.3's RTL from its reverse patch and its netlists, and the older tops' netlists
   * - ``make -j2 release-1.5 grade-1250 release-1.3 release-1.1 release-1.2 release-1.0``
     - 5.5 min
     - every layout routed but two: the GDS merges of the release-1.3 top and of the release-1.1 ECO started before their final reports had written the DEF, because make's two jobs reached the flow's own make, which then ran ``do-6_report`` and ``do-gds`` side by side (error 2). ``make signoff`` built both in order. The flow's make now takes one job for each call (commit 2361c24, after this run).
   * - ``make signoff``
     - 50.5 min
     - SIGNOFF PASS at all four levels, the partitions first, the lock check, the frozen tables, the power goals and the record check included
   * - ``signoff run signoff/crosstrack_reader.toml --release -j 8``
     - 8.4 min
     - SIGNOFF PASS, release bars
   * - ``signoff run signoff/crosstrack_reader_1250.toml --release -j 8``
     - 8.5 min
     - SIGNOFF PASS, release bars
   * - ``signoff run signoff/crosstrack_top.toml --release -j 8``
     - 17.4 min
     - SIGNOFF PASS, release bars
   * - ``signoff run signoff/crosstrack_top_1250.toml --release -j 8``
     - 16.0 min
     - SIGNOFF PASS, release bars
   * - ``make measure``
     - 7.2 min
     - 7 of 7 steps pass, the clock arrival at every port group's registers within 10 ps of release 1.3's among them
   * - ``make measure GRADE=1250``
     - 6.5 min
     - 7 of 7 steps pass
   * - ``make scan-shift`` and ``make scan-shift GRADE=1250``
     - 4 s each
     - all 20 chains of each grade shift their stitched length
   * - ``make handoff``
     - 47 s
     - 22 views in ``build/handoff`` (release 1.5) and 22 in ``build/handoff_1250``
   * - ``make picture-routed picture-spares picture-eco`` and ``make picture-routed GRADE=1250``
     - 10 s and 6 s
     - the four pictures, each byte for byte equal to the committed one
   * - ``make mask-list``
     - 66 s
     - the mask list of release 1.3, as recorded (below)
   * - ``make release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5``
     - 3 s
     - all built already, nothing to redo

The whole run took 106.4 minutes, from 00:13 to 01:59 UTC. Each release run wrote to a folder of its own (``--out build/signoff-release/LEVEL``), so that the measures read the final netlists and parasitics of ``make signoff`` while it ran. The verdict lines of ``make signoff``::

   SIGNOFF PASS crosstrack_reader: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_reader_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS crosstrack_top_1250: 31 passed; not applicable: antenna, rebuilt, faults

The four release runs gave the same four lines, each report with ``"release": true`` and nothing left unrun.

In ``make signoff`` the lock check compared all 21 locked files, and the record check compared 16 figures of each partition and 17 of each top with ``runs/signoff.csv`` and passed. ``signoff/pending`` is empty. ``tb/`` equals the locked testbench, which every run played: the twelve testbench runs of each level at its own period, the estimate latency of 115 - r cycles checked on every estimate of the final netlists.

Lines from release 1.5's reports (``build/signoff/LEVEL/report.json``), partition first::

   drop/VDD 0.28157 % (at most 0.5), 1.97 mV at delay.memory.macro (11.496, 16.68)
   drop/VSS 0.29057 % (at most 0.5), 2.03 mV at delay.memory.macro_clock_buffer (4.644, 2.16)
   figures: ... power_mw=24.05 period_ns=0.909 setup_slack_ns=0.027086 hold_slack_ns=0.007224 ...

   drop/VDD 1.5453 % (at most 2), 10.8 mV at u_reader1 (118.633, 62.642)
   drop/VSS 1.7113 % (at most 2), 12 mV at u_reader0 (37.508, 62.379)
   figures: ... power_mw=113.67 period_ns=0.909 setup_slack_ns=0.12125 hold_slack_ns=0.013131 ...

Frozen tables
=============

.. list-table::
   :header-rows: 1

   * - Level
     - Against
     - Held, with 0 changes each
     - Counted
   * - ``crosstrack_reader``
     - release 1.3 (the release-1.2 partition, DEF 7f7141f5)
     - ports, pins, pin order, outline
     - a new layout: 759 cells added, 1,168 removed, 11,952 resized, 20,627 moved, 24,025 nets routed again
   * - ``crosstrack_top``
     - release 1.3 (DEF 1750d5f4)
     - ports, pins, pin order, outline
     - a new layout: 1,626 cells added, 1,989 removed, 13,805 resized, 23,246 moved, 28,878 nets routed again
   * - ``crosstrack_reader_1250``
     - release 1.3
     - ports, pins, pin order, outline
     - 1,232 cells added, 985 removed, 5,290 resized, 20,805 moved, 24,386 nets routed again, as in release 1.4
   * - ``crosstrack_top_1250``
     - release 1.3
     - ports, pins, pin order, outline
     - 2,693 cells added, 3,132 removed, 14,769 resized, 22,108 moved, 29,062 nets routed again, as in release 1.4

DEFs
====

Every older release and the 1.25 GHz grade were built from release 1.3's RTL, recreated by its reverse patch, and the older tops from their own RTL by the chain of reverse patches on it:

.. list-table::
   :header-rows: 1

   * - DEF
     - MD5
   * - Top, release 1.0 (``build/crosstrack_top/release_1_0``)
     - 42ae273b, as recorded
   * - Top, release 1.1 (``build/crosstrack_top/release_1_1``)
     - 62f2d78a, as recorded
   * - Partition, releases 1.0 and 1.1 (``build/crosstrack_reader``)
     - 3e083353, as recorded
   * - Partition, releases 1.2 and 1.3 (``build/crosstrack_reader/release_1_2``)
     - 7f7141f5, as recorded
   * - Top, release 1.2 (``build/crosstrack_top/release_1_2``)
     - f329eeea, as recorded
   * - Top, release 1.3 (``build/crosstrack_top/release_1_3``)
     - 1750d5f4, as recorded
   * - Partition, 1.25 GHz (``build/crosstrack_reader/grade_1250``)
     - efacf49f, as in `Release 1.4 <release_1_4.rst>`__
   * - Top, 1.25 GHz (``build/crosstrack_top/grade_1250``)
     - 238dbaab, as in `Release 1.4 <release_1_4.rst>`__
   * - Partition, release 1.5 (``build/crosstrack_reader/release_1_5``)
     - b0b2778d, equal to the work build's
   * - Top, release 1.5 (``build/crosstrack_top/release_1_5``)
     - 35db1ef5, equal to the work build's

``make mask-list`` gave the mask list of release 1.3 again: M1 and V1 with 32 nets changed, M2 with 33, V2 and M3 with 31, and V0 and V3 to Pad with none.

Hand-off views against release 1.3
==================================

Against the views of release 1.3 written in the release-1.4 run, by content (the GDS files without their dates, ``scripts/gds_digest.py``): ``crosstrack_reader.lef`` is equal. ``crosstrack_top.lef`` has the same size, the same 673 pins with equal shapes and the same obstructions, listed in another order. The four mode SDCs differ only in the register clock pins that their port delays name. The GDS, netlists, Liberty and SPEF of both levels changed.

Figures
=======

Every figure below equals that of the work build (`Power of release 1.5 <power_02.rst>`__, `Clock arrival at the port registers <measure_05.rst>`__) to the digits given there. The 1.25 GHz column equals `Release 1.4 <release_1_4.rst>`__.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (909 ps)
     - Release 1.3 (909 ps)
     - 1.25 GHz (800 ps)
   * - Power, partition and in all
     - 24.050 and 113.671 mW
     - 27.377 and 131.083 mW
     - 31.155 and 149.206 mW
   * - The top's own logic, ``power_mw`` less ``macro_power_mw``
     - 8.977 mW, against 14.02 mW
     - 9.379 mW
     - 10.762 mW
   * - Setup slack, partition, func, SS
     - +27.086 ps
     - +39.236 ps
     - +17.424 ps
   * - Hold slack, partition, FF
     - +7.224 ps
     - +8.991 ps
     - +7.540 ps
   * - Setup slack, top, func, SS
     - +121.25 ps
     - +113.479 ps
     - +44.938 ps
   * - Hold slack, top, FF
     - +13.131 ps
     - +11.233 ps
     - +10.882 ps in func, +10.729 ps in shift
   * - IR drop, partition VDD and VSS
     - 0.282% and 0.291%
     - 0.282% and 0.293%
     - 0.320% and 0.367%
   * - IR drop, top VDD and VSS
     - 1.545% and 1.711%
     - 1.759% and 1.947%
     - 1.637% and 1.589%
   * - Coverage, partition and top, lines and branches
     - 99.35% and 97.47%; 99.26% and 97.96%
     - 99.35% and 97.49%; 99.25% and 97.97%
     - 99.35% and 97.49%; 99.25% and 97.97%
   * - Mutants, partition and top, all and control
     - 29 of 30 and 19 of 20; 30 of 30 and 20 of 20
     - the same
     - the same
   * - Flat timing, func: SS setup, FF hold
     - +27.1 and +9.0 ps
     - +39.5 and +7.7 ps
     - +20.9 and +1.9 ps
   * - Flat timing, shift: SS setup, FF hold
     - +850.4 and +9.4 ps
     - +839.6 and +8.8 ps
     - +723.6 and +2.4 ps
   * - Insertion delay, ``clk`` and ``axi_clk``
     - 291.3 and 283.3 ps
     - 286.5 and 284.6 ps
     - 324.0 and 315.5 ps
   * - Clock arrival at the port registers against release 1.3
     - -2.5 to +5.3 ps
     - the reference
     - no reference
   * - Starting utilization of the partition, spares included
     - 52.31%
     - 52.28%
     - 52.43%
   * - Channels
     - 12.000 and 11.972 um
     - the same
     - the same
   * - SLVT share, partition, top, overall
     - 3.8%, 6.2%, 4.4%
     - 3.4%, 4.7%, 3.7%
     - 8.3%, 16.3%, 10.0%
   * - Scan shift
     - 20 chains, 3,363 shift cycles
     - 20 chains
     - 20 chains, 3,365 shift cycles

What was not run: the protocol checkers at 800 ps, and the release-1.3 sign-off configuration, which the locked limits of its name, now with release 1.5's power goals, no longer serve. ``make mask-list`` ran release 1.3's frozen check alone, from the top's configuration with release 1.3's files.
