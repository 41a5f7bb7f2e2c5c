======================================
Fixed latencies on the routed netlists
======================================

The latency bench drives one marked cycle on every decision port and every sample lane of the top, then finds the cycle in which each mark reaches the sample buffer's write port and the correlator input registers of every reader. Until now it ran on the synthesized netlists only, at one set delay of 64 bits, and held each count to its limit. Adjacent decisions were found only when all four arrived in one cycle, so a set delay that is not a whole number of cycles could not be measured.

The bench now takes the set delay and the expected counts as plusargs. Each adjacent decision is timed on its own, in the cycle and phase that the set delay in bits gives, and all four must arrive at the same count beyond the set delay. Every count must equal the one that the specification gives (10 cycles from a decision port to every correlator, 5 from the sample port to the buffer write), stay within its limit, and be the same in all four readers. The make include runs it by netlist stage: ``make latency-synth`` on the synthesized netlists, ``make latency-final`` on the routed, scan-stitched ones, and ``make latency`` on both, each at the shortest and the longest set delay that the specification allows, D_MIN = 48 bits and 8,163 bits.

The routed netlists have the same ports as the RTL. The bench holds ``scan_en`` and ``scan_in`` at 0, so they run in the functional mode. The scan flops keep the instance names of the flops they replace, so the probes find the correlator input registers and the sample buffer by the same names in both netlist sets.

Run
===

Run ``make latency SIM_THREADS=1``, commit 6c5d757, 2026-12-21, on these netlists:

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - ``final``
     - ``build/crosstrack_reader/final.v`` (MD5 17a1b90e)
     - ``build/crosstrack_top/final.v`` (MD5 4d756612)
   * - ``synth``
     - ``build/crosstrack_reader/synth.v``
     - ``build/crosstrack_top/synth.v``

Both pairs come from the build of the layouts of commit eec3379 that passed both sign-offs (`Sign-off at the 3:1 outline and new budgets <signoff_02.rst>`__). The simulator ran them four-state from X with the cell models and no timing, about 2 s a run.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Set delay (bits)
     - Sample port to buffer write, readers 0 to 3
     - Main decision to correlator
     - Minus decision, beyond D
     - Plus decision, beyond D
     - Verdict
   * - synthesized
     - 48
     - 5, 5, 5, 5
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - pass
   * - synthesized
     - 8,163
     - 5, 5, 5, 5
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - pass
   * - routed, scan-stitched
     - 48
     - 5, 5, 5, 5
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - pass
   * - routed, scan-stitched
     - 8,163
     - 5, 5, 5, 5
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - 10, 10, 10, 10
     - pass

The run of the routed netlists at the longest set delay::

   cycles from the port, readers 0 to 3 (set delay 8163 decisions, 2040 cycles and 3 bits)
   sample lane at the partition port               0    1    2    3
   sample at the buffer write port                 5    5    5    5
   main decision at the partition port             8    7    6    5
   main decision at the correlator                10   10   10   10
   minus decision at the correlator, beyond D     10   10   10   10
   plus decision at the correlator, beyond D      10   10   10   10
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (`Targets outside sign-off at the 3:1 outline <measure_03.rst>`__)
     - After
   * - Netlists
     - synthesized
     - synthesized, and routed with scan
   * - Set delays
     - 64 bits
     - 48 and 8,163 bits
   * - Decision port to every correlator
     - 10 cycles, adjacent tracks 16 + 10
     - 10 cycles, adjacent tracks 10 beyond D, in all four readers
   * - Sample port to the buffer write
     - 5 cycles
     - 5 cycles in all four readers
   * - Check
     - at most the limit, equal in all readers
     - exactly the specification's count, at most the limit, equal in all readers

Seen to fail
============

Each bad input below failed the run, and none is committed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Command
     - What it printed
   * - Expected decision count of 9
     - ``make latency-final LATENCY_SET_DELAYS=8163 LATENCY_PLUSARGS=+decision_cycles=9``
     - ``error: main decision at the correlator: reader 0 at 10 cycles, expected 9``, the same for every reader and track, BENCH FAIL, make exit 2
   * - Copy of the routed top netlist with the tie cell of ``u_reader0``'s ``reader_index[0]`` turned from TIELO to TIEHI
     - ``make latency-final BUILD_DIR=build/perturbed LATENCY_SET_DELAYS=48``
     - reader 0's sample at 4 cycles and its decisions at 11, each an error, BENCH FAIL
   * - Set delays of 47 and 8,164 bits
     - ``make latency-final LATENCY_SET_DELAYS=47``, then ``=8164``
     - ``error: set delay 47 is outside 48 to 8163``, and the same for 8164, BENCH FAIL

Not checked
===========

The runs use cell models without timing, so they count cycles only, and timing on these netlists is left to sign-off and flat timing. The bench times one marked cycle per port after a quiet stretch, and it does not repeat the count at the other set delays between the two ends.
