==========================================
Timing survey of release 1.3 at 1.25 GHz
==========================================

The routed release-1.3 netlists were timed at the 800 ps clock of the 1.25 GHz grade (architecture, section Speed grade 1.25 GHz), before any change, as the design review asks in finding DR-27. The netlists and the SS and FF parasitics are those of the release-1.3 sign-off run recorded at commit ad9d7b1 (``final.v`` MD5 bc74bbf9 for the partition and cc50d31b for the top). Each level was timed alone in sta with ``scripts/timing_survey.tcl``, the top with the partition's release-1.2 Liberty views, in ``func`` and ``shift`` at the SS and FF corners. Both levels were then timed flat with ``scripts/flat_timing.tcl`` and the 1.25 GHz SDCs, and the survey script grouped the flat design's end points in ``func`` at SS. The same runs with the 1.1 GHz SDCs give the 909 ps column. The logs are in the build folder ``survey``.

The survey script lists every end point with negative setup or hold slack and puts it in a unit by the name of its end point. A path from or to a port of the level timed (or a partition pin, at the top) is a port path, and in the flat design a path between two levels is a crossing. For the worst path of each group it gives the logic depth, the share of cell and net delay, and the cells by Vt. Note that the net delay is only the wire's own RC delay, since the load of the wire shows up in the delay of the cell that drives it.

Only the partition fails, in ``func`` at SS, with 277 end points in six groups. The top alone closes with 2.7 ps to spare, and no level has a hold violation in either mode at either corner. Every internal path loses exactly 109 ps. Port paths lose less at the partition, whose budgets are shares of the period, and the full 109 ps at the top, whose budgets are in ps.

Partition alone
===============

.. list-table::
   :header-rows: 1

   * - Group
     - Failing end points at 800 ps
     - Worst slack at 800 ps
     - Worst slack at 909 ps
   * - correlator
     - 50
     - -69.5
     - +39.5
   * - solver multiplier (``solver.mac``)
     - 154
     - -67.7
     - +41.3
   * - solver divider
     - 41
     - -66.5
     - +42.5
   * - solver other
     - 18
     - -37.1
     - +71.9
   * - ports
     - 13
     - -5.6
     - +40.2
   * - other (``sequencer``)
     - 1
     - -3.6
     - +105.4
   * - stations
     - 0
     - +12.6
     - +121.6

The Booth multiplier and accumulator that the solver shares (``multiply_accumulate``) form a group of their own, apart from the correlator's products. In ``func`` at FF the worst setup slack is +131.4 ps and the worst hold slack +9.0 ps. In ``shift``, at 5 ns in both grades, no path has less than +200 ps of setup slack, and hold is +28.7 ps at SS and +9.0 ps at FF.

Top alone
=========

.. list-table::
   :header-rows: 1

   * - Group
     - Failing end points at 800 ps
     - Worst slack at 800 ps
     - Worst slack at 909 ps
   * - ports (``coef_ready`` to the partition pins of reader 0)
     - 0
     - +2.7
     - +111.7
   * - response rebuild
     - 0
     - +9.2
     - +118.2
   * - other (``skew_plus``)
     - 0
     - +14.8
     - +123.8
   * - gram sums
     - 0
     - +15.0
     - +124.0
   * - stations
     - 0
     - +89.4
     - +198.4

In ``func`` at FF the worst setup slack is +158.0 ps and the worst hold slack +11.2 ps. In ``shift`` the worst hold slack is +38.7 ps at SS and +11.2 ps at FF.

Flat
====

.. list-table::
   :header-rows: 1

   * - Group
     - Failing end points at 800 ps
     - Worst slack at 800 ps
     - Worst slack at 909 ps
   * - correlator
     - 200
     - -69.5
     - +39.5
   * - solver multiplier
     - 616
     - -67.7
     - +41.3
   * - solver divider
     - 164
     - -66.5
     - +42.5
   * - solver other
     - 72
     - -37.1
     - +71.9
   * - other (``sequencer``)
     - 4
     - -3.6
     - +105.4
   * - response rebuild
     - 0
     - +9.2
     - +118.2
   * - ports
     - 0
     - +10.0
     - +119.0
   * - stations
     - 0
     - +12.5
     - +121.5
   * - gram sums
     - 0
     - +15.0
     - +124.0
   * - crossings
     - 0
     - +102.6
     - +211.6

