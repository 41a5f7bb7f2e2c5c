=======================================
Mutants with the estimate latency fixed
=======================================

Run ``signoff run signoff/crosstrack_reader.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-mutants/crosstrack_reader``, then the same for ``crosstrack_top``, commit 8b357c9, 2026-12-21. The draw is the default one of `Mutants and coverage on the RTL <mutants_01.rst>`__: 30 mutants over all modules and 20 in control logic at each level, with the same numbers and changes.

Mutant 14 survived the first run. It holds bit 0 of the Gram index at 1 in the load of term 5 in ``estimate_sequencer``, so term 5 also takes beat 4 and every term is in one cycle early. The solver starts one cycle earlier and reads the right value of term 5, which its own beat writes before step 0. Every estimate came out one cycle early, 114 cycles after its sector end in reader 0 instead of 115, with the right values. The specification only bounded the latency by 400 cycles, and the testbench checked no more than that.

The specification now derives the latency stage by stage (Estimate path) and fixes it at exactly 115 - r cycles for reader r, for every setting and input. The reference model gives each estimate that latency and writes it into bits 56 to 48 of the expected vectors, which ``model/generate_cases.py`` regenerated. The testbench checks every estimate of every run against its sector end on the ports, one cycle early or late being an error, and in the vector cases also against the model's count. An estimate due within 12 cycles of a core reset may come out on its cycle or be withdrawn, and every later one must be withdrawn.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Lines
     - Branches
     - Mutants, all (bar 85%)
     - Mutants, control (bar 70%)
     - Survivors
   * - partition
     - `Mutants and coverage on the RTL <mutants_01.rst>`__
     - 97.9%
     - 97.5%
     - 28 of 30
     - 19 of 20
     - 14, 26, 103
   * - partition
     - this run
     - 99.4%
     - 97.5%
     - 29 of 30
     - 19 of 20, 2 proved equivalent
     - 26, 103
   * - top
     - `Mutants and coverage on the RTL <mutants_01.rst>`__
     - 98.9%
     - 97.2%
     - 30 of 30
     - 20 of 20
     - none
   * - top
     - this run
     - 98.9%
     - 97.2%
     - 30 of 30, 3 proved equivalent
     - 20 of 20, 1 proved equivalent
     - none

The partition's line figure moved with no change in what is covered. The check counted 611 of 615 lines this time and 611 of 624 in the run of `Mutants and coverage on the RTL <mutants_01.rst>`__, and the new checks add no stimulus.

Lines from the partition's report::

   PASS  bench        14 of 14 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 169 s
           note: survivor 26 (all): rtl/reader/fit_solver.sv:215: bit 0 of the value after 'scaled_next = 17'sh10000;' inverted in 'scaled_next = shifted[16:0];', in the logic of solver.scaled_next (Yosys's $mux, pin A, bit 10 of 17)
           note: survivor 103 (control): rtl/common/register_node.sv:59: '~local_done' stuck at 1, in the logic of node.local_pending
   figures: bench_estimate_latency_cycles=115 bench_cycles=8717

and its entry for mutant 14 in ``mutants/mutants.csv``::

   14,all,caught,test=latency_max,"rtl/reader/estimate_sequencer.sv:58: broadcast.gram_index[0] stuck at 1 in 'gram_index == GRAM_INDEX_WIDTH'(i)', in the logic of sequencer.term_load (Yosys's $eq, pin A, bit 0 of 3)"

The new check failing on mutant 14, from ``mutants/runs/14.log`` and again from its ``.cmd`` repeat::

   error: cycle 2171: reader 3: estimate 111 cycles after its sector end, expected exactly 112
   error: cycle 2172: reader 3 estimate 0 came 111 cycles after its sector end, the model gives 112
   ...
   error: cycle 2174: reader 0: estimate 114 cycles after its sector end, expected exactly 115
   error: cycle 2175: reader 0 estimate 0 came 114 cycles after its sector end, the model gives 115
   24 errors
   BENCH FAIL

The run ``test=axi_phases``, which plays generated traffic and has no vectors, was also repeated by hand on mutant 14, and failed with 40 errors of the first kind. The eleven runs timed 428 estimates in all and passed. They take about 2 s together in ``make bench``.

Survivors left
==============

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test catches it
   * - 26
     - ``fit_solver.sv``: a bit of the 17-bit clamp value
     - The clamp can't act. G, c and E sum over the same decisions, so every cross term and correlation is at most the largest diagonal term or E, and after the shift every term lies within -65,536 to 65,535.
   * - 103
     - ``register_node.sv``: ``~local_done`` stuck at 1
     - Equivalent in every reachable state: ``local_done`` is high only for a new access or a bank command's completion, and both find the node waiting. The check's proof cuts the register unit out as a free input, so it can't show this.

The counter ``estimate_count[15]`` (not drawn in this run either) can only be reached after 32,768 estimates, about 8.4 million cycles at the shortest sector, far beyond the testbench's time budget.

Not run here: the netlist simulations (gatesim) and the rest of sign-off, which ``--only`` leaves out.
