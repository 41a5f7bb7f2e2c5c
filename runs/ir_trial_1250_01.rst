==================================
Top drop at 1.25 GHz and M8 trial
==================================

At 1.25 GHz the top's share of the static drop is 2.1% per rail (the specification, section Speed grade 1.25 GHz), and design review finding DR-28 expected about 2.22% on VSS with the present grid. The top's power and drop checks were run with the 1.25 GHz design file, constraints and limits (``signoff run TRIAL.toml --only power,ir -j 4``) on three layouts. These were the release-1.3 top, the release-1.2 top and the release-1.2 netlist laid out again with a trial grid. The trial configuration has no frozen table and reads the release-1.3 partition views. It gives each partition its release-1.3 run scaled to 800 ps as ``power.macro_mw``. Internal and switching power were scaled by 909/800 and leakage kept. The 3.0 and 6.0 mW added at 1.1 GHz for the sample buffer and the coefficient bank (one of each per partition) became 3.41 and 6.82 mW. That gives (15.17 + 2.93) x 909/800 + 0.28 + 3.41 + 6.82 = 31.07 mW per partition, against 27.38 mW at 1.1 GHz.

Lines from the reports::

   release 1.3  fail drop/VSS: 2.2103 % (at most 2.1), 15.5 mV at u_reader0 (37.508, 62.379)
   release 1.3  drop/VDD: 1.9966 % (at most 2.1), 14 mV at u_reader1 (118.633, 62.642)
   trial        drop/VDD: 1.616 % (at most 2.1), 11.3 mV at skew_plus.memory.macro (368.518, 101.376)
   trial        drop/VSS: 1.59 % (at most 2.1), 11.1 mV at u_reader0 (37.508, 62.379)

Results
=======

.. list-table::
   :header-rows: 1

   * - Rail
     - 1.1 GHz, release 1.3
     - 1.25 GHz, release 1.3
     - 1.25 GHz, release 1.2 re-laid
     - 1.25 GHz, trial grid
   * - VDD
     - 1.76% (12.3 mV, u_reader1)
     - 2.00% (14.0 mV, u_reader1)
     - 2.00% (14.0 mV, u_reader1)
     - 1.62% (11.3 mV, skew_plus)
   * - VSS
     - 1.95% (13.6 mV, u_reader0)
     - 2.21% (15.5 mV, u_reader0)
     - 2.21% (15.5 mV, u_reader0)
     - 1.59% (11.1 mV, u_reader0)
   * - Power
     - 131.1 mW
     - 148.8 mW
     - 148.8 mW
     - 148.5 mW

The 1.1 GHz column is the sign-off of release 1.3 in the record "Sign-off of release 1.3". The stock flow, run again on the release-1.2 netlist with the present grid, wrote a DEF identical to release 1.2's, so that column is the release-1.2 database itself and compares like for like with the trial. Release 1.3 changes no metal of the grid and gives the same drops. The worst node on both rails before the change is a partition's supply pin. After it, the VSS worst node is still reader 0's, and the VDD worst node is the east skew buffer, whose drop comes from the top's own current. That node moved by 0.07 mV between a run with the partitions at 0 mW and one with them at 27.38 mW.

Where the drop is
=================

The check draws each partition's whole current on its M5 pins along the row through its centre (y = 62.38 um on VSS, 62.64 um on VDD). From there the current runs along the partition's 0.12 um M5 straps to the nearest M8 strap of its rail, up a via stack to M8, and across the M8 and M9 mesh to the bumps. With the check's solver run again by hand, writing a map of each layer, the worst partitions at 1.25 GHz read as follows (largest node voltage in mV inside the partition).

.. list-table::
   :header-rows: 1

   * - Node
     - M9
     - M8
     - M6 pads
     - M5 at the stacks
     - Pin row
   * - u_reader0 VSS, present grid
     - 8.34
     - 8.49
     - 10.88
     - 11.82
     - 15.47
   * - u_reader0 VSS, trial grid
     - 7.79
     - 7.99
     - 9.16
     - 9.40
     - 11.13
   * - u_reader1 VDD, present grid
     - 4.14
     - 4.39
     - 7.07
     - 8.39
     - 13.98
   * - u_reader1 VDD, trial grid
     - 4.04
     - 4.38
     - 6.66
     - 7.60
     - 9.88

V8 takes under 0.35 mV, so the M8 to M9 cuts are left as they were. The mesh takes 8.5 mV at reader 0 on VSS, because no VSS bump column lies west of reader 0's and its west half is fed from one side, as the record "Static drop at the top by rail and bump" found. Elsewhere it takes 4.2 to 4.9 mV. The rest, 7 mV on VSS and 9.6 mV on VDD, lies in the stacks and in the M5 run from the pin row to them. With M8 pairs every 5.4 um, the VSS row lies 0.98 um and the VDD row 1.46 um from the centre of their straps. At this pitch the 1.6 um M8 straps can only grow to 1.7 um, since straps over 1 um wide need 1.0 um of spacing.

