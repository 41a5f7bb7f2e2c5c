==============================
Power breakdown of release 1.3
==============================

The power recovery of the 1.1 GHz part (architecture, section Power recovery of the 1.1 GHz part) asks for 10% less logic power at both levels, and design review finding DR-35 asks that its candidates come from a measured breakdown by unit and class. This record gives that breakdown for the release-1.3 sign-off runs of the partition and the top, before any change. The netlists are release 1.3's routed netlists (``final.v`` MD5 bc74bbf9 for the partition and cc50d31b for the top), the same as in the release-1.3 and release-1.4 release runs. The figures come from each run's ``report.json``, its power table (``power/instances.tsv``, one row per leaf instance), the class of each instance that sign-off took from its clock session (``power/clocks.log``), the workload's activity (``activity/activity.tcl``), the routed netlist (``layout/final.v``) and the Liberty files that the power session read. ``scripts/power_breakdown.py`` reads them and prints the tables below. ``BUILD_DIR`` is the build folder of the release-1.3 ``make signoff``.

.. code-block:: sh

   python3 scripts/power_breakdown.py $BUILD_DIR/signoff/crosstrack_reader \
       --include '^correlation\.(corr|energy)_total$' --include '^streamer\.lanes\[\d\]\.station\.' \
       --include '^sequencer\.terms' --include '^offsets\.' --tsv reader_power.tsv
   python3 scripts/power_breakdown.py $BUILD_DIR/signoff/crosstrack_top \
       --include '^registers\..*shadow$' --include '^rebuild\.(negated_)?taps$' --include '^gram\.holding$' \
       --include '^skew_(minus|plus)\.(packed_bits|change_time|change_value)$' --include '^servo\.' --tsv top_power.tsv

What the figures contain
========================

Sign-off puts every register in the sequential class and every cell whose output carries a clock (clock buffers, inverters and clock gates) in the clock class. Macros form the macro class and the rest is combinational. Leakage is part of each class. Summed by these classes, the power table gives the report's clock, sequential and combinational figures, and its internal, switching and leakage figures, to within 1e-6 mW, and the script fails where it does not.

``power_mw`` is the sum of the power table plus fixed figures. At the partition these are the 3.0 and 6.0 mW of ``[power] macro_mw`` (9.000 mW). At the top they are the four partitions at their own run's ``power_mw`` (4 x 27.377 mW) and 2 x 3.0 mW for the skew buffers, 115.507 mW in all. ``macro_power_mw`` holds both those fixed figures and the memories' own Liberty power from the power table (9.142 mW at the partition, 6.196 mW at the top).

So the logic power of release 1.3 named in the power recovery targets, 18.377 mW at the partition and 15.576 mW at the top, is the whole power table, including the memories' Liberty power. ``power_mw`` less ``macro_power_mw`` leaves that power out and gives 9.234 mW at the partition and 9.379 mW at the top. Finding DR-33 reports the top's own logic as ``power_mw`` less ``macro_power_mw`` against 14.02 mW, which is 90% of 15.576 mW, so that comparison sets a figure without the skew buffers' Liberty power against a goal that includes it. The locked goals of 25.54 and 122.18 mW are in ``power_mw`` and are not affected.

.. list-table::
   :header-rows: 1

   * - Class
     - Partition (mW)
     - Top (mW)
   * - clock network
     - 2.630
     - 1.910
   * - sequential
     - 4.842
     - 4.738
   * - combinational
     - 1.763
     - 2.731
   * - macro
     - 18.142
     - 121.704
   * - ``power_mw``
     - 27.377
     - 131.083
   * - leakage, within the classes
     - 0.277
     - 0.277
   * - power table (all leaf instances)
     - 18.377
     - 15.576
   * - memories' Liberty power, in the power table
     - 9.142
     - 6.196
   * - fixed figures
     - 9.000
     - 115.507
   * - ``power_mw`` less ``macro_power_mw``
     - 9.234
     - 9.379

Power by unit
=============

A unit is the first part of an instance name. Synthesis names its own cells by number, so their power cannot be placed in a unit by name. These cells form the row "(other, no unit)", with the spare cells and tie cells, and the buffers that repair, hold fixing and the port stages added form their own row. Clock buffers and inverters outside a unit form the clock tree row. The partitions at the top are left out, since their power is in their own run.

