===================================================
Sign-off with the outline goals and no idle buffers
===================================================

Run ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit c1f9a2b with an empty ``build/``, 2026-12-21. It built both levels from the RTL to the merged GDS and then ran the whole sign-off of the partition and of the top, in both modes, with ``-j 8``. The run took 34.1 minutes, 2.7 of them for synthesis and layout of both levels, and wrote ``runs/signoff.csv``.

Two things changed since `Sign-off at the 3:1 outline and new budgets <signoff_02.rst>`__. The locked limits now hold the outline as goals on ``die_area_um2``, at most 8,250 um2 for the partition and 47,200 um2 for the top. And the top's layout no longer hangs a buffer on the partition outputs that it leaves unread.

Buffers with no load
====================

The top's final netlist held 53 buffers whose outputs drove nothing. A search of each saved stage showed none up to the clock tree and all 53 after global route, named ``wire*``. Their inputs were partition outputs that the top never reads, such as ``u_reader0/east_offset_flag[0]`` and ``east_offset_set[0]``, each a net with its driver and no load. The repair after global route buffers every net into or over a hardened block for a sharper edge, and its report counted them with the rest::

   [INFO RSZ-9972] Found 4851 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 5396 buffers in 5350 nets.

The macro placement hook now marks each partition output net that has no other pin as don't-touch, so repair leaves it alone. It found 548 such nets. After the change the same search finds no buffer without a load at any stage, and the repair inserted 5,343 buffers in 5,297 nets. Flat timing lists 29 drivers without parasitics in place of 82, namely the 4 unread AXI byte-offset inputs and 25 unused carry outputs of adder cells.

Verdicts
========

::

   SIGNOFF PASS crosstrack_reader: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crosstrack_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable under ``--record``. The goals check passed at both levels::

   crosstrack_reader goals die_area_um2 8241.3 (at most 8250)
   crosstrack_top goals die_area_um2 47157 (at most 47200)
   crosstrack_top goals bench_estimate_latency_cycles 115 (at most 400)

Figures
=======

The partition's layout is the same as in `Sign-off at the 3:1 outline and new budgets <signoff_02.rst>`__, and all its figures are equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top, before
     - Top, this run
   * - Setup slack, func, SS
     - +26.2 ps
     - +95.3 ps
     - +95.8 ps (``gram.stream_in`` to ``gram.product``)
   * - Hold slack, func, FF
     - +7.1 ps
     - +12.6 ps
     - +13.2 ps (a scan path in the Gram accumulator)
   * - Setup slack, shift, SS
     - +1,643 ps
     - +854 ps
     - +854 ps
   * - Port skew, func, SS, ``clk``
     - 4.6 ps
     - 5.2 ps
     - 4.6 ps
   * - Clock slew at TT (limit 60 ps)
     - 28.2 ps
     - 33.9 ps
     - 33.8 ps
   * - Static drop (limits 0.5% and 2.0%)
     - VDD 0.28%, VSS 0.29%
     - VDD 1.75%, VSS 1.93%
     - VDD 1.75%, VSS 1.93%
   * - Power
     - 27.2 mW
     - 130.3 mW
     - 130.3 mW
   * - Die area (goal)
     - 8,241.3 um2 (8,250)
     - 47,157 um2
     - 47,157 um2 (47,200)
   * - Cells
     - 17,467 logic, 21,635 placed
     - 25,375 placed
     - 25,322 placed
   * - Cell area
     - 3,502.5 um2
     - 3,557.5 um2
     - 3,551.0 um2
   * - Wire length
     - 148,362 um
     - 133,803 um
     - 133,704 um
   * - Router and DRC markers
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Coverage, lines and branches
     - 99.4%, 97.5%
     - 98.9%, 97.2%
     - 98.9%, 97.2%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The DRC deck reported 19,866 markers in the partition and 65,124 in the top in rules that stock blocks break as well, which the check does not judge. Antennas are not applicable, since the kit has no antenna rules. Paths through the SRAMs rest on their typical-only Liberty and are estimates, and so are power and drop, which take the SRAMs' power from the requirements.
