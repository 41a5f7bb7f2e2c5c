============================================
Whole rebuild from a clean checkout, 3:1 die
============================================

Run ``make signoff FLOW_THREADS=4 SIGNOFF_CORES=8`` in a fresh clone of commit d2778d8, 2026-12-21, with an empty build folder: synthesis of both levels, the partition's layout to GDS and its views, the top's layout to GDS with the partition merged, then the whole sign-off of the partition and of the top. It took 31.5 minutes, most of it in the two sign-off runs. ``make handoff`` then wrote the GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels from that build.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Static IR drop
     - DRC
   * - partition
     - SIGNOFF PASS, 28 checks
     - +26.2 ps
     - +7.1 ps
     - 0.29%
     - 0
   * - top
     - SIGNOFF PASS, 30 checks
     - +95.3 ps
     - +12.6 ps
     - 1.93%
     - 0

The last lines of the two runs::

   SIGNOFF PASS crosstrack_reader: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS crosstrack_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure in ``runs/signoff.csv`` came out equal to the work tree's runs of `Sign-off at the 3:1 outline and new budgets <signoff_02.rst>`__, since the flow runs at a fixed thread count, and the record check passed at both levels. The run did not include ``make measure`` or ``make scan-shift``, which were run in the work tree on the same layouts (`Targets outside sign-off at the 3:1 outline <measure_03.rst>`__).
