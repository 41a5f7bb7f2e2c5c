===========
Release 1.7
===========

Release 1.7 is the 1.25 GHz grade laid out again from release 1.5's RTL, with its clock gates, as a drop-in replacement of release 1.4 under the level names ``crosstrack_reader_1250`` and ``crosstrack_top_1250``. The release run started from a clean clone of commit 056f3d7 with an empty ``build/`` and an empty ``HOME``, 2026-12-23, with a copy of the locked files (the six limits files and the testbench) beside the checkout, so that the lock check compared them. The flow ran with its 4 threads and sign-off with ``-j 8``. The project's own scripts ran beside the two sign-off runs in the same checkout. The run took 32.6 minutes, from 17:29 to 18:02 UTC.

This run is narrower than the release runs before it. It left out ``make signoff`` over all six configurations, the measures, scan shift, hand-off and pictures of the 1.1 GHz part and the compact derivative, and ``make mask-list``, because the session that built release 1.7 had no time left for them. It built the layouts of every release, so the four other configurations' inputs are those of their own release runs, as the DEF table shows. Their last whole sign-off is that of release 1.6 (`Release 1.6 <release_1_6.rst>`__).

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``signoff lock``
     - 1 s
     - LOCK PASS, 0 of 23 locked files missing or changed, 0 pending rows off the locked list
   * - ``make synth synth-1.3 synth-compact rtl-1.3``
     - 17 s
     - the netlists of every release
   * - ``make -j2 release-1.5 grade-1250 release-1.4 grade-compact release-1.3 release-1.1 release-1.2 release-1.0``
     - 7.8 min
     - all fourteen layouts routed, release 1.7's and release 1.4's among them
   * - ``signoff run signoff/crosstrack_reader_1250.toml --release -j 8``
     - 7.8 min
     - SIGNOFF PASS, release bars, the record check compared and passed
   * - ``signoff run signoff/crosstrack_top_1250.toml --release -j 8``
     - 16.7 min
     - SIGNOFF PASS, release bars, the record check compared and passed
   * - ``make measure GRADE=1250``
     - 6.1 min
     - 8 of 8 steps pass
   * - ``make scan-shift GRADE=1250``
     - 4 s
     - all 20 chains shift their stitched length
   * - ``make handoff-grade GRADE=1250``
     - 15 s
     - 22 views in ``build/handoff_1250``
   * - ``make picture-routed GRADE=1250``
     - 4 s
     - the routed top of release 1.7, committed as ``img/crosstrack_top_1250_routed_02.png``
   * - ``make power-1.4``
     - 5.1 min
     - release 1.4's power at the workload, 31.155 mW a partition and 24.587 mW for the top's own logic

The verdict lines::

   SIGNOFF PASS crosstrack_reader_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_top_1250: 31 passed; not applicable: antenna, rebuilt, faults

Lines from the partition's report (``build/signoff/crosstrack_reader_1250/report.json``)::

   goals die_area_um2 8241.3 (at most 8250)
   goals power_mw 27.065 (at most 28.04)
   ir drop/VDD 0.31971 % (at most 0.4), 2.24 mV at delay.memory.macro (11.496, 16.68)
   ir drop/VSS 0.32 % (at most 0.4), 2.24 mV at delay.memory.macro (11.496, 17.064)
   frozen ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
   slack setup/func/SS 0.019383 ns (at least 0), solver.step[3] to solver.divider.remainder[61]
   slack hold/func/SS 0.01649 ns (at least 0), scan_in[1] to samples.lanes[54]/SI
   figures: ... power_mw=27.065 period_ns=0.8 setup_slack_ns=0.019383 hold_slack_ns=0.006786 ...

Lines from the top's report (``build/signoff/crosstrack_top_1250/report.json``)::

   goals power_mw 128.05 (at most 134.29)
   goals die_area_um2 47157 (at most 47200)
   ir drop/VDD 1.2334 % (at most 2.1), 8.63 mV at u_reader1 (118.639, 62.642)
   ir drop/VSS 1.381 % (at most 2.1), 9.67 mV at u_reader0 (37.515, 62.379)
   frozen ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
   levels crosstrack_reader build/signoff/crosstrack_reader_1250/report.json says PASS
   figures: ... power_mw=128.05 period_ns=0.8 setup_slack_ns=0.036831 hold_slack_ns=0.008248 ...

