===========
Release 1.0
===========

The release run started from a clean clone of commit abe4667 with an empty ``build/`` and an empty ``HOME``, 2026-12-21. It ran these commands in order, each with the sign-off's ``-j 8`` and the flow's 4 threads.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make signoff``
     - 36.7 min, 2.7 of them for synthesis and layout of both levels
     - SIGNOFF PASS at both levels, the record check included
   * - ``signoff run signoff/crosstrack_reader.toml --release -j 8``
     - 10.0 min
     - SIGNOFF PASS, release bars
   * - ``signoff run signoff/crosstrack_top.toml --release -j 8``
     - 20.7 min
     - SIGNOFF PASS, release bars
   * - ``make handoff``
     - 0.4 min
     - all 22 views of both levels written

The whole run took 67.7 minutes. The verdict lines of the two release runs::

   SIGNOFF PASS crosstrack_reader: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS crosstrack_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and nothing left unrun. The record check compared 16 figures of the partition and 17 of the top with ``runs/signoff.csv`` and passed. ``signoff/pending`` is empty.

Figures against the README
==========================

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup slack, partition, func, SS
     - +26.2 ps
     - +26.176 ps
   * - Hold slack, partition, FF
     - +7.1 ps
     - +7.078 ps
   * - Setup slack, top, func, SS
     - +95.8 ps
     - +95.787 ps
   * - Hold slack, top, FF
     - +13.2 ps
     - +13.220 ps
   * - Die area, partition and top
     - 8,241 and 47,157 um2
     - 8,241.3 and 47,157 um2
   * - Power, partition and top
     - 27.2 and 130.3 mW
     - 27.189 and 130.33 mW
   * - Synthesized cells, partition and top
     - 17,467 and 15,311 logic cells
     - 17,473 and 15,317 cells in the netlist, of which 17,467 and 15,311 logic cells
   * - Estimate latency
     - 115 cycles at reader 0
     - 115 cycles (workload run)

Every figure equals the README's. The netlists, LEF, SPEF, SDC and Liberty of the hand-off have the same checksums as those of the run in `Sign-off with the outline goals and no idle buffers <signoff_03.rst>`__ and `Targets outside sign-off on the final layouts <measure_04.rst>`__, so the project's own scripts of that run hold for the release layouts. The own scripts were not run again in the release checkout.

The commits after abe4667 change only the bench recipe that two make targets share, the tools README and the release records, none of which any layout stage or sign-off reads. CI passed on commit 1ab3cab from a clean clone in 14.2 minutes, with 8 of 8 steps.
