=====================================
Sign-off of release 1.1 after its ECO
=====================================

Run ``make signoff SIGNOFF_ARGS=--record`` at commit 5f72d17, 2026-12-21, in a build folder that held the release-1.0 partition and the ECO'd top of `ECO stage for release 1.1 <eco_01.rst>`__ (every stage stamp current, so no layout stage ran). It ran the whole sign-off of the partition and then of the top, in both modes, with ``-j 8``, and wrote ``runs/signoff.csv``.

The partition had to run again although its layout is unchanged, because its testbench drives the top's RTL and ``control_registers`` changed. The top's configuration now has a ``[frozen]`` table against the release-1.0 DEF, and its equivalence check compares the ECO'd netlist with the synthesis of the current RTL.

Verdicts
========

::

   SIGNOFF PASS crosstrack_reader: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crosstrack_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's frozen and equivalence checks::

   PASS  frozen       6 of 6 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 92 s
           note: compared only with scan_en = 0

Figures
=======

The partition's record is unchanged, figure for figure. The top's changes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (`Sign-off with the outline goals and no idle buffers <signoff_03.rst>`__)
     - This run
   * - cells_added, cells_removed
     - not frozen
     - 8, 0
   * - cells_resized, cells_moved
     - not frozen
     - 0, 0
   * - nets_rerouted
     - not frozen
     - 25
   * - Synthesized cells (sign-off's count of ``synth.v``)
     - 15,317
     - 15,289, of the release-1.1 RTL
   * - Cell area
     - 3,550.99 um2
     - 3,551.76 um2
   * - Wire length
     - 133,704 um
     - 133,843 um
   * - Setup slack, func, SS
     - +95.8 ps
     - +95.8 ps
   * - Hold slack, FF
     - +13.2 ps
     - +13.2 ps
   * - Static drop, VDD and VSS
     - 1.75% and 1.93%
     - 1.75% and 1.93%
   * - Power
     - 130.33 mW
     - 130.33 mW
   * - Line and branch coverage
     - 98.9% and 97.2%
     - 99.3% and 98.0%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The frozen figures are not among those that ``--record`` writes to ``runs/signoff.csv``, so they are kept here and in the README. The worst setup and hold slacks equal the release's to the picosecond.
