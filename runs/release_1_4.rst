===========
Release 1.4
===========

The release run started from a clean clone of commit 89d2eb1 with an empty ``build/`` and an empty ``HOME``, 2026-12-22, with a copy of the locked files (the four limits files and the testbench) beside the checkout, so that the lock check compared them. The flow ran with its 4 threads and sign-off with ``-j 8``. After synthesis the 1.25 GHz grade and the older releases were built by two make calls side by side, and after ``make signoff`` the release runs went one after another while the project's own scripts ran beside them in the same checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``signoff lock``
     - 1 s
     - LOCK PASS, 0 of 21 locked files missing or changed, 0 pending rows off the locked list
   * - ``make synth-reader synth-top``
     - 6 s
     - both netlists; the synthesis's own proof passed at both levels
   * - ``make grade-1250``, beside ``make release-1.3 release-1.1 release-1.2 release-1.0``
     - 2.6 min and 5.9 min
     - both 1.25 GHz levels routed to GDS; the layouts of releases 1.0 and 1.2 at both levels, the ECO of release 1.1 and the change of release 1.3, each DEF equal to its record (below)
   * - ``make signoff``
     - 46.9 min: 8.2, 7.9, 15.4 and 15.3 min for the four sign-offs
     - SIGNOFF PASS at all four levels, the partitions first, the lock check, the frozen tables and the record check included
   * - ``signoff run signoff/crosstrack_reader.toml --release -j 8``
     - 7.5 min
     - SIGNOFF PASS, release bars
   * - ``signoff run signoff/crosstrack_reader_1250.toml --release -j 8``
     - 7.3 min
     - SIGNOFF PASS, release bars
   * - ``signoff run signoff/crosstrack_top.toml --release -j 8``
     - 14.3 min
     - SIGNOFF PASS, release bars
   * - ``signoff run signoff/crosstrack_top_1250.toml --release -j 8``
     - 14.1 min
     - SIGNOFF PASS, release bars
   * - ``make mask-list``
     - 47 s
     - the mask list of release 1.3, as recorded (below)
   * - ``make measure``
     - 5.8 min
     - 7 of 7 steps pass
   * - ``make measure GRADE=1250``
     - 5.6 min
     - 7 of 7 steps pass
   * - ``make scan-shift`` and ``make scan-shift GRADE=1250``
     - 3 s and 4 s
     - all 20 chains of each grade shift their stitched length
   * - ``make handoff``
     - 33 s
     - 22 views in ``build/handoff`` (release 1.3) and 22 in ``build/handoff_1250``
   * - ``make picture-routed picture-spares picture-eco`` and ``make picture-routed GRADE=1250``
     - 7 s and 5 s
     - the four pictures, each byte for byte equal to the committed one
   * - ``make release-1.0 release-1.1 release-1.2 release-1.3``
     - 2 s
     - all built already, nothing to redo

