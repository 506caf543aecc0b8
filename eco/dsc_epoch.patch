--- a/rtl/dsc_epoch.sv
+++ b/rtl/dsc_epoch.sv
@@ -24,6 +24,14 @@
   logic [NUM_DRAWS-1:0][7:0] count_q;
   logic done_fire;
   logic [NUM_DRAWS-1:0] done_slot;
+  logic [7:0] count_loaded;
+  logic [NUM_DRAWS-1:0] count_last;
+  (* keep *) logic [NUM_DRAWS-1:0] count_step;
+  (* keep *) logic [NUM_DRAWS-1:0] count_hold;
+  (* keep *) logic [NUM_DRAWS-1:0] count_load;
+  (* keep *) logic [NUM_DRAWS-1:0] count_pass;
+  (* keep *) logic [NUM_DRAWS-1:0][7:0] count_stepped;
+  (* keep *) logic [NUM_DRAWS-1:0][7:0] count_retired;
 
   assign ntc_done_ready = done_ready_q;
   assign draw_counts = count_q;
@@ -34,7 +42,8 @@
     for (int d = 0; d < NUM_DRAWS; d++) begin
       inflight[d] = count_q[d] != 8'd0;
       done_slot[d] = done_fire && ntc_done_draw == 4'(d);
-      retiring[d] = done_slot[d] && count_q[d] == 8'd1;
+      count_last[d] = done_ready_q && count_q[d] == 8'd1;
+      retiring[d] = ntc_done_valid && ntc_done_draw == 4'(d) && count_last[d];
     end
   end
 
@@ -50,17 +59,26 @@
   end
 
   // counts, a begin loads over this cycle's last retirement of the same slot
+  // Formed from registers alone: the count after a retirement or a reset (a slot that is not in flight steps
+  // from 0 to 0) and the begin's load. The notice port's decoded retirement then selects the stepped count, and
+  // the begin's valid, which the generation table forms from this cycle's retirement, selects the load last.
+  // Each select and its complement are kept apart, so that synthesis builds each as one gate in parallel, and
+  // the selected values are kept, so that each select is one gate after the early values.
+  assign count_loaded = rst ? 8'd0 : begin_count;
+  always_comb begin
+    for (int d = 0; d < NUM_DRAWS; d++) begin
+      count_stepped[d] = (rst || !inflight[d]) ? 8'd0 : count_q[d] - 8'd1;
+      count_step[d] = rst || done_slot[d];
+      count_hold[d] = !rst && !done_slot[d];
+      count_retired[d] = (count_stepped[d] & {8{count_step[d]}}) | (count_q[d] & {8{count_hold[d]}});
+      count_load[d] = begin_valid && begin_draw == 4'(d);
+      count_pass[d] = !begin_valid || begin_draw != 4'(d);
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (rst) begin
-      count_q <= '0;
-    end else begin
-      for (int d = 0; d < NUM_DRAWS; d++) begin
-        if (begin_valid && begin_draw == 4'(d)) begin
-          count_q[d] <= begin_count;
-        end else if (done_slot[d] && inflight[d]) begin
-          count_q[d] <= count_q[d] - 8'd1;
-        end
-      end
+    for (int d = 0; d < NUM_DRAWS; d++) begin
+      count_q[d] <= (count_loaded & {8{count_load[d]}}) | (count_retired[d] & {8{count_pass[d]}});
     end
   end
 
