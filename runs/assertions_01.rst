======================================
Protocol checkers bound from the bench
======================================

Commit c956fcf took the internal protocol assertions out of the RTL, because from the random and all-ones starts of the netlist simulations they fired in the first cycles, before any reset had acted (`Partition sign-off <signoff_reader_01.rst>`__, `Top sign-off <signoff_top_01.rst>`__). They are back, with their meaning unchanged, as checker modules in ``tb/checkers`` that are attached to their RTL modules with ``bind``, and ``rtl/`` stays as frozen. A twelfth assertion in ``fit_solver`` states the claim behind mutant 26 (`Mutants and coverage on the RTL <mutants_01.rst>`__). Runs of 2026-12-21 on commits c87aa8b to 990a28a.

Checkers
========

Each property keeps its original name, expression and clock, and its original disable on the module's own ``rst_n``. The assertion's label is the property's name, so a failure names it.

.. list-table::
   :header-rows: 1
   :widths: 16 13 20 27 16 8

   * - Checker
     - Module
     - Property
     - Meaning
     - Forced case
     - Fired
   * - ``relay_station_checker``
     - ``relay_station``
     - ``hold_refused_token``
     - a refused token is on offer, unchanged, in the next cycle
     - ``out_data`` forced to its inverse while stalled
     - yes
   * - ``relay_station_checker``
     - ``relay_station``
     - ``stop_while_stalled``
     - ``in_ready`` is low while stalled
     - ``in_ready`` forced high while stalled
     - yes
   * - ``register_node_checker``
     - ``register_node``, top
     - ``request_only_when_idle``
     - a request in an ``axi_phase`` cycle only while not busy
     - request held for a second ``axi_clk`` period
     - yes
   * - ``register_node_checker``
     - ``register_node``, top
     - ``response_only_when_busy``
     - local, chain, held or offered responses only while busy
     - chain response forced with no access in flight
     - yes
   * - ``register_node_checker``
     - ``register_node``, top
     - ``responses_never_meet``
     - local and chain responses never together, and never with a refusal
     - ``return_valid`` forced in the local unit's answer cycle
     - yes
   * - ``register_node_checker``
     - ``register_node``, partition
     - ``claimed_request_when_idle``
     - a claimed request is taken only while the node is idle
     - chain request forced while the first one waits
     - yes
   * - ``register_node_checker``
     - ``register_node``, partition
     - ``responses_never_meet``
     - own response and one from the west never in the same cycle
     - west response driven while the own one waits
     - yes
   * - ``fit_solver_checker``
     - ``fit_solver``
     - ``solver_inputs_held``
     - Gram terms, totals and energy still while busy, start aside
     - ``c0`` changed in step 5
     - yes
   * - ``fit_solver_checker``
     - ``fit_solver``
     - ``scaled_term_within_clamp``
     - every scaled term within -65,536 to 65,535 before the clamp
     - G01 of 65,536 with G00, G11, G22 and E at 65,535
     - yes
   * - ``axi_slave_checker``
     - ``axi_slave``
     - ``write_response_held``
     - BVALID and BRESP held until taken
     - BRESP forced to its inverse while BREADY is low
     - yes
   * - ``axi_slave_checker``
     - ``axi_slave``
     - ``read_response_held``
     - RVALID, RRESP and RDATA held until taken
     - RDATA forced to its inverse while RREADY is low
     - yes
   * - ``axi_slave_checker``
     - ``axi_slave``
     - ``single_request_period``
     - ``req_valid`` high for one ``axi_clk`` period
     - ``req_valid`` forced high for a second period
     - yes

``register_node_checker`` takes ``TOP_NODE`` from the node it is bound to and elaborates only the matching branch. The signals of the node's own generate branch (``top.return_valid``, ``top.refused``, ``partition.take_local``) can't be port connections of a bind that reaches both kinds of node, since one of the two branches doesn't exist in each, so each branch of the checker names them upward, through the node. ``solver_inputs_held`` stood in ``crosstrack_reader`` and named the solver's ports by their partition names. It is bound to ``fit_solver`` instead, on the same signals (``busy``, ``start``, ``gram``, ``corr``, ``energy``), because the partition's netlist runs keep a module called ``crosstrack_reader`` without those names, where a bind would stop the build.

Arming
======

Every checker is also disabled until ``reset_arming`` has seen its domain's reset (``rst_n`` as its module sees it) low for at least the shortest reset allowed and then high: 8 core cycles, or 3 ``axi_clk`` edges for ``axi_slave``. A single low edge is not enough. The reset reaches a partition through seven flops without reset (two synchronizer flops, the launch flop, then chain stations and alignment flops), so from a random start a partition can see a low pulse of up to seven cycles, followed by the bench's four cycles of high reset, before the real reset arrives. Its neighbours have not been reset then. The relay station's harness shows the threshold. A pulse of 7 cycles leaves it unarmed through a forced stall that breaks both of its rules, and a pulse of 8 arms it (``short_reset`` passes, ``shortest_reset`` fires).

The top's gate-level simulation, in which the partitions run as RTL from random starts, also passed with a variant armed by a single low edge (below), so that margin was not needed for these four starts. It is kept because the seven-flop chain can give such a pulse from another start.

Results
=======

``make -j 4 assertions-forced`` builds the four harnesses and runs 18 cases in 18 s: every one of the 12 assertions fires in its case, and the 4 clean cases and ``short_reset`` end with no assertion::

   relay_station  shortest_reset                  expects stop_while_stalled                         pass
   register_node  top_responses_never_meet        expects top_node.responses_never_meet              pass
   fit_solver     scaled_term_within_clamp        expects scaled_term_within_clamp                   pass
   axi_slave      single_request_period           expects single_request_period                      pass
   0 cases failed

   [18000] %Error: fit_solver_checker.sv:34: Assertion failed in fit_solver_forced.dut.protocol.scaled_term_within_clamp: 'assert' failed.

