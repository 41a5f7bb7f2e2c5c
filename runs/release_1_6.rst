===========
Release 1.6
===========

Release 1.6 is the compact derivative of the 1.1 GHz part, ``crosstrack_reader_compact`` and ``crosstrack_top_compact``, built and signed off beside release 1.5 and the 1.25 GHz grade. The release run started from a clean clone of commit 28ab690 with an empty ``build/`` and an empty ``HOME``, 2026-12-23, with a copy of the locked files (the six limits files and the testbench) beside the checkout, so that the lock check compared them. The flow ran with its 4 threads and sign-off with ``-j 8``. After ``make signoff`` the two compact release runs went one after the other while the project's own scripts ran beside them in the same checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``signoff lock``
     - 1 s
     - LOCK PASS, 0 of 23 locked files missing or changed, 0 pending rows off the locked list
   * - ``make synth synth-1.3 synth-compact rtl-1.3``
     - 16 s
     - release 1.5's netlists of both levels, the compact partition's netlist, release 1.3's RTL from its reverse patch and its netlists, and the older tops' netlists
   * - ``make -j2 release-1.5 grade-1250 grade-compact release-1.3 release-1.1 release-1.2 release-1.0``
     - 7.1 min
     - all twelve layouts routed, the compact levels among them
   * - ``make signoff``
     - 72.0 min
     - SIGNOFF PASS at all six levels, the partitions first, the lock check, the frozen tables, the area and power goals and the record check included
   * - ``signoff run signoff/crosstrack_reader_compact.toml --release -j 8``
     - 6.8 min
     - SIGNOFF PASS, release bars
   * - ``signoff run signoff/crosstrack_top_compact.toml --release -j 8``
     - 13.6 min
     - SIGNOFF PASS, release bars
   * - ``make measure``
     - 6.0 min
     - 7 of 7 steps pass, the clock arrival at every port group's registers within 10 ps of release 1.3's among them
   * - ``make measure GRADE=1250``
     - 5.8 min
     - 7 of 7 steps pass
   * - ``make measure GRADE=compact``
     - 6.1 min
     - 7 of 7 steps pass, the clock arrival at every port group's registers within 10 ps of release 1.5's among them
   * - ``make scan-shift`` with each of the three settings
     - 3 to 4 s each
     - all 20 chains of each setting shift their stitched length
   * - ``make handoff``
     - 50 s
     - 22 views in each of ``build/handoff``, ``build/handoff_1250`` and ``build/handoff_compact``
   * - ``make picture-routed picture-spares picture-eco``, ``make picture-routed GRADE=1250`` and ``GRADE=compact``
     - 6, 5 and 4 s
     - the four pictures of release 1.5, release 1.3 and the 1.25 GHz grade byte for byte equal to the committed ones; the compact top's equal to the work build's, and committed from this run
   * - ``make mask-list``
     - 42 s
     - the mask list of release 1.3, as recorded: M1 and V1 with 32 nets changed, M2 with 33, V2 and M3 with 31, and V0 and V3 to Pad with none
   * - ``make release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 grade-compact``
     - 4 s
     - all built already, nothing to redo; the twelve DEFs below

The whole run took 99.9 minutes, from 06:17 to 07:57 UTC. Each release run wrote to a folder of its own (``--out build/signoff-release/LEVEL``), so that the measures read the final netlists and parasitics of ``make signoff`` while it ran. The verdict lines of ``make signoff``::

   SIGNOFF PASS crosstrack_reader: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_reader_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_reader_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS crosstrack_top_1250: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS crosstrack_top_compact: 31 passed; not applicable: antenna, rebuilt, faults

The two compact release runs gave the same lines, each report with ``"release": true``. In ``make signoff`` the lock check compared all 23 locked files, and the record check compared 16 figures of each partition and 17 of each top with ``runs/signoff.csv`` and passed. ``signoff/pending`` is empty. ``tb/`` equals the locked testbench, which every level played: the twelve testbench runs at its own period on the RTL and on the final netlists, the estimate latency of 115 - r cycles checked on every estimate.

Lines from the compact derivative's reports (``build/signoff/LEVEL/report.json``), partition first::

   goals die_area_um2 7399.6 (at most 7500)
   goals power_mw 23.767 (at most 25.54)
   ir drop/VDD 0.29557 % (at most 0.5), 2.07 mV at delay.memory.macro_clock_buffer (20.034, 1.89)
   ir drop/VSS 0.30314 % (at most 0.5), 2.12 mV at delay.memory.macro_clock_buffer (20.034, 2.16)
   figures: ... power_mw=23.767 period_ns=0.909 setup_slack_ns=0.025565 hold_slack_ns=0.008511 ...

   levels crosstrack_reader build/signoff/crosstrack_reader_compact/report.json says PASS
   goals die_area_um2 43390 (at most 44000)
   goals power_mw 112.52 (at most 122.18)
   ir drop/VDD 1.6067 % (at most 2), 11.2 mV at u_reader3 (265.77, 59.946)
   ir drop/VSS 1.7049 % (at most 2), 11.9 mV at u_reader0 (35.365, 59.946)
   figures: ... power_mw=112.52 period_ns=0.909 setup_slack_ns=0.11252 hold_slack_ns=0.010832 ...

