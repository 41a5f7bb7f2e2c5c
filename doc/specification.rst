=============================================
Cross-track position estimator specification
=============================================

The cross-track position estimator measures, once per sector, how far each of the four readers of a TDMR head sits from the centre of the main track. Each reader's samples are fitted by least squares to the ideal readback of the main track and of both adjacent tracks. The weights of the adjacent tracks give a fractional offset, which goes to servo and selects one of 64 equalizer coefficient sets for that reader. The set is streamed to the read channel's equalizer. The design runs at 1.1 GHz (909 ps) at the SS corner of ASAP7 (0.63 V, 100 C), and a second speed grade runs at 1.25 GHz (Speed grade 1.25 GHz).

The design has two levels. The top, ``crosstrack_top``, holds the logic that the readers share: the decision ports, the skew buffers of the adjacent tracks, the rebuilt readback streams and their Gram matrix, the register port and the servo port. Four instances of the hardened partition ``crosstrack_reader`` hold one reader each, ``u_reader0`` at the west end to ``u_reader3`` next to the top column. The partitions are identical, and each learns its place from the strap input ``reader_index``, which the top ties to its number.

Ports and registers are described in *Interface*, and the clocks, resets, port budgets and power feed at the boundary in *Integration notes*.

Data flow
=========

The read channel delivers 32 bits per reader in every cycle on ``smp_data``, four 8-bit two's complement samples with phase 0, the earliest, in the low byte. Samples carry no valid and no back-pressure. Each partition delays its own reader's samples by the detector latency in a 128x64 buffer, so that every sample meets the decisions of the bits it was read from.

The detector sends four main-track decisions per cycle on ``dec_main`` with ``dec_valid`` and the sector markers. The formatter sends the decisions of both adjacent tracks, read earlier, on ``dec_adj_minus`` and ``dec_adj_plus`` with ``dec_adj_valid``. Because the formatter sends the adjacent tracks ahead of the main track, each adjacent track passes its own skew buffer, which delays it by a programmed set delay D counted in decisions (bits). The top maps each decision to +1 or -1, rebuilds each track's ideal readback with an 8-tap FIR whose taps firmware loads, and saturates every output to 7 bits. Three tracks of four phases give an 84-bit stream per cycle. The top broadcasts the streams with the sector markers to all partitions and accumulates the six distinct terms of the 3x3 Gram matrix of the streams over each sector.

Each partition correlates its delayed samples with the three streams and with themselves, in four sector accumulators. At the sector end the totals are copied to holding registers, because the next sector may start on the following cycle, and the top sends the six Gram terms to every partition over the broadcast. The partition then solves the three-term fit, derives the offset and the explained fraction, and selects a coefficient set. The set is read from the 64x256 coefficient bank in one access and streamed as four 64-bit beats over valid/ready. The offset, its flag and the set in force go to servo.

The number of sample phases correlated per cycle is ``CORRELATED_PHASES`` (N) in the package ``crosstrack_pkg``. It is 4 in this design, and the RTL works at 2 and 3 as well. At N below 4 only phases 0 to N-1 of each cycle are accumulated, in the partitions and in the Gram accumulator alike, so each fit uses N/4 of the sector's samples.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Function
   * - ``decision_input``
     - top
     - Port registers of the decisions, sector markers, the commit's apply, the top hold.
   * - ``skew_buffer`` (2)
     - top
     - One per adjacent track. Packs 8 cycles of decisions into a 32-bit word of a single-port 256x32 memory, fine delay of 0 to 7 cycles in flops, bit shift of 0 to 3 bits, delayed adjacent valid, fill status.
   * - ``skew_memory``
     - top
     - Wrapper of the ``fakeram7_256x32`` macro.
   * - ``response_rebuild``
     - top
     - Three 8-tap FIRs on +1, -1 and 0, four phases each, saturation to 7 bits.
   * - ``gram_accumulator``
     - top
     - Six Gram terms over N phases per cycle, holding copy at the sector end, six-beat transfer.
   * - ``broadcast_launch``
     - top
     - First station of the broadcast chain, and the copy of the partitions' reset.
   * - ``control_registers``
     - top
     - Tap and skew shadow registers, COMMIT and STATUS.
   * - ``axi_slave``
     - top, ``axi_clk``
     - AXI4-Lite slave with one access in flight, issues requests to the register chain.
   * - ``register_node``
     - both
     - One hop of the register chain. It claims its own address window. The top's node answers unmapped windows with SLVERR.
   * - ``servo_output``
     - top
     - Port registers of the offsets.
   * - ``clock_divider``
     - top
     - Phase flop and the clock gate that makes ``axi_clk``.
   * - ``clock_gate``, ``reset_sync``
     - both
     - The only instances of the ICG cell and the only synchronizers.
   * - ``relay_station``
     - both
     - Two-entry storage with a registered stop, after the relay station of "Latency-insensitive interface circuits" (section III).
   * - ``sample_stage``
     - partition
     - Station of the sample lanes and the padding of 3 - ``reader_index`` stages.
   * - ``sample_delay``, ``sample_memory``
     - partition
     - The 128x64 two-port buffer (``fakeregfile_128x64``) with masked 32-bit writes every cycle, 64-bit reads every second cycle and the read side.
   * - ``broadcast_stage``
     - partition
     - Station of the broadcast and the alignment delay of ``reader_index`` cycles.
   * - ``correlator``
     - partition
     - Products and the four sector accumulators. These are the critical paths.
   * - ``fit_solver``
     - partition
     - Normalisation, adjugate, two divisions, conditions and set selection, sequential with one shared multiplier and one divider.
   * - ``coefficient_bank``, ``coefficient_memory``
     - partition
     - The 64x256 bank (``fakeram7_64x256``), eight staging words with a valid bit each, read-modify-write commit, load, beat register.
   * - ``coefficient_bank``, ``coefficient_memory``, compact forms
     - partition
     - In the compact derivative, the 256x64 bank (``fakeram_256x64``), the same staging words, commands of four accesses, a commit's write burst, and a beat buffer of four 64-bit entries (Compact derivative).
   * - ``coefficient_streamer``
     - partition
     - Pending set index, four beats over valid/ready, relay stations of the lanes from the east.
   * - ``offset_stage``
     - partition
     - Stations of the offset lanes.

Pipeline and latency
====================

Latencies are counted in core cycles from the cycle in which a value is on the port. Stage k is the register whose output is valid k cycles after the port.

Decision path
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Stage
     - Main track and markers
     - Adjacent tracks
   * - 1
     - Port register
     - Port register, then the skew buffer
   * - 2
     - Register that matches the bit shift
     - Bit shift of 0 to 3 bits
   * - 3, 4
     - FIR, two stages, saturation in the second
     - FIR
   * - 5
     - Broadcast launch, the input of reader 3's east edge
     -
   * - 6 to 9
     - Stations in readers 3, 2, 1 and 0, one cycle each, so reader r's station output is stage 9 - r
     -
   * - 9
     - Aligned broadcast in every partition, after r cycles of alignment delay in reader r
     -
   * - 10
     - Correlator input register
     -

A decision on the ``dec_`` ports reaches every correlator exactly 10 cycles later, in all four partitions, because reader r's station sees the broadcast at stage 5 + (3 - r) and its alignment delay adds r cycles. An adjacent decision takes exactly D bits longer than a main decision. The skew buffer's own read latency and the bit-shift register are counted inside D.

Sample path
-----------

Reader r's samples cross one station in each partition from reader 0 to reader r, so reader r's station holds them at stage r + 1. Then 3 - r padding stages bring them to stage 4 and the masked 32-bit write into the sample buffer happens at stage 5, in every reader. The read side after the buffer takes |SAMPLE_READ| cycles from the read of a 64-bit pair to the aligned sample word, which meets the aligned broadcast at stage 9 and enters the correlator input register with it.

Estimate path
-------------

The estimate of reader r reaches ``servo_valid`` exactly 115 - r cycles after the cycle in which the sector's end is on the ``dec_`` ports. The path is counted in the same stages as the decision path, from the sector end on the port. The totals and the Gram terms travel side by side, and the solver waits for the later of the two, the sixth Gram beat.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Stage
     - Sector end and totals
     - Gram terms
   * - 1
     - Port register of ``dec_sector_end``, which ends the open sector
     - The same
   * - 2 to 4
     - Marker registers beside the bit-shift register and the two FIR stages
     - The same
   * - 5
     - Broadcast launch
     - Gram accumulator input register
   * - 6 to 8
     - Stations of readers 3 to 1
     - Products, carry-save rows and sums
   * - 9
     - Station of reader 0. With r cycles of alignment delay in reader r, every partition has the aligned sector end at stage 9
     - Holding copy of the six terms, and the transfer starts
   * - 10 to 13
     - Correlator input register, products, carry-save rows and carry-propagate sum, which brings the last cycle's products to the accumulators
     - Beats 0 to 3 leave the accumulator, beat k at stage 10 + k
   * - 14, 15
     - Totals copied to the holding registers, then ``total_valid``
     - Beats 4 and 5 leave the accumulator, and beat 0 reaches every partition at stage 15 through the launch, the stations and the alignment delay
   * - 16 to 20
     - Totals waiting in the estimate sequencer
     - Beats 1 to 5 reach every partition, beat k at stage 15 + k
   * - 21
     - The sequencer has loaded the sixth term, sees all six terms and the totals and launches the solver
     -
   * - 22
     - Solver start register
     -
   * - 23 to 109
     - Solver steps 0 to 86, one per cycle
     -
   * - 110
     - Solver results and ``done``
     -
   * - 111
     - Reader r's own offset lane register
     -
   * - 112 to 114 - r
     - Offset stations in readers r + 1 to 3, one cycle each
     -
   * - 115 - r
     - Servo port register, ``servo_valid``
     -

The solver runs a fixed schedule of 87 steps on its shared multiplier and divider.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Steps
     - Work
   * - 0
     - Scale from the largest of G00, G11, G22 and E
   * - 1 to 10
     - The ten normalised terms G', c' and E', one per step
   * - 11 to 22
     - The six minors, two products each
   * - 23 to 25
     - Determinant
   * - 26 to 34
     - n0, n1 and n2
   * - 35 to 45
     - den, the sign of num and \|num\|, each summed through the multiplier
   * - 49 to 64
     - Offset division, a compare step and 15 quotient bits
   * - 62 to 65
     - Q and P on the multiplier, taken by the divider once the offset division has finished with it
   * - 69 to 85
     - Fraction division, a compare step and 16 quotient bits
   * - 86
     - Offset, fraction and conditions registered, with ``done``