The whole run took 97.2 minutes, from 17:06 to 18:44 UTC. Each release run wrote to a folder of its own (``--out build/signoff-release/LEVEL``), so that the measures read the final netlists and parasitics of ``make signoff`` while it ran. The verdict lines of the four release runs::

   SIGNOFF PASS crosstrack_reader: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_reader_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS crosstrack_top_1250: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` gave the same four lines.

All four reports carry ``"release": true`` and nothing left unrun. In ``make signoff`` and in the release runs the lock check compared all 21 locked files, and the record check compared 14 figures of each partition and 15 of each top with ``runs/signoff.csv`` and passed; every figure equals its recorded value. ``signoff/pending`` is empty. ``tb/`` equals the locked testbench, which every run played: the twelve testbench runs of each level at its own period, the estimate latency of 115 - r cycles checked on every estimate of the final netlists.

Lines from the grade's two release reports (``build/signoff-release/LEVEL/report.json``), partition first::

   slack setup/func/SS: 0.017424 ns (at least 0), west_coef_ready[1] to streamer.lanes[0].station.out_data[24]$_DFFE_PP_/D
   slack min_period/func/SS: 0.643 ns (at least 0), bank.memory.macro/clk
   ir drop/VDD: 0.31986 % (at most 0.4), 2.24 mV at delay.memory.macro (11.496, 16.68)
   ir drop/VSS: 0.36729 % (at most 0.4), 2.57 mV at rebuffer1516 (4.968, 7.02)
   clocks port_skew/func/SS/clk: 0.004201 ns (at most 0.04), samples.lanes[34]$_DFF_P_/CLK at 0.2, mean 0.1958; 0 of 1170 port registers over
   power total: 31.15 mW on the run test=workload, mode func, corner TT

   slack setup/func/SS: 0.044938 ns (at least 0), coef_ready[1] to u_reader0/west_coef_ready[1]
   slack min_period/func/SS: 0.016109 ns (at least 0), u_reader0/clk
   ir drop/VDD: 1.6366 % (at most 2.1), 11.5 mV at skew_plus.memory.macro (368.518, 101.376)
   ir drop/VSS: 1.5891 % (at most 2.1), 11.1 mV at u_reader0 (37.515, 62.379)
   levels crosstrack_reader: build/signoff/crosstrack_reader_1250/report.json says PASS
   power total: 149.2 mW on the run test=workload, mode func, corner TT

Frozen tables
=============

.. list-table::
   :header-rows: 1

   * - Level
     - Against
     - Held, with 0 changes each
     - Counted
   * - ``crosstrack_reader``
     - release 1.1
     - ports, pins, pin order, outline
     - 342 cells added, 177 removed, 2,720 resized, 20,000 moved, 23,676 nets routed again (the spares of release 1.2)
   * - ``crosstrack_top``
     - release 1.2
     - ports, pins, pin order, outline, base layers, clock tree, and V3 to Pad
     - 0 cells added, removed, resized or moved; 33 nets routed again
   * - ``crosstrack_reader_1250``
     - release 1.3
     - ports, pins, pin order, outline
     - a new layout: 1,232 cells added, 985 removed, 5,290 resized, 20,805 moved, 24,386 nets routed again
   * - ``crosstrack_top_1250``
     - release 1.3
     - ports, pins, pin order, outline
     - a new layout: 2,693 cells added, 3,132 removed, 14,769 resized, 22,108 moved, 29,062 nets routed again

Older releases
==============

The build wrote every older release's DEF from its own RTL, by the chain of reverse patches, beside the grade:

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
   * - Partition, 1.25 GHz (``build/crosstrack_reader/grade_1250``)
     - efacf49f
   * - Top, 1.25 GHz (``build/crosstrack_top/grade_1250``)
     - 238dbaab

``make mask-list`` gave the mask list of release 1.3 again: M1 and V1 with 32 nets changed, M2 with 33, V2 and M3 with 31, and V0 and V3 to Pad with none.

Figures
=======

Every figure below equals that of the work build in `Sign-off of the 1.25 GHz grade <signoff_07.rst>`__ for the grade, and that of `Release 1.3 <release_1_3.rst>`__ for the 1.1 GHz pair, to the digits given there.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz (909 ps)
     - 1.25 GHz (800 ps)
   * - Setup slack, partition, func, SS
     - +39.236 ps
     - +17.424 ps
   * - Hold slack, partition, FF
     - +8.991 ps
     - +7.540 ps
   * - Setup slack, top, func, SS
     - +113.479 ps
     - +44.938 ps
   * - Hold slack, top, FF
     - +11.233 ps
     - +10.882 ps in func, +10.729 ps in shift
   * - Power, partition and top
     - 27.377 and 131.083 mW
     - 31.155 and 149.206 mW
   * - IR drop, partition VDD and VSS
     - 0.282% and 0.293%
     - 0.320% and 0.367%
   * - IR drop, top VDD and VSS
     - 1.759% and 1.947%
     - 1.637% and 1.589%
   * - Coverage, partition and top, lines and branches
     - 99.35% and 97.49%; 99.25% and 97.97%
     - the same
   * - Mutants, partition and top, all and control
     - 29 of 30 and 19 of 20; 30 of 30 and 20 of 20
     - the same
   * - Flat timing, func: SS setup, FF hold
     - +39.5 and +7.7 ps
     - +20.9 and +1.9 ps
   * - Flat timing, shift: SS setup, FF hold
     - +839.6 and +8.8 ps
     - +723.6 and +2.4 ps
   * - Insertion delay, ``clk`` and ``axi_clk``
     - 286.5 and 284.6 ps
     - 324.0 and 315.5 ps
   * - Starting utilization of the partition, spares included
     - 52.28%
     - 52.43%
   * - Spare reach, worst register-block distance
     - 15.15 um against R = 15.3 um
     - 12.23 um (partition) and 12.07 um (top) against R = 13.58 um
   * - Channels
     - 12.000 and 11.972 um
     - 12.000 and 11.972 um
   * - SLVT share, partition, top, overall
     - 3.4%, 4.7%, 3.7%
     - 8.3%, 16.3%, 10.0%
   * - Latency, synthesized and routed netlists
     - sample port to buffer 5 cycles; decision port to every correlator 10 cycles beyond the set delay in all four, at 48 and 8,163 bits
     - the same
   * - Scan chains, partition and chains 16 to 19
     - 1,227, 1,228, 1,227, 1,228; 1,251, 1,251, 1,251, 95
     - 1,228, 1,228, 1,228, 1,229; 1,252, 1,252, 1,253, 95

The partition's power ceiling of the grade follows from this run by the linearity of the drop in the partition's current: 31.155 x 0.4 / 0.36729 = 33.9 mW a partition, where the specification first scaled 37.4 mW from the release-1.3 partition grid (Specification, Speed grade 1.25 GHz). That figure is scaled from a run, not run at that power.

Not run or not compared
=======================

- A later commit gathers the spare script's two searches of a unit's cells into one procedure. The layouts of releases 1.0 to 1.3 and of the grade were built again with it in the work build, and all eight DEFs equal those above. ``make signoff`` in that build at commit 461678e gave SIGNOFF PASS at all four levels again, with the lock and record checks passed and the same slack, power and drop figures; ``--release`` and the measures were not run again there.
- CI's own steps were not part of this run. CI passed on a clean checkout of commit 89d2eb1.
- The hand-off views were not compared with those of the release-1.3 run, whose build was on an earlier machine; they are written from DEFs equal to that run's.
- The checks seen to fail of the grade (`Project checks seen to fail once <checks_01.rst>`__) ran in the work build, not in this checkout.
