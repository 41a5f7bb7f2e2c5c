=========
Interface
=========

``crosstrack_top`` is the block that the SoC instantiates. Samples, decisions and offsets stream through it on the core clock without back-pressure. Coefficient sets leave it over valid/ready, and firmware reaches its registers over one AXI4-Lite port on ``axi_clk``. Inside, four ``crosstrack_reader`` partitions sit in a row and pass their buses to each other as feedthrough chains.

Bit order is the same everywhere. Lane k of a bus of W-bit lanes is bits [W k + W - 1 : W k], and at the top lane k belongs to reader k. Phase p of a cycle is bits [8p+7:8p] of a 32-bit sample word and bit p of a 4-bit decision nibble, with phase 0 the earliest. Tracks are numbered 0 for minus, 1 for main and 2 for plus. All ports are on ``clk`` unless the tables say otherwise.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - AXI reset, active low.
   * - ``smp_data``
     - in
     - 128
     - ``clk``
     - Reader r in [32r+31:32r], four 8-bit two's complement samples, phase 0 in the low byte.
   * - ``dec_main``
     - in
     - 4
     - ``clk``
     - Main-track decisions, 1 for +1 and 0 for -1.
   * - ``dec_valid``
     - in
     - 1
     - ``clk``
     - ``dec_main`` is valid in this cycle.
   * - ``dec_sector_start``
     - in
     - 1
     - ``clk``
     - First main decision cycle of a sector. It counts only with ``dec_valid``.
   * - ``dec_sector_end``
     - in
     - 1
     - ``clk``
     - Last main decision cycle of a sector. It counts only with ``dec_valid``.
   * - ``dec_adj_minus``
     - in
     - 4
     - ``clk``
     - Minus-track decisions from the formatter.
   * - ``dec_adj_plus``
     - in
     - 4
     - ``clk``
     - Plus-track decisions from the formatter.
   * - ``dec_adj_valid``
     - in
     - 1
     - ``clk``
     - Both adjacent nibbles are valid in this cycle.
   * - ``coef_data``
     - out
     - 256
     - ``clk``
     - Reader r's beat in [64r+63:64r].
   * - ``coef_valid``
     - out
     - 4
     - ``clk``
     - One per reader.
   * - ``coef_beat``
     - out
     - 8
     - ``clk``
     - Beat number 0 to 3 of reader r in [2r+1:2r].
   * - ``coef_ready``
     - in
     - 4
     - ``clk``
     - One per reader. A beat moves in a cycle where valid and ready are both high.
   * - ``servo_offset``
     - out
     - 64
     - ``clk``
     - Reader r's offset in [16r+15:16r], signed Q1.15 of a track pitch.
   * - ``servo_flag``
     - out
     - 4
     - ``clk``
     - The estimate is flagged.
   * - ``servo_set``
     - out
     - 24
     - ``clk``
     - Coefficient set in force after this estimate, reader r in [6r+5:6r].
   * - ``servo_valid``
     - out
     - 4
     - ``clk``
     - One-cycle pulse per estimate.
   * - ``axi_awaddr``
     - in
     - 16
     - ``axi_clk``
     - Byte address.
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - ``axi_clk``
     -
   * - ``axi_wdata``
     - in
     - 32
     - ``axi_clk``
     -
   * - ``axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - Must be 4'hF. Any other value is answered with SLVERR and the write is not performed.
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - ``axi_clk``
     -
   * - ``axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - 2'b00 OKAY, 2'b10 SLVERR.
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - ``axi_clk``
     -
   * - ``axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - Byte address.
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - ``axi_clk``
     -
   * - ``axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - Zero with SLVERR.
   * - ``axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - As ``axi_bresp``.
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - ``axi_clk``
     -
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - High in the core cycle that ends on a rising edge of ``axi_clk``.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 20
     - ``clk``
     - Chain inputs, [4r+3:4r] for reader r and [19:16] for the top, chain 19 being the AXI domain's.
   * - ``scan_out``
     - out
     - 20
     - ``clk``
     - Chain outputs in the same order.

The block has no AXI protection signals.

Samples and decisions
---------------------

