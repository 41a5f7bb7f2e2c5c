=====================================
Equivalence of the top with its RTL
=====================================

The compact derivative's top lays out the top's synthesized netlist of release 1.5, since the top's RTL did not change. ``make equivalence-top`` proves that netlist equal to the current top RTL, with ``crosstrack_reader`` a black box compared at its pins, in the same way as ``make equivalence-release`` compares it with release 1.3's RTL. The check runs in CI. Run of 2026-12-23 on the work build of commit fc1bc7d, four threads.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Time
   * - ``build/crosstrack_top/synth.v``
     - EQUIVALENT (exit 0), 6 boxes compared at their pins
     - 15 s
   * - The same with one ``AND2x2`` (``_19544_``) swapped for an ``OR2x2``
     - NOT-EQUIVALENT (exit 1), first difference at ``u_reader3.east_bcast_commit_pending``
     - 12 s

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 6
   Found difference for PO: u_reader3.east_bcast_commit_pending (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

The bad netlist was given as ``EQCHECK_TOP_NETLIST``, with the stages folder copied beside it. The compact partition's netlist is proved equal to its RTL by sign-off's own equivalence check in each sign-off run of ``crosstrack_reader_compact``.