The restoring divider makes one quotient bit per step whatever its operands, so every solve takes 88 cycles from the solver start register to ``done``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Reader 0
     - Reader 1
     - Reader 2
     - Reader 3
   * - 115 cycles
     - 114 cycles
     - 113 cycles
     - 112 cycles

All partitions receive the Gram terms on the same cycle and solve in the same time, so only the offset stations differ between the readers. The count is the same for every setting and every input. The correlator and the Gram accumulator keep all their registers at 2 and 3 correlated phases. The sector end travels with the main track, which has no skew buffer, so the set delays do not move it, and the sample delays only choose which samples meet it at stage 9. The solver's schedule does not depend on the taps, on FLOOR, on the data or on the outcome, the offset lanes have no stop, and register accesses and bank commands do not touch this path. A sector that a start drops, or that a core reset cuts, gives no estimate. At reader 0 the count leaves 285 of the 400 cycles that the targets allow.

A new sector can start on the cycle after an end, and it lasts at least 256 cycles (see Sectors). Its end reaches the partitions at stage 265 at the earliest, and its totals and Gram beats later still, while the solver has finished at stage 110. No input of a solve therefore changes while it runs.

Coefficient and offset paths
----------------------------

When an estimate selects a set and the beat register is empty, beat 0 of that set is offered on reader r's lane of the ``coef_`` ports 113 + r cycles after the cycle in which the sector's end is on the ``dec_`` ports, |COEF_FIRST_BEAT| + r cycles after ``done``, if no bank command holds the bank and the lanes are not stopped. Reader r's beats cross one relay station in each of readers r - 1 to 0. The offset lane of reader r crosses one station in each of readers r + 1 to 3 and then the servo port register.

Register requests run from the top's node westward through one relay station per partition, and responses run back eastward the same way. The round trip therefore grows by two stations for each partition further west, and it is not fixed, because each station can stop.

Arithmetic
==========

The reference model follows this section bit for bit. Integers are exact, ``>>>`` is an arithmetic shift (floor), and ``floor`` rounds toward minus infinity.

Decisions and streams
---------------------

Decision index m = 4u + j counts decisions from the port, with u the port cycle and j the phase. Sample index s = 4u + p counts samples the same way. Every cycle counts, whether valid or not.

A decision bit maps to a = +1 for 1 and -1 for 0. A main decision whose cycle has ``dec_valid`` low, and an adjacent decision whose delayed valid is low, enter as a = 0. Adjacent decision k is valid when ``dec_adj_valid`` was high in its port cycle floor(k/4). The adjacent tracks are aligned as ``aligned_adj[m] = adj_port[m - D]``, with D from the SKEW register of that track.

Each track t (0 minus, 1 main, 2 plus) is rebuilt as::

   y_t[m] = sat7( sum over i = 0..7 of h_t[i] * a_t[m - i] )

where h_t[i] are 8-bit signed taps and sat7 clamps to -64 and 63. The FIR history runs on across sectors and is cleared by the core reset, so decisions before the reset count as 0.

Sectors
-------

A sector runs from the cycle with ``dec_sector_start`` and ``dec_valid`` high to the cycle with ``dec_sector_end`` and ``dec_valid`` high, both included. A start and an end on one cycle make a one-cycle sector. A start while a sector is open restarts it, and the open sector is dropped without an estimate. An end with no open sector is ignored. Only cycles with ``dec_valid`` high accumulate, and in them only phases j < N.

A sector lasts at least 256 and at most 32,767 cycles. Outside that range the estimate is not specified.

Sums and their widths
---------------------

Each accumulating decision m is paired with the sample x of index s = m - L. Every sector accumulates:

* ``G_tu = sum y_t[m] * y_u[m]`` at the top, for G00, G01, G02, G11, G12 and G22, 32-bit signed.
* ``c_t = sum x * y_t[m]`` in each partition, 32-bit signed.
* ``E = sum x * x`` in each partition, 32-bit unsigned.

The widths follow from the longest sector, which has 32,767 cycles of 4 products each, 131,068 products in all.

.. list-table::
   :header-rows: 1
   :widths: 18 22 34 26

   * - Sum
     - Largest product
     - Largest sum
     - Format
   * - G
     - 64 x 64 = 4,096
     - 536,854,528, below 2^29
     - 32-bit signed, 2 bits spare
   * - c
     - 128 x 64 = 8,192
     - 1,073,709,056, below 2^30
     - 32-bit signed, 1 bit spare
   * - E
     - 128 x 128 = 16,384
     - 2,147,418,112, below 2^31
     - 32-bit unsigned, 1 bit spare

The sector limit of 32,767 cycles keeps every sum below the top bit of its format. Inside a cycle the FIR sum stays within 8 x 128 = 1,024 in magnitude before saturation.

Solver
------

The solver runs these steps once per sector and reader.

#. Normalise. M = max(G00, G11, G22, E), b is the bit length of M (0 for M = 0) and s = max(0, b - 16). Then ``G'_tu = sat17(G_tu >>> s)``, ``c'_t = sat17(c_t >>> s)`` and ``E' = E >> s``, where sat17 clamps to -65,536 and 65,535. E' fits in 16 bits.
#. Adjugate, from the normalised terms::

      A00 = G11 G22 - G12^2     A01 = G02 G12 - G01 G22
      A11 = G00 G22 - G02^2     A02 = G01 G12 - G02 G11
      A22 = G00 G11 - G01^2     A12 = G01 G02 - G00 G12

   The adjugate is symmetric.
#. ``det = G00 A00 + G01 A01 + G02 A02``.
#. ``n_t = sum over u of A_tu c'_u``, so n = adj(G) c and no division by det is needed.
#. ``num = n2 - n0`` and ``den = n0 + n1 + n2``.
#. Offset, signed Q1.15 in 16 bits. If det <= 0 or den <= 0 the offset is 0. Else if num >= den it is 32,767 and if -num >= den it is -32,768, both saturated. Otherwise ``q = floor(|num| * 2^15 / den)`` and the offset is q with the sign of num.
#. Explained fraction, unsigned Q0.16. With ``P = sum n_t c'_t`` and ``Q = det * E'``, the fraction is 0 if det <= 0, P <= 0 or Q <= 0, it is 65,535 if P >= Q, and otherwise ``floor(P * 2^16 / Q)``.
#. Conditions. singular = det <= 0. nonpositive = not singular and den <= 0. below = not singular, not nonpositive and fraction < FLOOR. saturated = not singular, not nonpositive and \|num\| >= den. hold = the top hold or the partition hold (see Fill and hold).
#. flag = singular, nonpositive, below, saturated or hold. keep = singular, nonpositive, below or hold. With keep the set in force stays and no set is streamed. Otherwise the set ``{~offset[15], offset[14:10]}`` becomes the set in force and is streamed. Set 0 stands for -1 and set 63 for just under +1, and each set covers 1/32 of a track pitch.

A reader centred on an adjacent track gives an offset of exactly +1 or -1, and noise takes it beyond. The comparison of \|num\| with den before the division keeps such an estimate from wrapping to the opposite end. A saturated estimate is flagged, and its set (0 or 63) is still streamed.

The widths follow the rule that a signed product of a and b bits takes a + b bits and a sum of three terms two bits more than its terms.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Format
   * - G', c'
     - 17-bit signed
   * - E'
     - 16-bit unsigned
   * - Minors A
     - 35-bit signed (17 + 17, and one bit for the difference)
   * - det, n_t
     - 54-bit signed (17 + 35, three terms)
   * - num, den
     - 55 and 56-bit signed
   * - P
     - 73-bit signed (54 + 17, three terms)
   * - Q
     - 71-bit signed (54 + 17)
   * - Offset quotient q
     - 15 bits, because \|num\| < den
   * - Fraction quotient
     - 16 bits, because P < Q

Every product is at most 54 by 17 bits, which sets the size of the shared multiplier. The divider is a restoring divider shared by the two divisions.

Range of the normalised terms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clamp sat17 of step 1 never acts on the sums of a sector. Every Gram term, every c_t and E are sums over the same accumulating decisions m of the same streams y_t[m], and c_t and E of a partition pair them with the same samples x. The Cauchy-Schwarz inequality therefore gives::

   |G_tu| <= sqrt(G_tt G_uu) <= M        |c_t| <= sqrt(G_tt E) <= M

with M = max(G00, G11, G22, E) as in step 1. M is below 2^b, so with s = 0 every term lies between -65,535 and 65,535. With s = b - 16 a term of magnitude at most 2^b - 1 shifts to no less than floor(-(2^b - 1) / 2^s) = -65,536 and no more than floor((2^b - 1) / 2^s) = 65,535. The argument needs exact sums, which the formats of Sums and their widths hold for every sector of at most 32,767 cycles.

The range is met at both ends. A main stream of 63 for 8,454 cycles at N = 4 gives G11 = 134,215,704 and s = 11, so G11 scales to 65,535, and samples of -63 give c1 = -G11, which scales to -65,536.

Buffers
=======

Sample delay
------------

The buffer holds 128 words of 64 bits, which is 256 cycles of 32-bit sample words, or 1,024 samples. A half-word is written every cycle at stage 5, and a 64-bit pair is read every second cycle. The SAMPLE_DELAY register holds the detector latency L in samples, so that sample s meets decision m = s + L.

Write L = 4q + r with r from 0 to 3. Decision cycle u' takes its samples from sample cycle u' - q, and also from cycle u' - q - 1 when r is not 0. A sample word written at stage 5 must reach stage 9 of the decision path, so the newer word waits q + 4 cycles after its write and the older word q + 5 cycles. The longest wait is 260 cycles, at L = 1,024 (q = 256, r = 0) and at L = 1,021 to 1,023 (q = 255). A half-word location is written again 256 cycles after it was written, so a word can stay at most 255 cycles in the buffer. The read side must therefore take at least 5 cycles, and the design uses |SAMPLE_READ|. At the short end a pair is read only after both its halves are written, so the newer word must stay at least 2 cycles in the buffer. With a 5-cycle read side that holds down to q = 3, which is L = 12. The partition sets the lowest delay, L_MIN, to |L_MIN| samples.