Samples and decisions are taken in every cycle and have no handshake. What arrives while the core is in reset is dropped, and the buffers start to fill when the reset ends. After a core reset the decision ports are taken again from the second cycle after the first cycle that ends with ``rst_n`` high, or one cycle later when ``rst_n`` rises too close to that clock edge for the synchronizer, and decisions that arrive before that cycle are dropped. The adjacent change queue leaves the reset with the value 0, so ``dec_adj_valid`` high in the first cycle taken is a change (specification, Skew buffers). The decision index, the sector rules and the pairing of samples with decisions are given in the specification (Arithmetic). The formatter sends each adjacent track D bits ahead of the main decisions it belongs to, with D from D_MIN to D_MAX (specification, Skew buffers).

Coefficients
------------

A set reaches the equalizer as four beats on its reader's lane, numbered 0 to 3 on ``coef_beat``, in order. Beat b carries word 2b of the set in bits [31:0] and word 2b + 1 in bits [63:32]. Once ``coef_valid`` is high it stays high, with data and beat number unchanged, until ``coef_ready`` is high, except that a core reset withdraws it. Beats of one set may be separated by idle cycles. ``coef_valid`` never depends on ``coef_ready`` in the same cycle. After a core reset the next set starts at beat 0, so the equalizer must drop a set whose beats it has not all taken when a beat 0 arrives.

Servo
-----

``servo_valid`` pulses once per reader and sector, and ``servo_offset``, ``servo_flag`` and ``servo_set`` of that reader are meaningful only in that cycle. Reader r's pulse comes exactly 115 - r cycles after the cycle in which the sector's end is on the ``dec_`` ports (115 for reader 0 down to 112 for reader 3), whatever the settings and the data, as the specification derives (Estimate path). A sector that a start drops, or that a core reset cuts, gives no pulse.

AXI4-Lite
---------

The slave handles one access at a time. The idle slave chooses between a write and a read (Where requests meet) at the ``axi_clk`` edge at which it sees the requests, and raises the ready one cycle later, ``axi_awready`` and ``axi_wready`` together for a write and ``axi_arready`` for a read. No ready output rises while an access is outstanding, while the AXI reset is asserted, or while the core or any partition is in reset. Bits 1 and 0 of an address are ignored. ``axi_clk`` is made inside the block, so the SoC sees its phase on ``axi_phase`` (see *Integration notes*).

Partition ports
===============

Ports named ``west_`` and ``east_`` lie on those edges. Every input is captured by a flop, and every output comes from a flop. The ready of a relay station may pass through its enable logic into its flops, but no path runs through a partition from pin to pin.

.. list-table::
   :header-rows: 1
   :widths: 32 7 9 52

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``reader_index``
     - in
     - 2
     - Strap, tied to r at the top.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - The partition's four chains.
   * - ``west_smp_data``
     - in
     - 128
     - Lanes 0 to 3 of 32 bits. Lane 0 is this reader's.
   * - ``east_smp_data``
     - out
     - 96
     - Input lanes 1 to 3 after one station, as lanes 0 to 2.
   * - ``east_bcast_stream``
     - in
     - 84
     - Track t, phase p in [28t+7p+6:28t+7p], signed 7-bit.
   * - ``east_bcast_stream_valid``
     - in
     - 1
     - ``dec_valid`` of that cycle.
   * - ``east_bcast_sector_start``, ``east_bcast_sector_end``
     - in
     - 1 each
     - Sector markers after the top's checks.
   * - ``east_bcast_hold``
     - in
     - 1
     - With the sector end. The top hold of that sector.
   * - ``east_bcast_apply``
     - in
     - 1
     - With the sector start. Copy the shadow registers to those in force.
   * - ``east_bcast_commit_pending``
     - in
     - 1
     - Level. A commit is pending, so shadow writes are refused.
   * - ``east_bcast_gram_data``
     - in
     - 32
     - A Gram term, signed.
   * - ``east_bcast_gram_valid``
     - in
     - 1
     -
   * - ``east_bcast_gram_index``
     - in
     - 3
     - 0 G00, 1 G01, 2 G02, 3 G11, 4 G12, 5 G22.
   * - ``east_bcast_rst_n``
     - in
     - 1
     - Synchronized core reset, active low.
   * - ``west_bcast_*``
     - out
     - as east
     - The same bits after this partition's station.
   * - ``east_coef_data``
     - in
     - 192
     - Lanes 0 to 2 of 64 bits from the readers to the east.
   * - ``east_coef_valid``, ``east_coef_beat``
     - in
     - 3, 6
     -
   * - ``east_coef_ready``
     - out
     - 3
     - Registered stop of the relay stations.
   * - ``west_coef_data``
     - out
     - 256
     - Lane 0 is this reader's, lanes 1 to 3 are east lanes 0 to 2.
   * - ``west_coef_valid``, ``west_coef_beat``
     - out
     - 4, 8
     -
   * - ``west_coef_ready``
     - in
     - 4
     -
   * - ``east_reg_req_valid``, ``_write``, ``_addr``, ``_wdata``
     - in
     - 1, 1, 14, 32
     - Request chain from the east. The address is the AXI byte address [15:2].
   * - ``east_reg_req_ready``
     - out
     - 1
     - Registered.
   * - ``west_reg_req_valid``, ``_write``, ``_addr``, ``_wdata``
     - out
     - 1, 1, 14, 32
     - Requests that this partition does not claim.
   * - ``west_reg_req_ready``
     - in
     - 1
     -
   * - ``west_reg_rsp_valid``, ``_error``, ``_rdata``
     - in
     - 1, 1, 32
     - Response chain from the west.
   * - ``west_reg_rsp_ready``
     - out
     - 1
     - Registered.
   * - ``east_reg_rsp_valid``, ``_error``, ``_rdata``
     - out
     - 1, 1, 32
     -
   * - ``east_reg_rsp_ready``
     - in
     - 1
     -
   * - ``west_offset_valid``, ``_value``, ``_flag``, ``_set``
     - in
     - 3, 48, 3, 18
     - Offset lanes 0 to 2 from the readers to the west.
   * - ``east_offset_valid``, ``_value``, ``_flag``, ``_set``
     - out
     - 4, 64, 4, 24
     - Lanes 0 to 2 are the west lanes after a station, lane 3 is this reader's.

