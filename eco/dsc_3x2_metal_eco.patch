diff --git a/rtl/dsc.sv b/rtl/dsc.sv
--- a/rtl/dsc.sv
+++ b/rtl/dsc.sv
@@ -188,6 +188,12 @@ module dsc #(
   logic retire_dropped;
   logic [NUM_DRAWS-1:0][7:0] draw_counts;
 
+  logic [NUM_PORTS-1:0] port_busy;
+  logic [NUM_BANKS-1:0] bank_busy;
+  logic fill_busy;
+  logic cmd_busy;
+  logic idle;
+
   logic [RB-1:0] reg_region;
   logic [GEN_BITS-1:0] reg_cur;
   logic [1:0] reg_state;
@@ -223,7 +229,8 @@ module dsc #(
       .mb_verdict_accept(mb_verdict_accept[p]),
       .refused_head_accepted(refused_head_accepted[p]),
       .refused_head_valid_next(refused_head_valid_next[p]),
-      .refused_head_slot_next(refused_head_slot_next[p])
+      .refused_head_slot_next(refused_head_slot_next[p]),
+      .busy(port_busy[p])
     );
   end
 
@@ -257,7 +264,8 @@ module dsc #(
     .way_region(bank_way_region[0]), .vict_cur(vict_cur), .vict_state(vict_state),
     .scrub_region(scrub_region), .scrub_cur(scrub_cur),
     .verdict(bank_verdict[0]), .miss(bank_miss[0]),
-    .res_valid(res_valid[0]), .res_err(res_err[0]), .res_tag(res_tag[0]), .res_data(res_data[0])
+    .res_valid(res_valid[0]), .res_err(res_err[0]), .res_tag(res_tag[0]), .res_data(res_data[0]),
+    .busy(bank_busy[0])
   );
 
   dsc_bank #(.NUM_REGIONS(NUM_REGIONS), .BANK(1)) u_bank1 (
@@ -267,7 +275,8 @@ module dsc #(
     .way_region(bank_way_region[1]), .vict_cur(vict_cur), .vict_state(vict_state),
     .scrub_region(scrub_region), .scrub_cur(scrub_cur),
     .verdict(bank_verdict[1]), .miss(bank_miss[1]),
-    .res_valid(res_valid[1]), .res_err(res_err[1]), .res_tag(res_tag[1]), .res_data(res_data[1])
+    .res_valid(res_valid[1]), .res_err(res_err[1]), .res_tag(res_tag[1]), .res_data(res_data[1]),
+    .busy(bank_busy[1])
   );
 
   dsc_bank #(.NUM_REGIONS(NUM_REGIONS), .BANK(2)) u_bank2 (
@@ -277,7 +286,8 @@ module dsc #(
     .way_region(bank_way_region[2]), .vict_cur(vict_cur), .vict_state(vict_state),
     .scrub_region(scrub_region), .scrub_cur(scrub_cur),
     .verdict(bank_verdict[2]), .miss(bank_miss[2]),
-    .res_valid(res_valid[2]), .res_err(res_err[2]), .res_tag(res_tag[2]), .res_data(res_data[2])
+    .res_valid(res_valid[2]), .res_err(res_err[2]), .res_tag(res_tag[2]), .res_data(res_data[2]),
+    .busy(bank_busy[2])
   );
 
   dsc_bank #(.NUM_REGIONS(NUM_REGIONS), .BANK(3)) u_bank3 (
@@ -287,7 +297,8 @@ module dsc #(
     .way_region(bank_way_region[3]), .vict_cur(vict_cur), .vict_state(vict_state),
     .scrub_region(scrub_region), .scrub_cur(scrub_cur),
     .verdict(bank_verdict[3]), .miss(bank_miss[3]),
-    .res_valid(res_valid[3]), .res_err(res_err[3]), .res_tag(res_tag[3]), .res_data(res_data[3])
+    .res_valid(res_valid[3]), .res_err(res_err[3]), .res_tag(res_tag[3]), .res_data(res_data[3]),
+    .busy(bank_busy[3])
   );
 
   // return crossbar
@@ -365,6 +376,7 @@ module dsc #(
     .rel_gen(rel_gen),
     .rel_waiters(rel_waiters),
     .fill_dropped(fill_dropped),
+    .busy(fill_busy),
     .req_valid(fill_req_valid),
     .req_answer(fill_req_answer),
     .req_bank(fill_req_bank),
@@ -395,6 +407,7 @@ module dsc #(
     .ntc_cmd_ready(ntc_cmd_ready),
     .ntc_cmd_op(ntc_cmd_op),
     .ntc_cmd_arg(ntc_cmd_arg),
+    .cmd_busy(cmd_busy),
     .chk_region(chk_region),
     .chk_gen(chk_gen),
     .chk_draw(chk_draw),
@@ -474,6 +487,10 @@ module dsc #(
     .br_rdata(br_rdata)
   );
 
+  // Idle: no work held anywhere once the inputs have stopped. A register read stops nothing, so software
+  // reads it only after the hub and the command processor have stopped.
+  assign idle = init_done && (port_busy == '0) && (bank_busy == '0) && (ret_valid == '0) && (entries_used == '0) && (credits == 5'(LINK_CREDITS)) && !fill_busy && !cmd_busy;
+
   dsc_regs #(.NUM_REGIONS(NUM_REGIONS)) u_regs (
     .clk(core_clk),
     .rst(core_rst),
@@ -485,6 +502,7 @@ module dsc #(
     .br_ack(br_ack),
     .br_rdata(br_rdata),
     .init_done(init_done),
+    .idle(idle),
     .scrub_active(scrub_active),
     .credits(credits),
     .entries_used(entries_used),
diff --git a/rtl/dsc_bank.sv b/rtl/dsc_bank.sv
--- a/rtl/dsc_bank.sv
+++ b/rtl/dsc_bank.sv
@@ -26,7 +26,8 @@ module dsc_bank
   output logic [NUM_PORTS-1:0]                            res_valid,
   output logic [NUM_PORTS-1:0]                            res_err,
   output logic [NUM_PORTS-1:0][TAG_BITS-1:0]              res_tag,
-  output logic [DATA_BITS-1:0]                            res_data
+  output logic [DATA_BITS-1:0]                            res_data,
+  output logic                                            busy
 );
 
   localparam int RB = $clog2(NUM_REGIONS);