The four partitions fail alike, with each partition group's count four times over. None of the partition's port paths fails in flat timing, but two edge budgets no longer lie between the outside delay and the room. The other modes and corners pass::

   func slow worst setup -69.5 ps, u_reader0/correlation.stream_in[1][3][3]$_DFF_P_/QN to u_reader0/correlation.cross_product[1][3][14]$_DFF_P_/D
   bus coefficients         1904 pins setup     33.6 hold     61.2
   budget west output outside  63.5% (u_reader0/west_coef_data[42]), room  68.7% (u_reader2/west_bcast_rst_n), balanced  66.1%, budget  62.0%, FAIL
   budget east input  outside  41.4% (u_reader3/east_bcast_stream[56]), room  51.1% (u_reader3/east_reg_req_addr[12]), balanced  46.3%, budget  52.0%, FAIL
   func fast worst setup 150.2 ps, servo.servo_offset[0]$_SDFFE_PP0P_/QN to servo_offset[0]
   func fast worst hold 7.7 ps, scan_in[19] to slave.req_addr[1]$_DFFE_PP_/SI
   shift slow worst hold 30.2 ps, u_reader0/correlation.sample_in[0][2]$_DFF_P_/QN to u_reader0/correlation.sample_in[0][3]$_DFF_P_/SI
   shift fast worst hold 8.8 ps, dec_adj_minus[1] to decisions.adjacent_minus[1]$_DFF_P_/D

Worst paths and the fix of each group
=====================================

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Depth (cells)
     - Cell and net delay
     - LVT, RVT, SLVT
     - Fix planned
   * - correlator
     - ``stream_in[1][3][3]`` to ``cross_product[1][3][14]``
     - 16
     - 784.3 and 3.6 ps
     - 10, 6, 2
     - SLVT on the critical cone, then sizing after placement of the accumulate's start fan-out
   * - solver multiplier
     - ``mac.two[6]`` to ``mac.sum_row[49]``
     - 9
     - 744.7 and 56.7 ps (7%)
     - 0, 8, 3
     - SLVT on the critical cone, sizing after placement of the Booth select fan-out, placement of the cone
   * - solver divider
     - ``step[2]`` to ``divider.remainder[69]``
     - 24
     - 787.9 and 7.0 ps
     - 8, 3, 15
     - logic restructured within its cycle, then SLVT on the rest of the cone
   * - solver other
     - ``determinant_positive`` to ``keep``
     - 15
     - 749.5 and 7.3 ps
     - 6, 10, 1
     - SLVT on the critical cone, sizing after placement of the step decode fan-out
   * - ports
     - ``west_coef_ready[3]`` to ``streamer.lanes[2].station.out_data[12]``
     - 8
     - 247.6 and 12.1 ps
     - 3, 2, 4
     - port budget change, LVT on the stop fan-out
   * - other (``sequencer``)
     - ``delay.streams[0].delay_quarter[1]`` to ``sequencer.sector_sample_hold``
     - 13
     - 720.6 and 1.1 ps
     - 2, 13, 0
     - LVT on the cone

