=========================================
First synthesis and the correlated phases
=========================================

Run ``make synth`` (both levels, slow corner, LVT, RVT and SLVT cells, registers kept), on the RTL of commit bebb268, 2026-12-21. The partition was synthesized alone and the top with the partition as a black box. Counts are standard cells plus the SRAM macros. A second synthesis that kept the module boundaries gave the split by unit, and its totals equal the flat netlists.

Partition
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - fit_solver
     - 5,554
     - 1,145
   * - correlator
     - 3,519
     - 689
   * - coefficient_bank
     - 1,584
     - 529
   * - sample_delay
     - 1,488
     - 528
   * - coefficient_streamer
     - 1,102
     - 417
   * - broadcast_stage
     - 1,017
     - 508
   * - register_node
     - 909
     - 245
   * - estimate_sequencer
     - 365
     - 220
   * - reader_registers
     - 230
     - 78
   * - sample_stage
     - 224
     - 224
   * - offset_stage
     - 131
     - 96
   * - logic between units
     - 983
     - 6
   * - total (estimate 22,000)
     - 17,106
     - 4,685

Standard-cell area is 2,664 um2, and SLVT is 5.2% of the cells.

Top
===

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - gram_accumulator
     - 4,153
     - 862
   * - skew_buffer (both)
     - 4,101
     - 950
   * - response_rebuild
     - 3,601
     - 822
   * - register_node
     - 808
     - 286
   * - control_registers
     - 690
     - 254
   * - axi_slave
     - 242
     - 92
   * - servo_output
     - 196
     - 96
   * - broadcast_launch
     - 138
     - 131
   * - decision_input
     - 67
     - 36
   * - reset_sync and clock_divider
     - 10
     - 6
   * - logic between units
     - 850
     - 0
   * - total (estimate 19,000)
     - 14,856
     - 3,535

Standard-cell area is 2,264 um2, and SLVT is 4.0% of the cells.

CORRELATED_PHASES
=================

The same RTL was synthesized with the package set to 2, 3 and 4 phases.

.. list-table::
   :header-rows: 1

   * - CORRELATED_PHASES
     - Partition cells
     - Top cells
   * - 2
     - 15,545
     - 13,423
   * - 3
     - 16,244
     - 14,112
   * - 4
     - 17,106
     - 14,856

Four phases come nearest to both estimates, so ``CORRELATED_PHASES`` stays at 4. The design is still 22% under the estimates at the partition (17,106 against 22,000) and 22% under at the top (14,856 against 19,000). Nothing was added to reach a size. With four partitions the whole design holds 4 x 17,106 + 14,856 = 83,280 cells as synthesized, against about 107,000 estimated as placed. Placement adds scan flops, port buffers and taps, so the placed counts are recorded with the layout runs.

Timing by the synthesis estimate of the layout (5% derate, 30 ps setup uncertainty) met 909 ps with 3.9 ps to spare in the partition (an 8x7 product in the correlator) and 3.3 ps at the top (a Gram product fed by a stream bit).