The target was seen to fail. With ``stop_while_stalled`` made to fail always, 9 cases failed: every case of the register node harness, whose chain has four relay stations, and the relay station's ``clean``, ``short_reset`` and ``hold_refused_token``. With it made never to fail, ``stop_while_stalled`` and ``shortest_reset`` failed (2 cases). Before the binary path was right, every case failed to run and the target failed.

``make assertions-bench`` builds the testbench with every checker bound and runs its eleven runs on the RTL. All eleven give BENCH PASS and no assertion fires. With the clamp range narrowed to -1,024 to 1,023 in a scratch copy, ten runs failed on ``scaled_term_within_clamp``. A one-off count of the armed cycles in which each property's antecedent held, summed over the eleven runs (not part of any target), shows what the bench exercises:

.. list-table::
   :header-rows: 1

   * - Property
     - Cycles
   * - ``hold_refused_token``
     - 9,356
   * - ``stop_while_stalled``
     - 9,266
   * - ``request_only_when_idle``
     - 2,529
   * - ``response_only_when_busy``
     - 12,533
   * - ``responses_never_meet``, top
     - 2,503
   * - ``claimed_request_when_idle``
     - 2,251
   * - ``responses_never_meet``, partition
     - 2,251
   * - ``solver_inputs_held``
     - 37,356
   * - ``scaled_term_within_clamp``
     - 4,320 terms (432 solves)
   * - ``single_request_period``
     - 2,529
   * - ``write_response_held``
     - 0
   * - ``read_response_held``
     - 0

The claim of mutant 26 held in all 4,320 scaled terms of the bench. The testbench's AXI master takes every response in the cycle it is offered, so the two response-holding rules are checked only by their forced cases.

Sign-off's bench lists
======================

The checkers are not in the bench lists of ``designs/*.json``. With the five files added after the RTL of both lists (a trial, not committed), ``signoff run signoff/NAME.toml --only lock,design,bench -j 4 --out build/signoff-bench/NAME`` ran them in every bench run of both levels, with BENCH PASS and no assertion fired, but its design check failed at both levels::

   FAIL  design       13 of 14 items passed, 6 s
           fail bench/inside: 4 places where the bench reaches inside the design: tb/checkers/relay_station_checker.sv:38 bind relay_station, tb/checkers/register_node_checker.sv:66 bind register_node, tb/checkers/fit_solver_checker.sv:45 bind fit_solver, tb/checkers/axi_slave_checker.sv:43 bind axi_slave
   PASS  bench        14 of 14 items passed, 40 s

Sign-off's bench may not reach inside the design, and it counts every ``bind`` as doing so, so listing the checkers turns both levels' sign-off from PASS to FAIL. ``make assertions-bench`` runs them on the RTL instead.

The gate-level simulations were run with the trial lists, so that the checkers were built into them, from copies of the last built ``synth.v``, ``final.v`` and ``final.def`` of both levels, with the partition's views and the sample buffer's run-time LEF:

.. list-table::
   :header-rows: 1

   * - Run
     - Checkers that act
     - gatesim
   * - ``signoff run signoff/crosstrack_reader.toml --only lock,design,bench,gatesim -j 4 --out build/signoff-gatesim/crosstrack_reader``
     - the top's node, its two stations and the AXI slave (RTL), none in the partition netlist
     - PASS, 22 of 22 (synthesized and final netlist, each run from three random starts and all ones)
   * - ``signoff run signoff/crosstrack_top.toml --only lock,design,bench,gatesim -j 4 --out build/signoff-gatesim/crosstrack_top``
     - every partition's node, stations and solver (RTL), none in the top netlist
     - PASS, 22 of 22
   * - the same, with the single-edge arming variant
     - as above
     - PASS, 22 of 22

The partition's coverage and mutants were run once with the trial lists as well (``signoff run signoff/crosstrack_reader.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-mutants-trial/crosstrack_reader``). Both passed, with 99.3% of lines and 97.5% of branches covered, 28 of 30 and 19 of 20 mutants caught, and the survivors 14, 26 and 103 of `Mutants and coverage on the RTL <mutants_01.rst>`__. Only the top's checkers act in those mutant runs, because the mutated partition is simulated as one flat module. The top's coverage and mutants were not run with the trial lists.

Before and after
================

.. list-table::
   :header-rows: 1

   * - 
     - After c956fcf
     - Now
   * - Internal rules checked on the RTL
     - none
     - 11, and the clamp's range, in ``make assertions-bench``
   * - Each rule seen to fire
     - no
     - yes, ``make assertions-forced``
   * - Netlist simulations
     - pass
     - pass, also with the checkers built in
   * - Sign-off design check
     - pass
     - pass (the checkers are not in its lists)

Open
====

- The checkers do not act in sign-off's bench, coverage, mutant or gate-level runs, since its design check refuses a bench that binds into the design. Listing them there needs that miss accepted in ``signoff/pending`` at both levels.
- ``write_response_held`` and ``read_response_held`` are never exercised by the testbench, whose AXI master is always ready.
- Mutant 26 stays a survivor. The bench now checks its reason in every solve, but the partition's mutant runs in sign-off would not see the checker even if it were listed, since they simulate the mutated partition as one flat module.
- The four-state run does not load the checkers.