Partition:

=========================  =====  ===========  ========  ==========  =====  ======
Unit                       flops  clock gates  memories  clock tree  other  total
=========================  =====  ===========  ========  ==========  =====  ======
delay                      0.714  0.018        6.054     0.034       0.000  6.820
bank                       0.028  0.013        3.088     0.020       0.000  3.150
(clock tree)               0.000  0.000        0.000     2.518       0.000  2.518
correlation                1.487  0.000        0.000     0.000       0.000  1.487
(other, no unit)           0.030  0.000        0.000     0.000       1.072  1.102
broadcast                  0.815  0.000        0.000     0.000       0.000  0.815
(repair and port buffers)  0.000  0.000        0.000     0.000       0.691  0.691
streamer                   0.544  0.000        0.000     0.000       0.000  0.544
samples                    0.423  0.000        0.000     0.000       0.000  0.423
node                       0.325  0.000        0.000     0.000       0.000  0.325
solver                     0.211  0.020        0.000     0.000       0.000  0.231
offsets                    0.127  0.000        0.000     0.000       0.000  0.127
registers                  0.100  0.000        0.000     0.000       0.000  0.100
sequencer                  0.038  0.007        0.000     0.000       0.000  0.046
total                      4.842  0.058        9.142     2.572       1.763  18.377
=========================  =====  ===========  ========  ==========  =====  ======

Top:

=========================  =====  ===========  ========  ==========  =====  ======
Unit                       flops  clock gates  memories  clock tree  other  total
=========================  =====  ===========  ========  ==========  =====  ======
skew_minus                 0.721  0.000        3.100     0.018       0.000  3.838
skew_plus                  0.704  0.000        3.097     0.018       0.000  3.819
(clock tree)               0.000  0.000        0.000     1.863       0.000  1.863
gram                       1.642  0.001        0.000     0.000       0.000  1.642
(other, no unit)           0.046  0.000        0.000     0.000       1.494  1.540
(repair and port buffers)  0.000  0.000        0.000     0.000       1.237  1.237
rebuild                    0.737  0.002        0.000     0.000       0.000  0.739
node                       0.373  0.000        0.000     0.000       0.000  0.373
launch                     0.218  0.000        0.000     0.000       0.000  0.218
servo                      0.120  0.000        0.000     0.000       0.000  0.120
slave                      0.063  0.000        0.000     0.000       0.000  0.063
decisions                  0.057  0.000        0.000     0.000       0.000  0.057
registers                  0.049  0.001        0.000     0.000       0.000  0.050
divider                    0.004  0.008        0.000     0.000       0.000  0.012
core_reset_sync            0.003  0.000        0.000     0.000       0.000  0.003
axi_reset_sync             0.001  0.000        0.000     0.000       0.000  0.001
total                      4.738  0.012        6.196     1.899       2.731  15.576
=========================  =====  ===========  ========  ==========  =====  ======

Register groups
===============

A register group is every flop of one name once the bit index and the synthesis suffix are taken off. The Gated column follows each flop's clock pin through the clock buffers and inverters to a clock gate or to the clock root, and gives the gate's enable duty in the workload. The load rate is the share of cycles in which the flop's D differs from a hold of its own output. The script builds the function of D from the Liberty functions of the cells between D and the flop's own output, finds the nets on which the hold depends, and takes their duty from the workload. Where the hold depends on one net the rate is exact. Where it depends on several, only bounds follow from each net's own duty, and the range is printed. A flop with no path from its output to D loads every cycle. A register behind a clock gate and without a hold multiplexer shows 1.0000, since it loads whenever its gate is open, so its rate is the gate's enable duty. The last column is the mean toggle rate of the flops' outputs, and the script fails if it exceeds the load rate by more than 0.001 in a group shown.