Frozen tables
=============

.. list-table::
   :header-rows: 1

   * - Level
     - Against
     - Held, with 0 changes each
   * - ``crosstrack_reader_compact``
     - release 1.5's partition (DEF b0b2778d)
     - ports, pin order
   * - ``crosstrack_top_compact``
     - release 1.5's top (DEF 35db1ef5)
     - ports, pin order
   * - ``crosstrack_reader``, ``crosstrack_reader_1250``
     - release 1.3's partition, the release-1.2 partition (DEF 7f7141f5)
     - ports, pins, pin order, outline
   * - ``crosstrack_top``, ``crosstrack_top_1250``
     - release 1.3's top (DEF 1750d5f4)
     - ports, pins, pin order, outline

DEFs
====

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
     - efacf49f, as recorded
   * - Top, 1.25 GHz (``build/crosstrack_top/grade_1250``)
     - 238dbaab, as recorded
   * - Partition, release 1.5 (``build/crosstrack_reader/release_1_5``)
     - b0b2778d, as recorded
   * - Top, release 1.5 (``build/crosstrack_top/release_1_5``)
     - 35db1ef5, as recorded
   * - Partition, compact (``build/crosstrack_reader/compact``)
     - 014d0abb, equal to the work build's
   * - Top, compact (``build/crosstrack_top/compact``)
     - 39bf8a32, equal to the work build's

Before the first RTL change of this release landed, a clean clone of commit 51a2304, the last landing, built the ten recorded DEFs in 6.6 minutes, each equal to its record. After the release commit, commit 6ed8062 merged the compact derivative's copies of the partition's macro and memory grid scripts into the partition's own and moved the outline scripts' shared area count into one sourced script. A clean clone of that commit built all twelve DEFs again in 7.9 minutes, each equal to the MD5 above, so the landing's layouts are those of this run.

Figures
=======

Every figure of the compact derivative equals that of the work build at commit 28ab690 (`Sign-off of the compact derivative <signoff_compact_01.rst>`__, `Power of the compact derivative <power_03.rst>`__) to the digits given there, and the release-1.5 and 1.25 GHz figures equal `Release 1.5 <release_1_5.rst>`__.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative
     - Release 1.5
   * - Die, partition and top
     - 7,399.6 and 43,390 um2, 361.152 by 120.144 um (3.006:1)
     - 8,241.3 and 47,157 um2
   * - Setup at SS and hold at FF, partition
     - +25.6 and +8.5 ps
     - +27.1 and +7.2 ps
   * - Setup at SS and hold at FF, top
     - +112.5 and +10.8 ps
     - +121.2 and +13.1 ps
   * - Flat timing, func setup and hold; shift setup and hold
     - +26.8 and +8.5 ps; +833.7 and +9.3 ps
     - +27.1 and +9.0 ps; +850.4 and +9.4 ps
   * - Power, partition and in all
     - 23.77 and 112.52 mW
     - 24.05 and 113.67 mW
   * - Static drop, partition and top, VDD and VSS
     - 0.296% and 0.303%; 1.607% and 1.705%
     - 0.282% and 0.291%; 1.545% and 1.711%
   * - Insertion delay, ``clk`` and ``axi_clk``
     - 291.7 and 276.8 ps
     - 291.3 and 283.3 ps
   * - Clock arrival at the port registers against release 1.5
     - -6.1 to +0.9 ps
     - (the reference)
   * - Starting utilization with spares
     - 52.17%
     - 52.31%
   * - Channels
     - 12.000 and 11.972 um
     - 12.0 and 11.97 um
   * - SLVT, partition, top and overall
     - 3.1%, 5.6% and 3.6%
     - 3.8%, 6.2% and 4.4%
   * - Latency, sample port and decision ports
     - 5 and 10 cycles in all four readers, synthesized and routed netlists
     - the same
   * - Scan chains, partition and chains 16 to 19
     - 1,234, 1,235, 1,235 and 1,235; 1,250, 1,250, 1,251 and 95
     - 1,228, 1,228, 1,228 and 1,229; 1,251, 1,251, 1,251 and 95
   * - Coverage, lines and branches, partition and top
     - 99.41% and 97.72%; 99.30% and 98.09%
     - 99.35% and 97.47%; 99.26% and 97.96%
   * - Mutants, all and control, partition and top
     - 28 of 30 and 18 of 20; 30 of 30 and 20 of 20
     - 29 of 30 and 19 of 20; 30 of 30 and 20 of 20

Not run here: ``signoff run --release`` of the four existing configurations, which passed in the release-1.5 run of commit d826a48 and whose ``make signoff`` verdicts above are unchanged; the protocol checkers on the compact partition.

CI
==

``.ci/run`` on a clean clone of commit b9b6965 with an empty ``HOME`` passed all 17 steps of ``make ci`` in 17.7 minutes. The longest were the mutants of both 1.1 GHz levels (239 s), the testbench runs with the protocol checkers bound (223 s), the early sign-off of the 1.25 GHz grade and of the compact derivative (113 and 102 s) and the compact partition's function checks (77 s). The compact steps, the bank tests and the top's equivalence added 199 s in all.
