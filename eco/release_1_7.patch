Release 1.7 form of the top's RTL, as a reverse patch on the current files.
Make applies it to a copy of the top's sources in build/, from which the
tops of releases 1.5, 1.6 and 1.7 are synthesized and laid out. The hunks
are written by 'make release-1.7-patch' from the RTL of release 1.7.

--- a/rtl/top/skew_buffer.sv
+++ b/rtl/top/skew_buffer.sv
@@ -160,9 +160,8 @@ module skew_buffer
   // the history gate's enable does not wait for a subtractor
   assign full = (tail ^ head) == POINTER_WIDTH'(HISTORY_DEPTH);
   assign head_age = now - change_time[head[POINTER_WIDTH-2:0]];
-  // an entry past the retention is due for every lane at every set delay,
-  // so it leaves even while a lane steps onto it or retargets
-  assign drop = (head != tail) & (head_age >= TIME_WIDTH'(RETENTION));
+  assign drop = (head != tail) & (head_age >= TIME_WIDTH'(RETENTION)) & ~|lane_retarget
+              & (lane_pointer[0] != head) & (lane_pointer[1] != head);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -308,9 +307,9 @@ module skew_buffer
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
