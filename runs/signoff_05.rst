================================
Sign-off of release 1.2
================================

Run ``make signoff SIGNOFF_ARGS=--record`` at commit 561cd49 with the testbench of `Mutant 26 and the range of the normalised terms <mutants_04.rst>`__ merged, 2026-12-22, in the build folder of `Spare cells of release 1.2 <spares_01.rst>`__, where every layout stage of releases 1.1 and 1.2 was current, so no layout stage ran. It ran the whole sign-off of the partition and then of the top, in both modes, with ``-j 8``, and wrote ``runs/signoff.csv``.

Both levels read release 1.2: the partition's DEF and GDS in ``build/crosstrack_reader/release_1_2``, the top's in ``build/crosstrack_top/release_1_2``, and the top reads the partition's release-1.2 views. Each level's ``[frozen]`` table starts from its release-1.1 DEF, ``build/crosstrack_reader/final.def`` and ``build/crosstrack_top/release_1_1/final.def``, and keeps ports, pins, pin order and outline.

Verdicts
========

::

   SIGNOFF PASS crosstrack_reader: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crosstrack_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen tables and the equivalence checks::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0

The frozen figures count every cell that is not where release 1.1 had it, since both levels were placed again. The spares are among the added cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - cells_added
     - 342, of which 195 spares
     - 1,723, of which 455 spares
   * - cells_removed
     - 177
     - 1,715
   * - cells_resized
     - 2,720
     - 14,469
   * - cells_moved
     - 20,000
     - 23,509
   * - nets_rerouted
     - 23,676
     - 28,890

Figures
=======

Against release 1.1 (`Sign-off of release 1.1 after its ECO <signoff_04.rst>`__, `Release 1.1 <release_1_1.rst>`__):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Why it moved
   * - Partition setup slack, func, SS
     - +26.2 ps
     - +39.2 ps
     - new placement; the same flow settings
   * - Partition hold slack, FF
     - +7.1 ps
     - +9.0 ps
     - new placement
   * - Top setup slack, func, SS
     - +95.8 ps
     - +113.1 ps
     - repair to a setup margin of 90 ps (`Spare cells of release 1.2 <spares_01.rst>`__)
   * - Top hold slack, FF
     - +13.2 ps
     - +11.3 ps
     - a scan hop between leaves of the new tree; the flow holds 15 ps at its own estimate
   * - Partition power
     - 27.19 mW
     - 27.38 mW
     - clock power +0.16 mW (15 spare flops and a new tree), leakage +0.003 mW
   * - Top power, with the partitions
     - 130.33 mW
     - 131.08 mW
     - the four partitions' +0.75 mW; the top's own clock +0.19 mW and logic -0.28 mW
   * - Static drop, partition, VDD and VSS
     - 0.28% and 0.29%
     - 0.28% and 0.29%
     -
   * - Static drop, top, VDD and VSS
     - 1.75% and 1.93%
     - 1.76% and 1.95%
     - the partitions' power
   * - Cell area, partition and top
     - 3,502.5 and 3,551.8 um2
     - 3,516.6 and 3,539.1 um2
     - spares, and repair at the top
   * - Wire length, partition and top
     - 148,362 and 133,843 um
     - 149,010 and 134,142 um
     - spares' tie nets and the new placement
   * - Timed endpoints, partition and top
     - 21,776 and 20,278
     - 21,806 and 20,348
     - the spare flops
   * - Synthesized cells, partition and top
     - 17,473 and 15,289
     - 17,473 and 15,289
     - the same RTL
   * - Line and branch coverage, partition and top
     - 99.4% and 97.5%, 99.3% and 98.0%
     - 99.4% and 97.5%, 99.3% and 98.0%
     -
   * - Mutants
     - as `Mutants with STATUS write-1-to-clear <mutants_03.rst>`__
     - as `Mutant 26 and the range of the normalised terms <mutants_04.rst>`__
     -

The frozen figures are not among those that ``--record`` writes to ``runs/signoff.csv``, so they are kept here.

Design checks with the spares
=============================

The spares' outputs are open and their inputs tied, and every spare flop is clocked from its region's root net. The structure, design, clock and constraint checks passed with no entry for them, at both levels: no spare is an unclocked or unconstrained endpoint (``constrained``, 19 of 19 items at the top), and the clock tree reached every spare flop (``clocks``). The flow's repair left the combinational spares and tie cells as they were made, since they may not be touched, and printed one warning for each tie cell::

   [WARNING RSZ-9918] 35 constant output(s), such as spare_c21r0_tie/L, hold too many pins or too much wire and were left so.

Not run here: ``--release``, which the release run adds (`Release 1.2 <release_1_2.rst>`__).
