=====================================================
Both levels to GDS at the 3:1 outline and new budgets
=====================================================

Run ``make route-top FLOW_THREADS=4``, 2026-12-21, three times, each from the netlists to the merged GDS of both levels. Two changes went into the first run. The partition's port budgets were set by edge from flat timing (`Partition port budgets from flat timing <budget_01.rst>`__), and the partition outline was made 119.232 um tall in place of 114.048 um, so that the die comes out near 3:1. At the first height the partition's width at 52% was 72.144 um and the die 390.960 by 120 um, 3.26:1. The bump rows of the top's IR check are now centred on the die, which gives the same rows as before on the old die. Synthesis ran again, since it reads the partition's constraints, and gave 3,096.3 um2 of partition cells in place of 3,104.1.

The first run's top failed sign-off, and the floorplan check of the CI flow step failed on its partition. Two defects in the layout hooks caused them, and the third run carries both fixes.

- The clock hook gives each SRAM a buffer beside the leaf buffer of its nearest register. It took any register whose leaf driver is a buffer as ungated, but the leaf buffers behind the Gram holding clock gate are buffers too. At the new outline the minus skew buffer's nearest register sat behind that gate, so the SRAM ran on the gated clock. A leaf now counts only if buffers alone lead from it back to the clock port.
- The partition's pin slots beside the SRAMs ran at a wide pitch, and the first slot's rounding to the M4 grid left the last of them a hair under the macros' top. The loop compared heights, took one more wide step, and the last slots ran past the north edge, where the pin placer packed them one track apart. 28 offset lanes then lost their partner's height on the other edge. The slots are now counted, and a slot past the edge stops the floorplan.

Results of the third run
========================

.. image:: img/crosstrack_top_routed_02.png
   :width: 700

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Outline
     - 69.120 by 119.232 um
     - 376.704 by 125.184 um, 3.01:1, partitions at x = 2.976, 84.096, 165.216 and 246.336 um, top column 45.9 um wide
   * - Setup WNS, flow's final report (slow corner)
     - +19.48 ps
     - +88.18 ps
   * - Hold violations, flow's final report
     - 0
     - 0
   * - Global route
     - 3 tracks over on 3 gcell edges, none short
     - 7 tracks over on 7 gcell edges, none short
   * - Router markers
     - 0
     - 0
   * - Pin slots
     - 718, from 2.124 to 117.036 um, 6 beside the SRAMs at 7.776 um
     - 
   * - SRAM clock buffers
     - beside leaves 50 and 64 of the ungated tree
     - beside leaves 63 and 67 of the ungated tree

Lines from the logs::

   outline: 3096.3 um2 of cells, 2257.8 um2 of macros with halos, die 69.120 x 119.232 um
   pins: 718 slots from 2.124 to 117.036 um, 6 at 7.776 um pitch beside the SRAMs
   outline: 2373.3 um2 of top cells, column 45.9 um, die 376.704 x 125.184 um
   clock: skew_minus.memory.macro on skew_minus.memory.macro_clock beside clkbuf_leaf_63_clk, 2.0 um from skew_minus.change_time\[4\]\[7\]$_DFFE_PP_

The floorplan checks (``make check-floorplan-reader check-floorplan-top``) passed on the third run's placed databases. A run with the new budgets at the old outline was routed alongside as a fallback and was not signed off.