A partition claims a request whose address bits [13:10] equal ``reader_index`` + 1 and answers it on the response chain. The six Gram beats follow each sector end in index order on consecutive cycles.

Connections at the top
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bus
     - Connection
   * - Samples
     - ``smp_data`` drives ``u_reader0.west_smp_data``. Reader r + 1 takes reader r's ``east_smp_data`` as lanes 0 to 2, with lane 3 tied to 0.
   * - Coefficients
     - ``u_reader0.west_coef_*`` drive the ``coef_`` ports and ``coef_ready`` drives ``u_reader0.west_coef_ready``. Reader r's ``east_coef_*`` take reader r + 1's west lanes 0 to 2. Reader r + 1's ``west_coef_ready`` is reader r's ``east_coef_ready`` with lane 3 tied to 1. Reader 3's ``east_coef_valid`` is tied to 0.
   * - Broadcast
     - ``broadcast_launch`` drives ``u_reader3.east_bcast_*``. Reader r's east inputs are reader r + 1's west outputs.
   * - Registers
     - The top's node drives ``u_reader3.east_reg_req_*`` and takes ``u_reader3.east_reg_rsp_*``. Reader r's east request inputs are reader r + 1's west outputs, and the responses run the other way. Reader 0's ``west_reg_req_ready`` is tied to 1 and its ``west_reg_rsp_valid`` to 0.
   * - Offsets
     - Reader 0's ``west_offset_*`` are tied to 0. Reader r + 1's west lanes are reader r's east lanes 1 to 3. Reader 3's east lanes drive ``servo_output``.
   * - Scan
     - ``scan_in[4r+3:4r]`` and ``scan_out[4r+3:4r]`` go to reader r.

Registers
=========

Registers are 32 bits wide at word-aligned byte addresses. Bits [15:12] of the address select a window: 0 for the top, 1 to 4 for readers 0 to 3. Windows 5 to 15 are answered with SLVERR by the top's node. Inside a window, an offset that holds no register is answered with SLVERR, and so is a write to a read-only register, which changes nothing. Bits outside the fields read as 0, and writes to them are ignored. A refused write changes nothing. Of the two resets, only the core reset clears register values.

