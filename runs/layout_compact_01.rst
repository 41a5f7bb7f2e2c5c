==========================
Compact derivative layouts
==========================

The compact derivative lays release 1.5 out again with the coefficient bank on the 256x64 memory (specification, Compact derivative), in the flow variant ``compact`` (``make grade-compact``). The partition is synthesized from the compact file list, and the top is release 1.5's netlist with four compact partitions. The runs below are the ones that decided a setting, in order, all in the work build.

Outline
=======

The partition's outline script sizes the die from the cells at 52% beside the two macros and their halos, with every flop at the size of its scan flop and the spare groups counted from the spare script's own group (18 groups of 1.39 um2 made, 19 estimated). Its height is not free, since the top must be a 3:1 rectangle of four partitions, three channels and the channel to the top column, margins and the column at the partition's height. With the column's area from the top's cells at 52% beside its skew buffers (5,477 um2), the script solves that shape for the height and rounds it to 0.144 um::

   outline: 3108.7 um2 of cells, 19 spare groups of 1.39 um2, 1351.7 um2 of macros with halos
   outline: die 64.800 x 114.192 um, 7399.6 um2, for a top of 361.116 x 120.144 um
   crosstrack_reader 2_floorplan.odb with spares: 3137.7 um2 over 6030.8 um2, utilization 52.03%

The top's outline script, unchanged, then gives 361.152 by 120.144 um, 3.006:1 and 43,390 um2, with a column 48.0 um wide. The sample buffer and the bank stand on the south edge by release 1.5's rule, which shares the free width between the two side strips by the pins that face each. The 256x64 bank has about a quarter of the 64x256's pins, so the west strip grew from 7.3 to 22.7 um and the east strip shrank from 18.2 to 15.0 um. The pin script of release 1.5 places the same 718 slots in the same order, 8 of them beside the macros at 5.232 um and the rest two M4 tracks apart above them.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Router markers
     - Clock arrival against release 1.5
     - Flat hold at FF, func and shift (ps)
     - Outcome
   * - partition, commit 9cb0523
     - +15.5
     - +9.0
     - 0
     - -1.9 to -4.5 ps in the partitions' groups over the top runs
     - see below
     - kept
   * - top, release 1.5's column aim of 294 ps, commit 9cb0523
     - +112.8
     - 0 violations
     - 0
     - servo -11.4, AXI -15.0, decisions -10.0
     - not run
     - measure-clock FAIL
   * - top, aim 302 ps, commit 2bb7ce6
     - +100.0
     - 0 violations
     - 0
     - -4.9 to +5.0
     - -2.3 and not run
     - flat timing FAIL
   * - top, aim 297 ps
     - not kept
     - 0 violations
     - 0
     - -4.2 to +2.7
     - +3.6 and +0.9
     - too thin
   * - top, aim 297 ps and the column's inputs repaired against flat timing's reference, commit 4a262e1
     - +103.7
     - 0 violations
     - 0
     - -3.6 to +2.9
     - +8.9 and +6.4
     - kept

Setup and hold are the flow's final report at the slow and fast corners. The arrival figures are ``make measure-clock GRADE=compact``, each port group's mean clock arrival at SS on the extracted layout against release 1.5's, which may move by 10 ps at most.

Column delay
============

With release 1.5's settings the column's one delay buffer landed at 289.8 ps by the placement's estimate, within the 6 ps at which the spine script stops adding buffers, and the column's port registers came out 10 to 15 ps before release 1.5's::

   servo               96 registers,   265.6 ps, reference    96 registers,   277.0 ps, moved -11.4 ps, FAIL
   axi                 91 registers,   267.3 ps, reference    91 registers,   282.3 ps, moved -15.0 ps, FAIL

The estimate lay 17.6 to 24.2 ps above the extracted arrival, against 10.4 to 17.2 ps in release 1.5, and the shorter spine brings the partitions' clock pins 2 ps earlier by the placement's estimate. Raising the aim to 302 ps took two delay buffers, and every group came within 5 ps.

Flat hold at the column's inputs
================================

Flat timing on that layout failed hold at FF in the functional mode::

   func fast worst hold -2.3 ps, scan_in[16] to spare_c23r0_flop_0/SI

Flat timing reads the top's SDC over both levels, so the input delays count from the register nearest the mean arrival over all of them, which the 19,764 partition registers set. Here that was ``u_reader0/delay.read_word[17]`` at 133.0 ps, while the column's first scan flop is clocked at 171.2 ps. The top's own timing counts from the column's mean, about 38 ps later, so the flow's repair saw that much more hold on this path and left it. The path holds only two buffers between ``scan_in[16]`` and the flop. An aim of 297 ps moved the column 2.6 ps earlier and passed, but left 0.9 ps in shift mode on the same path.

The fix is a hook after the tree (``flow/scripts/compact_top_clock.tcl``), which runs release 1.5's spine script and then repairs hold once more with the minimum input delay of ``scan_in*`` and ``dec_*`` moved 40 ps back, then reads the constraints again. It put 60 buffers on 20 end points, and flat hold at FF rose to +8.9 ps in func, inside a partition, and +6.4 ps in shift, on ``dec_adj_plus[3]``. The AXI inputs need no such repair, since only the column's registers run on ``axi_clk`` and both views take the same mean.

Release 1.5 rebuilt
===================

The commit that brought the compact RTL also changed three files of release 1.5's partition RTL, whose synthesis stays byte-equal, so the stamps of release 1.5's synthesis and of all its layout stages changed. Both levels of release 1.5 were built again before the compact runs, and their DEFs equal the recorded ones (partition b0b2778d, top 35db1ef5). The synthesized netlists are 5952dfa5 and c907d21b, and the eight other DEFs kept theirs. ``make -n release-1.5 grade-1250 release-1.3 release-1.2 release-1.1 release-1.0`` then lists no stage as due.

Not tried
=========

The macro share of the south edge and the pin spread were kept from release 1.5 and not varied. The tree settings, spare groups and grids are release 1.5's at both levels; the top's grid was settled by the drop check in `Static drop of the compact top <ir_compact_01.rst>`__.