Every reader covers L from |L_MIN| to 1,024 samples in steps of one sample. A write outside that range is refused with SLVERR.

Skew buffers
------------

A skew buffer packs 8 cycles of 4 decisions into one 32-bit word, so its 256 words hold 2,048 cycles. The single port makes one write and two reads in every 8 cycles. A word is written once its eighth cycle has arrived and must be read before its location is written again, which costs one word of 8 cycles. The coarse delay therefore reaches 2,040 cycles (8,160 bits), and the bit shift of 0 to 3 bits after the buffer adds up to 3 bits more, so the longest set delay, D_MAX, is 8,163 bits. The shortest set delay, D_MIN, is the time through packing, the memory read and the bit shift, |D_MIN| bits.

Each skew buffer keeps two read lanes, one for the set delay in force and one that follows the shadow SKEW register, so that a committed delay takes effect exactly at a sector start. A lane that takes a new delay needs 32 cycles to settle, and the sectors held while it settles are given in Fill and hold.

The buffer is written every cycle, valid or not. The times at which ``dec_adj_valid`` changes are kept in a queue of |ADJ_QUEUE_DEPTH| entries and replayed D bits later, so each adjacent decision keeps the valid of its own port cycle. A change stays in the queue for |CHANGE_RETENTION| cycles, the time that the buffer holds, because a read lane that takes a new set delay must find the valid of every decision that it can still read. A change that finds |ADJ_QUEUE_DEPTH| changes of the last |CHANGE_RETENTION| cycles in the queue, one made exactly |CHANGE_RETENTION| cycles before it included, is refused. The queue keeps the last value that it took, so every later cycle in which ``dec_adj_valid`` differs from that value is refused too, and a single cycle of the other value gives one refused change.

A refused change sets STATUS bit 1 and holds every sector that is open at some time in the |DAMAGE_CYCLES| cycles that begin with the cycle of the refused change, because the delayed adjacent valid can be wrong for that long. The bit stays set until firmware writes 1 to it or the core reset clears it. An overflow in the cycle in which the write clears the bit sets it again, so no overflow is lost. A write of 0 to bit 1 leaves it as it is, and the other bits of STATUS ignore writes.

Fill and hold
-------------

Both kinds of buffer are written every cycle from the end of the core reset on, and a delay change moves only the read side. A skew buffer counts as filled once ceil(D/4) cycles and a margin of less than 32 cycles have passed since the core reset ended, and the sample buffer likewise with ceil(L/4). A sector that starts fewer than ceil(D/4) or ceil(L/4) cycles after the end of the core reset is always held, and one that starts 32 or more cycles later than that is not held for this reason. The read stream that follows a shadow delay also needs time to settle. A sector is therefore held when it applies the value of a SKEW write that changed the shadow fewer than 33 cycles before its start, or when its start applies a commit fewer than 34 cycles after the previous apply, if that apply moved either set delay (top hold). It is also held when it applies a SAMPLE_DELAY value written (or a previous apply made) fewer than 16 cycles before it (partition hold). A commit answered at least 64 cycles ahead of the sector start never meets this.

The top hold travels with the sector end on the broadcast. It is set when either skew buffer was not filled or not settled at the sector start, as above, when the delayed adjacent valid was low for any of the four decisions of any cycle from the sector start to its end, or when a refused change holds the sector (Skew buffers). The partition hold is set when the sample buffer was not filled or not settled at the sector start. A held estimate is flagged and keeps the set in force.

Shadow registers
----------------

The taps, both set delays and the four sample delays are written into shadow registers. A write of 1 to COMMIT makes a commit pending. At the first sector start after that, the top copies its shadows into the registers in force, clears the pending state and sends ``bcast_apply`` with the sector start. Every partition copies its SAMPLE_DELAY on it. From the first decision of that sector on, every stream value is computed with the new taps, the adjacent tracks are aligned with the new set delays and the samples are paired with the new detector latencies. While a commit is pending, every write to a shadow register at either level is refused with SLVERR. A SKEW write whose 13-bit field lies outside D_MIN to D_MAX is refused in the same way at any time, and bits above the field are ignored. A refused write leaves every register as it was.

Note that ``bcast_apply`` reaches reader 0 at stage 9, after the buffer reads for the first cycles of that sector have been issued. The sample read side must therefore follow the shadow delay as well, in the read cycles that the 64-bit reads leave free, to switch on exactly the first cycle. The skew buffers do the same with their second read lane.

Resets
======

Each reset is asynchronous at its port, synchronized once in its own domain by ``reset_sync`` (two flops) and must be held for at least 8 core cycles. Every flop has a synchronous reset or none. Register values are cleared only by the core reset.

Core reset alone
----------------

The core reset stops the streams, drops the sector in progress and clears the Gram and correlation sums, the FIR history, the fill counts, the pending commit and the pending coefficient sets. Every coefficient and offset output is withdrawn, even a beat that is on offer. The synchronized core reset travels to the partitions with the broadcast, so all four leave reset on the same cycle, 4 cycles after the broadcast launch flop does. The top keeps a copy delayed to match. Relay stations hold stop while in reset. An AXI access in flight is answered with SLVERR, and the AXI port accepts no new transfer until the partitions have left reset. *Interface* (Samples and decisions) gives the cycle from which the decision ports are taken again and the value with which the adjacent change queue starts.

The divider's phase flop is cleared in the first cycle of each core reset and toggles in all other cycles, so ``axi_clk`` runs through the core reset.

AXI reset alone
---------------

The AXI reset resets ``axi_slave`` only. All registers keep their values and the estimation runs on. A write in flight may still be performed. Its response, like that of a read in flight, is discarded. The core-side node keeps an outstanding flag, and after its reset the AXI port holds its ready outputs low until that flag clears.

Both resets
-----------

Both resets can be asserted and released in any order and on the same edge. Because ``axi_clk`` runs through the core reset, the AXI side always sees its own reset.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 909 ps, 5 ns in shift
     - Port on the north edge
   * - ``axi_clk``
     - 1,818 ps
     - Output of the clock gate in ``clock_divider``, enabled by the phase flop

The phase flop toggles every core cycle, so ``axi_clk`` pulses on every second rising edge of ``clk``. Its high time is half a core period, and it is defined as a generated clock with edges 1, 2 and 5 of ``clk``. In shift mode ``scan_en`` holds the gate open and ``axi_clk`` follows ``clk``. The two domains are synchronous, so paths between them are timed in every cycle and carry no synchronizer. The top's register node takes a request from the AXI slave, and changes the response it offers, only in a core cycle that ends on an ``axi_clk`` edge, which ``axi_phase`` marks. Each request is therefore taken exactly once and each response seen exactly once.

Insertion delay
---------------

The insertion delay from the ``clk`` port to any flop or SRAM clock pin must stay within 595 ps on the core clock and 714 ps on the divided clock, both levels together. The plan splits it as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Slow corner
   * - Top spine along the north margin, about 150 um from the die's middle to reader 0 and to the top column, buffered in the channels
     - 230 ps
   * - Partition tree from its clock pin at the middle of its north edge
     - 330 ps
   * - Sum
     - 560 ps
   * - Margin to the 595 ps cap
     - 35 ps

The top column's own flops at the chain hops are balanced to the partitions' registers. The AXI branch leaves the clock gate near the root and runs to the AXI logic at the east end. It is balanced to the core tree rather than spending its 714 ps cap, because every path between the domains is timed in every cycle.

Boundary margins
----------------

Every partition input is captured by a flop and every output comes from a flop, so a hop between neighbours is one flop to flop path across a 12 um channel. The first cut gave 60% of the period outside on every partition input and output. Each side then kept 364 ps for its own part of the hop, and the remaining 20% of the period, 182 ps, had to hold the channel wire, the skew between the neighbours' clock pins and OCV. With 5% OCV on the two non-common partition trees of 330 ps each, the clock pessimism of a hop is about 33 ps at the slow corner. Setup at a hop therefore had about 182 - 33 - 30 = 119 ps for the wire and the nominal skew, and hold needs the data to arrive at least 33 + 10 = 43 ps plus the nominal skew after the capturing edge.

The budgets were then set by edge from flat timing with extracted parasitics across both levels, as given below and derived in the bus plan (Partition budgets). They count from the mean clock arrival at the partition's registers. Across a hop the two budgets that meet sum to 114% or 120% of the period, which leaves at least 157 ps beyond the period less the setup uncertainty for the wire, the skew and OCV.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the partition, inputs
     - Outside the partition, outputs
   * - ``west_*``
     - 58% (527 ps)
     - 62% (564 ps)
   * - ``east_*``
     - 52% (473 ps)
     - 62% (564 ps)
   * - ``reader_index``, ``scan_*``
     - 60% (545 ps)
     - 60% (545 ps)

Floorplan
=========

The die is a 3:1 rectangle of about 360 by 120 um, long side east-west. From west to east it holds reader 0, reader 1, reader 2, reader 3 and the top column, all at full height, with 12 um channels between them and margins of 2 to 3 um at the die edges.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Region
     - First size
     - Contents
   * - Partition
     - 64 by 114 um
     - 22,000 cells at 52%, the 128x64 sample buffer and the 64x256 bank
   * - Top column
     - 50 by 114 um
     - 19,000 cells, the two 256x32 skew buffers near the north edge
   * - Channels
     - 12 um
     - Hops of the chains on M4 and the clock spine buffers
   * - Die
     - 359 by 120 um
     - 2.5 + 4 x 64 + 4 x 12 + 50 + 2.5 um wide, 114 + 2 x 3 um high

The partition outline is set from the first synthesis at 52%, each flop counted at the size of the scan flop that replaces it. The synthesized cell area with scan flops needs more area at 52% than the first size allowed, and at the first height of 114.048 um the partitions came out 72.144 um wide and the die 390.960 by 120 um, 3.26:1. The partition height is therefore 119.232 um, the step of 0.432 um at which the die comes closest to 3:1. The design as built has partitions of 69.120 by 119.232 um and a die of 376.704 by 125.184 um, 3.01:1 (run ``make route-top``).