Top window
----------

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 10 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - TAP_MINUS_LO
     - RW shadow
     - 0
     - Taps 0 to 3 of the minus track, tap i in [8i+7:8i], signed.
   * - 0x004
     - TAP_MINUS_HI
     - RW shadow
     - 0
     - Taps 4 to 7, tap i in [8(i-4)+7:8(i-4)].
   * - 0x008
     - TAP_MAIN_LO
     - RW shadow
     - 0
     - As TAP_MINUS_LO.
   * - 0x00C
     - TAP_MAIN_HI
     - RW shadow
     - 0
     - As TAP_MINUS_HI.
   * - 0x010
     - TAP_PLUS_LO
     - RW shadow
     - 0
     - As TAP_MINUS_LO.
   * - 0x014
     - TAP_PLUS_HI
     - RW shadow
     - 0
     - As TAP_MINUS_HI.
   * - 0x018
     - SKEW_MINUS
     - RW shadow
     - D_MIN
     - [12:0] set delay D in decisions, D_MIN to D_MAX.
   * - 0x01C
     - SKEW_PLUS
     - RW shadow
     - D_MIN
     - As SKEW_MINUS.
   * - 0x020
     - COMMIT
     - RW
     - 0
     - Write [0] = 1 to make a commit pending. A write of 0 has no effect. Read [0] is the pending state.
   * - 0x024
     - STATUS
     - RO, [1] W1C
     - 0
     - [0] skew buffers filled. [1] adjacent change queue overflowed, held until a write of 1 to it or the core reset. A write is answered OKAY, a 0 in bit 1 leaves the bit as it is, and bit 0 ignores writes.

Reader window
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 10 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - SAMPLE_DELAY
     - RW shadow
     - L_MIN
     - [10:0] detector latency L in samples, L_MIN to 1,024.
   * - 0x004
     - FLOOR
     - RW
     - 0
     - [15:0] floor of the explained fraction, unsigned Q0.16.
   * - 0x008
     - RESULT
     - RO
     - 0
     - [15:0] offset of the last estimate, [21:16] set in force, [24] flag.
   * - 0x00C
     - FLAGS
     - RO
     - 0
     - Conditions of the last estimate, [0] saturated, [1] singular, [2] nonpositive, [3] below, [4] top hold, [5] sample hold. [31:16] estimate count, which wraps.
   * - 0x010
     - FRACTION
     - RO
     - 0
     - [15:0] explained fraction of the last estimate.
   * - 0x020 to 0x03C
     - STAGE0 to STAGE7
     - RW
     - 0
     - Staging word w of a coefficient set. A write sets the word's valid bit.
   * - 0x040
     - BANK_CMD
     - RW
     - 0
     - Write [5:0] set and [8] operation, 0 for commit and 1 for load. Read [5:0] last set commanded and [23:16] the valid bits of the staging words.

D_MIN and L_MIN are the shortest set delay and detector latency, and D_MAX is the longest set delay, 8,163 bits, all given in the specification (Buffers). A SKEW write whose field [12:0] lies outside D_MIN to D_MAX is answered with SLVERR and changes nothing, so a read returns the value from before the write. Bits [31:13] are ignored, so a write of 8,240 (8,192 + 48) is taken and sets 48. A SAMPLE_DELAY write whose field [10:0] lies outside L_MIN to 1,024 is answered with SLVERR and changes nothing, and bits [31:11] are ignored. Reads of shadow registers return the shadow value. A FLOOR write takes effect at the next solver start.

Shadow registers and commit
---------------------------

Taps, set delays and sample delays take effect together at the first sector start after a commit, as the specification describes (Shadow registers). COMMIT reads 1 from the write that sets it until that sector start.

Coefficient bank
----------------

A set is eight 32-bit words, and word w is bits [32w+31:32w] of the bank's 256-bit word. Firmware writes the words it wants to change into STAGE0 to STAGE7, then writes BANK_CMD with the set number and operation 0. The commit reads the set, replaces the words whose valid bit is set, writes the set back and clears every valid bit, so words not staged keep their value. STAGE0 to STAGE7 then read the set as written. A load (operation 1) reads the set into the staging words and clears the valid bits, after which firmware reads the set back through STAGE0 to STAGE7. A BANK_CMD write is answered only after its operation has finished.

