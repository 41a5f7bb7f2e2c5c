=================================================
Adjacent change queue at the end of its retention
=================================================

Each skew buffer keeps the changes of ``dec_adj_valid`` in a queue of 8 entries for 2,048 cycles (Specification, Skew buffers). In release 1.7 and every release before it, the oldest entry stayed in the queue in the cycle in which a read lane took a new set delay and in the next cycle, in which that lane's pointer stood at the queue's head. A ninth change that came up to two cycles after the oldest one's retention found the queue full and was refused, which set STATUS bit 1 and held every sector open in the next 4,096 cycles. The mend drops an entry once it is 2,048 cycles old whatever the lanes do, since such an entry is due for every lane at every set delay (finding DR-42).

``tests/queue/queue_retention_tb.sv`` drives ``crosstrack_top`` with its four partitions from their RTL, beside the locked testbench and with its package and AXI master. ``make queue-tests`` runs it on the current RTL, and ``make queue-faults`` runs it again on a copy whose skew buffer takes ``tests/queue/faults/retention.patch``, the old drop. Runs of 2026-12-24 on commit 9bd9f81, four-state, both targets in about 15 s.

Cases
=====

Every case starts from a core reset. The first sector applies the starting set delays, with single-tap FIRs and samples that are an exact mix of the three rebuilt tracks, so that each reader's offset and set are known exactly. About 2,000 cycles before the retarget, SKEW_MINUS and SKEW_PLUS are written with new values and COMMIT with 1. ``dec_adj_valid`` is low for single cycles at t0, t0 + 2, t0 + 4 and t0 + 6, eight changes, and for the single cycle of the ninth change. A lane retargets at t0 + 2,046 to t0 + 2,049, either because a sector start applies the commit, or because a SKEW write changes the shadow in place of the apply. STATUS is read at t0 + 2,075 and again after the estimates, and must read 0x1. Every reader's estimate of the sector must be unflagged, with its exact set and offset. The bench asserts by hierarchical reference that the queue is empty at t0, that it sees exactly the planned changes, and that the retarget lands on its planned cycle with no other retarget within 40 cycles of t0 + 2,048. That assertion was seen to fail with the SKEW write moved by one cycle.

.. list-table::
   :header-rows: 1

   * - Retarget
     - Ninth change
     - Apply, old queue
     - Apply, mended
     - SKEW write, old queue
     - SKEW write, mended
   * - t0 + 2,046
     - t0 + 2,049 or t0 + 2,050
     - pass
     - pass
     - pass
     - pass
   * - t0 + 2,047
     - t0 + 2,049
     - FAIL
     - pass
     - FAIL
     - pass
   * - t0 + 2,047
     - t0 + 2,050
     - pass
     - pass
     - pass
     - pass
   * - t0 + 2,048
     - t0 + 2,049 or t0 + 2,050
     - FAIL
     - pass
     - FAIL
     - pass
   * - t0 + 2,049
     - t0 + 2,049 or t0 + 2,050
     - FAIL
     - pass
     - FAIL
     - pass

Ten of the sixteen cases fail on the old queue, the reported case (apply at t0 + 2,047, ninth change at t0 + 2,049) among them. Each fails alike:

.. code-block:: text

   case: apply at t0+2047, ninth change at t0+2049
     STATUS 0x3 at t0+2075
   ERROR: cycle 13401: STATUS reads 0x3 (response 00) at t0+2075, 0x1 due: a change was refused
     second sector, reader 0: flag 1, set 32, offset 16384
   ERROR: cycle 13780: second sector, reader 0: servo_flag 1, the estimate was held or flagged
   ERROR: cycle 13780: second sector, reader 0: set 32, due 48

A retarget at t0 + 2,049 makes the change after the ninth the refused one, which the case with the ninth change at t0 + 2,050 catches. The SKEW writes go to SKEW_MINUS where the ninth change is at t0 + 2,049 and to SKEW_PLUS where it is at t0 + 2,050, so both skew buffers are run. A write in a cycle in which ``axi_phase`` is high loads the shadow at the end of the seventh cycle after it, and the lane retargets in the eighth, 5 cycles before the write is answered. The bench therefore moves t0 by a cycle where needed, so that each retarget cycle is reached.

What is not covered
===================

The second part of the mend, by which a lane that retargets in the cycle of a drop starts after the dropped entry with its value, is not seen alone. With the drop mended and the lane started at the old head, the lane would step onto the dropped entry in the next cycle and take the same value, one cycle into its 32 cycles of settling, in which no sector reads it. The reference model's queue is now exact, and its test keeps a change 2,049 cycles after the first of eight. The locked testbench has no case at the end of the retention.
