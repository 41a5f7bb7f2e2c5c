====================
Engineering changes
====================

A change after release is made on the routed top of the last release, not by a new layout. The signed-off placement, clock tree, pins and outline stay, a few cells are added beside the logic they change, and only the nets whose pins changed are routed again. The partition is not changed by an ECO, and its layout stages are reused as they are.

Builds
======

Each older release is built from its own RTL, which make recreates from the committed files. ``eco/release_1_2.patch`` is a reverse patch on release 1.3's RTL that gives the RTL of release 1.2, which release 1.1 shares, and make applies it to a copy of ``build/rtl_1_3`` in ``build/rtl_1_2``. ``eco/release_1_0.patch`` is a reverse patch on that form, and make applies it to a copy of ``build/rtl_1_2`` in ``build/rtl_1_0``, with any other file that it touches copied from the current RTL. Both patches are applied with no fuzz, so a patch that does not apply exactly stops the build. A later release that changes the RTL adds a reverse patch from its files to those of the release before, and the older patches apply to that form in turn.

The top of each older release is synthesized from those copies, into ``build/crosstrack_top/release_1_0/synth.v`` and ``build/crosstrack_top/release_1_2/synth.v``, each with a stamp of its own. ``build/crosstrack_top/synth.v`` is the synthesis of the current RTL. It is the equivalence reference of the current release and the netlist from which its change is found, and no layout of an older release reads it.

``eco/release_1_3.patch`` is a reverse patch on the current RTL of both levels that gives release 1.3's, which releases 1.0 to 1.4 are built from, and ``eco/release_1_7.patch`` one on the current top RTL that gives release 1.7's, from which the tops of releases 1.5, 1.6 and 1.7 are synthesized into ``build/crosstrack_top/release_1_7/synth.v``. ``make release-1.3-patch`` and ``make release-1.7-patch`` write them again after a change of the RTL. The partition of releases 1.5 to 1.8 is synthesized from the current RTL.

``make release-1.0`` builds the released top from its synthesis. Every layout stage of that build is the one that made release 1.0, and its routed database is ``build/crosstrack_top/release_1_0/final.odb``, with the DEF, netlist, parasitics and GDS beside it.

``make release-1.1`` then runs the ECO in the flow variant ``eco``. The change files in ``eco/changes`` are sourced in name order on a copy of that database, the new cells are placed and the touched nets routed, and the flow's own final stages extract the parasitics and merge the partitions' GDS. The result is ``build/crosstrack_top/release_1_1/final.*``. Release 1.1 was signed off on it, with the synthesis of the RTL of that time for the equivalence check. Each stage has a content stamp, so a new change file redoes the ECO from the release-1.0 database, and a change to the release-1.0 RTL or layout scripts redoes that build first.

``make release-1.2`` lays both levels out again with spare cells (Specification, Spare cells), in builds of their own, the top from the release-1.2 synthesis. The routed DEFs are ``build/crosstrack_reader/release_1_2/final.def`` and ``build/crosstrack_top/release_1_2/final.def``.

``make release-1.3`` makes the metal-only change of release 1.3 on a copy of the routed release-1.2 top, in the flow variant ``release_1_3`` (Metal-only changes below). The partition of release 1.3 is that of release 1.2, the same build. Sign-off, the hand-off and the project's scripts read release 1.3, and ``make signoff`` builds releases 1.1 and 1.2 beside it, since the partition's ``[frozen]`` table starts from release 1.1 and the top's from release 1.2.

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

From release 1.2 each level holds groups of spare gates and a spare scan flop in its base layers (Specification, Spare cells). A later change can then be made in the metal and via layers alone: the ties of the spares it uses are cut, their pins are joined to the logic, and a spare flop's D and Q take the place of a new register while it stays on its scan chain. The ``[frozen]`` table of such a release keeps ``base_layers`` as well.

Metal-only changes
==================

A metal-only change adds, moves and resizes no cell. Its change files lie in ``eco/metal`` and use the procedures of ``flow/scripts/spare_eco.tcl``, which take a spare where ``add_gate`` would add a cell. Release 1.1's change files and ECO stage are not read by it, and its stage has a stamp of its own.

.. list-table::
   :header-rows: 1

   * - Procedure
     - Does
   * - ``take_spare FUNCTION INPUTS NET [TOWARD]``
     - takes a free spare for FUNCTION (``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``aoi22``) of the nets in INPUTS, cuts the tie of every input it uses, and drives a new net NET
   * - ``move_pin CELL PIN NET``
     - moves a pin of a start cell onto another net
   * - ``register_cell NAME``, ``block_inst NAME``, ``pin_net CELL PIN``, ``net_driver NET``
     - find registers, cells, nets and drivers by query
   * - ``expect_master CELL PATTERN``
     - stops the stage unless the cell is of the expected type
   * - ``register_carriers CELL``, ``pick_carrier CARRIERS POLARITY POINT``
     - the nets that carry a register's output (its QN, and single buffers and inverters on it), and the one of a given polarity to tap

``take_spare`` tries the spares whose kind serves the function, the nearest first to the mean place of the inputs' drivers and of the points in TOWARD. An AOI21 or AOI22 with joined inputs stands in for a NOR2, an OAI21 with joined inputs for a NAND2, and a NAND2 or NOR2 with joined inputs for an inverter, each at a cost of 4 um in the ranking. A spare is passed over if taking it would leave a flop of the register block without a free spare of that kind within the reach R that ``make measure-spares`` derives (15.28 um at the top), where one was within reach before. If every candidate fails that test, the nearest is taken and the stage reports the miss.

