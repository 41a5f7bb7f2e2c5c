====================
Power of release 1.5
====================

Release 1.5 lays both 1.1 GHz levels out again to draw less power (architecture, section Power recovery of the 1.1 GHz part), with the clock gates that the specification lists (section Power, Clock gates) and smaller clock trees. This record compares the sign-off power of release 1.5 with that of release 1.3. The figures before are release 1.3's layouts as signed off in the release-1.4 release run, whose power is that of `Power breakdown of release 1.3 <power_01.rst>`__. The figures after are the work build's sign-off of release 1.5, recorded at commit 52f341e. ``scripts/power_breakdown.py`` reads both runs' ``report.json`` and power tables and prints the tables below. ``RELEASE_BUILD`` is the build folder of the release-1.4 release run.

.. code-block:: sh

   python3 scripts/power_breakdown.py $RELEASE_BUILD/signoff/crosstrack_reader build/signoff/crosstrack_reader
   python3 scripts/power_breakdown.py $RELEASE_BUILD/signoff/crosstrack_top build/signoff/crosstrack_top

Both levels meet their locked goals at the workload:

.. list-table::
   :header-rows: 1

   * - Level
     - Goal (mW)
     - Release 1.3 (mW)
     - Release 1.5 (mW)
     - Verdict
   * - Partition, ``power_mw``
     - 25.54
     - 27.377
     - 24.050
     - pass
   * - Top, ``power_mw``
     - 122.18
     - 131.083
     - 113.671
     - pass

::

   power_mw  pass  24.05 (at most 25.54)
   total     pass  24.05 mW on the run test=workload, mode func, corner TT
   power_mw  pass  113.67 (at most 122.18)
   total     pass  113.7 mW on the run test=workload, mode func, corner TT

The top counts each partition at its own run's ``power_mw``, so 13.308 mW of the top's 17.413 mW saving is the four partitions' (fixed figures 115.507 to 102.199 mW) and 4.104 mW is the top's own power table.

Power by class
==============

Partition:

=======================================  =============  =============  ======
Class                                    Release 1.3    Release 1.5    Change
=======================================  =============  =============  ======
clock network                            2.630          2.358          -0.271
sequential                               4.842          4.705          -0.137
combinational                            1.763          1.797          +0.035
macro                                    18.142         15.189         -2.954
``power_mw``                             27.377         24.050         -3.327
power table (instances)                  18.377         15.050         -3.327
fixed macro figures                      9.000          9.000          0.000
``power_mw`` less ``macro_power_mw``     9.234          8.861          -0.374
=======================================  =============  =============  ======

Top:

=======================================  =============  =============  =======
Class                                    Release 1.3    Release 1.5    Change
=======================================  =============  =============  =======
clock network                            1.910          1.916          +0.006
sequential                               4.738          4.280          -0.458
combinational                            2.731          2.781          +0.050
macro                                    121.704        104.694        -17.010
``power_mw``                             131.083        113.671        -17.413
power table (instances)                  15.576         11.472         -4.104
fixed macro figures                      115.507        102.199        -13.308
``power_mw`` less ``macro_power_mw``     9.379          8.977          -0.402
=======================================  =============  =============  =======

All figures are in mW. Leakage, which lies within the classes, went from 0.277 to 0.278 mW at the partition and from 0.277 to 0.282 mW at the top. The logic power of the goals is the power table, which saves 18.1% at the partition (15.050 of 18.377 mW, against at most 16.539 mW) and 26.3% at the top (11.472 of 15.576 mW, against at most 14.02 mW).

Finding DR-33 reports the top's own logic as ``power_mw`` less ``macro_power_mw``, which is 8.977 mW against 14.02 mW. As the release-1.3 breakdown explains, that figure leaves out the skew memories' Liberty power, which the 15.576 mW base includes, so release 1.3 already gave 9.379 mW against the same 14.02 mW. The power table, 11.472 mW against 15.576 mW, is the comparison on a like basis.

Power by unit
=============

The units are those of the release-1.3 breakdown, in mW, the twelve of most power at release 1.3 and the rest in one row.

Partition:

=========================  ===========  ===========  ======
Unit                       Release 1.3  Release 1.5  Change
=========================  ===========  ===========  ======
delay                      6.820        6.812        -0.007
bank                       3.150        0.170        -2.979
(clock tree)               2.518        2.290        -0.228
correlation                1.487        1.344        -0.143
(other, no unit)           1.102        1.129        +0.028
broadcast                  0.815        0.818        +0.004
(repair and port buffers)  0.691        0.701        +0.010
streamer                   0.544        0.543        -0.001
samples                    0.423        0.423        0.000
node                       0.325        0.324        -0.001
solver                     0.231        0.225        -0.006
offsets                    0.127        0.127        +0.001
registers, sequencer       0.146        0.143        -0.003
total                      18.377       15.050       -3.327
=========================  ===========  ===========  ======

