=================================================
Mutant 26 and the range of the normalised terms
=================================================

Mutant 26 of the partition inverts a bit of the value that the solver's sat17 clamp gives to an out-of-range term (Solver, step 1). It survived every earlier run, and the checker ``scaled_term_within_clamp`` showed that the clamp never acted in the testbench (4,320 scaled terms, `Protocol checkers bound from the bench <assertions_01.rst>`__). Either a case that follows the specification drives a normalised term out of range, or no such case exists. The RTL was read to decide which, and no case exists: the proof is now part of the specification (Solver, Range of the normalised terms), and the reference model's tests check it.

Reading of the RTL
==================

The bound holds when every Gram term, every c_t and E are sums over exactly the same cycles of the same operands. That was checked in ``gram_accumulator``, ``correlator``, ``fit_solver`` and what feeds them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Question
     - What the RTL does
   * - Same cycles
     - Both accumulators have an input register, products, carry-save rows and a carry-propagate sum, with the start and end markers delayed beside them through the same four registers. Each clears its sums on the start and copies them on the end, the end cycle included. The accumulator takes ``stream_valid``, ``sector_start`` and ``sector_end`` from ``decision_input`` at stage 4, and the correlator takes the same signals from the broadcast at stage 9, where the launch registered them. ``decision_input`` has already gated both markers with ``dec_valid`` and dropped an end with no open sector, so the correlator's own gating with ``stream_valid`` changes nothing.
   * - Invalid cycles and decisions
     - A cycle without ``stream_valid`` enters the accumulator as zero streams and the correlator as zero samples, so it adds nothing to any sum. An invalid decision enters the FIR as 0, and the stream value that results goes to both sides.
   * - Same operands
     - Both take the 84-bit stream after the FIR's 7-bit saturation, which happens once, before the broadcast. c_t and E take the same 8-bit sample register. Nothing is cut before accumulation: the Gram products and row sums are 14 and 16 bits wide for at most 4,096 and 16,384, the cross products 15 and 17 bits for 8,192 and 32,768, and the squares 15 and 17 bits unsigned for 16,384 and 65,536.
   * - Holds, commits and resets
     - A hold only flags the estimate, and a commit changes the taps and delays for both sides at the same sector start. The partitions' reset travels in the broadcast behind the last values launched before it, so a sector that a core reset cuts gives no estimate, and the next sector's sums start from its own start marker on both sides.
   * - Sector boundaries
     - A sector may start on the cycle after an end. The accumulator's holding copy and the correlator's totals take the sums through the end cycle before the start clears them, and the solver reads nothing of the next sector, which ends at stage 265 at the earliest.

No input that the specification allows reaches the clamp, so no testbench case can catch mutant 26. Only a sum that has wrapped could reach it. The first sums to wrap are E and c, after 65,536 cycles of full-scale samples at the soonest, twice the longest sector that the specification allows.

In the RTL, ``make assertions-bench`` ran the twelve testbench runs on commit 9e37b42 with every checker bound, and all passed with ``scaled_term_within_clamp`` silent.

Check in the model
==================

``model/test_normalise.py`` runs sectors through the reference model and checks each estimate's sums. No sum may leave its 32-bit format, every \|G_tu\| must be at most max(G_tt, G_uu), every \|c_t\| at most max(G_tt, E), and every normalised term must pass the model's sat17 unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Inputs
   * - ``test_scaled_terms_stay_within_the_clamp``, five seeds
     - N of 4, 3, 2, 4 and 3. Two or three sectors each, of 256 or 32,767 cycles or a length drawn log-uniformly between, back to back or with a gap. Per sector and track, taps drawn uniformly, at -128 and 127, as one large tap, or zero. None, 5% or half of the cycles invalid, and short gaps in ``dec_adj_valid``. Set delays of 128, 8,163 or drawn between 128 and 2,000, and sample delays of 13, 1,024 or between. Reader 0's samples over the full range with -128 and 127 favoured. Readers 2 and 3 follow a stream times -2, -1, 1 or 2 with or without noise, and reader 1 follows the stream of the largest diagonal term exactly, which meets the bound. The test also requires that some correlation reaches 32,768 after the shift, so that a draw that stays far from the bound fails.
   * - ``test_clamp_range_is_met_at_both_ends``
     - A main stream of 63 for 8,454 cycles at N = 4. G11 = 134,215,704 scales to 65,535, and samples of -63 give c1 = -G11, which scales to -65,536.
   * - ``test_longest_sector_of_largest_products``
     - Every stream at -64 and every sample at -128 for 32,767 cycles, which gives the largest sums of Sums and their widths (G 536,854,528, c 1,073,709,056, E 2,147,418,112).

