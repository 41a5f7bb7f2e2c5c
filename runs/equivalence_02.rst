===============================================
Equivalence of the clock gates with release 1.3
===============================================

Release 1.5 adds seven clock gates to release 1.3's RTL (specification, section Power). Each gate's enable is the load condition that its registers or its memory already had, so the design must behave exactly as release 1.3 at every port. Design review finding DR-35 asks for a proof of each changed level. This record gives the proofs on the current synthesized netlists of both levels, and the testbench results of the gated RTL.

Proof against release 1.3
=========================

``make equivalence-release`` synthesizes release 1.3's RTL of each level from its reverse patch, with the three memory gates of release 1.5 added by ``eco/release_1_3_memory_gates.patch``, and proves the current synthesized netlist of that level equal to it. The top is compared with the partition as a black box. Both levels took about 27 s together, and 30 s as a CI step, where the target now runs. The checker frees the registers and matches them by behaviour, so the flop gates are proved against release 1.3's hold multiplexers, and the memory gates are proved against the patch.

::

   partition: Verdict: EQUIVALENT (exit 0): … mode replace, with registers free …, assuming inputs held at constants: scan_en=0; … boxes, compared at their pins alone: 2; the control rule is a best-effort guard, no clock-crossing sign-off
   top:       Verdict: EQUIVALENT (exit 0): … mode replace, with registers free …, assuming inputs held at constants: scan_en=0; … boxes, compared at their pins alone: 6; the control rule is a best-effort guard, no clock-crossing sign-off

Against plain release 1.3 RTL, without the patch, the check fails only on the gated memory clock pins, because the checker compares each macro at its pins:

::

   partition: Found difference for PO: bank.memory.macro.clk … Verdict: NOT-EQUIVALENT (exit 1)
   top:       points that differ … (2): skew_minus.memory.macro.clk, skew_plus.memory.macro.clk … Verdict: NOT-EQUIVALENT (exit 1)

That the memories see the same accesses through their gates therefore rests on the memory model, not on a proof. Both the 64x256 and the 256x32 models change neither their contents nor their read data on a clock edge with ``ce_in`` low, so an edge that the gate removes is an edge on which the memory did nothing. A proof with the macros modelled instead of compared at their pins ran 7 min 45 s and ended with no answer (exit 2). It was blocked by the models' read data, which is undefined after a write cycle. It is not in CI.

Runs and bad inputs
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - Current partition and top netlists, release 1.3 with the memory gates
     - EQUIVALENT (exit 0) at both levels
   * - The same netlists, plain release 1.3
     - NOT-EQUIVALENT (exit 1), only at the three gated memory clock pins
   * - A copy of the partition netlist with ``bank.memory_gate``'s enable moved to the totals' enable net
     - ``Found difference for PO: bank.memory.macro.clk``, ``Verdict: NOT-EQUIVALENT (exit 1)``, make Error 1
   * - A copy of the top netlist with ``skew_minus.history_gate``'s enable moved to the memory enable net
     - ``Found difference for PO: u_reader3.east_bcast_hold``, ``Verdict: NOT-EQUIVALENT (exit 1)``
   * - Hand-broken RTL, the totals' gate also enabled on ``start_summed`` (earlier run by hand)
     - 128 points differ, exit 1
   * - Hand-broken RTL, the servo gate without ``~rst_n`` (earlier run by hand)
     - exit 1
   * - Hand-broken RTL, the history gate without ``~full`` (earlier run by hand)
     - exit 1

The two broken netlists were given to ``make equivalence-release`` in place of the current ones. None of the bad inputs is committed.

Testbench of the gated registers
================================

``signoff run --only lock,design,bench,coverage,mutants`` ran at both levels on the RTL with the gates.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants killed, all and control
   * - Partition
     - 99.35%
     - 97.47%
     - 29 of 30 and 19 of 20
   * - Top
     - 99.26%
     - 97.96%
     - 30 of 30 and 20 of 20

The partition's two survivors are those of release 1.3, survivor 26 in ``fit_solver.sv`` and survivor 103 in ``register_node.sv``. Release 1.3's top gave 99.25% of lines and 97.97% of branches (record "Release 1.3"). ``make four-state`` and ``make assertions-bench`` (12 runs) passed.

What was not checked
====================

The proofs compare each macro at its pins and leave its contents out. They hold ``scan_en`` at 0, so the shift mode is not compared. They compare synthesized netlists, not placed or routed ones. ``make equivalence-reader`` covers the placed partition against the current RTL in CI, and sign-off's equivalence and RTL checks cover the routed netlists of both levels. Glitches and timing on the gated clocks are not checked, nor are clock crossings. Registers are matched by the checker by their behaviour, not paired by name.