In the compact derivative (``crosstrack_reader_compact``) the bank is a memory of 256 words of 64 bits, and set s, beat b is its word 4s + b. Registers, fields and the order of operations are the same. A load takes four reads and a commit four reads and four writes, so a command takes longer, but it never waits for ``coef_ready``. The bank finishes a load within 13 core cycles and a commit within 17 of taking it, whatever ``coef_ready`` does, and a BANK_CMD write is answered at most 9 ``axi_clk`` cycles later than a write to another register of the same reader would be. At reader 0, whose requests cross every partition, that is 20 cycles from the first ``axi_clk`` edge at which the write is offered, against 11 for a FLOOR write. A stream that becomes due while a commit writes its set starts up to 3 cycles later than it would have, and carries the new contents.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - AXI write and read both waiting
     - A write whose AW and W are both valid at the edge at which the idle slave chooses goes first, and otherwise a valid read is taken, even if AW and W have both become valid by the next edge.
   * - AW and W presented in different cycles
     - The slave waits until both are valid and takes them together.
   * - Core reset with an AXI access in flight
     - The access is answered with SLVERR. Whether a write was performed does not matter, because the core reset clears every register.
   * - AXI access while the core or a partition is in reset
     - No ready rises until the partitions have left reset. An access presented in the first cycle after that is taken and answered normally, and it sees the reset values.
   * - AXI reset with an access in flight
     - A write may or may not be performed, and the order is free. The response of the cut access is discarded. After the AXI reset the slave raises no ready until the cut access has left the chain, so the next access gets its own response.
   * - AXI access in the first cycle after the AXI reset ends
     - Taken once the cut access, if any, has left the chain, and answered normally.
   * - AXI reset during a core reset
     - Both domains reset. ``axi_clk`` runs throughout, and either reset may end first.
   * - Shadow write while a commit is pending
     - Refused with SLVERR, and the shadow keeps its value. This holds at the top and in every partition, because the pending state reaches the partitions before any later request can.
   * - SKEW write outside D_MIN to D_MAX while a commit is pending
     - Refused with SLVERR, and the shadow keeps its value. The sector start that applies the commit applies the value from before the write, and the same write after that start is refused again.
   * - SKEW write in the first cycle of a core reset
     - The reset wins. The shadow takes D_MIN whatever the write's value, and the write is answered with SLVERR.
   * - COMMIT written while a commit is pending
     - Answered OKAY, and the commit stays pending.
   * - COMMIT written in the cycle that a sector start applies the pending commit
     - The commit stays pending and applies at the next sector start.
   * - STATUS write of 1 to bit 1 in the cycle of an adjacent change queue overflow
     - The bit stays set, so no overflow is lost. A write acts in the core cycle in which a STATUS read taken on the same ``axi_clk`` edge samples the bit, so it clears exactly the overflows that such a read returns, and a later one sets the bit again. The specification gives the queue's rules (Skew buffers).
   * - COMMIT answered fewer than 64 cycles before a sector start
     - It applies at that start or at the next one, and the order is free.
   * - Tap, skew or sample-delay write during a sector, without a commit
     - The sector in progress is not affected, and a read returns the new shadow value.
   * - Sector start with a commit pending
     - Every shadow at both levels takes effect from the first decision of that sector, and COMMIT reads 0 again.
   * - FLOOR write during a solve
     - The solve in progress keeps the floor it started with.
   * - Bank command and a streaming read on the same cycle
     - The streaming read goes first, so a set streamed from that read carries the old contents. The command follows.
   * - Bank commit to a set that is on the lanes or pending
     - A set already in the beat register goes out as it was read. A pending set is read from the bank only later, and then carries the committed contents.
   * - Compact derivative: bank command and a stream read on the same cycle
     - The stream's four reads go first, so a set streamed from them carries the old contents, and the command follows. A commit whose write burst has started keeps the port for its four writes, and the stream starts after them, up to 3 cycles late, with the new contents. No set on the lanes is ever mixed from two versions.
   * - Compact derivative: bank command with a beat waiting on ``coef_ready``
     - The command runs. The beats still to come are already in the beat buffer, so they carry the streamed set. The command is answered within the bound of Coefficient bank.
   * - Compact derivative: core reset during a commit's write burst
     - The burst finishes its four writes before the bank takes the reset, so the set is wholly new. A reset before the first write leaves it wholly old. The access is answered with SLVERR.
   * - New estimate while a set is still streaming
     - The set in progress always finishes all four beats. The new selection becomes the pending set, and a newer selection overwrites it. The bank is read for the pending set only after beat 3 has left the beat register.
   * - Estimate with keep while a set is streaming or pending
     - Nothing changes on the lanes.
   * - Back-to-back sectors, a start on the cycle after an end
     - Both sectors are estimated, in order, each with its own totals and Gram terms.
   * - Sector start while a sector is open
     - The open sector is dropped without an estimate and a new one starts.
   * - Core reset with a beat on offer and ``coef_ready`` low
     - The beat is withdrawn, and the pending set is cleared. The next set starts at beat 0.
   * - ``coef_ready`` high during a core reset
     - Ignored, because ``coef_valid`` is low.
   * - RESULT, FLAGS and FRACTION read around an estimate
     - The three are updated in the same cycle. Separate reads can straddle an update, which the estimate count in FLAGS shows.
   * - STAGE write after a load
     - The word is replaced and its valid bit set. The other staging words keep the loaded values.