Inside a partition the sample buffer (8.36 by 33.6 um) and the coefficient bank (33.25 by 46.8 um) sit side by side along the south edge, clear of the west and east edges, with the sample buffer as the western one near the sample lanes. Their LEFs block M1 to M4, and the chain pins need the full height of both edges. Their pins face the logic. The correlator sits above the sample buffer, between the sample path and the broadcast entering at the east edge, with the solver beside it. Top ports are placed as follows: samples and coefficients on the west edge on M4, decisions and ``clk`` on the north edge, and servo, AXI, resets and scan on the east edge.

Partition outline
-----------------

Utilization is standard-cell area over the core less the macros and their halos.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Partition core, 64 by 114 um
     - 7,296 um2
   * - Sample buffer, 8.36 by 33.6 um
     - 281 um2
   * - Coefficient bank, 33.25 by 46.8 um
     - 1,556 um2
   * - Halos of 2 um around both macros
     - 520 um2
   * - Placeable area
     - 4,939 um2
   * - Cell area at 52%
     - 2,568 um2, 0.117 um2 a cell for 22,000 cells

The partitions carry about 1,370 transport flops each, counted below for identical partitions that hold every padding and alignment stage.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Chain
     - Flops
   * - Samples, 4 lanes of 32 in the station and 3 padding stages of 32
     - 224
   * - Broadcast, 127 bits in the station and 3 alignment stages
     - 508
   * - Coefficients, relay stations of 3 lanes of 67 bits with two entries
     - 402
   * - Register chain, one relay station each way with two entries
     - 164
   * - Offsets, 3 lanes of 24 bits
     - 72
   * - Sum
     - 1,370

As scan flops of 0.365 um2 they take about 500 um2. If they were missing from the estimate, the first outline would reach about 62%. The outline is therefore set from the first synthesis. The width becomes (cell area / 0.52 + macro and halo area) / height, with the height chosen so that the die is 3:1. The top column follows the same rule, and at 0.117 um2 a cell its first size gives about 49%.

Pins per partition edge
-----------------------

The bus pins are on M4, which runs east-west at a pitch of 48 nm, so a 119.232 um edge has 2,484 tracks. Pins go on every second track to keep them accessible, which leaves 1,242 pin sites per edge.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Bus
     - West edge
     - East edge
   * - Samples
     - 128
     - 96
   * - Broadcast
     - 127
     - 127
   * - Coefficients with ready
     - 272
     - 204
   * - Register chain
     - 84
     - 84
   * - Offsets
     - 72
     - 96
   * - Sum
     - 683
     - 607
   * - Share of the 1,242 pin sites
     - 55%
     - 49%

The clock, the strap and the scan pins (12 in all) are on the north edge. Each east pin sits at the same height as the west pin of the same lane number, which is the pin it feeds in the identical neighbour, so each hop crosses its channel straight. Placed beside the macros on the west edge, the same 683 pins would have had only 33.6 um, or 700 tracks, to use.

Spare cells
-----------

From release 1.2 both levels carry spare cells in their base layers, so that a later change of function can be made in the metal and via layers alone. The spares come in groups of 13 cells. Each group has one tie cell that holds every spare input and the flop's D low, so a spare draws only leakage and its output can be taken over by cutting the tie in metal.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - Kind
     - Cell
     - Count
     - Use
   * - inv
     - ``INVx1``, RVT
     - 2
     - Polarity of a term, and the inverted select of a multiplexer
   * - buf
     - ``BUFx2``, RVT
     - 1
     - A repeater, or delay on a hold fix
   * - nand2
     - ``NAND2x1``, RVT
     - 3
     - Decodes, and AND and OR terms with an inverter
   * - nor2
     - ``NOR2x1``, RVT
     - 2
     - OR and AND terms
   * - aoi21
     - ``AOI21x1``, RVT
     - 1
     - A clear or load gated into a next state
   * - oai21
     - ``OAI21x1``, RVT
     - 1
     - A hold gated into a next state
   * - aoi22
     - ``AOI22x1``, RVT
     - 1
     - Two-input multiplexer with an inverter, since the library has no multiplexer cell
   * - flop
     - ``SDFHx1``, LVT
     - 1
     - A new state bit
   * - tie
     - ``TIELOx1``, RVT
     - 1
     - Holds the group's inputs low

The combinational spares are RVT, the flavour with the least leakage. The spare flop starts in LVT, the flavour of the design's flops, and timing repair may change its flavour as it does any other flop's. In the release-1.2 layouts 9 of the partition's 15 spare flops and 2 of the top's 35 stayed LVT, and the rest went to RVT. A group takes 1.385 um2.

The combinational spares and the tie cells are kept from repair, resizing and removal. The spare flops are left free, since the clock tree builder stops on a sink that may not be touched. Each spare flop is clocked from the root net of its region's clock, ``axi_clk`` in the group at the AXI slave and ``clk`` elsewhere, so it joins that clock's tree like any other sink. The spares are made after global placement and before the scan chains are stitched, so every spare flop lies on a chain of its own domain. A spare flop on no chain could not hold a state bit later, because full scan cannot be restored in metal. Spares are counted apart from the logic cells in every cell figure, and they are no part of the cell estimates under Targets.

A group stands at the free point nearest to the centre of each window of a grid over the core. A point is free if it lies at least 4 um inside the core, which keeps the partition's edge pins clear, and outside every macro or partition grown by a clearance. The clearance is 3 um in the partition, beyond the macros' 2 um halos, and 7 um at the top, which also covers the 12 um channels and their spine buffers. A window with no free point gets no group. Further groups are anchored at the centre of the placed cells of the units where changes are likeliest, each on the clock of most of that unit's flops.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Partition
     - Top
   * - Grid windows
     - 23 by 30 um
     - 15 by 15 um
   * - Grid groups
     - 11
     - 28
   * - Anchored groups
     - ``registers``, ``sequencer``, ``solver``, ``streamer``
     - ``registers`` (2), ``slave``, ``decisions``, ``launch``, ``skew_minus``, ``skew_plus``
   * - Groups, cells, area
     - 15, 195, 20.8 um2
     - 35, 455, 48.5 um2

The anchors follow the likely fixes. The register block holds the register map, the shadows and the commit, and release 1.1 changed it. The AXI slave answers every access on ``axi_clk``. ``decisions`` applies the commit and the top hold, ``launch`` copies the partitions' reset, and the skew buffers hold the adjacent tracks' fill and delay control. In the partition, ``registers`` holds the shadow copies and their commit, ``sequencer`` and ``solver`` the solver's control, and ``streamer`` the coefficient stream's handshake.

A fix through a spare adds a detour of about twice the distance from its logic to the spare, on wire driven by an x1 cell. The reach R is the distance at which that detour costs 5% of the period, 45.5 ps. The weakest x1 spare at the slow corner is ``AOI21x1`` (RVT), whose delay grows by 7.35 ps per fF at its largest loads, and the flow's wire figures for M2, the worse of M2 and M3, are 0.0462 kohm/um and 0.1845 fF/um. The detour then costs 2R x 0.1845 x 7.35 ps from the drive plus 2 x 0.0462 x 0.1845 x R^2 ps from the wire, which reaches 45.5 ps at R = 15.3 um. Every register of each level's register block must have a spare of every kind within R, and ``make measure-spares`` fails otherwise. At the top the grid pitch equals R, so every cell outside the channels has spares of each kind within about R. The partition cannot afford that pitch, since its starting utilization must stay below 52.5% (Partition outline). There, its 15 groups take it from 51.93% to 52.28%, and a grid at R would need about 30 groups and 52.6%, so the partition's grid is coarser and its anchors cover the units named above.

The release 1.1 change was checked against the mix on paper. Its eight gates (two OR4, an AND5, an AND3, two NAND2, an OA21 and an AND2) map to 20 spares:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Gate
     - Spares
     - Levels
   * - OR4, twice
     - NAND2 of two NOR2, each
     - 2
   * - AND5
     - NOR2 of a NAND2 and of a NAND2 whose input is an inverted NAND2
     - 4
   * - AND3
     - NOR2 of a NAND2 and an inverter
     - 2
   * - NAND2, twice
     - NAND2
     - 1
   * - OA21
     - OAI21 and an inverter
     - 2
   * - AND2
     - NAND2 and an inverter
     - 2

That is 9 NAND2, 6 NOR2, 4 inverters and one OAI21, which three groups hold. The path to ``registers.local_error`` grows from 3 gates to 7 levels and the path to ``registers.overflow_seen`` from 4 gates to 9 levels.

Power
=====

Partitions route signals and power on M1 to M5, with their power pins as M5 straps. The top routes signals up to M7 and has its mesh on M8 and M9, joined to the partitions' M5 straps by via stacks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Memory
     - Count
     - Each
     - Sum
   * - ``fakeram7_256x32``
     - 2
     - 3 mW
     - 6 mW
   * - ``fakeregfile_128x64``
     - 4
     - 3 mW
     - 12 mW
   * - ``fakeram7_64x256``
     - 4
     - 6 mW
     - 24 mW
   * - ``fakeram_256x64``, compact derivative in place of the 64x256
     - 4
     - 6 mW
     - 24 mW
   * - All
     - 10
     -
     - 42 mW

Over the die of 0.0432 mm2 the memories alone draw about 0.97 W/mm2, and the logic adds more. The static IR drop limit of 2.5% per rail is shared between the levels, because their drops add. A partition fed at its pins from a short via stack drops about 0.2%, so it gets 0.5%. The top gets 2.0%. Fed at single points on its M9 straps 50 um apart, the top would drop about 1.6% from the memories alone, so it is fed over pad-sized areas instead, as the integration notes describe. Power figures rest on the macros' single typical view and are estimates.

Power at the workload
---------------------

Power is measured by sign-off on the routed netlist of each level with the activity of the testbench's workload run. The power table covers every leaf instance, the memories' own Liberty power included, and is split into classes: registers, clock network (clock buffers, inverters and clock gates), combinational logic and memories. Leakage is counted within each class. The level's total adds fixed figures to the table, namely the memory power of the limits at the partition (3.0 + 6.0 mW), and at the top the skew buffers' 2 x 3.0 mW and each partition at its own run's total. The record `Power breakdown of release 1.3 <../runs/power_01.rst>`__ gives the breakdown of release 1.3 below, with the split by unit and register group from which the clock gates of release 1.5 were chosen.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Release 1.3 (mW)
     - Partition
     - Top
   * - Registers
     - 4.842
     - 4.738
   * - Clock network
     - 2.630
     - 1.910
   * - Combinational logic
     - 1.763
     - 2.731
   * - Memories, Liberty power
     - 9.142
     - 6.196
   * - Power table, all of the above
     - 18.377
     - 15.576
   * - Fixed figures
     - 9.000
     - 115.507
   * - Total
     - 27.377
     - 131.083

