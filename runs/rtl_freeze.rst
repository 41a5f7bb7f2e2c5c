==========
RTL freeze
==========

The RTL is frozen at commit c956fcf, 2026-12-21. From that commit on, both levels went through the whole sign-off with SIGNOFF PASS, and a later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit message.

State at the freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Top
     - Partition
   * - Testbench runs
     - 11 of 11 pass
     - tested where it stands, 11 of 11
   * - Line and branch coverage
     - 98.9% and 97.2%
     - 97.9% and 97.5%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - Whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS

Coverage and mutants run in CI (``make ci``, step ``mutants``), with coverage from this freeze on. The last RTL changes before the freeze, and what called for them:

- the skew buffer's packing register written through a decoded slot enable (the mutant check's translation of the RTL lost seven of every eight adjacent cycles, `Mutants and coverage on the RTL <mutants_01.rst>`__);
- carry-save phase sums in the correlator and the Gram accumulator and a cleared feedback copy in the solver's multiply-accumulate (placed slack of +2.7 ps on the partition and -71 ps at the top, `Partition placement and the scan_en paths <place_reader_01.rst>`__ and `Top placement and the scan_en paths <place_top_01.rst>`__);
- the internal protocol assertions removed (they fired in the netlist simulations from random starts before any reset, `Partition sign-off <signoff_reader_01.rst>`__).

Changes after the freeze
========================

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - Change
     - Reason
   * - 04c173d
     - ``control_registers``: STATUS bit 1 is write-1-to-clear, an overflow in the clearing cycle keeps it set, and a STATUS write is answered OKAY instead of SLVERR.
     - A change of the register map in release 1.1. Firmware could re-arm the adjacent change queue overflow flag only by a core reset, which drops the sector in progress in every reader. The new cases and their results are in `STATUS write-1-to-clear in the bench <status_w1c_01.rst>`__, the mutants in `Mutants with STATUS write-1-to-clear <mutants_03.rst>`__.
   * - 51ea872
     - ``control_registers``: a SKEW_MINUS or SKEW_PLUS write whose field lies above D_MAX = 8,163 is refused with SLVERR and changes nothing.
     - A change of the register map in release 1.3. Release 1.2 took 8,164 to 8,191 with OKAY and gave an unspecified alignment, so firmware that wrote such a value got wrong fits with no error. The cases and mutants are in `SKEW range of release 1.3 in the bench <skew_range_01.rst>`__, the change in metal alone in `Metal-only change for release 1.3 <metal_eco_01.rst>`__.
