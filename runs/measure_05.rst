===================================
Clock arrival at the port registers
===================================

The SoC balances its own boundary flops against the clock arrival at the port registers that the integration notes give. Port delays are timed from each level's own arrival, so a shorter tree can move that arrival with no sign-off check failing (design review finding DR-32). The power recovery of the 1.1 GHz part therefore keeps the mean clock arrival at SS of each port group's registers within 10 ps of release 1.3's (architecture, section Power recovery of the 1.1 GHz part). ``make measure-clock`` (``scripts/measure_clock.tcl``) now reports these means and compares them with release 1.3's. This record describes how the means are formed, gives the figures of release 1.3 and of the 1.25 GHz grade, the runs on bad inputs that were seen to fail, and the result of release 1.5.

How the means are formed
========================

The measure runs twice for each pair of layouts. The first run reads the partition's final layout and its extracted parasitics with the SS libraries. It takes the arrival (latest rising) from the partition's ``clk`` port to every register clock pin, and for each ``west_`` and ``east_`` port bit the registers that capture it (inputs) or launch it (outputs). A clock gate that a port enables counts in the bit's arrival range but is no register, so it stays out of the means. The second run reads the top's layout with the partition's Liberty view and the figures of the first run. A register inside a partition is counted at the top's arrival at that instance's clock pin plus the register's own arrival from the partition run.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers counted
   * - ``samples``
     - behind the ``smp_*`` ports
   * - ``decisions``
     - behind the ``dec_*`` ports
   * - ``coefficients``
     - behind the ``coef_*`` ports
   * - ``servo``
     - behind the ``servo_*`` ports
   * - ``axi``
     - behind the ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*`` and ``axi_r*`` ports
   * - ``axi_phase``
     - behind the ``axi_phase`` port
   * - ``u_readerN/west``, ``u_readerN/east``
     - behind every port of that partition instance's west or east edge

For an input port the registers are those at the ends of its fan-out, and for an output port those that start its fan-in. Where the path reaches a partition pin, the registers behind that pin in the partition run stand for it. Each register counts once in a group. The mean is rounded to 0.1 ps, and a group fails when it moved by more than the tolerance, 10 ps unless ``MEASURE_ARRIVAL_TOLERANCE`` gives another number. A tolerance that is not a number, a reference that cannot be read, a reference line that is not a group, count and mean, a group given twice, a group found on only one side and a reference group with no registers each fail the measure.

The reference is release 1.3's final layouts, read from their final databases and parasitics: the partition built as ``crosstrack_reader_1_2``, which release 1.3 keeps, and the top ``crosstrack_top_1_3``. The target measures them first and writes their means, one line per group, for the comparison. The 1.25 GHz grade has no reference, so ``make measure-clock GRADE=1250`` prints the means alone.

Release 1.3 and the 1.25 GHz grade
==================================

In the 1.1 GHz run below, the measured layouts were release 1.3's own as well as the reference. Every group moved +0.0 ps and the measure passed, which shows the reference and the comparison reading the same figures.

::

   crosstrack_reader: 4912 register clock pins, clk port to clock pin 175.6 to 199.3 ps, 1290 boundary bits, 1161 port registers
     samples            128 registers,   264.3 ps, reference   128 registers,   264.3 ps, moved +0.0 ps, ok
     u_reader3/east    1061 registers,   264.2 ps, reference  1061 registers,   264.2 ps, moved +0.0 ps, ok
   clock of crosstrack_top: pass

The 1.25 GHz run printed the grade's means with no comparison:

::

   clock arrival at the port registers: no reference for this grade
   crosstrack_reader: 4915 register clock pins, clk port to clock pin 209.1 to 234.6 ps, 1290 boundary bits, 1161 port registers
   clock arrival at the port registers, mean at SS, no reference:
   clock of crosstrack_top: pass

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Release 1.3 (ps)
     - 1.25 GHz grade (ps)
   * - ``samples``
     - 128
     - 264.3
     - 295.9
   * - ``decisions``
     - 16
     - 277.0
     - 311.0
   * - ``coefficients``
     - 473
     - 264.7
     - 295.5
   * - ``servo``
     - 96
     - 279.3
     - 307.6
   * - ``axi``
     - 91
     - 283.9
     - 314.8
   * - ``axi_phase``
     - 1
     - 278.0
     - 305.4
   * - ``u_reader0/west``, ``east``
     - 966, 1061
     - 265.1, 265.0
     - 295.9, 296.1
   * - ``u_reader1/west``, ``east``
     - 966, 1061
     - 264.7, 264.7
     - 295.8, 295.9
   * - ``u_reader2/west``, ``east``
     - 966, 1061
     - 264.5, 264.4
     - 302.4, 302.5
   * - ``u_reader3/west``, ``east``
     - 966, 1061
     - 264.3, 264.2
     - 302.2, 302.4

Runs on bad inputs
==================

The top run on release 1.3's layouts was repeated against copies of release 1.3's reference, each with one fault, and twice with another tolerance. Every run but the one at exactly 10.0 ps failed, with these verdict lines:

.. list-table::
   :header-rows: 1

   * - Input
     - Lines reported
   * - ``coefficients`` mean raised by 11.0 ps, to 275.7 ps
     - ``coefficients 473 registers, 264.7 ps, reference 473 registers, 275.7 ps, moved -11.0 ps, FAIL``, then ``clock of crosstrack_top: FAIL, 1 faults``
   * - ``coefficients`` mean lowered by 10.0 ps, to 254.7 ps
     - ``coefficients 473 registers, 264.7 ps, reference 473 registers, 254.7 ps, moved +10.0 ps, ok``, then ``clock of crosstrack_top: pass``
   * - The same reference, tolerance 9.5
     - ``coefficients 473 registers, 264.7 ps, reference 473 registers, 254.7 ps, moved +10.0 ps, FAIL``, then ``clock of crosstrack_top: FAIL, 1 faults``
   * - Tolerance ``ten``
     - ``clock of crosstrack_top: FAIL, arrival tolerance ten is not a number``
   * - ``decisions`` line removed
     - ``decisions 16 registers, 277.0 ps, not in the reference: FAIL``, then ``clock of crosstrack_top: FAIL, 1 faults``
   * - Line ``u_reader4/west 966 265.0`` added
     - ``u_reader4/west in the reference only: FAIL``, then ``clock of crosstrack_top: FAIL, 1 faults``
   * - ``axi_phase`` line ending in ``ps``
     - ``arrival reference line 6: FAIL, not a group, count and mean: axi_phase 1 278.0 ps``, then ``axi_phase 1 registers, 278.0 ps, not in the reference: FAIL`` and ``clock of crosstrack_top: FAIL, 2 faults``
   * - ``servo`` count set to 0
     - ``servo 96 registers, 279.3 ps, no registers in the reference: FAIL``, then ``clock of crosstrack_top: FAIL, 1 faults``
   * - No reference file
     - ``arrival reference: FAIL, couldn't open "/tmp/clockwork/bad/absent_file.txt": no such file or directory``, each of the 14 groups ``not in the reference: FAIL``, then ``clock of crosstrack_top: FAIL, 15 faults``

The lines are shown with their column spacing closed up. The 1.25 GHz layouts were also measured in place of release 1.5's against release 1.3's reference. Every group moved by 27.4 to 38.2 ps and failed:

::

     samples            128 registers,   295.9 ps, reference   128 registers,   264.3 ps, moved +31.6 ps, FAIL
     decisions           16 registers,   311.0 ps, reference    16 registers,   277.0 ps, moved +34.0 ps, FAIL
     axi_phase            1 registers,   305.4 ps, reference     1 registers,   278.0 ps, moved +27.4 ps, FAIL
     u_reader3/east    1061 registers,   302.4 ps, reference  1061 registers,   264.2 ps, moved +38.2 ps, FAIL
   clock of crosstrack_top: FAIL, 14 faults
   make: *** [tools/measure.mk:91: measure-clock] Error 1

Release 1.5
===========

The final run measured the work build's final release-1.5 layouts against the same release-1.3 reference, and its partition figures name the partition's ``release_1_5/6_final.odb``. Its output folder holds both sets of means and both partition figures, but the run's log was not kept, so the moves below are the differences between the two means files. They are the moves that the layout record gives for the final layouts. Release 1.5's partition has 4,915 register clock pins at 183.4 to 209.9 ps from its ``clk`` port, where release 1.3's has 4,912 at 175.6 to 199.3 ps. The layouts and the steps that brought the arrivals back are in `Release 1.5 layouts and clock arrival <layout_1_5_01.rst>`__.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Release 1.3 (ps)
     - Release 1.5 (ps)
     - Moved (ps)
   * - ``samples``
     - 128
     - 264.3
     - 269.6
     - +5.3
   * - ``decisions``
     - 16
     - 277.0
     - 282.2
     - +5.2
   * - ``coefficients``
     - 473
     - 264.7
     - 268.6
     - +3.9
   * - ``servo``
     - 96
     - 279.3
     - 277.0
     - -2.3
   * - ``axi``
     - 91
     - 283.9
     - 282.3
     - -1.6
   * - ``axi_phase``
     - 1
     - 278.0
     - 275.5
     - -2.5
   * - ``u_reader0/west``, ``east``
     - 966, 1061
     - 265.1, 265.0
     - 268.4, 267.7
     - +3.3, +2.7
   * - ``u_reader1/west``, ``east``
     - 966, 1061
     - 264.7, 264.7
     - 268.2, 267.6
     - +3.5, +2.9
   * - ``u_reader2/west``, ``east``
     - 966, 1061
     - 264.5, 264.4
     - 267.9, 267.3
     - +3.4, +2.9
   * - ``u_reader3/west``, ``east``
     - 966, 1061
     - 264.3, 264.2
     - 267.8, 267.1
     - +3.5, +2.9

Every group kept its register count and moved by -2.5 to +5.3 ps, within the 10 ps of the power recovery targets.

What was not checked
====================

The measure holds each group's mean and nothing else. The spread within a group and the fast corner are not compared with release 1.3. The release-1.5 run's verdict line, insertion figures and hop skews were not kept, so they are not quoted here. The 1.25 GHz grade's means are printed for the record and held to no figure.