By unit, the sample delay (6.820 mW, of which its memory takes 6.054 mW), the coefficient bank (3.150 mW, its memory 3.088 mW) and the clock tree (2.518 mW) draw most of a partition's power table, and the correlator follows with 1.487 mW. At the top the two skew buffers draw 3.838 and 3.819 mW (their memories 3.100 and 3.097 mW), the clock tree 1.863 mW and the Gram accumulator 1.642 mW.

Release 1.5 is the 1.1 GHz part laid out again for less power, as a drop-in for release 1.3 under the same level names. Function, register map, ports, cycle counts, pins and outlines are those of release 1.3, and the mean clock arrival at the port registers of each port group stays within 10 ps of release 1.3's. At the workload a partition may draw at most 25.54 mW, the memories' 9.0 mW and 90% of 18.377 mW. The top may draw at most 122.18 mW, four partitions at 25.539 mW, the skew buffers' 6.0 mW and 90% of 15.576 mW. Both totals are locked goals. The top's own logic is also reported, as its total less its memory power (``power_mw`` less ``macro_power_mw``), against 14.02 mW, 90% of 15.576 mW. That figure leaves out the skew memories' Liberty power, which the 15.576 mW includes, so release 1.3 already gives 9.379 mW against it. The saving comes from clock gates on registers and memories that are clocked in every cycle but work in few of them, and from the clock trees of both levels, which are built with the gates copied beside their registers. The 1.25 GHz grade keeps the RTL of release 1.3.

Clock gates
-----------

Every clock gate is an instance of ``clock_gate`` and takes ``scan_en`` on its test enable, so every register behind a gate shifts in shift mode. A gate's enable is the load condition that its registers had before they were gated, so no gate changes what a register holds. No gate added in release 1.5 or in the compact derivative has an enable that reads the stop of a valid/ready path. The wide bank's older ``bank.beat_gate`` does, since its beat advance is a transfer on reader 0's lane, which reads ``coef_ready``. The table lists every gate of both levels. Widths are counted in the synthesized netlists. The load rate is the share of the workload's cycles in which the registers load, or in which the gate's enable is high for a register that was already gated, as the release-1.3 breakdown gives it. For a memory it is the duty of the chip enable.

.. list-table::
   :header-rows: 1
   :widths: 22 24 8 20 12 14

   * - Gate
     - Registers
     - Width
     - Enable
     - Load rate
     - Added
   * - ``bank.memory_gate``
     - Coefficient bank, ``fakeram7_64x256`` clock pin
     - memory
     - Bank chip enable (set read, command read or write)
     - 0.0018
     - release 1.5
   * - ``correlation.total_gate``
     - ``corr_total``, ``energy_total``
     - 96 + 32
     - ``sector_closed``
     - 0.0014
     - release 1.5
   * - ``delay.streams[0..1].window_gate`` (2)
     - ``window``
     - 128 each
     - Write pointer parity equal to the stream's
     - 0.5011, 0.4989
     - earlier
   * - ``bank.words[0..7].word_gate`` (8)
     - Staging ``word``
     - 32 each
     - Staging write, merge or reset
     -
     - earlier
   * - ``bank.beat_gate``
     - ``beat_register``
     - 256
     - Beat load or advance
     -
     - earlier
   * - ``bank.memory_gate``, compact form
     - Coefficient bank, ``fakeram_256x64`` clock pin
     - memory
     - Bank chip enable (stream read, command read or write)
     -
     - compact derivative
   * - ``bank.head_gate``, compact form
     - ``beat_head``
     - 64
     - Beat load, or the lane's registered busy state
     -
     - compact derivative
   * - ``bank.beats[1..3].entry_gate`` (3), compact form
     - Beat buffer ``entry``
     - 64 each
     - Registered fill pulse after the stream's read of that beat
     -
     - compact derivative
   * - ``sequencer.terms[0..5].term_gate`` (6)
     - Gram ``term``
     - 32 each
     - Gram beat of that term
     - 0.0014
     - earlier
   * - ``solver.mac.pipeline_gate``
     - Multiplier pipeline and accumulator
     - 374
     - Solver busy
     -
     - earlier
   * - ``solver.scaled_gate``
     - ``scaled_term``
     - 170
     - Normalisation steps
     -
     - earlier
   * - ``solver.cofactor_register[0..5].gate`` (6)
     - Minor ``value``
     - 35 each
     - Result written to that minor
     -
     - earlier
   * - ``solver.weight_register[0..2].gate`` (3)
     - n\ :sub:`t` ``value``
     - 54 each
     - Result written to that weight
     -
     - earlier
   * - ``solver.determinant_gate``
     - ``determinant``
     - 54
     - Result written to det
     -
     - earlier
   * - ``solver.divider`` remainder, divisor and quotient gates (3)
     - ``remainder``, ``divisor``, ``quotient``
     - 73, 73, 17
     - Dividend load or step, divisor load, step
     -
     - earlier
   * - ``skew_minus.memory_gate``, ``skew_plus.memory_gate``
     - Skew memory, ``fakeram7_256x32`` clock pin
     - memory
     - Memory chip enable (write slot and two read slots)
     - 0.3746
     - release 1.5
   * - ``skew_minus.history_gate``, ``skew_plus.history_gate``
     - ``change_time``, ``change_value``
     - 104 + 8 each
     - Adjacent valid changed and the change queue not full
     - 0.0000 to 0.0001
     - release 1.5
   * - ``servo.offset_gate``
     - ``servo_offset``, ``servo_set``, ``servo_flag``
     - 64 + 24 + 4
     - Any offset valid, or the core reset
     - 0.0015 to 0.0029
     - release 1.5
   * - ``registers.shadow_gate``
     - ``taps_shadow``, both SKEW shadows
     - 192 + 2 x 13
     - Shadow write, or the core reset
     - 0.0025
     - earlier
   * - ``rebuild.tap_gate``
     - ``taps``, ``negated_taps``
     - 192 + 216
     - Apply, or the core reset
     - 0.0017
     - earlier
   * - ``gram.holding_gate``
     - ``holding``
     - 192
     - Sector end summed
     - 0.0014
     - earlier
   * - ``divider.divider_gate``
     - AXI slave and AXI reset synchronizer (``axi_clk``)
     - 94
     - ``axi_phase``
     - every second cycle
     - earlier

The first twelve rows are the partition's 34 gates and the rest the top's 9. The divider's gate makes ``axi_clk`` (Clocking) and is not a power measure. The gates that release 1.3 already had sit on registers that load once a sector or a few times a solve, and on the sample buffer's read window, which loads every second cycle.

Release 1.5 adds seven gates. The correlator totals load only in the cycle after a sector closes, and the gate on ``sector_closed`` replaces their hold multiplexers. The skew buffers' change history loads only when ``dec_adj_valid`` changes, and one gate serves all eight entries, because a gate per entry would draw more than the hold multiplexers it removes. Its queue-full term compares the pointers' wrap bit instead of subtracting them, which is the same function with a shallower enable. The servo port registers load only with an offset valid, and the gate opens in the core reset as well, so that the reset still clears them. Each reader's lane keeps its own hold on its offset valid behind that gate.

The memory gates pay because the memories' Liberty views charge each clock edge whatever the chip enable. Each clock pin has an internal power of 1.345 per edge with no condition on the enable, which read as pJ comes to about 2.96 mW a clock pin at 1.1 GHz, 95 to 98% of each memory's Liberty power at release 1.3. The coefficient bank works in about 0.2% of the workload's cycles and each skew memory in three slots of eight, so a gate on the chip enable stops most of those edges. A memory does nothing on an edge with its chip enable low, so the gated memory sees exactly the accesses that it saw before. The saving lies in the memories' Liberty power within the power table. The memory power figures of the limits (3.0 + 6.0 mW a partition, 3.0 mW a skew buffer) are fixed figures and are unchanged.

Left without a clock gate
-------------------------

Four groups are left without a gate. The coefficient lanes' relay stations and the register chain's request and response stations load on an enable that reads ``out_ready``, the stop of their valid/ready path (in reader 0 the ``coef_ready`` port, whose path to the station registers is the partition's worst). A gate on that enable would end the path at the gate, whose clock arrives ahead of its registers, as design review finding DR-34 shows. The power goals were met without them. The offset stage's passed value loads in every cycle, so a gate on its own load condition would never close, and one on the lanes' valid would change what it holds (reader 0's tied lanes would never load), as design review finding DR-35 shows. The sample buffer memory is read and written in every cycle, and the skew buffer's packing register loads one 4-bit slice in every cycle, so a gate on either would be open in every cycle.

Power of release 1.5
--------------------

At the workload a partition of release 1.5 draws 24.05 mW and the top 113.67 mW in all, where release 1.3 draws 27.38 and 131.08 mW. The partition's power table falls from 18.377 to 15.050 mW (18%) and the top's from 15.576 to 11.472 mW (26%). The memory gates bring about nine tenths of the saving, since the coefficient bank's Liberty power falls from 3.088 to 0.135 mW and the two skew memories' from 6.196 to 2.495 mW. The smaller partition tree, the correlator totals, the skew buffers' change history and the servo port registers bring the rest. The top's own logic, its total less its memory power, is 8.98 mW against 14.02 mW. The figures come from the sign-off of both levels, and `Power of release 1.5 <../runs/power_02.rst>`__ gives them by class, unit and register group.

Test
====