The test was seen to fail. With the clamp halved to -32,768 and 32,767 (``SCALED_BITS`` set to 16 in the model, not committed), six of the seven tests failed::

   E           assert 32767 == 55982
   E            +  where 32767 = <function saturate at 0x7fa001d6fc40>(55982, 16)
   ...
   E           assert 32767 == 65535
   FAILED model/test_normalise.py::test_scaled_terms_stay_within_the_clamp[0] - ...
   ...
   FAILED model/test_normalise.py::test_clamp_range_is_met_at_both_ends - assert...
   6 failed, 1 passed in 9.11s

The longest sector passed under the halved clamp, because its terms scale to 16,383 and 32,767. It checks the widths table rather than the ends of the range. ``make model-test`` passes with the seven new tests, 39 in all, in about 15 s.

Mutants
=======

Run ``make mutants SIGNOFF_CORES=4`` on commit 9e37b42, 2026-12-22, which runs ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-mutants/NAME`` for the partition and then the top. The draw is the default one. The RTL is that of `Mutants with STATUS write-1-to-clear <mutants_03.rst>`__. The testbench differs only in the task ``check_reset_write`` (commit 4d8fa9c), which checks the answer to a STATUS write around a reset in the three places that repeated it. All twelve runs printed the same lines as before, apart from the simulator's own closing lines, and ``signoff run signoff/crosstrack_top.toml --only lock,design,bench -j 4 --out build/signoff-bench/top`` passed (15 of 15 items). With that task's earliest accept cycle raised by 1,000 in a scratch build, ``status_clear`` failed with ``STATUS write presented during a core reset answered OKAY, taken 10 cycles after the reset ended``.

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
     - `Mutants with STATUS write-1-to-clear <mutants_03.rst>`__
     - 99.4% (611 of 615)
     - 97.5% (233 of 239)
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
   * - top
     - `Mutants with STATUS write-1-to-clear <mutants_03.rst>`__
     - 99.3% (1,065 of 1,073)
     - 98.0% (386 of 394)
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

Lines from the partition's report::

   PASS  bench        14 of 14 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 125 s
           note: survivor 26 (all): rtl/reader/fit_solver.sv:215: bit 0 of the value after 'scaled_next = 17'sh10000;' inverted in 'scaled_next = shifted[16:0];', in the logic of solver.scaled_next (Yosys's $mux, pin A, bit 10 of 17)
           note: survivor 103 (control): rtl/common/register_node.sv:59: '~local_done' stuck at 1, in the logic of node.local_pending

and from the top's::

   PASS  bench        15 of 15 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 229 s

Survivors left
==============

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no test catches it
   * - 26
     - ``fit_solver.sv``: a bit of the 17-bit clamp value
     - No input that the specification allows reaches the clamp (Solver, Range of the normalised terms). The RTL sums every term over the same cycles of the same operands, as read above, and the model's tests check the bound and meet both ends of the range.
   * - 103
     - ``register_node.sv``: ``~local_done`` stuck at 1
     - Equivalent in every reachable state, as `Mutants with the estimate latency fixed <mutants_02.rst>`__ explains.

The four lines of the partition that no run reaches (``fit_solver.sv`` lines 216 to 219) are the clamp's own arms, and the uncovered else of line 177 skips a negative diagonal Gram term. Both are out of reach for the same reason. They still count against coverage, because an exclusion would be a change of the sign-off configuration, which was not made here.

Not run here: the netlist simulations (gatesim) and the rest of sign-off, which ``--only`` leaves out.
