====================
Engineering changes
====================

A change after release is made on the routed top of the last release, not by a new layout. The signed-off placement, clock tree, pins and outline stay, a few cells are added beside the logic they change, and only the nets whose pins changed are routed again. The partition is not changed by an ECO, and its layout stages are reused as they are.

Builds
======

Each older release is built from its own RTL, which make recreates from the committed files. ``eco/release_1_2.patch`` is a reverse patch on the current RTL that gives the RTL of release 1.2, which release 1.1 shares, and make applies it to copies of the files that it touches in ``build/rtl_1_2``. ``eco/release_1_0.patch`` is a reverse patch on that form, and make applies it to a copy of ``build/rtl_1_2`` in ``build/rtl_1_0``, with any other file that it touches copied from the current RTL. Both patches are applied with no fuzz, so a patch that does not apply exactly stops the build. A later release that changes the RTL adds a reverse patch from its files to those of the release before, and the older patches apply to that form in turn.

The top of each older release is synthesized from those copies, into ``build/crosstrack_top/release_1_0/synth.v`` and ``build/crosstrack_top/release_1_2/synth.v``, each with a stamp of its own. ``build/crosstrack_top/synth.v`` is the synthesis of the current RTL. It is the equivalence reference of the current release and the netlist from which its change is found, and no layout of an older release reads it. The partition's RTL is the same in every release, so its one synthesis serves every release.

``make release-1.0`` builds the released top from its synthesis. Every layout stage of that build is the one that made release 1.0, and its routed database is ``build/crosstrack_top/release_1_0/final.odb``, with the DEF, netlist, parasitics and GDS beside it.

``make release-1.1`` then runs the ECO in the flow variant ``eco``. The change files in ``eco/changes`` are sourced in name order on a copy of that database, the new cells are placed and the touched nets routed, and the flow's own final stages extract the parasitics and merge the partitions' GDS. The result is ``build/crosstrack_top/release_1_1/final.*``. Release 1.1 was signed off on it, with the synthesis of the RTL of that time for the equivalence check. Each stage has a content stamp, so a new change file redoes the ECO from the release-1.0 database, and a change to the release-1.0 RTL or layout scripts redoes that build first.

``make release-1.2`` lays both levels out again with spare cells (Specification, Spare cells), in builds of their own, the top from the release-1.2 synthesis. The routed DEFs are ``build/crosstrack_reader/release_1_2/final.def`` and ``build/crosstrack_top/release_1_2/final.def``. Sign-off, the hand-off and the project's scripts read release 1.2, and ``make signoff`` builds release 1.1 beside it, since both levels' ``[frozen]`` tables start from release 1.1.

Change files
============

A change file is Tcl that edits the netlist with OpenROAD's database commands. It finds what it changes by query, with these procedures of ``flow/scripts/eco.tcl``:

.. list-table::
   :header-rows: 1

   * - Procedure
     - Returns
   * - ``register_cell NAME``
     - the register whose RTL name is NAME, such as ``registers.overflow_seen``
   * - ``block_inst NAME``
     - the cell of that name
   * - ``pin_net CELL PIN``
     - the net on a pin
   * - ``add_gate NAME CELL OUTPUT INPUTS``
     - a new gate, with each input pin of INPUTS on its net and its output on a new net ``NAME_y``
   * - ``gate_before CELL PIN NAME TYPE OUTPUT INPUT INPUTS``
     - a new gate in front of a pin: the pin's old net enters at INPUT, and the gate drives the pin

Every register of ASAP7 that the flow uses has only an inverted output (QN), so a change file states which polarity it takes. Names of new cells start with ``eco`` and the change's number. A wrong name stops the stage with an error that names it.

Placement, repair and routing
=============================

Each new cell starts at the mean place of the cells it connects. Fill and decap cells are taken out first, every other cell is locked, and detailed placement moves only the new cells into the nearest free sites. Fill goes back into every gap afterwards. The stage prints where each new cell went and how far its farthest connected cell lies.

Timing is repaired at the global route's parasitics, with the flow's margins, on the touched paths only: every start cell and every net that touches no new cell is held, so repair can only size new cells and buffer their nets. The release was signed off, so without this the hold margin would send repair into paths that no change touched. Cells that repair adds are placed the same way.

Every net whose list of pins changed loses its wires and is routed again by the incremental global route and detailed routing. Every other wire stays.

With no change file and ``ECO_REPAIR=all``, the same stage repairs every path of a routed database by buffers alone, since start cells stay held. This serves as a last timing repair after routing.

Sign-off
========

For release 1.1 the top's sign-off configuration had a ``[frozen]`` table that held ports, pins, pin order, outline, placement and clock tree to the release-1.0 DEF. The equivalence check compares the final netlist with the synthesis of the current RTL. Fill cells are not counted as cells, so the fill that gives way to new cells needs no entry under ``except``.

Release 1.1
===========

Release 1.1 makes STATUS bit 1 write-1-to-clear (Interface, Registers and Where requests meet). Synthesis keeps the request register that the local unit and the register chain share (``node.top.forward_data``), so the change reads the write flag, the offset and the data from it. Two registers get a gate in front of their D input, and six gates decode the write:

.. list-table::
   :header-rows: 1

   * - Register
     - Next state in release 1.0
     - Next state in release 1.1
   * - ``registers.local_error``
     - D
     - D and not ``status_write``
   * - ``registers.overflow_seen``
     - D
     - D and not (``status_write`` and ``wdata[1]`` and not ``skew_overflow``)

Here ``status_write`` is a valid write to offset 9, and ``skew_overflow`` is either skew buffer's overflow register. D is 0 during the core reset, so the reset still clears the bit, and an overflow in the clearing cycle keeps it set.

Spare cells
===========

From release 1.2 each level holds groups of spare gates and a spare scan flop in its base layers (Specification, Spare cells). A later change can then be made in the metal and via layers alone: the ties of the spares it uses are cut, their pins are joined to the logic, and a spare flop's D and Q take the place of a new register while it stays on its scan chain. The ``[frozen]`` table of such a release keeps ``base_layers`` as well. The change-file procedures above add new cells, so a metal-only change needs procedures that take spares instead, and those are not written yet.