All flops are scan flops with a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. Every clock gate takes ``scan_en`` on its test enable, so every flop shifts in shift mode, the AXI domain included. Each partition has four chains and the top four more. Chain 19, the last of the top's, holds the AXI-domain flops alone, so that no chain mixes the AXI branch with the core tree and needs hold padding in shift. Chains are stitched by location after global placement. The functional mode holds ``scan_en`` at 0. The shift mode runs ``clk`` at 5 ns and leaves ``scan_en`` free, so its changes between shift and capture are timed at that clock (Integration notes, Scan).

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Clocks
     - ``clk`` 909 ps, ``axi_clk`` 1,818 ps, shift 5 ns
   * - Uncertainty
     - Setup 30 ps, hold 10 ps, all clocks and modes
   * - OCV
     - 5% early and late on cells and nets, 10% on the SRAMs
   * - Insertion delay
     - At most 595 ps on ``clk`` and 714 ps on ``axi_clk``
   * - Decision ports to every correlator
     - At most 10 cycles beyond the set delay, equal in all partitions
   * - Sample port to the buffer write
     - At most 5 cycles, equal in all readers
   * - Sector end to ``servo_valid``
     - At most 400 cycles, one estimate per reader and sector. The design gives exactly 115 - r cycles for reader r (Estimate path).
   * - Utilization
     - 52% in a partition at the start, channels at most 12 um
   * - Layers
     - Partitions M1 to M5, top M1 to M7, M8 and M9 for power
   * - Vt
     - LVT free, SLVT at most 35% of cells
   * - Static IR drop
     - 0.5% in a partition, 2.0% at the top, 2.5% in all
   * - Cells
     - 22,000 a partition, 19,000 at the top, 107,000 in all (estimates)

Port delays at the top and the partition budgets are given in the integration notes.

Speed grade 1.25 GHz
====================

A second speed grade runs ``clk`` at 800 ps (1.25 GHz) at the same SS corner, for a read channel of 4 x 1.25 = 5.0 GS/s. It is a drop-in part for release 1.3 and is built and signed off beside the 1.1 GHz design, which is not changed. Release 1.4 built it from release 1.3's RTL, as this section describes, and release 1.7 builds it from release 1.5's (Release 1.7 on the current RTL). Its levels are ``crosstrack_reader_1250`` and ``crosstrack_top_1250``, which lay out the modules ``crosstrack_reader`` and ``crosstrack_top``, the top with four partitions of the same grade.

The grade lays out the RTL and the synthesized netlists of release 1.3 again. The register map, the reset behaviour, the ports, the pins and their order, and the outlines (partition 69.120 by 119.232 um, die 376.704 by 125.184 um) are those of release 1.3 at both levels, and sign-off's frozen table of each level holds ports, pins, pin order and outline to that level's DEF of release 1.3. Every cycle count of Pipeline and latency holds, so the estimate of reader r still arrives 115 - r cycles after its sector end, which is 92.0 ns at reader 0 in place of 104.5 ns. Both levels of the grade take the testbench of release 1.3 unchanged. Uncertainty, OCV, the layers, the Vt rule, the cell estimates and the bump map are those of the 1.1 GHz design.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.1 GHz
     - 1.25 GHz
   * - ``clk``, ``axi_clk``, shift
     - 909 ps, 1,818 ps, 5 ns
     - 800 ps, 1,600 ps, 5 ns
   * - Partition budgets outside, west inputs and outputs
     - 58% and 62%
     - 59% and 65%
   * - Partition budgets outside, east inputs and outputs
     - 52% and 62%
     - 48% and 64%
   * - Top scan ports in the functional mode, 40% of the period
     - 364 ps
     - 320 ps
   * - Static IR drop, partition and top
     - 0.5% and 2.0%
     - 0.4% and 2.1%
   * - SRAM power, 256x32 or 128x64, and 64x256
     - 3 mW and 6 mW
     - 3.41 mW and 6.82 mW
   * - Partition M5 straps, offset (``PDN_STRAP_OFFSET``)
     - 0.744 um
     - 1.0 um
   * - Top M8 straps, width, spacing, pitch and offset (``PDN_M8_STRAPS``)
     - 1.6, 1.1, 5.4 and 2.0 um
     - 0.85, 0.5, 2.7 and 1.105 um
   * - Spare reach R
     - 15.3 um
     - 13.58 um
   * - Spare groups at the register block, partition and top (``SPARE_ANCHORS``)
     - 1 and 2
     - 4 and 6

Every view of both levels is made again from the grade's own layout (Integration notes, Speed grade 1.25 GHz).

Timing closure
--------------

Because the netlists are those of release 1.3, the starting utilization stays in the release-1.3 outline. The speed comes after placement from Vt and sizing, since the SLVT, LVT and RVT cells of a function share one footprint. The record "Timing survey of release 1.3 at 1.25 GHz" timed the routed release-1.3 netlists at 800 ps. Every internal path loses 909 - 800 = 109 ps. The partition fails at 277 end points in the functional mode at SS, the worst at -69.5 ps in the correlator, and the top alone closes with +2.7 ps. The same record swapped the cells on the failing paths to SLVT, which left 25 end points failing and 2,626 SLVT cells of 21,605 (12.2%). The cap of 35% allows 7,561 SLVT cells.

Port room
---------

The neighbours of the block keep their port delays in ps, so every top port path loses the full 109 ps. An input or output with delay d outside leaves the period less the setup uncertainty less d inside.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Top ports
     - Delay
     - Clock
     - Inside at 1.1 GHz
     - Inside at 1.25 GHz
   * - ``smp_data``, in
     - 410 ps
     - ``clk``
     - 909 - 30 - 410 = 469 ps
     - 800 - 30 - 410 = 360 ps
   * - ``dec_*``, in
     - 455 ps
     - ``clk``
     - 424 ps
     - 315 ps
   * - ``coef_data``, ``coef_valid``, ``coef_beat``, out, and ``coef_ready``, in
     - 400 ps
     - ``clk``
     - 479 ps
     - 370 ps
   * - ``servo_*`` and ``axi_phase``, out
     - 500 ps
     - ``clk``
     - 379 ps
     - 270 ps
   * - AXI channels, in and out
     - 910 ps
     - ``axi_clk``
     - 1,818 - 30 - 910 = 878 ps
     - 1,600 - 30 - 910 = 660 ps

The samples are captured and the coefficients launched by reader 0's stations, which are the port registers of these ports, so the top's share of their room is only the wire between the die's west edge and reader 0. Reader 0's west input budget of 0.59 x 800 = 472 ps leaves the top 472 - 410 = 62 ps for the sample wires (117 ps at 1.1 GHz) and 472 - 400 = 72 ps for ``coef_ready``. Its west output budget of 0.65 x 800 = 520 ps leaves 520 - 400 = 120 ps for the coefficient wires (164 ps at 1.1 GHz). The decisions, the servo offsets and the AXI channels have port registers in the top column.

The partition budgets are shares of the period, set by edge in the grade's constraints. They count from the mean clock arrival at the partition's registers, and flat timing at 800 ps fails an edge whose share lies outside its largest outside delay and its room (bus plan, Partition budgets at 1.25 GHz).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Partition ports
     - Share
     - Outside
     - Inside, 800 - 30 - outside
   * - ``west_*`` inputs
     - 59%
     - 472 ps
     - 298 ps
   * - ``west_*`` outputs
     - 65%
     - 520 ps
     - 250 ps
   * - ``east_*`` inputs
     - 48%
     - 384 ps
     - 386 ps
   * - ``east_*`` outputs
     - 64%
     - 512 ps
     - 258 ps
   * - ``reader_index``, ``scan_*``
     - 60%
     - 480 ps
     - 290 ps

The west outputs take 3 points more than at 1.1 GHz, because the fixed 400 ps of the coefficient ports and their wire are a larger share of a shorter period. The east inputs give 4 points back to the inside, where the register node's address paths need them.

Across a hop, each partition's own check has already taken the setup uncertainty from its inside path, so the hop keeps the sum of the two budgets that meet less the period, plus 30 ps, for the channel wire, the clock offset between the neighbours and OCV. An eastward hop meets an east output and a west input, 64% + 59% = 123%, and keeps 0.23 x 800 + 30 = 214 ps. A westward hop meets a west output and an east input, 65% + 48% = 113%, and keeps 0.13 x 800 + 30 = 134 ps. At 1.1 GHz the same sums of 120% and 114% kept 212 and 157 ps. Less the OCV pessimism of 33 ps (Boundary margins), a westward hop has 101 ps for its wire and the nominal skew.

Insertion delay
---------------

The limits stay 595 ps on ``clk`` and 714 ps on ``axi_clk``, because the read channel balances its own flops at the boundary to these arrivals. They are now 74.4% of the core period (65.5% at 1.1 GHz) and 44.6% of the AXI period. The split of Insertion delay, 230 ps in the spine and 330 ps in a partition with 35 ps to the cap, is kept.

Port delays count from the mean clock arrival at the port registers, so the insertion delay itself is not charged to a port path. The OCV on the clock paths that the two sides do not share is charged, however. With both sides at the cap, 5% of 2 x 595 ps is 59.5 ps, 7.4% of the period. At the 286.5 ps that release 1.3 measured (record "Release 1.3") it is 28.7 ps. The grade measures 324.0 ps on ``clk`` and 315.5 ps on ``axi_clk`` (records "Sign-off of the 1.25 GHz grade" and "Release 1.4"), 32.4 ps of OCV at the boundary by the same rule.

Hold across the partition boundaries
------------------------------------

Hold does not depend on the period. With 5% OCV on two partition trees of 330 ps, the data must still arrive at least 33 + 10 = 43 ps plus the nominal skew after the capturing edge, as at 1.1 GHz. Each level checks hold with an outside delay of 0, and flat timing checks every hop across both levels. On the release-1.3 netlists, flat timing at 800 ps gives the same worst hold as at 909 ps, +7.7 ps at FF (records "Timing survey of release 1.3 at 1.25 GHz" and "Release 1.3"). A hold buffer on a westward hop spends the 101 ps above, so hold repair at the boundary is paid for in setup. The grade's figures per bus are in the bus plan (Slack at 1.25 GHz).

Power and static IR drop
------------------------

Switching and internal power scale with the clock by 909/800, and leakage does not. The SRAMs become 3 x 909/800 = 3.41 mW and 6 x 909/800 = 6.82 mW, 47.7 mW for the ten. The record "Top drop at 1.25 GHz and M8 trial" scales the release-1.3 partition, 15.17 mW internal and 2.93 mW switching, to (15.17 + 2.93) x 909/800 + 0.28 mW leakage + 3.41 + 6.82 = 31.07 mW, against 27.38 mW at 1.1 GHz.

The limit of 2.5% per rail is shared by the same rule as at 1.1 GHz. The release-1.3 partition dropped 0.293% on VSS at 27.38 mW (record "Release 1.3"), which scales to 0.293 x 31.07 / 27.38 = 0.33% at 1.25 GHz, so a partition gets 0.4%. With the grid of the 1.1 GHz design, the top drops 2.21% on VSS at the scaled power (record "Top drop at 1.25 GHz and M8 trial"), and the top gets the remaining 2.1%.

