==========================================
Mutants of the compact partition's bank
==========================================

Sign-off draws its mutants from each expression's own text, so the compact partition keeps the survivors of release 1.5's partition under new numbers and adds two in the new bank. The partition's sign-off in the work build on commit 0b569c2 catches 28 of the 30 mutants drawn over all modules and 18 of the 20 in control logic, against bars of 26 and 14. This record gives the four survivors and what answers each.

::

   PASS  mutants      2 of 2 items passed, 680 s
           note: survivor 23 (all): rtl/compact/coefficient_bank.sv:158: bank.bank_reset stuck at 0 as the condition of 'if (bank_reset) begin', in the logic of bank.merge_valid
           note: survivor 28 (all): rtl/reader/fit_solver.sv:215: bit 0 of the value after 'scaled_next = 17'sh10000;' inverted in 'scaled_next = shifted[16:0];', in the logic of solver.scaled_next (Yosys's $mux, pin A, bit 10 of 17)
           note: survivor 106 (control): rtl/compact/coefficient_bank.sv:91: bank.stream_active stuck at 0 as the condition of 'end else if (stream_active) begin', in the logic of bank.stream_active
           note: survivor 107 (control): rtl/common/register_node.sv:59: '~local_done' stuck at 1, in the logic of node.local_pending

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Answer
   * - 28
     - ``fit_solver.sv``: a bit of the 17-bit clamp value
     - Release 1.5's mutant 26. No input that the specification allows reaches the clamp (`Mutant 26 and the range of the normalised terms <mutants_04.rst>`__).
   * - 107
     - ``register_node.sv``: ``~local_done`` stuck at 1
     - Release 1.5's mutant 103, equivalent in every reachable state (`Mutants with the estimate latency fixed <mutants_02.rst>`__).
   * - 106
     - The bank's stream read flag is never cleared, so it stays high after the first stream. The stream's four reads still come in their cycles, and every later set streams correctly, but every bank command after the first stream waits for a free port that never comes.
     - Caught by the bank tests, not by the locked testbench, whose bank commands all come before the first stream. The same change, made by hand in a copy of the bank, fails four of the five bank tests: ``bank_held_beat_tb`` (a load not done 13 cycles after the bank took it), ``bank_bound_tb`` (a commit not done after 17 cycles), ``bank_commit_stream_tb`` and ``bank_commit_reset_tb``. The bank tests are unit benches and a top-level bench that starts its streams by a force inside the partition, so sign-off does not count them, and the mutant stays a survivor of its draw.
   * - 23
     - The merge flag of a command read is not cleared by the bank's reset.
     - Equivalent under the specification's reset of at least 8 cycles. In the first cycle of a reset the flag can take a command read of that cycle. In the next cycle, still in reset, it enables the load of two staging words, but the words take the reset first in the same register, and the valid bits take it too. From the second cycle of the reset on, the command state is idle, so the flag stays low until the reset ends. Only a reset of one cycle, which the specification does not allow, would let stale read data into the staging words.

The two bank survivors were read from sign-off's mutant list and the RTL. Mutant 106 was run by hand in the four-state simulator against the five bank tests. Mutant 23 was not simulated, since no allowed reset reaches the difference.