The Vt counts take in the launching and capturing flops. In the correlator, every stage fails (products -69.5 ps, row sum -33.6 ps, accumulate -56.9 ps), and the products are a ripple of ``FAx1`` carries with almost no wire delay. So neither placement nor clock skew can help, since no stage has slack to lend::

      7    5.7   83.8  122.0  301.2 v correlation.stream_in[1][3][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      1    1.7   27.6   73.5  428.1 ^ _28042_/Y (OA222x2_ASAP7_75t_R)
      2    2.1   79.4   49.4  914.7 ^ _28098_/CON (FAx1_ASAP7_75t_L)
                        153.4  953.4   clock network delay (propagated)
                          6.2  929.6   clock reconvergence pessimism
                                -69.5   slack (VIOLATED)

The multiplier's worst path has the largest net share. Its Booth select drives 49 loads from one buffer, and its carry-save rows are RVT ``FAx1`` cells with output slews near 100 ps. The accumulate stage fails as well (-61.0 ps), so skew can't help there either::

     49   31.3   72.4   60.9  322.0 v rebuffer1496/Y (BUFx4_ASAP7_75t_SL)
      1    1.5   76.3   90.5  545.3 v _25028_/SN (FAx1_ASAP7_75t_R)
      2    2.1  107.5  128.5  921.7 v _25032_/SN (FAx1_ASAP7_75t_R)

The divider's remainder loop is already mostly SLVT. A quarter of its 795 ps goes to the step counter and the decode of ``compare`` and ``iterate``. The inverter that drives their 19 loads switches 199 ps after the clock edge, 134.8 ps after the counter's output. The plan decodes these controls from the counter's next value into flops, so the loop no longer waits for the decode. The loop still takes one step per cycle, 33 steps of the 88-cycle solve, so the estimate latency of 115 - r cycles is unchanged::

      6    3.7   44.8   64.2  242.7 v solver.step[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
     19   16.8   66.5   36.1  377.5 ^ rebuffer1589/Y (INVx3_ASAP7_75t_SL)
      1    0.6   18.0   42.9  973.4 v _30538_/Y (AO332x1_ASAP7_75t_L)
                                -66.5   slack (VIOLATED)

The partition's port failures are the ``coef_ready`` stop from the west into the coefficient relay stations (-5.6 ps, with two hold buffers and a fan-out of 48 on the path) and ``east_reg_req_addr`` into the register node (-2.3 ps). The flat figures set the new budgets: west outputs from 62% to 66% and east inputs from 52% to 46%, which gives the register node 48 ps back. The west inputs stay at 58%, between the outside delay of 57.6% and the room of 58.9%, so the ``coef_ready`` cone gets LVT instead.

On every worst path the capturing clock arrives 25 to 30 ps before the launching one, and clock reconvergence pessimism gives back 6 to 17 ps of that. That is the 5% OCV on about 165 ps of clock tree and about 10 ps of real skew, with the launching flop late. The top needs no change at 800 ps. Its FIR and Gram sums keep 9.2 and 15.0 ps, and its port paths keep 2.7 ps, a figure that depends on the partition's views.

Vt swaps against the cap
========================

The survey script collected the unique cells on the 20 worst paths to each failing end point. The partition has 21,605 cells without its spares, 734 of them SLVT (3.4%), so the 35% cap leaves room for 6,827 more.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells on the failing paths
     - Already SLVT
     - SLVT swaps needed
   * - correlator
     - 672
     - 130
     - 542
   * - solver multiplier
     - 1,160
     - 132
     - 1,028
   * - solver divider
     - 248
     - 59
     - 189
   * - solver other
     - 82
     - 9
     - 73
   * - ports
     - 62
     - 17
     - 45
   * - other (``sequencer``)
     - 15
     - 0
     - 15
   * - partition
     - 2,236
     - 344
     - 1,892

With every swap made, the partition would hold 2,626 SLVT cells (12.2%), well under the cap. Flat, the four partitions need 7,400, and the top needs none. Two trials in sta swapped these cells in place on the partition and timed it again. Neither trial resized or placed anything.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells swapped
     - Failing end points
     - Worst slack (ps)
   * - none
     - 0
     - 277
     - -69.5 (correlator)
   * - RVT to LVT
     - 1,091
     - 63
     - -56.9 (divider), -56.2 (correlator), -53.6 (multiplier)
   * - LVT and RVT to SLVT
     - 1,892
     - 25
     - -29.3 (multiplier), -10.8 (divider), -5.2 (correlator), -4.4 (``solver.scaled_term``)

LVT alone clears the ports and the sequencer. SLVT clears all but 25 end points, and those are the reasons for the restructured divider decode and for sizing and placing the multiplier.

Checks seen to fail
===================

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - a SPEF that does not exist
     - ``FAIL, can't read .../missing.spef``, exit 1
   * - the top's SPEF on the partition
     - ``FAIL, parasitics cover too few of 23695 nets: Found 2886 unannotated drivers``, exit 1
   * - the top's SDC on the partition
     - ``FAIL, read_sdc ...: clock divider: expected one clock gate under divider, found 0``, exit 1
   * - an SDC with only a virtual clock
     - ``FAIL, no timed path``, exit 1

Not checked: the SS and FF parasitics of each level are one extraction (the same file), so the FF runs use the slow corner's RC. The top alone was timed with the partition's release-1.2 views, made at 909 ps. The trials ignore leakage and IR drop, which finding DR-28 bounds, and hold after the swaps was not timed. The cone counts cover 20 paths per end point, so closing may take more cells. No RTL was changed and the locked testbench was not run. Finding DR-27's flat figure for ``solver.step[2]`` to ``solver.divider.remainder[61]`` (+34.5 ps at 909 ps) was not reproduced. On these netlists that path has +73.2 ps, and the divider's worst end point is ``remainder[69]`` at +42.5 ps.

Outcome
=======

Every group closed in the layout with the RTL of release 1.3 unchanged, so the restructured divider planned above was not made. The signed-off 1.25 GHz partition has its worst register-to-register path in the correlator's products at +20.9 ps in flat timing, and its worst end point in its own sign-off is a port path at +17.4 ps, with SLVT on 8.3% of its cells (record "Sign-off of the 1.25 GHz grade").