At reader 0's VSS pins, 7 mV of the top's 15.5 mV lies in the M5-to-M8 stacks and in the M5 run from the pin row to them, and the cuts from M8 to M9 take under 0.35 mV (same record). The grade therefore adds stacks through M8 and keeps M9 and its cuts. Its M8 straps are 0.85 um wide at a 2.7 um pitch, half that of M9, so every partition strap gets twice the stacks. Below 1 um of width they need only 0.5 um of spacing, so each rail pair still keeps 2 x 0.85 / 2.7 = 63% of the layer as metal (2 x 1.6 / 5.4 = 59% before). The offset of 1.105 um puts the partitions' centre row between a VDD and a VSS strap. In that record's trial, this grid took the top from 2.21% to 1.59% on VSS and from 2.00% to 1.62% on VDD. The partition's M5 straps move from 0.744 to 1.0 um, which brings the straps of both nets closer to the ends of the rows west of the sample buffer.

The worst node of the top is reader 0's supply pin on VSS, and its voltage is linear in the partitions' power. On the adopted grid it reads 9.81 mV at 27.38 mW and 11.13 mV at 31.07 mW per partition, (11.13 - 9.81) / (31.07 - 27.38) = 0.358 mV per mW. The top's limit of 2.1% of 0.7 V, 14.7 mV, is then reached at 27.38 + (14.7 - 9.81) / 0.358 = 41.0 mW per partition, with all four at that power. The partition's own share binds first. On the release-1.3 partition grid it would bind at 27.38 x 0.4 / 0.293 = 37.4 mW, the figure that this section first set. The grade's partition grid has its own drop per mW: its sign-off reads 0.367% on VSS at 31.16 mW, and a partition's drop is linear in its own current, so its share is reached at 31.155 x 0.4 / 0.36729 = 33.9 mW. A partition of the grade may therefore draw at most 33.9 mW, 2.8 mW above its measured power, a figure scaled from that run and not run at that power. At 33.9 mW the top's worst VSS node would read 11.12 + 2.8 x 0.358 = 12.1 mV, 1.73%, so the top's share does not bind. The grade measures 31.16 mW a partition and 149.21 mW in all, with drops of 0.320% VDD and 0.367% VSS in the partition and 1.637% and 1.589% at the top, 1.957% and 1.956% together (records "Sign-off of the 1.25 GHz grade" and "Release 1.4"). Power and drop rest on the SRAMs' assumed power and are estimates.

Spare cells
-----------

The reach follows from the grade's own period by the rule of Spare cells. The detour may cost 5% of 800 ps, 40 ps, and 2R x 0.1845 x 7.35 + 2 x 0.0462 x 0.1845 x R^2 reaches 40 ps at R = 13.58 um (36.83 + 3.14 ps). ``make measure-spares`` reads the period from the level's SDC, so it holds each grade to its own reach.

The register block of each level spreads further than R, so it gets several groups at its own cells. For a unit named ``UNIT/N`` in ``SPARE_ANCHORS``, the first group stands at the unit's cell nearest the centre of its cells, and each next one at the unit's cell farthest, by Manhattan distance, from the groups already chosen. The partition's register block gets four groups and the top's six. The other anchors and the grids are those of the 1.1 GHz design.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Partition
     - Top
   * - Grid groups
     - 11
     - 28
   * - Anchored groups
     - ``registers`` (4), ``sequencer``, ``solver``, ``streamer``
     - ``registers`` (6), ``slave``, ``decisions``, ``launch``, ``skew_minus``, ``skew_plus``
   * - Groups, cells, area
     - 18, 234, 24.9 um2
     - 39, 507, 54.0 um2
   * - Spare flops
     - 18 on ``clk``
     - 38 on ``clk``, 1 on ``axi_clk``

With the partition netlist's 3,100.7 um2 of cells over 5,971.1 um2 at floorplan (record "Spare cells of release 1.2"), the partition starts at (3,100.7 + 24.9) / 5,971.1 = 52.35%, below the bar of 52.5%. The grade measures 52.43% starting utilization, from 3,105.8 um2 of cells at floorplan and 24.9 um2 of spares, and a farthest register-block register of 12.23 um from a spare of its kind in the partition and 12.07 um at the top, against R = 13.58 um (records "Sign-off of the 1.25 GHz grade" and "Release 1.4"). The top's 15 um windows no longer equal the reach, since a cell where four windows meet lies about 7.5 + 7.5 = 15 um from each of their groups. At both levels, therefore, only the register block is held to R.

Release 1.7 on the current RTL
------------------------------

Release 1.7 lays out both levels of the grade again from release 1.5's RTL and synthesized netlists, with its clock gates (Clock gates), as a drop-in replacement of release 1.4 under the same level names. The function, the register map, the ports, the cycle count at every port, the pins and their order and the outline are those of release 1.4, and sign-off's frozen table of each level holds ports, pins, pin order and outline to release 1.4's DEF, rebuilt from release 1.3's RTL. Release 1.4's layouts stay buildable (``make release-1.4``) with its own constraints, which are kept apart from the grade's. Everything in this section above holds for release 1.7 except what the table gives.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.4
     - Release 1.7
   * - RTL and netlists
     - release 1.3's
     - release 1.5's, with the gates on the coefficient bank, the skew memories, the correlator totals, the skew change history and the servo port registers
   * - Partition clock tree
     - 209 to 235 ps from the partition's clock pin
     - release 1.5's, each gate copied beside its registers, 183 to 218 ps
   * - Top clock feed
     - the spine and the column's tree as built
     - delay buffers at the clock port ahead of the spine and of the column's tree, aimed at release 1.4's arrivals
   * - West input budget of the partition
     - 59%
     - 61%, since release 1.5's tree spreads the registers wider about their mean
   * - Spare groups at the register block, partition and top
     - 4 and 6, with a streamer group
     - 6 and 7, without the streamer's group
   * - Starting utilization, cells alone and with spares
     - 52.43% with spares
     - 52.05% and 52.49%
   * - Power, partition and in all
     - 31.16 and 149.21 mW
     - 27.07 and 128.05 mW, against goals of 28.04 and 134.29 mW
   * - Partition power ceiling from its 0.4% drop share
     - 33.9 mW
     - 33.8 mW

Each port group's mean clock arrival at SS must lie within 10 ps of release 1.4's, since the SoC balances its boundary to those arrivals (Integration notes, Release 1.7). Release 1.5's tree reaches the partition's port registers about 30 ps earlier than release 1.4's. That delay is cheapest at the top, where two buffers ahead of the spine serve all four partitions, while a longer tree inside the partition would be paid four times out of the partition's margin of about 0.3 to 0.5 mW. The spine aims at the partitions' registers as the partition's slow view gives them, so that a new layout of the partition moves the spine with it.

Each clock gate's enable must meet its setup at 800 ps at the gate's own clock pin, which the tree reaches ahead of the gate's registers. The bank's chip enable comes through the stream and command logic, and its gate is clocked about 60 ps before the bank's registers. ``make measure-gates`` reports every gate group after the clock tree, and the least slack at 800 ps is 138.4 ps, on the bank's word gates.

Flat timing counts the top's input delays from a partition register, which lies ahead of the column's registers, so the top's hold repair on ``dec_*`` and ``scan_in*`` moves their minimum input delay back by the difference, measured on the grade's own flat run (20 ps), and keeps it through routing. A hold buffer there costs about three times its delay at FF in setup at SS, and the decision inputs keep about 97 ps of setup at SS, so the offset is rounded up by a few ps only. Flat hold at FF on the decision inputs must be no less than release 1.4's +1.9 ps.

Power at the workload falls by 4.09 mW a partition (13.1%) and by 21.2 mW in all (14.2%). The memory gates give 3.36 mW a partition and 4.21 mW at the top, on Liberty views that charge every clock edge, and the smaller partition tree 0.53 mW. The logic outside the memories falls from 10.57 to 9.84 mW in the partition and from 10.76 to 10.16 mW at the top (record "Power of release 1.7 at 1.25 GHz"). The partition's power ceiling, scaled from its 0.320% drop at 27.07 mW to the 0.4% share, is 33.8 mW. Power and drop rest on the SRAMs' assumed power and are estimates.

Compact derivative
==================

The compact derivative is the 1.1 GHz design with the coefficient bank on a smaller memory, ``fakeram_256x64`` (256 words of 64 bits, 16.72 by 42.0 um) in place of ``fakeram7_64x256`` (64 words of 256 bits, 33.25 by 46.8 um). Both memories hold 16,384 bits, and their pins and Liberty timing have the same form. Its levels are ``crosstrack_reader_compact``, the module ``crosstrack_reader`` with the narrow bank, and ``crosstrack_top_compact``, the module ``crosstrack_top`` with four partitions of that kind. Release 1.5 and the 1.25 GHz grade are built and signed off beside it unchanged.

Function, register map, ports, every cycle count of Pipeline and latency, clocks, uncertainty, OCV, port delays, insertion caps, layers, the Vt rule and the bump map's rule are those of the 1.1 GHz design. Only the partition's RTL changes, in ``coefficient_bank`` and ``coefficient_memory``, whose compact forms replace the 1.1 GHz ones in the partition's file list. The top's RTL is that of release 1.5. The streamer is shared by both forms, and the wide bank ties its ``stream_hold`` low, so release 1.5's netlists do not move.

Narrow bank
-----------

Set s, beat b is word 4s + b of the memory. As in the wide bank, beat b carries staging word 2b in bits [31:0] and word 2b + 1 in bits [63:32]. Every access takes the single port for one cycle, and the memory's output is valid in the cycle after a read. The memory is clocked through ``bank.memory_gate``, whose enable is its chip enable, so it sees no edge without an access.

A stream reads the set's four words on four consecutive cycles, whatever ``coef_ready`` does. Each word is taken from the memory output only in the cycle after its read, into the beat buffer of four 64-bit entries. The head entry drives the lane and takes beat 0. Entries 1 to 3 take beats 1 to 3, and the head takes each next beat when its beat is taken, straight from the memory output if that beat arrives in the same cycle. The stream's first read is in the cycle of ``stream_read``, as in release 1.5, so beat 0 is offered two cycles later and the beats follow on release 1.5's cycles. A beat that waits on ``coef_ready`` is never overwritten, since every word of the set is already in the buffer or on its way, and no later access reaches the buffer until beat 3 has been taken. No gate's enable reads ``coef_ready``. The head's gate is enabled from the registered state of the lane, and each entry's gate by a registered pulse that follows the stream's start.

