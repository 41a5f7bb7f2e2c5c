==============================================
Power of the compact derivative
==============================================

The compact derivative puts the coefficient bank on a 256x64 memory and lays both levels out again in smaller outlines (specification, Compact derivative). This record compares the sign-off power of its two levels with release 1.5's at the workload, and gives the logic outside the memories that the release-1.5 records did not separate. The figures before are release 1.5's sign-off in the work build, whose ``power_mw`` equals its release run's. The figures after are the compact levels' sign-off in the work build of commit 0b569c2. ``scripts/power_breakdown.py`` reads both runs' ``report.json`` and power tables and prints the tables below.

.. code-block:: sh

   python3 scripts/power_breakdown.py build/signoff/crosstrack_reader build/signoff/crosstrack_reader_compact
   python3 scripts/power_breakdown.py build/signoff/crosstrack_top build/signoff/crosstrack_top_compact

Both compact levels meet their locked goals, which are release 1.5's: 23.77 mW against 25.54 mW a partition, and 112.52 mW against 122.18 mW in all.

Power by class
==============

Partition:

=======================================  ====================  ============================  ======
Class                                    crosstrack_reader mW  crosstrack_reader_compact mW  change
=======================================  ====================  ============================  ======
clock network                            2.358                 2.089                         -0.269
sequential                               4.705                 4.683                         -0.023
combinational                            1.797                 1.788                         -0.010
macro                                    15.189                15.208                        0.020
power_mw                                 24.050                23.767                        -0.282
leakage (in the classes)                 0.278                 0.275                         -0.003
power table (instances)                  15.050                14.767                        -0.282
fixed macro figures                      9.000                 9.000                         -0.000
own logic, power_mw less macro_power_mw  8.861                 8.559                         -0.302
=======================================  ====================  ============================  ======

Top:

=======================================  =================  =========================  ======
Class                                    crosstrack_top mW  crosstrack_top_compact mW  change
=======================================  =================  =========================  ======
clock network                            1.916              1.959                      0.043
sequential                               4.280              4.343                      0.063
combinational                            2.781              2.652                      -0.128
macro                                    104.694            103.565                    -1.128
power_mw                                 113.671            112.519                    -1.151
leakage (in the classes)                 0.282              0.280                      -0.003
power table (instances)                  11.472             11.450                     -0.021
fixed macro figures                      102.199            101.069                    -1.130
own logic, power_mw less macro_power_mw  8.977              8.954                      -0.023
=======================================  =================  =========================  ======

All figures are in mW. The logic outside the memories is the power table less the memories' own Liberty power, which the script prints as ``power_mw`` less ``macro_power_mw``: 8.861 to 8.559 mW in the partition and 8.977 to 8.954 mW at the top. The memories' own Liberty power is 6.189 to 6.208 mW in the partition (the bank 0.135 to 0.151 mW, the sample buffer 6.054 to 6.057 mW) and 2.495 to 2.496 mW at the top. The top counts each partition at its own run's ``power_mw``, so 1.130 mW of its 1.151 mW saving is the four partitions'.

Power by unit, partition
========================

=========================  =====  ===========  ========  ==========  =====  ======  ======  ======
Unit                       flops  clock gates  memories  clock tree  other  total   after   change
=========================  =====  ===========  ========  ==========  =====  ======  ======  ======
delay                      0.715  0.010        6.054     0.034       0.000  6.812   6.820   0.007
(clock tree)               0.000  0.117        0.000     2.173       0.000  2.290   2.011   -0.279
correlation                1.343  0.001        0.000     0.000       0.000  1.344   1.304   -0.040
(other, no unit)           0.033  0.000        0.000     0.000       1.097  1.129   1.140   0.011
broadcast                  0.818  0.000        0.000     0.000       0.000  0.818   0.808   -0.010
(repair and port buffers)  0.000  0.000        0.000     0.000       0.701  0.701   0.681   -0.020
streamer                   0.543  0.000        0.000     0.000       0.000  0.543   0.539   -0.004
samples                    0.423  0.000        0.000     0.000       0.000  0.423   0.431   0.008
node                       0.324  0.000        0.000     0.000       0.000  0.324   0.322   -0.002
solver                     0.213  0.011        0.000     0.000       0.000  0.225   0.221   -0.004
bank                       0.028  0.008        0.135     0.000       0.000  0.170   0.223   0.053
offsets                    0.127  0.000        0.000     0.000       0.000  0.127   0.126   -0.002
registers                  0.100  0.000        0.000     0.000       0.000  0.100   0.100   -0.001
sequencer                  0.038  0.005        0.000     0.000       0.000  0.043   0.043   -0.001
total                      4.705  0.152        6.189     2.207       1.797  15.050  14.767  -0.282
=========================  =====  ===========  ========  ==========  =====  ======  ======  ======

The partition's clock tree saves 0.279 mW, since it spans an outline 10% smaller, and the bank draws 0.053 mW more, of which 0.016 mW is its memory's own Liberty power for four accesses a set in place of one. Every figure rests on the memories' typical-only Liberty and on the fixed memory figures of the limits, and is an estimate.