The stage runs in four steps on the release-1.2 database:

1. The change files edit the netlist (``flow/scripts/metal_eco.tcl``). The patch is timed at placement parasitics, and the stage stops on negative setup or hold slack through any spare it took. The spare-reach measure then runs on the patched database. Each changed net is put in a route plan: a new net, or a net that lost a pin, is routed anew, and must be wired on M3 and below; a net that only gained pins and has wire above M3 keeps its wire and gets a branch.
2. A routing session of its own (``flow/scripts/metal_route.tcl``) reads the patched DEF and marks every other net special, its wire within 10 um of the change turned into special wire and the rest dropped, so the router sees it and can move none of it. A branch becomes a net of its own from the old pin nearest the new pins. The planned nets are routed on M2 and M3 alone, with antenna violations cured by metal bridges. The session stops on any violation but those where a branch meets its own net's wire at the shared pin, on any wire above M3 or outside the window, and on any antenna violation.
3. ``scripts/splice_routes.py`` writes that wire into the patched DEF: a net routed anew takes it in place of its old wire, and a net with a branch keeps its old wire and gains the branch's.
4. The spliced DEF is read back, checked by ``check_wiring`` and the router's rule check over the whole top, and saved as the variant's ``6_1_fill.odb``. The flow's final report extracts the parasitics and writes the final views, and its GDS merge adds the partitions.

Sign-off for a metal-only release holds base layers, clock tree, ports, pins, pin order and outline to the start DEF, and every via and metal from V3 up by the technology LEF's names. ``make mask-list`` runs the frozen check once more with every routing and cut layer held, in an ``--out`` of its own, and its table of changed layers is the mask list of the release.

Release 1.3
===========

Release 1.3 refuses a SKEW_MINUS or SKEW_PLUS write whose field [12:0] lies above D_MAX = 8,163 with SLVERR (Interface, Where requests meet). The synthesis of the 1.3 RTL, compared with release 1.2, changes two end points of the register block, and the change gates their old terms:

.. list-table::
   :header-rows: 1

   * - End point
     - Term in release 1.2
     - Term in release 1.3
   * - SLVERR register ``registers.local_error``, refused input of its hold mux
     - ``refused``
     - ``refused`` or (``write`` and ``skew_word`` and ``above``)
   * - Shadow clock gate ``registers.shadow_gate``, write input of its enable
     - ``shadow_write``
     - ``shadow_write`` and not (``skew_word`` and ``above``)

The enable's other input is the core reset, unchanged, so the first cycle of a reset still loads D_MIN with a SKEW write in the request register. The register's hold mux already takes ``local_valid``, and ``shadow_write`` already holds valid and write, so the enable is the old enable and not (``above`` and valid and write and ``skew_word`` and reset released). A field lies above 8,163 when bits 12 to 5 are all 1 and one of bits 4 to 2 is 1. The data bits come from the request register ``node.top.forward_data``, whose registers have only QN. Bits 3, 4 and 5 are taken from the inverters on QN, and bit 10 from the buffer on QN, because those nets are wired on M3 and below. Bit 12 has no such net, so its QN keeps its wire and gets a branch. ``skew_word`` is the net that the release-1.2 netlist already decodes for the refused term.

The patch, mapped onto spare kinds:

.. list-table::
   :header-rows: 1

   * - Net
     - Kind
     - Inputs
     - Function
   * - ``skew_range_none_4_3``
     - NOR2
     - d4, d3
     - neither bit 4 nor bit 3
   * - ``skew_range_any_4_2``
     - NAND2
     - ``none_4_3``, not d2
     - one of bits 4 to 2
   * - ``skew_range_not_low``
     - NAND2
     - d5, ``any_4_2``
     - not (bit 5 and one of bits 4 to 2)
   * - ``skew_range_low_above``
     - NOR2
     - not d6, ``not_low``
     - bits 6 and 5 and one of bits 4 to 2
   * - ``skew_range_ones_8_7``, ``_10_9``, ``_12_11``
     - NOR2
     - the inverted bits
     - both bits 1
   * - ``skew_range_not_high``
     - NAND2
     - ``ones_12_11``, ``ones_10_9``
     - not bits 12 to 9
   * - ``skew_range_not_middle``
     - NAND2
     - ``ones_8_7``, ``low_above``
     - not the rest
   * - ``skew_range_above``
     - NOR2 (AOI21 with joined inputs)
     - ``not_high``, ``not_middle``
     - ``above``
   * - ``skew_range_not_skew_above``
     - NAND2
     - ``skew_word``, ``above``
     - not (``skew_word`` and ``above``)
   * - ``skew_range_not_refused``
     - INV
     - ``refused``
     -
   * - ``skew_range_refused``
     - OAI21
     - not ``write``, ``not_skew_above``, ``not_refused``
     - new refused term
   * - ``skew_range_write_held``
     - NAND2
     - ``shadow_write``, ``not_skew_above``
     -
   * - ``skew_range_shadow_write``
     - INV
     - ``write_held``
     - new shadow write term

That is 15 spares: six NAND2, five NOR2, one AOI21 as a NOR2, one OAI21 and two inverters. No gate of release 1.2 is replaced: the old refused term now drives the spare inverter alone, and the old shadow-write net drives the spare NAND2 in place of the enable gate, beside its other loads. The spares taken, by group, are in ``spares_taken.txt`` of the variant's reports, and `Metal-only change for release 1.3 <../runs/metal_eco_01.rst>`__ gives the run.
