=================================
Project checks seen to fail once
=================================

Every check that the project writes was run once on a bad input, 2026-12-21 and for release 1.2 on 2026-12-22, by hand in a scratch copy of the build, and the failure was read. None of these bad inputs is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - What it printed
   * - Floorplan check (``make check-floorplan-reader``)
     - the placed partition DEF with the coefficient bank moved 20 um north
     - fail, the bank not on the south edge and 2,625 cells in its halo
   * - Floorplan check
     - the placed partition DEF with ``west_smp_data[5]`` moved to the east edge
     - fail on that one pin
   * - CI flow step (``make ci-place-reader``), unconstrained endpoints
     - the partition SDC without its output delays
     - fail, 678 unconstrained endpoints
   * - CI flow step, constraint that matches nothing
     - a ``get_pins`` on a register that does not exist
     - fail, the warning found in the first stage's log
   * - CI flow step, illegal macro
     - the coefficient bank placed over the sample buffer
     - fail on the overlap and on a placement row
   * - CI flow step, unconnected supply
     - one cell's VDD pin disconnected
     - fail
   * - Equivalence (``make equivalence-reader``)
     - the placed partition netlist with one AND2 turned into an OR2
     - not equivalent, exit 1
   * - Port list script (``scripts/drop_output_ports.py``)
     - a port that is missing, and one that is an input
     - exit 1 on each
   * - Divider clock in the SDC
     - a netlist without the divider's clock gate
     - the SDC stops with an error
   * - Four-state run (``make four-state``)
     - a start with no high ``rst_n`` before the first reset
     - ``axi_phase`` unknown, BENCH FAIL
   * - Testbench
     - a flipped expected offset bit, a wrong expected set, a missing vector file, a slave that answers twice
     - BENCH FAIL, or the assertion of one response per request
   * - Model tests (``make model-test``)
     - one wrong input in each of the tests
     - each test fails
   * - Measurement scripts (``make measure``)
     - see `Targets outside sign-off on the first routed levels <measure_01.rst>`__
     - each exits 1
   * - Port budgets in flat timing (``make flat-timing``)
     - a copy of the partition SDC with the west input budget at 40%
     - fail on that edge, exit 1 (`Partition port budgets from flat timing <budget_01.rst>`__)
   * - Bus slacks in flat timing (``make flat-timing``)
     - a copy of the script with a bus whose pins match nothing
     - ``bus nothing: FAIL, no partition pin matches *_nothing_*``, and the run fails (`Targets outside sign-off on the final layouts <measure_04.rst>`__)
   * - Protocol checkers (``make assertions-forced``, ``make assertions-bench``)
     - a checker that always fires, one that never fires, a narrowed clamp range
     - the cases concerned fail, exit 2 (`Protocol checkers bound from the bench <assertions_01.rst>`__)
   * - ECO stage (``make route-top``)
     - a change file that names a register the database lacks
     - ``eco: no register node.top.forward_data[46]``, and make stops (`ECO stage for release 1.1 <eco_01.rst>`__)
   * - Release-1.0 RTL from its reverse patch
     - the patch with one context line changed
     - ``1 out of 3 hunks FAILED``, and make stops (`ECO stage for release 1.1 <eco_01.rst>`__)
   * - GDS digest without dates (``scripts/gds_digest.py``)
     - a GDS cut after 1,000 bytes
     - ``bad record length 44 at byte 962``, exit 1 (`Release 1.1 <release_1_1.rst>`__)
   * - Spare reach (``make measure-spares``)
     - the routed release-1.2 partition with the register block's anchored group and its two grid neighbours removed
     - ``spare reach of crosstrack_reader: FAIL``, every kind farther than R from a register of the register block (`Spare cells of release 1.2 <spares_01.rst>`__)
   * - Starting utilization with the spares (``make measure-utilization``)
     - a placed partition with every spare made twice
     - ``FAIL, 52.62% against a target of 52%`` (`Spare cells of release 1.2 <spares_01.rst>`__)
   * - Floorplan check, chains with the spares
     - the placed release-1.2 partition with one spare flop's SI taken off its net
     - ``scan flop spare_registers1_flop_0 is on no chain``, with the flops behind the cut (`Spare cells of release 1.2 <spares_01.rst>`__)
   * - Solver's range bound in the model's tests (``make model-test``)
     - the clamp limit halved
     - 6 of the 7 tests fail (`Mutant 26 and the range of the normalised terms <mutants_04.rst>`__)
   * - Patch timing of a metal-only change (``make route-top``)
     - the start SDC with a 500 ps clock
     - ``worst setup -182.7 ps``, and the stage stops (`Metal-only change for release 1.3 <metal_eco_01.rst>`__)
   * - Routing session of a metal-only change, wire within its window
     - a window 4 um smaller than the pins of the change
     - ``0 violations and 33 faults in the new wire``, every planned net leaving the window, and the stage stops (`Metal-only change for release 1.3 <metal_eco_01.rst>`__)
   * - Wiring and rule check of the spliced layout
     - a route plan without the branch of one tapped net
     - ``1 wiring faults and 1 violations``, and the stage stops (`Metal-only change for release 1.3 <metal_eco_01.rst>`__)
   * - Spare reach with used spares counted as logic (``make measure-spares``)
     - the release-1.3 top with every spare of the five groups at its register block marked used
     - ``spare reach of crosstrack_top: FAIL``, every kind farther than R (`Metal-only change for release 1.3 <metal_eco_01.rst>`__)

The testbench's directed checks added for the mutant survivors were each seen to fail on their mutant (`Mutants and coverage on the RTL <mutants_01.rst>`__).

Checks of the 1.25 GHz grade
============================

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - What it printed
   * - Period of a measure (``make measure-spares GRADE=1250``, and every measure that reads the core period)
     - a copy of the constraints folder whose partition SDC has no ``set period`` line (``CONSTRAINTS_DIR`` set to it)
     - stop, no core clock period in the SDC
   * - Spare reach at the variant's period (``make measure-spares GRADE=1250``)
     - the first 1.25 GHz layout, with one spare group at each register block
     - fail, 22.36 um in the partition and 15.5 um at the top against R = 13.58 um
