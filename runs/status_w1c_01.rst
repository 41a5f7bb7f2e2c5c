=====================================
STATUS write-1-to-clear in the bench
=====================================

Release 1.1 makes bit 1 of the top's STATUS register (adjacent change queue overflowed) write-1-to-clear, and a STATUS write is answered OKAY (commit 04c173d, reason in `RTL freeze <rtl_freeze.rst>`__). The testbench run ``test=axi_phases`` expected the release-1.0 SLVERR and failed with one error on the new RTL. Its expectation now follows the interface, and a twelfth run, ``test=status_clear``, holds the new cases. Runs of 2026-12-21 on commits 25640c4 and 2b3851c.

Making an overflow
==================

The specification keeps a change of ``dec_adj_valid`` in the skew buffer's queue for 2,048 cycles, and the queue holds 8 changes (Skew buffers). The run plays generated traffic with ``dec_adj_valid`` held low, so the queue is empty after a core reset. One cycle of ``dec_adj_valid`` high is two changes, so four such pulses two cycles apart fill the queue, and every later pulse is exactly one refused change, which sets bit 1. The bench logs the port cycle of each pulse, uses the queue only up to 64 cycles before the first of the four changes leaves it, and fills it again once all have left. No sector is played in this part, so the holds that an overflow causes do not show.

The cycle in which a write meets an overflow can't be seen at the ports directly. The interface (Where requests meet) ties it to the cycle in which a STATUS read taken on the same ``axi_clk`` edge samples the bit. The run issues a read on an ``axi_clk`` edge with a pulse 0 to 13 cycles later, and records the pulse's offset from the read's accept edge and whether the read saw it. The first offset that the read misses marks the sampling cycle. Clearing writes are then swept over the same pulses, and each result must be "kept" exactly from that offset on. The sweep must meet both that offset and the one before it. From the run's log::

   STATUS reads by pulse offset from the accept edge (+ seen): -3+ -2+ -1+ 0+ 1- 2- 3- 4- 5- 6- 7- 8- 9- 10-
   STATUS after a clearing write by pulse offset from the accept edge (+ kept): -3- -2- -1- 0- 1+ 2+ 3+ 4+ 5+ 6+ 7+ 8+ 9+ 10+

An overflow 1 cycle after the accept edge is the one in the clearing cycle, and it stays set. One at offset 0 is cleared.

Cases
=====

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - What it checks
     - Result
   * - Clear with no overflow
     - Writes of 2 and of all ones after a core reset are answered OKAY, and STATUS reads 0 in bit 1 and bits 31 to 2.
     - pass
   * - Eight changes
     - The queue takes them without an overflow.
     - pass
   * - Clear after an overflow
     - Bit 1 reads 1 after one refused change and still 100 cycles later, and 0 after a write of 2 and again after that. The same with a write of all ones.
     - pass
   * - Write of 0
     - Writes of 0 and of all ones but bit 1 leave bit 1 set, and so do writes with bit 1 set to TAP_PLUS_HI, SKEW_MINUS and COMMIT (data 2, which makes no commit).
     - pass
   * - Overflow in the clearing cycle
     - 14 clearing writes around the sampling cycle found by 14 reads, as above.
     - pass
   * - Mid-traffic
     - The vectors of ``skew_bits`` (5 sectors, a gap in ``dec_adj_valid``) with 8 STATUS writes of 2 and of all ones and a read after each, away from the vector writes. All 20 estimates, the streamed sets and 20 register checks match the model, and bit 1 stays 0.
     - pass
   * - Core reset asserted
     - A STATUS write of all ones but bit 1, presented once the reset has reached the AXI port, is taken no earlier than 6 cycles after the reset ends, answered OKAY, and bit 1 then reads 0, cleared by the reset alone.
     - pass
   * - First cycle after a core reset
     - A clearing write issued in the cycle that the reset ends is taken once the partitions are out and answered OKAY.
     - pass
   * - First cycle after an AXI reset
     - A read of STATUS there returns bit 1 still set, because the AXI reset clears no register. After a second AXI reset, a clearing write in its first cycle is answered OKAY and clears the bit.
     - pass
   * - AXI reset asserted
     - The master keeps a clearing write on AW and W through a 24-cycle AXI reset. No ready rises during the reset, the write is taken after it ends, answered OKAY, and clears the bit.
     - pass

Stalled responses
=================

In this run the AXI master holds BREADY and RREADY low for random spans of 1 to 6 ``axi_clk`` edges, drawn anew after each span, and spans can follow one another. The master still takes every response and the bench compares each one as before, and every run now fails if an issued access has not been answered by its end. From the run with the checkers bound (``make assertions-bench``)::

   axi_slave checker: first write response held with BREADY low
   axi_slave checker: first read response held with RREADY low
   axi: 115 write and 180 read responses taken, 64 and 92 of them after ready was held low, 278 edges held in all, at most 7 in a row

The other eleven runs take every response at once, as before.

Checks seen to fail
===================

Each bad input ran in its own copy of the tree, built with the same bench recipe.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bad input
     - Runs that failed
     - First error
   * - The release-1.0 ``control_registers`` (writes refused, bit held until the core reset)
     - ``axi_phases``, ``status_clear``
     - STATUS write in mid-traffic answered SLVERR
   * - The clear wins over an overflow in the same cycle
     - ``status_clear``
     - overflow 1 cycle after the clearing write's accept edge, bit 1 read 0
   * - Every STATUS write clears, whatever its bit 1
     - ``status_clear``
     - STATUS 0x00000001 after a write of 0
   * - A write with bit 1 set to any top register clears
     - ``status_clear``
     - STATUS 0x00000001 after writes with bit 1 set to the other top registers
   * - The AXI slave withdraws a response that was not taken, with the checkers bound
     - ``status_clear`` only
     - ``write_response_held`` fired
   * - The AXI slave's state machine ignores its reset
     - ``reset_axi``, ``status_clear``
     - the AXI port is ready while the logic behind it is in reset, then the STATUS write on offer during the AXI reset was taken 13 cycles before the reset ended

The withdrawn response passes the other eleven runs, whose master is always ready, so only the stall mode exposes it in the testbench. The 16 changes of the new logic in `Mutants with STATUS write-1-to-clear <mutants_03.rst>`__ were also all caught.

Sign-off function checks
========================

``signoff run signoff/crosstrack_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-mutants/crosstrack_top`` on commit 2b3851c::

   PASS  bench        15 of 15 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 233 s
   figures: bench_estimate_latency_cycles=115 bench_cycles=8717

and its coverage items::

   lines     99.254 % (at least 90), 1065 of 1073 covered
   branches  97.97 % (at least 90), 386 of 394 covered

Every line and branch of ``control_registers`` is covered. The partition's bench, which runs the same testbench files, passed too (``signoff run signoff/crosstrack_reader.toml --only lock,design,bench -j 4 --out build/signoff-bench/crosstrack_reader``, 14 of 14 items).

.. list-table::
   :header-rows: 1

   * - Check
     - Before (release-1.0 expectations)
     - After
   * - ``make bench``
     - 10 of 11 runs pass, ``axi_phases`` fails
     - 12 of 12 pass, about 1.5 s together
   * - ``make assertions-bench``
     - not run
     - 12 of 12 pass with the checkers bound
   * - Top lines and branches
     - 98.9% and 97.2% (`Mutants with the estimate latency fixed <mutants_02.rst>`__, release 1.0)
     - 99.3% and 98.0%
   * - Top mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ``make model-test``
     - 25 passed
     - 32 passed

Not run here: the netlist simulations (gatesim) and the rest of sign-off, and the release-1.1 layout.
