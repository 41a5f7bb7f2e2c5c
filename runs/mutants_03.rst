=====================================
Mutants with STATUS write-1-to-clear
=====================================

Run ``signoff run signoff/crosstrack_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-mutants/crosstrack_top`` on commit 2b3851c, 2026-12-21, then ``make mutants SIGNOFF_CORES=4`` for both levels on the same commit. The draw is the default one, 30 mutants over all modules and 20 in control logic at each level. The RTL differs from `Mutants with the estimate latency fixed <mutants_02.rst>`__ only in ``control_registers`` (commit 04c173d), and the testbench has the new run ``test=status_clear`` (`STATUS write-1-to-clear in the bench <status_w1c_01.rst>`__).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Lines
     - Branches
     - Mutants, all (bar 85%)
     - Mutants, control (bar 70%)
     - Survivors
   * - top
     - `Mutants with the estimate latency fixed <mutants_02.rst>`__
     - 98.9%
     - 97.2%
     - 30 of 30, 3 proved equivalent
     - 20 of 20, 1 proved equivalent
     - none
   * - top
     - this run
     - 99.3% (1,065 of 1,073)
     - 98.0% (386 of 394)
     - 30 of 30, 3 proved equivalent
     - 20 of 20, 1 proved equivalent
     - none
   * - partition
     - `Mutants with the estimate latency fixed <mutants_02.rst>`__
     - 99.4%
     - 97.5%
     - 29 of 30
     - 19 of 20, 2 proved equivalent
     - 26, 103
   * - partition
     - this run
     - 99.4% (611 of 615)
     - 97.5% (233 of 239)
     - 29 of 30
     - 19 of 20, 2 proved equivalent
     - 26, 103

The partition's survivors are those of `Mutants with the estimate latency fixed <mutants_02.rst>`__, with the same reasons. Lines from the top's report::

   PASS  bench        15 of 15 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 233 s
   figures: bench_estimate_latency_cycles=115 bench_cycles=8717

The draw keeps its mutants, because it follows each expression's text, and none of them lies on the new lines of ``control_registers`` (49, 57 and 120). Two are elsewhere in the module (10 and 94, both caught). Mutant 19 inverts ``plus_overflow`` where the two overflow pulses are joined, which holds STATUS bit 1 set, and is caught::

   19,all,caught,test=status_clear,"rtl/top/crosstrack_top.sv:258: plus_overflow inverted in 'minus_overflow | plus_overflow', in the logic of registers.skew_overflow"

New logic
=========

Because the draw misses the new logic, each of its operands was changed by hand as the check changes them (inverted, stuck at 0 or 1, or a lost reset), in a copy of the tree in which a plusarg selects the change. All twelve runs were played for each, and every change was caught. The unchanged copy passed all twelve.

.. list-table::
   :header-rows: 1
   :widths: 6 56 38

   * - Change
     - Where
     - Runs that failed
   * - 1
     - ``status_clear``: ``local_valid`` stuck at 1
     - ``status_clear`` (an overflow 1 and 2 cycles after the clearing write is also cleared)
   * - 2
     - ``status_clear``: ``local_write`` stuck at 1
     - ``status_clear`` (a STATUS read clears)
   * - 3
     - ``status_clear``: ``local_addr == STATUS`` stuck at 1
     - ``status_clear``
   * - 4
     - ``status_clear``: ``local_wdata[1]`` stuck at 1
     - ``status_clear``
   * - 5
     - ``status_clear`` stuck at 0
     - ``status_clear``
   * - 6
     - ``status_clear`` stuck at 1
     - ``status_clear``
   * - 7
     - ``status_clear``: ``local_wdata[1]`` inverted
     - ``status_clear``
   * - 8
     - ``status_clear``: ``local_addr == STATUS`` inverted
     - ``status_clear``
   * - 9
     - ``refused``: the STATUS term of a write stuck at 0
     - ``axi_phases``, ``status_clear``
   * - 10
     - ``refused``: the STATUS term of a write stuck at 1
     - ``axi_phases``
   * - 11
     - ``overflow_seen``: the clear wins over an overflow in the same cycle
     - ``status_clear``
   * - 12
     - ``overflow_seen``: ``~status_clear`` inverted
     - ``status_clear``
   * - 13
     - ``overflow_seen``: its own value stuck at 0 in the hold term
     - ``status_clear``
   * - 14
     - ``overflow_seen``: ``skew_overflow`` stuck at 0
     - ``status_clear``
   * - 15
     - ``overflow_seen``: ``skew_overflow`` stuck at 1
     - ``axi_phases``, ``status_clear``
   * - 16
     - ``overflow_seen``: lost reset
     - ``status_clear``

Change 16 survived the first version of the run, whose STATUS write presented during the core reset was a clearing write, so the bit read 0 after the reset whether the reset had cleared it or not. That write now leaves bit 1 alone (commit 2b3851c), and the run failed on the change with::

   error: cycle 8251: STATUS 0x00000002 (OKAY) after a core reset, expected bit 1 at 0

Survivors left
==============

None at the top. At the partition, mutants 26 and 103 stay, as `Mutants with the estimate latency fixed <mutants_02.rst>`__ explains.

Not run here: the netlist simulations (gatesim) and the rest of sign-off, which ``--only`` leaves out.
