=======================================
Static drop at the top by rail and bump
=======================================

The top's sign-off IR check on the layouts of commit eec3379 (run ``make signoff``, configuration d2778d8) gave 1.75% on VDD and 1.93% on VSS against the top's share of 2.0%. The drop maps (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the top's sign-off run) were read to find why VSS is the worse rail.

Where the drop is
=================

On both rails the worst nodes are the four partitions' supply pins, and the top's own cells stay below 10 mV. Each partition draws about 39 mA (27.19 mW from its own run), so its pins set the figure.

.. list-table::
   :header-rows: 1

   * - Partition
     - Span (um)
     - VDD pad columns on it
     - VSS pad columns on it
     - VDD drop (mV)
     - VSS drop (mV)
   * - u_reader0
     - 3.0 to 72.1
     - 25.85 (and 75.85, 3.8 um beyond its east edge)
     - 50.85 (the next, 100.85, is 29 um beyond)
     - 12.09
     - 13.54
   * - u_reader1
     - 84.1 to 153.2
     - 125.85
     - 100.85, 150.85
     - 12.23
     - 11.62
   * - u_reader2
     - 165.2 to 234.3
     - 175.85, 225.85
     - 200.85
     - 11.53
     - 11.78
   * - u_reader3
     - 246.3 to 315.5
     - 275.85
     - 250.85, 300.85
     - 12.20
     - 11.20

Cause
=====

The grid is the same for both rails. The M8 and M9 straps of VDD and VSS have equal widths and pitch, every bump pad covers three straps of its rail, and each partition's M5 straps meet the same number of via stacks on each rail. The rail that is worse at a partition is always the one with fewer pad columns on or next to it. A 69.12 um partition spans two or three pad columns at the 25 um alternation, so one rail gets a single column. At u_reader0, next to the die's west end, VSS has one column and its next one lies 29 um past the partition, while VDD has a second column just past the east edge. This makes VSS at u_reader0 the worst node of the die, and at u_reader1 and u_reader3 VDD is the worse rail for the same reason. The cause lies in the bump positions, which are the SoC's and which the block does not set.

Trial
=====

A checkerboard bump map, with the rails swapping places from one row to the next, was tried on the same layout (``signoff run signoff/crosstrack_top.toml --only power,ir``). It moved the single column to VDD in the middle row, which carries most of u_reader0's current, and the worst figure rose.

.. list-table::
   :header-rows: 1

   * - Bump map
     - VDD
     - VSS
     - Worst node
   * - Aligned rows (kept)
     - 1.75% (12.23 mV)
     - 1.93% (13.54 mV)
     - u_reader0, VSS
   * - Checkerboard (trial)
     - 1.99% (13.90 mV)
     - 1.71% (12.00 mV)
     - u_reader0, VDD

The aligned rows stay, and no change to the grid was made. The figures rest on the assumed bump map in the integration notes and on the SRAMs' power from the requirements. Only these two maps were run, so the drop under other phases of the SoC's bumps against the partitions is not known, and the worst node has 0.07 points of the top's share to spare.
