=================================
Power of release 1.7 at 1.25 GHz
=================================

Release 1.7 lays out the 1.25 GHz grade again from release 1.5's RTL, with its clock gates, and the locked limits of the grade's level names now hold it to 90% of release 1.4's sign-off power at the same workload: 28.04 mW a partition and 134.29 mW in all. This record compares the sign-off power of both levels with release 1.4's by class and by unit, and gives the logic outside the memories beside the totals. The figures after are release 1.7's sign-off in the work build of commit 056f3d7 (``build/signoff/crosstrack_*_1250``). The figures before are release 1.4's layouts, rebuilt from release 1.3's RTL to their recorded DEFs, in sign-off's power check alone (``make power-1.4``), since release 1.4 can no longer pass the goals of its level names. That run gave 31.155 mW a partition, equal to release 1.4's signed-off figure. Its top run counts the partitions at nothing, so release 1.4's figure in all is its top's own 24.587 mW and four partitions, 149.21 mW, again equal to the signed-off figure.

.. code-block:: sh

   make power-1.4
   python3 scripts/power_breakdown.py build/release_1_4/signoff/crosstrack_reader_1250 build/signoff/crosstrack_reader_1250
   python3 scripts/power_breakdown.py build/release_1_4/signoff/crosstrack_top_1250 build/signoff/crosstrack_top_1250

Both levels meet their goals: 27.065 mW against 28.04 mW a partition (86.9% of release 1.4's), and 128.05 mW against 134.29 mW in all (85.8%).

Power by class
==============

All figures are in mW. The logic outside the memories is the power table less the memories' own Liberty power.

.. list-table::
   :header-rows: 1

   * - Class
     - Partition, release 1.4
     - Partition, release 1.7
     - Change
     - Top alone, release 1.4
     - Top alone, release 1.7
     - Change
   * - clock network
     - 2.944
     - 2.379
     - -0.564
     - 2.032
     - 1.953
     - -0.078
   * - sequential
     - 5.567
     - 5.354
     - -0.213
     - 5.530
     - 5.043
     - -0.487
   * - combinational
     - 2.061
     - 2.107
     - +0.046
     - 3.200
     - 3.168
     - -0.032
   * - memories' Liberty power
     - 10.353
     - 6.995
     - -3.358
     - 7.006
     - 2.800
     - -4.206
   * - fixed memory figures of the limits
     - 10.230
     - 10.230
     - 0
     - 6.820
     - 6.820
     - 0
   * - total (``power_mw``; the top alone without the partitions)
     - 31.155
     - 27.065
     - -4.090
     - 24.587
     - 19.786
     - -4.801
   * - logic outside the memories
     - 10.572
     - 9.840
     - -0.732
     - 10.761
     - 10.164
     - -0.597

The top's release-1.7 figure alone is its ``power_mw`` of 128.046 mW less four partitions at 27.065 mW. Leakage in the classes is 0.290 and 0.292 mW in the partition, and 0.308 mW at the top in both.

Power by unit
=============

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4
     - Release 1.7
     - Change
   * - partition, coefficient bank (its memory 3.492 to 0.135)
     - 3.558
     - 0.177
     - -3.380
   * - partition, clock tree
     - 2.823
     - 2.290
     - -0.533
   * - partition, correlation
     - 1.721
     - 1.529
     - -0.192
   * - partition, sample delay with its buffer
     - 7.736
     - 7.722
     - -0.014
   * - partition, other units together
     - 5.087
     - 5.117
     - +0.030
   * - top, skew buffers (memories 3.505 and 3.501 to about 1.40 each)
     - 8.696
     - 4.092
     - -4.604
   * - top, servo port registers
     - 0.146
     - 0.010
     - -0.136
   * - top, clock tree with the spine and its delay buffers
     - 1.972
     - 1.925
     - -0.047
   * - top, other units together
     - 6.953
     - 6.937
     - -0.016

As in release 1.5, most of the saving is the memory gates, on Liberty views that charge every clock edge: 3.36 mW in the partition and 4.21 mW at the top. The partition's tree saves 0.53 mW more, since release 1.5's tree is kept inside it and the delay that brings its registers to release 1.4's clock arrival stands in the top's spine, whose two delay buffers leave the top's clock tree 0.05 mW under release 1.4's. The correlation totals' gates save 0.19 mW. The logic outside the memories falls by 0.73 mW in the partition and 0.60 mW at the top.

Power ceiling of the partition
==============================

The partition's share of the static drop is 0.4% per rail. This layout drops 0.320% on both rails at 27.065 mW, so the drop share allows about 27.065 x 0.4 / 0.320 = 33.8 mW a partition, scaled by power at the same grid and current pattern, not run. The top drops 1.233% on VDD and 1.381% on VSS, 1.553% and 1.701% together with the partition, against 2.1% and 2.5%.

Every figure rests on the memories' typical-only Liberty and on the fixed memory figures of the limits, and is an estimate.
