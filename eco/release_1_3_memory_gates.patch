Release 1.5's clock gates on the coefficient bank and skew buffer memories,
as a patch on release 1.3's RTL. The equivalence check of the current
netlists against release 1.3 reads this form, because the checker compares a
macro at its pins, and a gated clock pin never equals an ungated one. Each
gate is enabled by the chip enable that its macro already takes, and the
macro does nothing on an edge with that enable low, so it sees the same
accesses as before. The check proves the netlist's memory gates equal to
these, and every register against release 1.3.

--- a/rtl/reader/coefficient_bank.sv
+++ b/rtl/reader/coefficient_bank.sv
@@ -37,6 +37,7 @@
   logic                  merging;
   logic                  writing;
   logic                  memory_enable;
+  logic                  memory_clock;
   logic                  memory_write;
   logic [SET_WIDTH-1:0]  memory_address;
   logic [SET_BITS-1:0]   read_data;
@@ -83,8 +84,17 @@
   assign memory_write = writing;
   assign memory_address = stream_read ? stream_set : last_set;
 
+  // the bank is idle between set reads and commands, and its view
+  // charges every clock edge whatever its enable
+  clock_gate memory_gate (
+    .clk       (clk),
+    .enable    (memory_enable),
+    .scan_en   (scan_en),
+    .gated_clk (memory_clock)
+  );
+
   coefficient_memory memory (
-    .clk        (clk),
+    .clk        (memory_clock),
     .enable     (memory_enable),
     .write      (memory_write),
     .address    (memory_address),
--- a/rtl/top/crosstrack_top.sv
+++ b/rtl/top/crosstrack_top.sv
@@ -291,6 +291,7 @@
   skew_buffer skew_minus (
     .clk         (clk),
     .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
     .in_bits     (adjacent_minus),
     .in_valid    (adjacent_valid),
     .skew_shadow (skew_minus_shadow),
@@ -306,6 +307,7 @@
   skew_buffer skew_plus (
     .clk         (clk),
     .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
     .in_bits     (adjacent_plus),
     .in_valid    (adjacent_valid),
     .skew_shadow (skew_plus_shadow),
--- a/rtl/top/skew_buffer.sv
+++ b/rtl/top/skew_buffer.sv
@@ -3,6 +3,7 @@
 (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_en,
 
   input  logic [PHASES-1:0]     in_bits,
   input  logic                  in_valid,
@@ -35,6 +36,7 @@
   logic [ADDRESS_WIDTH-1:0] block;
   logic [BLOCK_WIDTH-1:0]   packed_bits;
   logic                     memory_enable;
+  logic                     memory_clock;
   logic                     memory_write;
   logic [ADDRESS_WIDTH-1:0] memory_address;
   logic [BLOCK_WIDTH-1:0]   memory_read_data;
@@ -120,8 +122,16 @@
     end
   end
 
+  // the memory works in three slots of every eight
+  clock_gate memory_gate (
+    .clk       (clk),
+    .enable    (memory_enable),
+    .scan_en   (scan_en),
+    .gated_clk (memory_clock)
+  );
+
   skew_memory memory (
-    .clk        (clk),
+    .clk        (memory_clock),
     .enable     (memory_enable),
     .write      (memory_write),
     .address    (memory_address),
