Release 1.0 form of the RTL, as a reverse patch on the release-1.2 form
that eco/release_1_2.patch makes. Make applies the two in turn to copies in
build/ to synthesize the signed-off release-1.0 top (make release-1.0), so
that its build never reads the current RTL of a changed file. Release 1.1
changed control_registers only: STATUS bit 1 is write-1-to-clear and a
STATUS write is answered with OKAY.

--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -35,7 +35,6 @@
   logic                  skew_in_range;
   logic                  shadow_write;
   logic                  refused;
-  logic                  status_clear;
   logic                  overflow_seen;
   logic [REG_DATA_WIDTH-1:0] read_value;
 
@@ -45,16 +44,12 @@
   assign skew_in_range = local_wdata[SKEW_WIDTH-1:0] >= SKEW_WIDTH'(D_MIN);
   assign shadow_write = local_valid & local_write & ~commit_pending & (tap_word | (skew_word & skew_in_range));
 
-  // STATUS bit 1 is write-1-to-clear; an overflow in the same cycle wins
-  assign status_clear = local_valid & local_write & (local_addr == STATUS) & local_wdata[1];
-
-  // shadows are refused while a commit is pending, and skews below D_MIN
-  // always; a STATUS write is taken (its other bits ignore writes)
+  // shadows are refused while a commit is pending, and skews below D_MIN always
   always_comb begin
     if (local_write) begin
       refused = ((tap_word | skew_word) & commit_pending)
               | (skew_word & ~skew_in_range)
-              | ~(tap_word | skew_word | (local_addr == COMMIT) | (local_addr == STATUS));
+              | ~(tap_word | skew_word | (local_addr == COMMIT));
     end else begin
       refused = ~(tap_word | skew_word | (local_addr == COMMIT) | (local_addr == STATUS));
     end
@@ -117,7 +112,7 @@
       end else if (apply_now) begin
         commit_pending <= 1'b0;
       end
-      overflow_seen <= skew_overflow | (overflow_seen & ~status_clear);
+      overflow_seen <= overflow_seen | skew_overflow;
     end
   end
 