The frozen tables of both levels start from release 1.4's DEFs (efacf49f and 238dbaab), built in the same run from release 1.3's RTL, and hold ports, pins, pin order and outline with no change. ``tb/`` equals the locked testbench, which both levels played on the RTL and on the synthesized and final netlists, the estimate latency of 115 - r cycles checked on every estimate.

Measures
========

Every step of ``make measure GRADE=1250`` passed, each figure equal to the work build's at the same commit (`Release 1.7 layouts <layout_1_7_01.rst>`__):

::

   utilization of crosstrack_reader: pass, 52.49% against a target of 52%, within 51.0% to under 52.5%
   spare reach of crosstrack_reader: pass
   spare reach of crosstrack_top: pass
   channels: pass, all 4 at most 12 um
   vt: pass, SLVT at most 35% at every level
   clock of crosstrack_top: pass
   clock gates of crosstrack_reader: pass
   clock gates of crosstrack_top: pass
   func fast worst hold 6.9 ps, dec_adj_valid to decisions.adjacent_valid
   shift fast worst hold 3.0 ps, dec_adj_valid to decisions.adjacent_valid
   latency: pass

The clock measure put every port group within -8.6 to +7.8 ps of release 1.4's mean arrival at SS (Integration notes, Release 1.7). The flat timing ran on the flow's extracted parasitics, since the measures started before the top's sign-off had written its own.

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
   * - Release 1.4, partition and top (``grade_1250``)
     - efacf49f and 238dbaab, as recorded
   * - Release 1.5, partition and top
     - b0b2778d and 35db1ef5, as recorded
   * - Compact derivative, partition and top
     - 014d0abb and 39bf8a32, as recorded
   * - Release 1.7, partition and top (``release_1_7``)
     - 83279d23 and 661c74ca, equal to the work build's

Before the first layout change of this release, the work build on this machine built the twelve recorded DEFs, each equal to its record, from commit 08f7829. After each flow change the older releases were built again, each equal to its record.

Figures against release 1.4
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.7
   * - Setup at SS and hold at FF, partition
     - +17.4 and +7.5 ps
     - +19.4 and +6.8 ps
   * - Setup at SS and hold at FF, top
     - +44.9 and +10.9 ps
     - +36.8 and +8.2 ps
   * - Flat timing, func setup and hold; shift setup and hold
     - +20.9 and +1.9 ps; +723.6 and +2.4 ps
     - +14.3 and +6.9 ps; +723.1 and +3.0 ps
   * - Power, partition and in all
     - 31.16 and 149.21 mW
     - 27.07 and 128.05 mW
   * - Static drop, partition and top, VDD and VSS
     - 0.320% and 0.367%; 1.637% and 1.589%
     - 0.320% and 0.320%; 1.233% and 1.381%
   * - Insertion delay, ``clk`` and ``axi_clk``
     - 324.0 and 315.5 ps
     - 324.6 and 310.0 ps
   * - Starting utilization with spares
     - 52.43%
     - 52.49%
   * - SLVT, partition, top and overall
     - 8.3%, 16.3% and 10.0%
     - 9.3%, 15.9% and 10.8%
   * - Coverage, lines and branches, partition and top
     - 99.35% and 97.49%; 99.25% and 97.97%
     - 99.35% and 97.47%; 99.26% and 97.96%
   * - Mutants, all and control, partition and top
     - 29 of 30 and 19 of 20; 30 of 30 and 20 of 20
     - 29 of 30 and 19 of 20; 30 of 30 and 20 of 20

Not run here: ``make signoff`` over the six configurations, ``signoff run --release`` of the four other configurations, the measures, scan shift, hand-off and pictures of the 1.1 GHz part and the compact derivative, ``make mask-list``, and the protocol checkers at 800 ps.

CI
==

``.ci/run`` on a clean clone of commit c42be91 with an empty ``HOME`` passed all 18 steps of ``make ci`` in 21.8 minutes, over the aim of 20 minutes. The new step ``equivalence-1250`` took 8 s. The early sign-off of the grade now places release 1.7's partition (136 s), as does that of the compact derivative (136 s), and the mutants of both 1.1 GHz levels took 279 s.