@@ -356,6 +357,9 @@ module dsc_bank
     end
   end
 
+  // error lookups and fill answers in the pipeline, and every result on its way out
+  assign busy = a_error || a_answer || (b_valid != '0) || (res_valid != '0);
+
   dsc_clock_gate u_gate_res (.clk(clk), .en(|b_valid), .scan_en(scan_en), .gclk(gclk_res));
 
   always_ff @(posedge gclk_res) begin
diff --git a/rtl/dsc_fill.sv b/rtl/dsc_fill.sv
--- a/rtl/dsc_fill.sv
+++ b/rtl/dsc_fill.sv
@@ -26,6 +26,7 @@ module dsc_fill #(
   input  logic [dsc_pkg::GEN_BITS-1:0]                          rel_gen,
   input  dsc_pkg::waiter_t [dsc_pkg::MISS_WAITERS-1:0]          rel_waiters,
   output logic                                                  fill_dropped,
+  output logic                                                  busy,
 
   // issue requests
   output logic                                                  req_valid,
@@ -138,6 +139,9 @@ module dsc_fill #(
   // release of the head's miss buffer entry
   assign rel_id = slot_id[head];
   assign take = (state == ENGINE_IDLE) && slot_valid[head];
+
+  // a fill stays in the queue until its last answer slot
+  assign busy = slot_valid != '0;
   assign rel_take = take && rel_ok;
   assign fill_dropped = take && !rel_ok;
 
diff --git a/rtl/dsc_gen_table.sv b/rtl/dsc_gen_table.sv
--- a/rtl/dsc_gen_table.sv
+++ b/rtl/dsc_gen_table.sv
@@ -18,6 +18,7 @@ module dsc_gen_table
   output logic                                 ntc_cmd_ready,
   input  logic [1:0]                           ntc_cmd_op,
   input  logic [11:0]                          ntc_cmd_arg,
+  output logic                                 cmd_busy,
 
   input  logic [NUM_PORTS-1:0][RB-1:0]         chk_region,
   input  logic [NUM_PORTS-1:0][GEN_BITS-1:0]   chk_gen,
@@ -70,6 +71,7 @@ module dsc_gen_table
   logic [GEN_BITS-1:0] publish_cur;
 
   assign ntc_cmd_ready = cmd_ready_q;
+  assign cmd_busy = cmd_full_q;
   assign cmd_accept = ntc_cmd_valid && cmd_ready_q;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/dsc_port.sv b/rtl/dsc_port.sv
--- a/rtl/dsc_port.sv
+++ b/rtl/dsc_port.sv
@@ -28,7 +28,8 @@ module dsc_port
   input  logic                             mb_verdict_accept,
   output logic                             refused_head_accepted,
   output logic                             refused_head_valid_next,
-  output logic [1:0]                       refused_head_slot_next
+  output logic [1:0]                       refused_head_slot_next,
+  output logic                             busy
 );
 
   localparam int RB = $clog2(NUM_REGIONS);
@@ -181,6 +182,9 @@ module dsc_port
 
   assign replay = |slot_refused;
 
+  // lookups held from the input queue to their verdict
+  assign busy = head_valid || skid_valid || stage_valid || !(&slot_free);
+
   always_comb begin
     replay_entry = '0;
     for (int s = 0; s < QUEUE_DEPTH; s++) begin
diff --git a/rtl/dsc_regs.sv b/rtl/dsc_regs.sv
--- a/rtl/dsc_regs.sv
+++ b/rtl/dsc_regs.sv
@@ -20,6 +20,7 @@ module dsc_regs
   output logic [31:0]                   br_rdata,
 
   input  logic                          init_done,
+  input  logic                          idle,
   input  logic                          scrub_active,
   input  logic [4:0]                    credits,
   input  logic [4:0]                    entries_used,
@@ -38,7 +39,7 @@ module dsc_regs
 
   localparam int STATE_WORDS = NUM_REGIONS / 16;
   localparam int SW = $clog2(STATE_WORDS);
-  localparam logic [31:0] ID_VALUE = 32'h0D5C_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0D5C_0101;
   localparam logic [31:0] CONFIG_VALUE = {8'd0, 4'(NUM_BANKS), 4'(NUM_PORTS), 8'(MISS_ENTRIES), 8'(NUM_REGIONS)};
 
   // word addresses (byte offset / 4)
@@ -112,7 +113,7 @@ module dsc_regs
           case (word_q)
             W_ID: read_value = ID_VALUE;
             W_CONFIG: read_value = CONFIG_VALUE;
-            W_STATUS: read_value = {11'd0, entries_used, 3'd0, credits, 6'd0, scrub_active, init_done};
+            W_STATUS: read_value = {11'd0, entries_used, 3'd0, credits, 5'd0, idle, scrub_active, init_done};
             W_SCRATCH: read_value = scratch_q;
             W_DROPPED_CREDITS: read_value = {16'd0, dropped_q[0]};
             W_DROPPED_FILLS: read_value = {16'd0, dropped_q[1]};