Partition, the 25 groups of most power and the groups that finding DR-35 names (the correlator totals, the coefficient relay stations, the sequencer's Gram terms and the offset stage):

========================================  =====  =====  ======================================================  ================  ===================
Register                                  Width  mW     Gated                                                   Load rate         Q toggles per cycle
========================================  =====  =====  ======================================================  ================  ===================
broadcast.later                           254    0.405  no                                                      1.0000            0.1894
correlation.cross_product                 180    0.348  no                                                      1.0000            0.2688
samples.lanes                             128    0.245  no                                                      1.0000            0.3470
broadcast.aligned                         127    0.205  no                                                      1.0000            0.1894
broadcast.station                         127    0.205  no                                                      1.0000            0.1894
correlation.stream_in                     84     0.192  no                                                      1.0000            0.2846
correlation.cross_rows                    102    0.187  no                                                      1.0000            0.2566
samples.padding                           96     0.178  no                                                      1.0000            0.3472
correlation.cross_accumulated             96     0.152  no                                                      0.7540 to 0.8984  0.1379
delay.streams[0].window                   128    0.131  delay.streams[0].window_gate.gate_cell (enable 0.5011)  1.0000            0.1749
delay.streams[1].window                   128    0.128  delay.streams[1].window_gate.gate_cell (enable 0.4989)  1.0000            0.1741
correlation.corr_total                    96     0.122  no                                                      0.0014            0.0004
correlation.square                        60     0.110  no                                                      1.0000            0.2228
correlation.cross_sum                     51     0.103  no                                                      1.0000            0.2717
delay.read_word                           64     0.102  no                                                      1.0000            0.1804
streamer.lanes[0].station.auxiliary_data  66     0.089  no                                                      0.0000            0.0000
streamer.lanes[1].station.auxiliary_data  66     0.088  no                                                      0.0000            0.0000
streamer.lanes[2].station.auxiliary_data  66     0.088  no                                                      0.0000            0.0000
streamer.lanes[1].station.out_data        66     0.084  no                                                      0.0039 to 0.0055  0.0027
streamer.lanes[0].station.out_data        66     0.084  no                                                      0.0039 to 0.0055  0.0030
streamer.lanes[2].station.out_data        66     0.083  no                                                      0.0040 to 0.0055  0.0027
correlation.sample_in                     32     0.073  no                                                      1.0000            0.3043
offsets.passed_value                      48     0.064  no                                                      1.0000            0.0000
delay.streams[0].samples                  32     0.064  no                                                      1.0000            0.3486
node.partition.request_station.out_data   47     0.063  no                                                      unknown           0.0000
correlation.energy_total                  32     0.041  no                                                      0.0014            0.0005
streamer.lanes[2].station.out_valid       1      0.001  no                                                      0.9981 to 1.0000  0.0028
streamer.lanes[0].station.out_valid       1      0.001  no                                                      0.9981 to 1.0000  0.0028
streamer.lanes[1].station.out_valid       1      0.001  no                                                      0.9981 to 1.0000  0.0028
streamer.lanes[0].station.in_ready        1      0.001  no                                                      1.0000            0.0003
streamer.lanes[0].station.stalled         1      0.001  no                                                      1.0000            0.0000
streamer.lanes[2].station.in_ready        1      0.001  no                                                      1.0000            0.0003
streamer.lanes[1].station.in_ready        1      0.001  no                                                      1.0000            0.0003
streamer.lanes[2].station.stalled         1      0.001  no                                                      1.0000            0.0000
streamer.lanes[1].station.stalled         1      0.001  no                                                      1.0000            0.0000
sequencer.terms[4].term                   32     0.000  sequencer.terms[4].term_gate.gate_cell (enable 0.0014)  1.0000            0.0007
sequencer.terms[2].term                   32     0.000  sequencer.terms[2].term_gate.gate_cell (enable 0.0014)  1.0000            0.0007
sequencer.terms[1].term                   32     0.000  sequencer.terms[1].term_gate.gate_cell (enable 0.0014)  1.0000            0.0006
sequencer.terms[0].term                   32     0.000  sequencer.terms[0].term_gate.gate_cell (enable 0.0014)  1.0000            0.0005
sequencer.terms[5].term                   32     0.000  sequencer.terms[5].term_gate.gate_cell (enable 0.0014)  1.0000            0.0005
sequencer.terms[3].term                   32     0.000  sequencer.terms[3].term_gate.gate_cell (enable 0.0014)  1.0000            0.0005
offsets.passed_set                        18     0.024  no                                                      1.0000            0.0000
offsets.own_value                         16     0.020  no                                                      0.0014            0.0006
offsets.own_set                           6      0.008  no                                                      0.0014            0.0003
offsets.passed_valid                      3      0.004  no                                                      1.0000            0.0000
offsets.passed_flag                       3      0.004  no                                                      1.0000            0.0000
offsets.own_valid                         1      0.001  no                                                      1.0000            0.0028
offsets.own_flag                          1      0.001  no                                                      0.0021 to 0.0035  0.0000
========================================  =====  =====  ======================================================  ================  ===================

Rates not derived at the partition:

* ``Gating candidates``: clocked every cycle, loading in under 10% of cycles, 8 bits or more.

Top, the 25 groups of most power and the groups that finding DR-35 names (the shadow registers, the rebuild taps, the Gram holding registers, the skew buffers' packing and change history, and the servo output):

========================================  =====  =====  ===============================================  ==============================  ===================
Register                                  Width  mW     Gated                                            Load rate                       Q toggles per cycle
========================================  =====  =====  ===============================================  ==============================  ===================
gram.product                              336    0.586  no                                               1.0000                          0.2225
rebuild.redundant                         288    0.516  no                                               1.0000                          0.2433
gram.rows                                 192    0.332  no                                               1.0000                          0.2123
gram.accumulated                          192    0.288  no                                               190/192 bits: 0.7181 to 0.8159  0.1275
gram.term_sum                             96     0.186  no                                               1.0000                          0.2414
gram.stream_in                            84     0.172  no                                               1.0000                          0.2619
launch.bcast_stream                       84     0.157  no                                               1.0000                          0.2846
rebuild.stream                            84     0.151  no                                               1.0000                          0.2846
skew_minus.change_time                    104    0.139  no                                               0.0000 (bits 0.0000 to 0.0001)  0.0000
skew_plus.change_time                     104    0.138  no                                               0.0000 (bits 0.0000 to 0.0001)  0.0000
servo.servo_offset                        64     0.080  no                                               0.0015 to 0.0029                0.0006
node.top.request_station.auxiliary_data   47     0.063  no                                               0.0000                          0.0000
skew_minus.lane[0].delay_line             31     0.062  no                                               1.0000                          0.3546
node.top.forward_data                     47     0.061  no                                               0.0343                          0.0054
skew_minus.lane[1].delay_line             31     0.061  no                                               1.0000                          0.3507
node.top.request_station.out_data         47     0.061  no                                               0.0310 to 0.0333                0.0051
skew_plus.lane[0].delay_line              31     0.058  no                                               1.0000                          0.3526
skew_plus.lane[1].delay_line              31     0.058  no                                               1.0000                          0.3478
skew_minus.lane[1].unpacked               32     0.055  no                                               1.0000                          0.2349
skew_minus.lane[0].unpacked               32     0.055  no                                               1.0000                          0.2374
skew_plus.lane[0].unpacked                32     0.055  no                                               1.0000                          0.2370
skew_plus.lane[1].unpacked                32     0.054  no                                               1.0000                          0.2339
spare flops                               35     0.046  1 of 35 gated                                    1.0000                          0.0000
node.top.response_station.auxiliary_data  33     0.044  no                                               0.0000                          0.0000
registers.local_rdata                     32     0.043  no                                               0.0010                          0.0000
registers.taps_shadow                     192    0.001  registers.shadow_gate.gate_cell (enable 0.0025)  unknown                         0.0000
registers.skew_minus_shadow               13     0.000  registers.shadow_gate.gate_cell (enable 0.0025)  0.0015 to 0.2402                0.0001
registers.skew_plus_shadow                13     0.000  registers.shadow_gate.gate_cell (enable 0.0025)  0.0015 to 0.2402                0.0001
rebuild.negated_taps                      216    0.001  rebuild.tap_gate.gate_cell (enable 0.0017)       1.0000                          0.0001
rebuild.taps                              192    0.001  rebuild.tap_gate.gate_cell (enable 0.0017)       1.0000                          0.0000
gram.holding                              192    0.014  gram.holding_gate.gate_cell (enable 0.0014)      1.0000                          0.0006
skew_minus.packed_bits                    32     0.042  no                                               0.1250 (bits 0.1247 to 0.1264)  0.0441
skew_plus.packed_bits                     32     0.042  no                                               0.1250 (bits 0.1247 to 0.1264)  0.0434
skew_minus.change_value                   8      0.011  no                                               0.0000 (bits 0.0000 to 0.0001)  0.0000
skew_plus.change_value                    8      0.011  no                                               0.0000 (bits 0.0000 to 0.0001)  0.0000
servo.servo_set                           24     0.030  no                                               0.0015 to 0.0029                0.0004
servo.servo_valid                         4      0.005  no                                               1.0000                          0.0028
servo.servo_flag                          4      0.005  no                                               0.0015 to 0.0029                0.0000
========================================  =====  =====  ===============================================  ==============================  ===================

Rates not derived at the top:

* ``Gating candidates``: clocked every cycle, loading in under 10% of cycles, 8 bits or more.

Of the registers that finding DR-35 names, the top's shadow registers, the rebuild taps, the Gram holding registers and the partition's sequencer terms are already gated, with enable duties of 0.0014 to 0.0025. The correlator totals (``corr_total`` and ``energy_total``, 128 flops) load in 0.0014 of cycles and the servo output in 0.0015 to 0.0029, both clocked every cycle. The offset stage's passed value loads every cycle. The skew buffers' change history loads in less than 0.0001 of cycles, and their packing register in 0.1250.

Memories
========

Partition:

==================  ==================  ==========  ==========================================================================================
Instance            Macro               Liberty mW  Enables in the workload
==================  ==================  ==========  ==========================================================================================
bank.memory.macro   fakeram7_64x256     3.088       ce_in duty 0.0018, 0.0037 toggles per cycle, we_in duty 0.0002, 0.0005 toggles per cycle
delay.memory.macro  fakeregfile_128x64  6.054       ren_in duty 1.0000, 0.0000 toggles per cycle, wen_in duty 1.0000, 0.0000 toggles per cycle
==================  ==================  ==========  ==========================================================================================

Top:

=======================  ===============  ==========  ========================================================================================
Instance                 Macro            Liberty mW  Enables in the workload
=======================  ===============  ==========  ========================================================================================
skew_minus.memory.macro  fakeram7_256x32  3.100       ce_in duty 0.3746, 0.2499 toggles per cycle, we_in duty 0.1247, 0.2494 toggles per cycle
skew_plus.memory.macro   fakeram7_256x32  3.097       ce_in duty 0.3746, 0.2499 toggles per cycle, we_in duty 0.1247, 0.2494 toggles per cycle
=======================  ===============  ==========  ========================================================================================

Each memory's clock pin has an internal power of 1.345 per edge in its Liberty, with no condition on the enable. Read as pJ, at 2.2e9 edges per second that comes to 2.96 mW for each clock pin, which is 95 to 98% of each memory's figure (the sample buffer has two clock pins, and 5.92 of its 6.054 mW). The coefficient bank, enabled in 0.0018 of cycles, draws 3.088 mW.

What was not checked
====================

The load rates rest on each net's duty alone. Where the hold depends on several nets their joint behaviour is not known, so only bounds are given, and a few groups stay unknown with their reasons. The saving estimates take each flop's internal power as its clock-pin power, which holds only for a register that rarely loads, and a share of its leaf clock buffer. The estimates leave out the new gate's own power, any change in the tree, and any effect on timing and on the clock arrival at the port registers. Which of the four readers' activity the partition run annotates was not checked. The power of the cells that synthesis named by number was not attributed to units. No design change was made, and no sign-off was run for this record.

Gating candidates
=================

The candidates are the groups of 8 bits or more that are clocked every cycle and load in under 10% of cycles (the upper bound where a range is given). The saving is an estimate: each flop's internal power and its share of the leaf clock buffer that drives it (the buffer's power over its sinks), times the share of cycles in which it does not load. The 32 clock gates of the partition average 1.81 uW each and the 4 of the top 2.92 uW, which the estimate does not subtract. The estimates add to 1.569 mW at the partition and 1.093 mW at the top.

Partition:

==============================================  =====  ================  =====  ================  ====================  =================
Register                                        Width  Load rate         mW     Flops (estimate)  Leaf tree (estimate)  Saving (estimate)
==============================================  =====  ================  =====  ================  ====================  =================
correlation.corr_total                          96     0.0014            0.122  0.122             0.058                 0.180
streamer.lanes[0].station.auxiliary_data        66     0.0000            0.089  0.089             0.039                 0.128
streamer.lanes[1].station.auxiliary_data        66     0.0000            0.088  0.088             0.037                 0.126
streamer.lanes[1].station.out_data              66     0.0039 to 0.0055  0.084  0.083             0.038                 0.122
streamer.lanes[2].station.auxiliary_data        66     0.0000            0.088  0.088             0.034                 0.122
streamer.lanes[0].station.out_data              66     0.0039 to 0.0055  0.084  0.083             0.038                 0.121
streamer.lanes[2].station.out_data              66     0.0040 to 0.0055  0.083  0.083             0.031                 0.114
node.partition.request_station.auxiliary_data   47     0.0000            0.063  0.063             0.029                 0.092
node.partition.response_station.auxiliary_data  33     0.0000            0.044  0.044             0.020                 0.065
node.partition.response_station.out_data        33     0.0056 to 0.0078  0.043  0.043             0.020                 0.063
node.local_wdata                                32     0.0078            0.042  0.042             0.020                 0.062
node.response_rdata                             32     0.0078            0.042  0.041             0.020                 0.061
correlation.energy_total                        32     0.0014            0.041  0.041             0.019                 0.060
sequencer.floor_held                            16     0.0014            0.021  0.021             0.009                 0.030
registers.floor_register                        16     0.0022            0.021  0.021             0.009                 0.030
registers.last_offset                           16     0.0034 to 0.0035  0.020  0.020             0.010                 0.030
solver.ratio                                    16     0.0014            0.020  0.020             0.009                 0.030
registers.last_fraction                         16     0.0035            0.020  0.020             0.010                 0.029
solver.offset                                   16     0.0035            0.020  0.020             0.009                 0.029
offsets.own_value                               16     0.0014            0.020  0.020             0.009                 0.029
solver.fraction                                 16     0.0035            0.020  0.020             0.009                 0.029
node.local_addr                                 10     0.0078            0.013  0.013             0.006                 0.019
==============================================  =====  ================  =====  ================  ====================  =================

Top:

========================================  =====  ==============================  =====  ================  ====================  =================
Register                                  Width  Load rate                       mW     Flops (estimate)  Leaf tree (estimate)  Saving (estimate)
========================================  =====  ==============================  =====  ================  ====================  =================
skew_minus.change_time                    104    0.0000 (bits 0.0000 to 0.0001)  0.139  0.139             0.050                 0.189
skew_plus.change_time                     104    0.0000 (bits 0.0000 to 0.0001)  0.138  0.138             0.050                 0.187
servo.servo_offset                        64     0.0015 to 0.0029                0.080  0.079             0.033                 0.113
node.top.request_station.auxiliary_data   47     0.0000                          0.063  0.063             0.023                 0.086
node.top.request_station.out_data         47     0.0310 to 0.0333                0.061  0.058             0.023                 0.081
node.top.forward_data                     47     0.0343                          0.061  0.058             0.022                 0.080
node.top.response_station.auxiliary_data  33     0.0000                          0.044  0.044             0.016                 0.060
registers.local_rdata                     32     0.0010                          0.043  0.043             0.016                 0.059
gram.gram_data                            32     0.0083                          0.041  0.040             0.016                 0.057
node.top.response_station.out_data        33     0.0000 to 0.0333                0.042  0.041             0.015                 0.056
node.up_rsp_rdata                         32     0.0343                          0.041  0.039             0.015                 0.054
servo.servo_set                           24     0.0015 to 0.0029                0.030  0.030             0.012                 0.042
skew_plus.change_value                    8      0.0000 (bits 0.0000 to 0.0001)  0.011  0.011             0.004                 0.015
skew_minus.change_value                   8      0.0000 (bits 0.0000 to 0.0001)  0.011  0.011             0.004                 0.015
========================================  =====  ==============================  =====  ================  ====================  =================
