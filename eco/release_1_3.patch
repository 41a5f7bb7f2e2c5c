Release 1.3 form of the RTL, as a reverse patch on the current files. Make
applies it to a copy of the whole design in build/, from which every older
release and the 1.25 GHz grade are synthesized and laid out, and release
1.2's patch applies on that copy. Release 1.4 shares this RTL. The hunks
are written by 'make release-1.3-patch' from the RTL of release 1.4.

--- a/rtl/reader/coefficient_bank.sv
+++ b/rtl/reader/coefficient_bank.sv
@@ -17,7 +17,6 @@ module coefficient_bank
 
   input  logic                            stream_read,
   input  logic [SET_WIDTH-1:0]            stream_set,
-  output logic                            stream_hold,
   input  logic                            beat_load,
   input  logic                            beat_advance,
   output logic [COEF_WIDTH-1:0]           beat_data
@@ -38,7 +37,6 @@ module coefficient_bank
   logic                  merging;
   logic                  writing;
   logic                  memory_enable;
-  logic                  memory_clock;
   logic                  memory_write;
   logic [SET_WIDTH-1:0]  memory_address;
   logic [SET_BITS-1:0]   read_data;
@@ -50,9 +48,6 @@ module coefficient_bank
   assign writing = (state == COMMAND_WRITE) & ~stream_read;
   assign command_done = (merging & load_held) | writing;
 
-  // a set is written in a single cycle that a stream read always wins
-  assign stream_hold = 1'b0;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= COMMAND_IDLE;
@@ -88,17 +83,8 @@ module coefficient_bank
   assign memory_write = writing;
   assign memory_address = stream_read ? stream_set : last_set;
 
