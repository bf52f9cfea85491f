The feedback merge moves no entry in the cycle after its output buffer was full.
The testbench checks for the gap that this leaves on fb_valid when a long stall of fb_ready ends.

diff -ru a/rtl/cng_fb_merge.sv b/rtl/cng_fb_merge.sv
--- a/rtl/cng_fb_merge.sv
+++ b/rtl/cng_fb_merge.sv
@@ -106,13 +106,17 @@
     end
   end
 
+  // After a cycle with the output buffer full, no entry moves, so the buffer
+  // drains one entry before the next one comes in. Copy 0 alone decides the
+  // move, so only copy 0 is held.
   always_ff @(posedge clk) begin
     if (rst) begin
       grant_q <= '0;
       after_last_q <= '0;
       credit_q <= '0;
     end else begin
-      grant_q <= grant_next;
+      grant_q[0] <= out_full_q ? '0 : grant_next[0];
+      grant_q[LANES-1:1] <= grant_next[LANES-1:1];
       after_last_q <= after_last[0];
       credit_q <= pop;
     end
diff -ru a/tb/cng_tb.sv b/tb/cng_tb.sv
--- a/tb/cng_tb.sv
+++ b/tb/cng_tb.sv
@@ -232,6 +232,8 @@
   logic [95:0] fb_desc_last = 96'h0;
   int      fb_idle_cycles = 0;
   longint  fb_ignore_until = 0;
+  int      drain_watch = 0;
+  int      drain_gaps = 0;
   int      next_sequence [PORTS];
   longint  transfers_total = 0;
 
@@ -401,6 +403,17 @@
       hub.feedback_count = hub.feedback_count + 48'd1;
       transfers_total++;
     end
+    // Two transfers drain a full output buffer, and the merge moves no entry
+    // in the cycle after it was full, so fb_valid falls once.
+    if (drain_watch == 3) begin
+      if (fb_valid)
+        fail("an entry moved in the cycle after the feedback output buffer was full");
+      else
+        drain_gaps++;
+      drain_watch = 0;
+    end else if (drain_watch > 0) begin
+      drain_watch = (fb_valid && fb_ready_now) ? drain_watch + 1 : 0;
+    end
     fb_idle_cycles = fb_valid ? 0 : fb_idle_cycles + 1;
     fb_valid_last = fb_valid;
     fb_ready_last = fb_ready_now;
@@ -1510,6 +1523,8 @@
     wait_cycles(300);
     fb_ready_low = 1'b1;
     wait_cycles(600);
+    drain_gaps = 0;
+    drain_watch = 1;
     fb_ready_low = 1'b0;
     wait_cycles(100);
     fb_ready_low = 1'b1;
@@ -1519,11 +1534,14 @@
     wait_cycles(200);
     fb_ready_low = 1'b1;
     wait_cycles(400);
+    drain_watch = 1;
     fb_ready_low = 1'b0;
     fb_ready_per_mille = 1000;
     for (int p = 0; p < PORTS; p++)
       traffic[p].rate = 60;
     wait_cycles(1500);
+    if (drain_gaps != 2)
+      fail($sformatf("the feedback output drained with a gap after %0d of 2 full stalls", drain_gaps));
     drain();
     for (int p = 0; p < PORTS; p++) begin
       reg_check(p + 1, 12'h024);
