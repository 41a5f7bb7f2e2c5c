===============================
Mutants and coverage on the RTL
===============================

Run ``make mutants`` (sign-off checks lock, design, bench, coverage and mutants at both levels), commit 5242eef, 2026-12-21. Each level draws 30 mutants over all modules and 20 more in control logic. The partition is tested where it stands, as the four instances of the top's testbench.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all (bar 85%)
     - Mutants, control (bar 70%)
     - Survivors
   * - top
     - 98.9%
     - 97.2%
     - 30 of 30
     - 20 of 20
     - none
   * - partition
     - 97.9%
     - 97.5%
     - 28 of 30
     - 19 of 20
     - 14, 26, 103

History
=======

The first mutant run failed with no mutant on. The RTL as the check's translation reads it lost seven of every eight cycles of adjacent decisions in the skew buffer, because a left-hand part-select indexed by the slot came out of the translation as a shift by a negative offset, which the simulator reads as zero. The skew buffer now writes the packing register through a decoded slot enable (same register, same timing), and the check ran (commit e116a34).

The next run passed with seven survivors at the top (14 of 20 control mutants, exactly at the bar) and eight at the partition. Each got a directed check in the testbench: SAMPLE_DELAY values outside 13 to 1,024 refused, BANK_CMD answered only after the bank operation, FLAGS held until the next estimate, a sector restarted right after a reset held for the sample buffer, a core reset in the middle of a solve, SAMPLE_DELAY writes racing the sector start that applies a commit, skew writes in mid-sector, a seven-cycle adjacent-valid gap, and sectors whose Gram terms set the normalisation. Each new check was seen to fail on its mutant.

Survivors left
==============

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test catches it
   * - 14
     - ``estimate_sequencer.sv``: bit 0 of the Gram index stuck at 1 in the load of one odd term
     - The odd term takes the previous beat and then its own beat on the next cycle, before the solver reads it. The only effect is an estimate one cycle earlier (114 instead of 115 cycles), with identical values, and the specification bounds the latency without fixing it.
   * - 26
     - ``fit_solver.sv``: a bit of the 17-bit clamp value
     - The clamp can't act. G, c and E sum over the same decisions, so every cross term and correlation is at most the largest diagonal term or E, and after the shift every term lies within -65,536 to 65,535.
   * - 103
     - ``register_node.sv``: ``~local_done`` stuck at 1
     - Equivalent in every reachable state: ``local_done`` is high only for a new access or a bank command's completion, and both find the node waiting. The check's proof cuts the register unit out as a free input, so it can't show this.

The counter ``estimate_count[15]`` (not drawn in this run) can only be reached after 32,768 estimates, about 8.4 million cycles at the shortest sector, which is far beyond the testbench's time budget.