-  // the bank is idle between set reads and commands, and its view
-  // charges every clock edge whatever its enable
-  clock_gate memory_gate (
-    .clk       (clk),
-    .enable    (memory_enable),
-    .scan_en   (scan_en),
-    .gated_clk (memory_clock)
-  );
-
   coefficient_memory memory (
-    .clk        (memory_clock),
+    .clk        (clk),
     .enable     (memory_enable),
     .write      (memory_write),
     .address    (memory_address),
--- a/rtl/reader/coefficient_streamer.sv
+++ b/rtl/reader/coefficient_streamer.sv
@@ -9,7 +9,6 @@ module coefficient_streamer
 
   output logic                                  stream_read,
   output logic [SET_WIDTH-1:0]                  stream_set,
-  input  logic                                  stream_hold,
   output logic                                  beat_load,
   output logic                                  beat_advance,
   input  logic [COEF_WIDTH-1:0]                 beat_data,
@@ -51,8 +50,7 @@ module coefficient_streamer
   end
 
   // the bank is read only once the previous set has left the beat register
-  // and the bank holds no write burst
-  assign stream_read = pending_valid & ~streaming & ~stream_hold;
+  assign stream_read = pending_valid & ~streaming;
   assign stream_set = pending_set;
   assign transfer = lane_valid & west_coef_ready[0];
   assign set_sent = transfer & (lane_beat == LAST_BEAT);
--- a/rtl/reader/correlator.sv
+++ b/rtl/reader/correlator.sv
@@ -3,7 +3,6 @@ module correlator
 (
   input  logic                         clk,
   input  logic                         rst_n,
-  input  logic                         scan_en,
 
   input  logic [SAMPLE_WORD_WIDTH-1:0] samples,
   input  logic [STREAM_BUS_WIDTH-1:0]  stream,
@@ -49,7 +48,6 @@ module correlator
   logic end_summed;
   logic sector_open;
   logic sector_closed;
-  logic total_clock;
 
   // full adders across a word
   function automatic redundant_t compress(
@@ -158,18 +156,13 @@ module correlator
   end
 
   // totals held until the next sector closes
-  clock_gate total_gate (
-    .clk       (clk),
-    .enable    (sector_closed),
-    .scan_en   (scan_en),
-    .gated_clk (total_clock)
-  );
-
-  always_ff @(posedge total_clock) begin
-    for (int t = 0; t < TRACKS; t++) begin
-      corr_total[TOTAL_WIDTH*t +: TOTAL_WIDTH] <= cross_accumulated[t];
+  always_ff @(posedge clk) begin
+    if (sector_closed) begin
+      for (int t = 0; t < TRACKS; t++) begin
+        corr_total[TOTAL_WIDTH*t +: TOTAL_WIDTH] <= cross_accumulated[t];
+      end
+      energy_total <= energy_accumulated;
     end
-    energy_total <= energy_accumulated;
   end
 
 endmodule
--- a/rtl/reader/crosstrack_reader.sv
+++ b/rtl/reader/crosstrack_reader.sv
@@ -132,7 +132,6 @@ module crosstrack_reader
   logic [SET_WIDTH-1:0]                 last_set;
   logic                                 stream_read;
   logic [SET_WIDTH-1:0]                 stream_set;
-  logic                                 stream_hold;
   logic                                 beat_load;
   logic                                 beat_advance;
   logic [COEF_WIDTH-1:0]                beat_data;
@@ -215,7 +214,6 @@ module crosstrack_reader
   correlator correlation (
     .clk          (clk),
     .rst_n        (rst_n),
-    .scan_en      (scan_en),
     .samples      (aligned_samples),
     .stream       (stream),
     .stream_valid (stream_valid),
@@ -361,7 +359,6 @@ module crosstrack_reader
     .last_set      (last_set),
     .stream_read   (stream_read),
     .stream_set    (stream_set),
-    .stream_hold   (stream_hold),
     .beat_load     (beat_load),
     .beat_advance  (beat_advance),
     .beat_data     (beat_data)
@@ -374,7 +371,6 @@ module crosstrack_reader
     .select_set      (solver_set),
     .stream_read     (stream_read),
     .stream_set      (stream_set),
-    .stream_hold     (stream_hold),
     .beat_load       (beat_load),
     .beat_advance    (beat_advance),
     .beat_data       (beat_data),
--- a/rtl/top/crosstrack_top.sv
+++ b/rtl/top/crosstrack_top.sv
@@ -291,7 +291,6 @@ module crosstrack_top
   skew_buffer skew_minus (
     .clk         (clk),
     .rst_n       (core_rst_n),
-    .scan_en     (scan_en),
     .in_bits     (adjacent_minus),
     .in_valid    (adjacent_valid),
     .skew_shadow (skew_minus_shadow),
@@ -307,7 +306,6 @@ module crosstrack_top
   skew_buffer skew_plus (
     .clk         (clk),
     .rst_n       (core_rst_n),
-    .scan_en     (scan_en),
     .in_bits     (adjacent_plus),
     .in_valid    (adjacent_valid),
     .skew_shadow (skew_plus_shadow),
@@ -378,7 +376,6 @@ module crosstrack_top
   servo_output servo (
     .clk          (clk),
     .rst_n        (core_rst_n),
-    .scan_en      (scan_en),
     .offset_valid (offset_valid[READERS-1]),
     .offset_value (offset_value[READERS-1]),
     .offset_flag  (offset_flag[READERS-1]),
--- a/rtl/top/servo_output.sv
+++ b/rtl/top/servo_output.sv
@@ -3,7 +3,6 @@ module servo_output
 (
   input  logic                          clk,
   input  logic                          rst_n,
-  input  logic                          scan_en,
 
   input  logic [READERS-1:0]            offset_valid,
   input  logic [READERS*OFFSET_WIDTH-1:0] offset_value,
@@ -16,33 +15,14 @@ module servo_output
   output logic [READERS*SET_WIDTH-1:0]  servo_set
 );
 
-  logic offset_load;
-  logic offset_clock;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       servo_valid <= '0;
-    end else begin
-      servo_valid <= offset_valid;
-    end
-  end
-
-  // the gate opens in reset too, so that the reset still loads
-  assign offset_load = (|offset_valid) | ~rst_n;
-
-  clock_gate offset_gate (
-    .clk       (clk),
-    .enable    (offset_load),
-    .scan_en   (scan_en),
-    .gated_clk (offset_clock)
-  );
-
-  always_ff @(posedge offset_clock) begin
-    if (!rst_n) begin
       servo_offset <= '0;
       servo_flag <= '0;
       servo_set <= '0;
     end else begin
+      servo_valid <= offset_valid;
       for (int r = 0; r < READERS; r++) begin
         if (offset_valid[r]) begin
           servo_offset[OFFSET_WIDTH*r +: OFFSET_WIDTH] <= offset_value[OFFSET_WIDTH*r +: OFFSET_WIDTH];
--- a/rtl/top/skew_buffer.sv
+++ b/rtl/top/skew_buffer.sv
@@ -3,7 +3,6 @@ module skew_buffer
 (
   input  logic                  clk,
   input  logic                  rst_n,
-  input  logic                  scan_en,
 
   input  logic [PHASES-1:0]     in_bits,
   input  logic                  in_valid,
@@ -36,7 +35,6 @@ module skew_buffer
   logic [ADDRESS_WIDTH-1:0] block;
   logic [BLOCK_WIDTH-1:0]   packed_bits;
   logic                     memory_enable;
-  logic                     memory_clock;
   logic                     memory_write;
   logic [ADDRESS_WIDTH-1:0] memory_address;
   logic [BLOCK_WIDTH-1:0]   memory_read_data;
@@ -55,8 +53,6 @@ module skew_buffer
   logic                     full;
   logic [TIME_WIDTH-1:0]    head_age;
   logic                     drop;
-  logic                     history_write;
-  logic                     history_clock;
 
   logic                     active;
   logic                     selected;
@@ -124,16 +120,8 @@ module skew_buffer
     end
   end
 
-  // the memory works in three slots of every eight
-  clock_gate memory_gate (
-    .clk       (clk),
-    .enable    (memory_enable),
-    .scan_en   (scan_en),
-    .gated_clk (memory_clock)
-  );
-
   skew_memory memory (
-    .clk        (memory_clock),
+    .clk        (clk),
     .enable     (memory_enable),
     .write      (memory_write),
     .address    (memory_address),
@@ -156,13 +144,10 @@ module skew_buffer
 
   // adjacent valid history, kept for the longest set delay so that either lane can seek in it
   assign push_needed = in_valid != last_value;
-  // tail - head == 8 written as a difference in the wrap bit alone, so that
-  // the history gate's enable does not wait for a subtractor
-  assign full = (tail ^ head) == POINTER_WIDTH'(HISTORY_DEPTH);
+  assign full = (tail - head) == POINTER_WIDTH'(HISTORY_DEPTH);
   assign head_age = now - change_time[head[POINTER_WIDTH-2:0]];
-  // an entry past the retention is due for every lane at every set delay,
-  // so it leaves even while a lane steps onto it or retargets
-  assign drop = (head != tail) & (head_age >= TIME_WIDTH'(RETENTION));
+  assign drop = (head != tail) & (head_age >= TIME_WIDTH'(RETENTION)) & ~|lane_retarget
+              & (lane_pointer[0] != head) & (lane_pointer[1] != head);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -184,20 +169,11 @@ module skew_buffer
     end
   end
 
-  // one gate for all eight entries, because a gate per entry draws more
-  // than the hold multiplexers it would remove
-  assign history_write = push_needed & ~full;
-
-  clock_gate history_gate (
-    .clk       (clk),
-    .enable    (history_write),
-    .scan_en   (scan_en),
-    .gated_clk (history_clock)
-  );
-
-  always_ff @(posedge history_clock) begin
-    change_time[tail[POINTER_WIDTH-2:0]] <= now;
-    change_value[tail[POINTER_WIDTH-2:0]] <= in_valid;
+  always_ff @(posedge clk) begin
+    if (push_needed & ~full) begin
+      change_time[tail[POINTER_WIDTH-2:0]] <= now;
+      change_value[tail[POINTER_WIDTH-2:0]] <= in_valid;
+    end
   end
 
   // a refused change leaves the delayed valid wrong for up to one set delay
@@ -308,9 +284,9 @@ module skew_buffer
       end else begin
         lane_valid_previous[k] <= lane_valid[k];
         if (lane_retarget[k]) begin
-          lane_pointer[k] <= drop ? head + 1'b1 : head;
+          lane_pointer[k] <= head;
           lane_due[k] <= now + TIME_WIDTH'(2) - TIME_WIDTH'(skew_shadow[SKEW_WIDTH-1:2]);
-          lane_valid[k] <= drop ? change_value[head[POINTER_WIDTH-2:0]] : base_value;
+          lane_valid[k] <= base_value;
         end else begin
           lane_due[k] <= lane_due[k] + 1'b1;
           if (step) begin