A firmware load reads the set's four words in four accesses and fills the eight staging words two at a time, each pair in the cycle after its read. A commit does the same, keeping each staged word whose valid bit is set, and then writes the four words in a burst of four consecutive cycles. Commands take the port in any cycle that no stream read uses. The stream keeps priority, except that a write burst, once started, runs to its end. A stream that becomes due during a burst therefore starts up to three cycles later than in release 1.5, and never reads a set that is partly written.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Operation
     - Port cycles and completion
   * - Stream of set s
     - Reads of words 4s to 4s + 3 in four consecutive cycles, beat 0 offered two cycles after the first
   * - Load of set s
     - Four reads, then one cycle for the last pair. Done 5 to 13 cycles after the bank takes the command
   * - Commit of set s
     - Four reads, one cycle, then four writes in a row. Done 9 to 17 cycles after the bank takes the command

The upper bounds hold whatever ``coef_ready`` does. A stream holds the port for four cycles, and the next one needs both a new selection and the four beats of the last one taken. Selections are at least a sector of 256 cycles apart, so a pending set and one new selection, at most two stream bursts and 8 cycles of waiting, can meet one command.

A core reset reaches the bank's command state and the staging words only after a write burst under way has finished, at most three cycles into a reset that lasts at least 8 cycles. The access that the reset cuts is answered with SLVERR as always, but the set in the bank is either wholly old or wholly new. A reset before the burst's first write leaves the set old. The streamer and the beat buffer take the reset at once.

Memory model
------------

The kit's behavioural model of ``fakeram_256x64`` ORs the write data into the stored word. A set written over another would then read back as the OR of both, so that model cannot check a commit. The project's model writes the whole word. Like the kit's model, it gives an unknown read after an edge with the chip enable low, and it also gives an unknown read after a write, so that a design that took the output after either would fail in simulation.

Outlines
--------

The partition's outline is sized from the compact synthesis, with every flop at the size of its scan flop and the spare groups counted, at 52% starting utilization beside the two memories and their halos. Its height is not free, because the top must stay a 3:1 rectangle of four partitions, three 12 um channels, the channel to the top column and the column at the partition's height, with the column's area taken from the top's cells at 52% beside its skew buffers. The partition is therefore 64.800 by 114.192 um (7,399.6 um2) and starts at 52.17% with its spares, and the top is 361.152 by 120.144 um (3.006:1, 43,390 um2) with a column 48.0 um wide. The sample buffer and the bank stand on the south edge as in release 1.5, and the pins keep release 1.5's order and M4 tracks on both edges, from 2.124 um up to 110.988 um on the west edge and 112.044 um on the east edge, where release 1.5's reach 115.980 and 117.036 um. The top keeps release 1.5's grids and the bump map's rule (Integration notes, Compact derivative).

Power and area
--------------

The figures below come from the sign-off of both levels at the workload, in the same form as Power of release 1.5. The logic outside the memories is the power table less the memories' own Liberty power, which equals ``power_mw`` less ``macro_power_mw``. Power rests on the memories' typical-only Liberty and on the fixed memory figures, and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Partition, release 1.5
     - Partition, compact
     - Top, release 1.5
     - Top, compact
   * - Die area (um2)
     - 8,241.3
     - 7,399.6
     - 47,157
     - 43,390
   * - Cell area (um2)
     - 3,455.6
     - 3,474.0
     - 3,507.2
     - 3,458.5
   * - Logic cells
     - 17,563
     - 17,404
     - 15,306
     - 15,306
   * - ``power_mw``
     - 24.05
     - 23.77
     - 113.67
     - 112.52
   * - Power table, every instance (mW)
     - 15.050
     - 14.767
     - 11.472
     - 11.450
   * - Memories' own Liberty power (mW)
     - 6.189
     - 6.208
     - 2.495
     - 2.496
   * - Logic outside the memories (mW)
     - 8.861
     - 8.559
     - 8.977
     - 8.954

Each partition is 10.2% smaller and the die 8.0%. The narrow bank draws 0.151 mW of its own Liberty power where the wide one draws 0.135 mW, because a set now takes four accesses. The partition's logic saves 0.30 mW, most of it in a clock tree that spans a smaller outline, and the four partitions bring the top's total down by 1.15 mW.

Verification
============

The reference model (``model/crosstrack_model.py``) is bit-exact to the Arithmetic and Buffers sections and writes the expected estimates for the testbench's vector cases, each with its latency from the Estimate path. It keeps the adjacent change queue and STATUS bit 1, but not the wrong delayed valid that a refused change leaves, so it declines to estimate a sector within reach of an overflow, and the vector cases never overflow the queue. The model's tests check the bound of Range of the normalised terms on sectors drawn over the full ranges of taps, decisions, valid gaps, samples, delays, sector lengths and N, and on the sector that meets the range at both ends. The self-checking testbench drives the top and checks every servo output and every streamed beat. In every run it checks that each estimate arrives exactly 115 - r cycles after its sector end on the ports, neither earlier nor later, and in the vector cases also that this is the model's count. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Checks
   * - workload
     - Several sectors with back-to-back pairs on all readers. It reports the estimate latency of each reader and gives the activity for power.
   * - latency_max, latency_min
     - Detector latency of 1,024 samples and of L_MIN in every reader.
   * - offset_ends
     - Offsets at and beyond +1 and -1, a denominator of zero or less, a singular Gram and a fraction under the floor.
   * - skew_bits
     - Set delays that are not multiples of 4 bits, and a gap in ``dec_adj_valid`` inside a sector. At the top these vectors are played by skew_range.
   * - skew_range
     - The vectors of skew_bits with SKEW writes of 8,163, 8,164, 8,191 and 8,240 to both SKEW registers in mid-traffic, each followed by a read of every top register. Tap words written with a field above D_MAX, which they take. The same SKEW writes while a commit is pending, and in the first cycle after each reset alone ends. Then writes of 8,170 with a core reset 0 to 11 cycles after each, one of which is in the control registers in the first cycle of the reset, and the shadow must read D_MIN after every one of these resets.
   * - taps_mid_sector
     - Shadow writes in mid-sector without and then with a commit.
   * - reset_core, reset_axi
     - Each reset alone in mid-traffic, an access in the first cycle after it, and a sector right after it. The core reset also lands in the middle of a solve, and FLAGS must keep the previous estimate's conditions until the next estimate.
   * - axi_phases
     - Accesses starting on both divider phases, unmapped addresses, partial strobes, SAMPLE_DELAY values outside its range, and SAMPLE_DELAY writes racing the sector start that applies a commit.
   * - coef_backpressure
     - Ready held low while newer sets are selected.
   * - bank_partial
     - A commit of three staged words, then a load and read-back. A BANK_CMD write is answered only after the bank operation.
   * - status_clear
     - STATUS writes in the middle of a vector case, then, on generated traffic whose ``dec_adj_valid`` pulses fill the adjacent change queue: a clear with no overflow, writes of 0 and of the other bits, a clear after an overflow, and an overflow in the clearing cycle, found from the cycle in which a STATUS read samples the bit. STATUS writes are presented while each reset alone is asserted and in the first cycle after each ends. The AXI master holds BREADY and RREADY low for random spans in this run, and every response is still checked.

A short four-state simulation releases both resets on the same edge and checks that no control output is unknown afterwards.

The rules that hold inside the design are checked by protocol checkers that the testbench binds to their modules, so the RTL carries no assertion of its own. They are listed below. A checker is disabled while its module's reset is low, and until the first reset of its domain that lasts at least the shortest reset allowed (8 core cycles, or 3 ``axi_clk`` edges). The reset chains into the partitions have no reset of their own, so from a random start they can show a shorter low pulse before the real reset arrives, and such a pulse never arms a checker. ``make assertions-bench`` runs the testbench's runs on the RTL with every checker bound, and ``make assertions-forced`` breaks each rule once in a small harness around the module alone. The run status_clear holds the AXI responses back, so the two response checkers also meet stalled responses in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Module
     - Property
     - Rule
   * - ``relay_station``
     - ``hold_refused_token``
     - A token that is refused stays on offer, unchanged, in the next cycle.
   * - ``relay_station``
     - ``stop_while_stalled``
     - ``in_ready`` is low while the station holds a second token.
   * - ``register_node``, top
     - ``request_only_when_idle``
     - A request is offered in an ``axi_phase`` cycle only while no access is in the node.
   * - ``register_node``, top
     - ``response_only_when_busy``
     - A response from the local unit or the chain, or one held or offered, comes only while an access is in the node.
   * - ``register_node``, top
     - ``responses_never_meet``
     - The local unit and the chain never answer in the same cycle, and neither answers in a cycle in which the node refuses a request.
   * - ``register_node``, partition
     - ``claimed_request_when_idle``
     - A request for this window is taken only while the local unit and the response register are idle.
   * - ``register_node``, partition
     - ``responses_never_meet``
     - The node's own response and one from the west are never offered to the response station in the same cycle.
   * - ``fit_solver``
     - ``solver_inputs_held``
     - The Gram terms, correlation totals and energy keep their values while the solver is busy, except in a cycle with ``start`` high.
   * - ``fit_solver``
     - ``scaled_term_within_clamp``
     - Every scaled term lies within -65,536 to 65,535 before the clamp, so the clamp never acts.
   * - ``axi_slave``
     - ``write_response_held``
     - A write response that is not taken stays valid with the same BRESP.
   * - ``axi_slave``
     - ``read_response_held``
     - A read response that is not taken stays valid with the same RRESP and RDATA.
   * - ``axi_slave``
     - ``single_request_period``
     - A request to the core is high for one ``axi_clk`` period.

.. values set by the RTL

.. |L_MIN| replace:: 13
.. |D_MIN| replace:: 48
.. |SAMPLE_READ| replace:: 5
.. |ADJ_QUEUE_DEPTH| replace:: 8
.. |CHANGE_RETENTION| replace:: 2,048
.. |DAMAGE_CYCLES| replace:: 4,096
.. |COEF_FIRST_BEAT| replace:: 3
