Release 1.2 form of the RTL, as a reverse patch on the current files. Make
applies it to a copy in build/ to synthesize the release-1.2 top, which is
laid out from that netlist, and release 1.0's patch applies on top of it.
Release 1.1 and release 1.2 share this RTL. Release 1.3 changed
control_registers only: a SKEW write above D_MAX (8,163) is refused with
SLVERR, as one below D_MIN already was.

--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -28,13 +28,10 @@
   localparam logic [REG_OFFSET_WIDTH-1:0] SKEW_PLUS = REG_OFFSET_WIDTH'(7);
   localparam logic [REG_OFFSET_WIDTH-1:0] COMMIT = REG_OFFSET_WIDTH'(8);
   localparam logic [REG_OFFSET_WIDTH-1:0] STATUS = REG_OFFSET_WIDTH'(9);
-  // largest set delay: 2,040 coarse cycles of 4 bits and 3 more bits of shift
-  localparam int D_MAX = 8163;
 
   logic                  shadow_clk;
   logic                  tap_word;
   logic                  skew_word;
-  logic                  skew_above;
   logic                  skew_in_range;
   logic                  shadow_write;
   logic                  refused;
@@ -45,15 +42,14 @@
   // decode
   assign tap_word = local_addr < REG_OFFSET_WIDTH'(TAP_WORDS);
   assign skew_word = (local_addr == SKEW_MINUS) | (local_addr == SKEW_PLUS);
-  assign skew_above = local_wdata[SKEW_WIDTH-1:0] > SKEW_WIDTH'(D_MAX);
-  assign skew_in_range = (local_wdata[SKEW_WIDTH-1:0] >= SKEW_WIDTH'(D_MIN)) & ~skew_above;
+  assign skew_in_range = local_wdata[SKEW_WIDTH-1:0] >= SKEW_WIDTH'(D_MIN);
   assign shadow_write = local_valid & local_write & ~commit_pending & (tap_word | (skew_word & skew_in_range));
 
   // STATUS bit 1 is write-1-to-clear; an overflow in the same cycle wins
   assign status_clear = local_valid & local_write & (local_addr == STATUS) & local_wdata[1];
 
-  // shadows are refused while a commit is pending, and skews below D_MIN or
-  // above D_MAX always; a STATUS write is taken (its other bits ignore writes)
+  // shadows are refused while a commit is pending, and skews below D_MIN
+  // always; a STATUS write is taken (its other bits ignore writes)
   always_comb begin
     if (local_write) begin
       refused = ((tap_word | skew_word) & commit_pending)
