Release 1.3 form of the RTL, as a reverse patch on the current files. Make
applies it to a copy of the whole design in build/, from which every older
release and the 1.25 GHz grade are synthesized and laid out, and release
1.2's patch applies on that copy. Release 1.4 shares this RTL. The hunks
are written by 'make release-1.3-patch' from the RTL of release 1.4.

--- a/rtl/reader/coefficient_bank.sv
+++ b/rtl/reader/coefficient_bank.sv
@@ -37,7 +37,6 @@ module coefficient_bank
   logic                  merging;
   logic                  writing;
   logic                  memory_enable;
-  logic                  memory_clock;
   logic                  memory_write;
   logic [SET_WIDTH-1:0]  memory_address;
   logic [SET_BITS-1:0]   read_data;
@@ -84,17 +83,8 @@ module coefficient_bank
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
@@ -214,7 +214,6 @@ module crosstrack_reader
   correlator correlation (
     .clk          (clk),
     .rst_n        (rst_n),
-    .scan_en      (scan_en),
     .samples      (aligned_samples),
     .stream       (stream),
     .stream_valid (stream_valid),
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
@@ -122,16 +120,8 @@ module skew_buffer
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
