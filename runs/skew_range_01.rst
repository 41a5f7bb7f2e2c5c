======================================
SKEW range of release 1.3 in the bench
======================================

Release 1.3 refuses a SKEW_MINUS or SKEW_PLUS write whose field [12:0] lies above D_MAX (8,163 bits) with SLVERR, as one below D_MIN already was, and the shadow keeps its value (commit 51ea872). Release 1.2 took 8,164 to 8,191 with OKAY. The interface, the specification and the reference model now state the rule, and the testbench has a run ``test=skew_range`` for it. Runs of 2026-12-22 on the commits of this change, with the release-1.3 RTL unchanged.

Twelve runs at most
===================

Sign-off's design check takes at most twelve runs in a bench list, and the top's list already had twelve. With the new run added as a thirteenth, the check failed::

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/runs: 13 runs (at most 12)

The locked limits files say nothing of the runs, so the cap is the check's own. The new run therefore takes the place of ``test=skew_bits`` in the top's list, and it plays the ``skew_bits`` vectors in full, with every estimate, streamed set and register check of that run, as the traffic for its own writes. The partition's list keeps ``test=skew_bits``. Sign-off's netlist simulations (gatesim) play the runs of the top's list on the synthesized and the final netlist, so the routed release-1.3 top will meet the new cases there. The project's own netlist simulations (``make latency``, ``make scan-shift``) have benches of their own and no run list.

Cases
=====

Each SKEW write is checked against the answer that the interface gives, and every top register from TAP_MINUS_LO to STATUS is then read back and compared with the bench's register model.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - What it checks
     - Result
   * - Mid-traffic
     - The vectors of ``skew_bits`` with a write of 8,163, 8,164, 8,191 and 8,240 to each SKEW register, away from the vector writes and from a pending commit. A value taken is written back at once, so the estimates stay the model's. All 20 estimates, the streamed sets and 20 register checks match the model.
     - pass
   * - Tap words
     - Each of the six tap words written with a field above D_MAX (8,164 to 8,184 in bits [12:0]) is taken and reads back.
     - pass
   * - Commit pending
     - The same eight writes after a COMMIT are all refused and change nothing. The sector start then applies the values from before them, COMMIT reads 0, and 8,164 and 8,191 are refused again.
     - pass
   * - First cycle after a core reset
     - Each of the eight writes issued in the cycle that the reset ends is taken no earlier than 6 cycles later, when the partitions are out, and answered as the rule gives. The register starts from D_MIN, so 8,240 differs from a refusal only in its answer here.
     - pass
   * - First cycle after an AXI reset
     - The register is first set to 3,000 and up, then each of the eight writes is issued in the cycle that the AXI reset ends. A refused write leaves that value.
     - pass
   * - Write that meets a core reset
     - A write of 8,170, issued on an ``axi_clk`` edge, with the core reset falling 0 to 11 cycles later, at each SKEW register. Each is answered SLVERR, and the register reads D_MIN after the reset.
     - pass

The run's summary::

   case skew_bits: 20 estimates, latency at most 115 cycles, 20 register checks, 0 skipped
   8 SKEW writes in mid-traffic
   34 SKEW writes answered as expected and read back, 12 taken and 22 refused; 24 writes of 8170 swept across a core reset
   FIGURE cycles 16477
   BENCH PASS

The write that meets a core reset
=================================

Which lead puts the write into the control registers in the first cycle of their reset can't be seen at the ports. It was found once with a scratch copy of the bench that printed the registers' request and reset in every cycle, which is not kept because sign-off's design check refuses a bench that reaches inside the design. With a lead of 5 the write is in the request register in the first reset cycle. Leads of 0 to 4 cut it before it gets there, 6 to 9 let it reach the registers and cut its answer, and 10 and 11 let it be answered before the reset::

   probe: cycle 11432 AW taken data 8170
   probe: cycle 11433 port reset falls
   probe: cycle 11435 registers request write 1 data 8170, core reset 0
   probe: cycle 11435 registers reset falls

The reset wins in both releases, because the shadow's clock gate is enabled by the reset. Note that the read-back after the reset can't show a change that holds the shadow in that first cycle only, such as a bound gated in front of the shadow's clock gate without the reset term, since every later cycle of a reset of at least 8 cycles loads D_MIN again. That fault is left to the equivalence check of the release-1.3 top. Hand change 6 below is that fault, and it passes.

Release-1.2 RTL
===============

The bench was built with the release-1.2 ``control_registers.sv`` (``git show 00e7f70:rtl/top/control_registers.sv``) in place of the current one, in a scratch folder under ``build/``, and only ``test=skew_range`` was run. It fails with 33 errors, among them::

   error: cycle 1989: SKEW write of 8164 to 0x0018 in mid-traffic answered OKAY, expected SLVERR
   error: cycle 2101: read of 0x0018 gave 0x00001fe4, expected 0x00000205 under mask 0xffffffff
   error: cycle 2215: SKEW write of 8191 to 0x0018 in mid-traffic answered OKAY, expected SLVERR
   error: cycle 7959: SKEW write of 8164 to 0x0018 after the commit applied answered OKAY, expected SLVERR
   error: cycle 8727: SKEW write of 8164 to 0x0018 in the first cycle after a core reset answered OKAY, expected SLVERR
   error: cycle 8933: SKEW write of 8164 to 0x0018 in the first cycle after an AXI reset answered OKAY, expected SLVERR
   error: cycle 13504: SKEW write of 8170 with a core reset 10 cycles after its issue answered OKAY
   33 errors
   BENCH FAIL

