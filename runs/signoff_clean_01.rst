===================================
Whole rebuild from a clean checkout
===================================

Run ``make signoff FLOW_THREADS=4 SIGNOFF_CORES=6`` in a fresh clone of commit 37bc633, 2026-12-21, with an empty build folder: synthesis of both levels, the partition's layout to GDS and its views, the top's layout to GDS with the partition merged, then the whole sign-off of the partition and of the top. It took about 38 minutes, most of it in the two sign-off runs.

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
     - +34.7 ps
     - +9.1 ps
     - 0.45%
     - 0
   * - top
     - SIGNOFF PASS, 30 checks
     - +87.2 ps
     - +8.6 ps
     - 1.79%
     - 0

The last lines of the two runs::

   SIGNOFF PASS crosstrack_reader: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS crosstrack_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals the runs in the work tree to the picosecond, since the flow runs at a fixed thread count. The run did not include ``make measure`` or ``make scan-shift``, which were run in the work tree on the same layouts (`Targets outside sign-off on the signed-off layouts <measure_02.rst>`__, `Scan shift through the chains <scan_01.rst>`__).
