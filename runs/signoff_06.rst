==========================
Sign-off of release 1.3
==========================

``make signoff SIGNOFF_ARGS=--record`` ran on commit 444788f, in the work build folder, after the testbench's skew_range run had joined the top's list. It built nothing new but the synthesis of the top's release-1.2 RTL and the stamps around it, and both levels gave SIGNOFF PASS. The record then took the top's new figures into ``runs/signoff.csv``.

::

   SIGNOFF PASS crosstrack_reader: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crosstrack_top: 30 passed; not applicable: antenna, rebuilt, faults, record

Equivalence of the release-1.3 top with the synthesis of the 1.3 RTL proved 3,842 of 3,842 next states, 406 of 406 outputs and 2,582 of 2,582 macro inputs, so both end points of the change and the reset term of the clock gate's enable are covered by proof. Sign-off's netlist simulation ran every run of the top's list, skew_range among them, on the synthesized netlist and on the routed netlist of release 1.3, from three random starts and from all ones, and all 24 passed. skew_range writes 8,170 with a core reset falling 0 to 11 cycles after it, one of which meets the control registers in the first cycle of the reset.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Release 1.2
     - Release 1.3
   * - setup slack (ns)
     - 0.113129
     - 0.113479
   * - hold slack (ns)
     - 0.011289
     - 0.011233
   * - synthesized cells
     - 15,289
     - 15,304
   * - wire length (um)
     - 134,142
     - 134,382
   * - power (mW)
     - 131.083
     - 131.083

The synthesized cell count is that of the 1.3 RTL, the equivalence reference; the layout keeps release 1.2's cells. The partition's figures are unchanged. The frozen table, the mask list and the spare reach are in `Metal-only change for release 1.3 <metal_eco_01.rst>`__.
