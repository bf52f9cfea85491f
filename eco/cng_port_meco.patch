A notification held back for lack of credit waives pacing until the next notification is sent.
The waiver is one new state bit, and the testbench's model follows the same rule.

diff -ru a/rtl/cng_pacing.sv b/rtl/cng_pacing.sv
--- a/rtl/cng_pacing.sv
+++ b/rtl/cng_pacing.sv
@@ -29,6 +29,8 @@
   logic [63:0]   notify_read;
   logic          s10_sent;
   logic [30:0]   s10_time;
+  logic          pacing_waived;
+  logic          waive_next;
 
   logic [31:0] s5_stamp;
   logic [15:0] s5_pace_interval;
@@ -94,12 +96,14 @@
   logic        s8_match_first;
   logic [30:0] s8_first_elapsed;
 
+  // A descriptor that enters S8 while pacing is waived is due whatever the
+  // state of its bucket.
   always_ff @(posedge stage_clk_s8) begin
     s8_stamp <= s7_stamp;
     s8_interval <= {s7_pace_interval, 5'd0};
-    s8_other_armed <= s7_second_hit || s7_state.armed;
+    s8_other_armed <= (s7_second_hit || s7_state.armed) && !waive_next;
     s8_other_elapsed <= s7_second_hit ? s7_second_elapsed : s7_state_elapsed;
-    s8_match_first <= s7_bucket == s8_bucket;
+    s8_match_first <= s7_bucket == s8_bucket && !waive_next;
     s8_first_elapsed <= s7_stamp[30:0] - s8_stamp[30:0];
   end
 
@@ -117,6 +121,17 @@
   assign have_credit = credits != 4'd0;
   assign sent = candidate && have_credit;
 
+  // A notification held back for lack of credit waives pacing until the
+  // next notification is sent, so the first returned credit carries one.
+  // The waiver is taken from the registered decisions, because a decision
+  // arrives too late in the cycle for the S8 registers, so the descriptor
+  // that decides right after a hold is still paced.
+  assign waive_next = !rst && (s9_held || (pacing_waived && !s9_sent));
+
+  always_ff @(posedge clk) begin
+    pacing_waived <= waive_next;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       credits <= 4'(CREDITS);
diff -ru a/tb/cng_model_pkg.sv b/tb/cng_model_pkg.sv
--- a/tb/cng_model_pkg.sv
+++ b/tb/cng_model_pkg.sv
@@ -144,6 +144,9 @@
     longint        transfer_cycles [$];
     int            transfers_counted;
     int            sent;
+    bit            waived_before;
+    bit            waived_after;
+    longint        waiver_cycle;
     int            hold_slack;
     int            errors;
     bit            quiet;
@@ -207,6 +210,22 @@
       transfer_cycles.delete();
       transfers_counted = 0;
       sent = 0;
+      waived_before = 1'b0;
+      waived_after = 1'b0;
+      waiver_cycle = -1000;
+    endfunction
+
+    // A hold waives pacing and a notification ends the waiver. The RTL
+    // takes both from its registered decisions, so each counts from the
+    // second decision after its own.
+    function void decided(bit held, longint cycle);
+      waived_before = waived_after;
+      waived_after = held;
+      waiver_cycle = cycle;
+    endfunction
+
+    function bit waived(longint cycle);
+      return (waiver_cycle <= cycle - 2) ? waived_after : waived_before;
     endfunction
 
     function annotation_t annotate(descriptor_t d, profile_t selected, logic [15:0] sojourn,
@@ -360,7 +379,7 @@
         candidate = candidates[0];
         state = bucket[candidate.bucket];
         elapsed = candidate.stamp[30:0] - state.time_ns;
-        due = !state.armed || (32'(elapsed) >= 32'(candidate.pace_interval) * 32);
+        due = waived(candidate.decide_cycle) || !state.armed || (32'(elapsed) >= 32'(candidate.pace_interval) * 32);
         if (!due) begin
           void'(candidates.pop_front());
           continue;
@@ -374,6 +393,7 @@
             fail($sformatf("feedback missing for queue %0d bucket %0d stamp %0d sequence %0d",
                            candidate.queue, candidate.bucket, candidate.stamp, sent));
           held_count = held_count + 48'd1;
+          decided(1'b1, candidate.decide_cycle);
           void'(candidates.pop_front());
           continue;
         end
@@ -383,9 +403,11 @@
           bucket[candidate.bucket] = '{armed: 1'b1, time_ns: candidate.stamp[30:0]};
           sent++;
           notify_count = notify_count + 48'd1;
+          decided(1'b0, candidate.decide_cycle);
         end else if (may_hold) begin
           void'(candidates.pop_front());
           held_count = held_count + 48'd1;
+          decided(1'b1, candidate.decide_cycle);
         end else begin
           fail($sformatf("feedback %024h, expected %024h", observed[0], expected));
           void'(observed.pop_front());
@@ -393,6 +415,7 @@
           bucket[candidate.bucket] = '{armed: 1'b1, time_ns: candidate.stamp[30:0]};
           sent++;
           notify_count = notify_count + 48'd1;
+          decided(1'b0, candidate.decide_cycle);
         end
       end
       if (closing && observed.size() > 0) begin