On the release-1.3 RTL the same run passes, and so do the other eleven.

Hand changes of the new logic
=============================

Sign-off's draw has two mutants in ``control_registers`` (10 and 94, on lines 50 and 104, both caught) and none on the new lines 48 and 49 (``skew_above``, ``skew_in_range``). Each change below was made in a scratch copy of ``control_registers.sv`` under ``build/``, and all twelve runs were played against it.

.. list-table::
   :header-rows: 1
   :widths: 6 56 38

   * - Change
     - Where
     - Runs that failed
   * - 1
     - D_MAX one higher (8,164)
     - ``skew_range`` (8,164 in mid-traffic answered OKAY)
   * - 2
     - D_MAX one lower (8,162)
     - ``skew_range`` (8,163 in mid-traffic answered SLVERR)
   * - 3
     - ``>`` replaced by ``>=`` in ``skew_above``
     - ``skew_range`` (8,163 in mid-traffic answered SLVERR)
   * - 4
     - ``~skew_above`` dropped from ``skew_in_range``
     - ``skew_range`` (8,164 in mid-traffic answered OKAY)
   * - 5
     - ``~skew_above`` applied to every shadow write, tap words included
     - ``skew_range`` (TAP_MINUS_LO reads its old value after a write of 0xffffffe4)
   * - 6
     - ``~(skew_above & local_valid & local_write & skew_word)`` gating the shadow clock gate's enable, reset term included
     - none, all twelve pass
   * - 7
     - The shadow written on the old bound, while the answer follows the new one
     - ``skew_range`` (SKEW_MINUS reads 0x00001fe4 after a refused 8,164)
   * - 8
     - The answer on the old bound, while the shadow follows the new one
     - ``skew_range`` (8,164 in mid-traffic answered OKAY)
   * - 9
     - ``skew_above`` stuck at 1
     - all but ``bank_partial`` (every SKEW write of the vectors answered SLVERR)

Change 5 passed all twelve runs at first, since no tap write of the runs had bits [12:0] above 8,163. The tap words case above was added for it (commit 08beba5), and the run then failed with::

   error: cycle 5439: read of 0x0000 gave 0x11150b03, expected 0xffffffe4 under mask 0xffffffff

Sign-off function checks
========================

``signoff run signoff/crosstrack_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-mutants13/crosstrack_top`` on commit 08beba5::

   PASS  bench        15 of 15 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 39 s
   PASS  mutants      2 of 2 items passed, 157 s
   figures: bench_estimate_latency_cycles=115 bench_cycles=8717

with the items::

   lines     99.254 % (at least 90), 1065 of 1073 covered
   branches  97.97 % (at least 90), 386 of 394 covered
   all       100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Every line and branch of ``control_registers`` is covered. The continuous assignments of the new lines hold no branch, so the line and branch counts are those of release 1.2.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``make model-test``
     - 39 passed at commit 51ea872
     - 47 passed
   * - ``make bench``
     - 12 of 12 pass at commit 51ea872, none of them with a SKEW write above 8,163
     - 12 of 12 pass, ``skew_range`` in place of ``skew_bits``
   * - ``make assertions-bench``
     - not run
     - 12 of 12 pass with the checkers bound
   * - ``make four-state``
     - not run
     - pass
   * - ``skew_range`` on the release-1.2 control registers
     - no such run
     - fails, 33 errors
   * - Top lines and branches
     - 99.3% and 98.0% (`Mutant 26 and the range of the normalised terms <mutants_04.rst>`__)
     - 99.3% (1,065 of 1,073) and 98.0% (386 of 394)
   * - Top mutants
     - 30 of 30, 20 of 20 (`Mutant 26 and the range of the normalised terms <mutants_04.rst>`__)
     - 30 of 30, 20 of 20
   * - Hand changes of the new logic caught
     - none made
     - 8 of 9, change 6 passes

Not run or not checked
======================

The netlist simulations (gatesim) were not run, because no release-1.3 netlist exists yet, and on the release-1.2 netlists ``skew_range`` fails by design. The partition's bench, which runs the same testbench files with its own list, passed (``signoff run signoff/crosstrack_reader.toml --only lock,design,bench -j 6``, 14 of 14 items), and its coverage and mutants were not run again, since its RTL and its run list are unchanged. Which lead of the reset sweep meets the first reset cycle was seen on the RTL only, and the sweep assumes the netlist keeps the RTL's cycle counts, which the equivalence check holds it to. Change 6 is not caught by any run, for the reason given above.