Change
======

The trial grid differs from the top's grid script ``flow/scripts/top_pdn.tcl`` in the M8 line alone::

   add_pdn_stripe -grid core -layer M8 -width 0.85 -spacing 0.5 -pitch 2.7 -offset 1.105

Below 1 um of width the LEF asks only 0.5 um of spacing, so the 2.7 um pitch keeps 63% of the layer as metal for each rail pair (59% before) and gives every partition strap twice the stacks. The offset puts the partitions' centre row between a VDD and a VSS strap, so that the VSS pin row lies 0.83 um and the VDD pin row 0.79 um from the centre of their straps. The same grid with the offset left at 2.0 puts a VDD strap 0.11 um from the VDD pin row. That layout read 7.0 to 8.1 mV at the partitions' VDD pins, 11.9 mV at the skew buffer and 12.1 mV (1.74%) on VSS. Those partition figures rest on the row where the check draws the current, so that offset was not kept. The M9 straps, the stacks and the M8 to M9 cuts are unchanged.

The trial was laid out in the stock flow from the release-1.2 netlist and its flow settings, with only the power grid script changed.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - Release 1.2
     - Trial grid
   * - Worst setup slack
     - +110.91 ps
     - +111.91 ps
   * - Worst hold slack, fast corner
     - +11.34 ps
     - +10.22 ps
   * - Router markers
     - 0
     - 0
   * - Global route, M6 capacity and overflow
     - 811,555, none
     - 755,325, 46 gcell edges
   * - Sign-off grid check
     - 7 of 7 items passed (release 1.3)
     - 7 of 7 items passed

Hold is 1.12 ps lower than release 1.2's, on ``rebuild.stream[76]`` to ``rebuild.redundant[2][1][9]`` inside the top column, so on this point the trial misses "no worse than release 1.2". The layout with offset 2.0 gave +12.86 ps on another path, so the regridded routing moves hold by about 1.5 ps either way. The doubled stacks cost M6 tracks over the partitions, and global routing left 46 gcell edges on M6 one track over, which the router then cleared.

Decision
========

The trial grid is adopted for the 1.25 GHz top. Against release 1.2 laid out with the present grid it lowers the worst drop from 2.00% to 1.62% on VDD (0.38 points) and from 2.21% to 1.59% on VSS (0.62 points). The grid script takes its M8 straps from the flow setting ``PDN_M8_STRAPS`` (width, spacing, pitch and offset), which the 1.25 GHz top's settings, ``flow/crosstrack_top/grade_1250.mk``, set to ``0.85 0.5 2.7 1.105``. Without the setting the script draws the 5.4 um M8 of release 1.3, so the 1.1 GHz layouts keep their grid. The grade's own figures are in the record "Sign-off of the 1.25 GHz grade".

Partition power ceiling
=======================

The worst partition node is linear in the partitions' power. On the trial grid, reader 0 on VSS read 9.81 mV with 27.38 mW per partition and 11.13 mV with 31.07 mW, or 0.358 mV per mW. The top's own current adds 0.01 mV there. The 2.1% limit (14.7 mV) is then reached at 41.0 mW per partition, with all four partitions at that power. The check's solver run by hand at 41.04 mW gave 14.70 mV there and 1.86% on VDD. The skew buffer's node stayed at 1.62%. On the present grid the same fit gives 29.5 mW, less than the 31.07 mW that the scaled release-1.3 partition draws.

The partition's own share of 0.4% binds first. Its release-1.3 run dropped 0.29% at 27.38 mW, which scales to 0.4% at about 37.4 mW. That figure is scaled and was not run.

Not run or not checked
======================

- drc was not run, since it is a whole DRC of the top. The 0.5 um M8 spacing follows the LEF, but the deck's M8.S.7 and M8.S.8, which go by edge length, will mark it. Sign-off counts those rules as stock markers.
- Timing, routing, antenna and lvs sign-off of the trial layout were not run. Its timing here is the flow's final report only.
- The grade's own layout (800 ps constraints and the 1.25 GHz partition views) was not part of this trial; its sign-off is in the record "Sign-off of the 1.25 GHz grade".
- The partition's power is the release-1.3 run scaled to 800 ps, not a run of the 1.25 GHz partition. The drops rest on the workload's activity without glitches and on the SRAMs' power from the requirements, so they are estimates.
- The first 1.1 GHz run of the trial counted the partitions at 0 mW, because the partition's sign-off report no longer matched its GDS, which had been written again since. It was run again with the partition's 27.38 mW given in the configuration.
