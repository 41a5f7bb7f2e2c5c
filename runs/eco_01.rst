================================
ECO stage for release 1.1
================================

Release 1.1 makes STATUS bit 1 write-1-to-clear (commit 04c173d). The change was made on the routed release-1.0 top by ``flow/scripts/eco.tcl`` with the change file ``eco/changes/01_status_w1c.tcl``, as `Engineering changes <../doc/eco.rst>`__ describes. These runs built the stage, at commits 670d987 to 83dd2d0, in a build folder that already held the release-1.0 partition.

Release-1.0 base
================

``make release-1.0`` synthesized the top from the release-1.0 RTL and ran every layout stage of the top again, because the synthesis stamp now names the release's copy of ``control_registers``. That copy was first a file in ``eco/`` with a header, then the current file with the reverse patch ``eco/release_1_0.patch`` applied in ``build/``, which repeats no RTL in the repository. Both times the netlist equalled the release run's byte for byte, and so did the routed DEF (MD5 42ae273b of both). The GDS differs only in its header's date. A patch with one context line changed was refused (``1 out of 3 hunks FAILED``), and make stopped.

Runs of the stage
=================

.. list-table::
   :header-rows: 1

   * - Run
     - What happened
     - Cause and fix
   * - 1
     - stopped: ``eco: no register node.top.forward_data[46]``
     - the database keeps a backslash before each bracket of a register's name; the lookup now drops it
   * - 2
     - routed, 8 cells and 25 nets; repair added 2 hold buffers on paths that no change touched, and one VT swap
     - held every start cell, and every net that touches no new cell, during repair
   * - 3
     - routed, 0 DRC violations; sign-off's frozen check stopped: ``Cannot add cell `\eco1_any_low' because a signal with the same name was already created``
     - a new gate's output net now takes the gate's name with ``_y``
   * - 4
     - frozen passes, then 22 of the top's checks pass (run ``top1`` below)
     - fill was removed in a window around each new cell, 82 fill cells
   * - 5
     - fill out for the whole stage, new cells into the nearest free sites, the flow's dont-use list; the same places as run 4
     - a last-repair trial (below) found no room for hold cells while the fill stayed in

The stage prints where each new cell went. Every new cell lies within 25.4 um of the farthest cell it connects, the span between the request register in the AXI corner of the top column and the two skew buffers' overflow registers::

   eco: placed eco1_any_low OR4x1_ASAP7_75t_L at (361.827, 72.225), farthest connected cell 8.59 um
   eco: placed eco1_error OA21x2_ASAP7_75t_L at (361.233, 74.385), farthest connected cell 5.99 um
   eco: placed eco1_skew_overflow NAND2x1_ASAP7_75t_L at (352.944, 93.015), farthest connected cell 25.35 um
   eco: placed eco1_overflow AND2x2_ASAP7_75t_L at (355.536, 89.505), farthest connected cell 19.25 um
   eco: 8 new cells, 25 nets to route

At the global route's parasitics the touched paths had setup slack of +358.8 ps or more and hold slack of +59.2 ps or more, so repair added nothing. Detailed routing of the 25 nets took under a second and left no violation, and ``check_antennas`` found none.

Sign-off checks
===============

On run 4, ``signoff run signoff/crosstrack_top.toml --only logic,timing,layout,decks,levels -j 8`` passed 22 checks, drc, lvs, frozen, equiv and rtl among them, with the release's setup slack of +95.787 ps and hold slack of +13.22 ps. Its levels check failed, because the partition's own run predates the RTL change and the partition's testbench reads ``control_registers``. The partition's layout did not change. On run 5, frozen and equiv passed again:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 8
   * - cells_removed
     - 0
   * - cells_resized, cells_moved
     - 0, 0
   * - nets_rerouted
     - 25

Fill cells are not counted by the frozen check, so the fill that made room needs no entry under ``except``.

Last-repair trial
=================

The same stage, with no change file and ``ECO_REPAIR=all``, ran on the result of run 5 in a scratch folder. With the fill in (before run 5) it found one endpoint below the flow's 15 ps hold margin and no room for hold cells. With the fill out it inserted 58 hold buffers, which the stage placed and routed (3 violations after the first pass of detailed routing, none after the second), and the worst hold slack at the global route's parasitics went from 14.98 to 15.01 ps. The trial shows that the stage serves as a last repair; its result was not used, since sign-off found hold met.