Top:

==================================================  ===========  ===========  ======
Unit                                                Release 1.3  Release 1.5  Change
==================================================  ===========  ===========  ======
skew_minus                                          3.838        1.815        -2.023
skew_plus                                           3.819        1.810        -2.009
(clock tree)                                        1.863        1.891        +0.028
gram                                                1.642        1.619        -0.023
(other, no unit)                                    1.540        1.525        -0.015
(repair and port buffers)                           1.237        1.303        +0.066
rebuild                                             0.739        0.732        -0.006
node                                                0.373        0.373        0.000
launch                                              0.218        0.209        -0.009
servo                                               0.120        0.007        -0.113
slave                                               0.063        0.063        0.000
decisions                                           0.057        0.057        0.000
registers, divider, both reset synchronizers        0.066        0.066        0.000
total                                               15.576       11.472       -4.104
==================================================  ===========  ===========  ======

The memories' own Liberty power, within the units above:

=======================  ==================  ===================  ===========  ===========
Instance                 Macro               Chip enable duty     Release 1.3  Release 1.5
=======================  ==================  ===================  ===========  ===========
bank.memory.macro        fakeram7_64x256     0.0018               3.088        0.135
delay.memory.macro       fakeregfile_128x64  1.0000 (not gated)   6.054        6.054
skew_minus.memory.macro  fakeram7_256x32     0.3746               3.100        1.249
skew_plus.memory.macro   fakeram7_256x32     0.3746               3.097        1.246
=======================  ==================  ===================  ===========  ===========

The register groups whose power changed through a new gate, in mW (widths and load rates from release 1.3's run):

==================================  =====  ================  ===========  ===========
Register                            Width  Load rate         Release 1.3  Release 1.5
==================================  =====  ================  ===========  ===========
correlation.corr_total              96     0.0014            0.122        0.008
correlation.energy_total            32     0.0014            0.041        0.003
skew_minus.change_time              104    0.0000            0.139        0.001
skew_plus.change_time               104    0.0000            0.138        0.001
skew_minus.change_value             8      0.0000            0.011        0.000
skew_plus.change_value              8      0.0000            0.011        0.000
servo.servo_offset                  64     0.0015 to 0.0029  0.080        0.001
servo.servo_set                     24     0.0015 to 0.0029  0.030        0.000
servo.servo_flag                    4      0.0015 to 0.0029  0.005        0.000
==================================  =====  ================  ===========  ===========

The first two are partition groups and the rest top groups. Every other register group moved by at most 0.018 mW (``gram.term_sum``, 0.186 to 0.168 mW).

Where the saving came from
==========================

The memory gates gave most of it. The coefficient bank's Liberty power fell from 3.088 to 0.135 mW in each partition, 2.953 mW or 89% of the partition's 3.327 mW, and with its gate and clock buffers the bank unit saved 2.979 mW (90%). At the top the two skew memories fell from 6.196 to 2.495 mW, 3.701 mW or 90% of the top's 4.104 mW. Of the bank's 0.135 mW, 0.129 mW is the macro's leakage.

The partition's clock tree, 139 buffers where release 1.3 has 279 (`Release 1.5 layouts and clock arrival <layout_1_5_01.rst>`__), saved 0.228 mW in the clock tree row (7%), and the clock network class fell by 0.271 mW. The top's column tree has 113 buffers where release 1.3's has 159, but the top's clock tree row rose by 0.028 mW and its clock network class by 0.006 mW, so these tables show no saving from the smaller tree at the top.

The flop gates gave the rest. The correlator totals saved 0.152 mW in their groups (5% of the partition's saving), and the correlation unit 0.143 mW. At the top the skew buffers' change history saved 0.297 mW (7%) and the servo port registers 0.113 mW in the servo unit (3%). The repair and port buffers and the cells without a unit rose by 0.038 mW in the partition and by 0.051 mW at the top.

What was not tried or checked
=============================

Vt and sizing recovery on data paths was not tried, since the gates and the partition's smaller tree met both goals. The relay stations and the register chain's stations were left without a gate, because their enables read the stop of a valid/ready path (finding DR-34), and so were the offset stage's passed value (finding DR-35), the sample buffer memory and the skew buffer's packing register, which load in every cycle.

The memories' Liberty views charge every clock edge whatever the chip enable. The clock pin's internal power is 1.345 in both its rise and fall tables with no condition on the enable, so the memory gates' saving is what those views give. A real memory's power on an idle clock edge differs, and was not modelled. Both sign-off reports state that limit, and that the workload's activity leaves glitch power out:

::

   the power of fakeram7_64x256, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   the power of fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   activity comes from a run without cell delays, so glitch power is left out

Power is taken at the typical corner only, on one workload. The unit and group figures rest on the names of the instances. The cells that synthesis names by number stay in the row without a unit.
