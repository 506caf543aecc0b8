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
diff --git a/tb/dsc_ahb_pkg.sv b/tb/dsc_ahb_pkg.sv
index 836c5f5..61a3a90 100644
--- a/tb/dsc_ahb_pkg.sv
+++ b/tb/dsc_ahb_pkg.sv
@@ -49,6 +49,9 @@ package dsc_ahb_pkg;
     bit error [int];
     bit aborted [int];
     logic [31:0] rdata [int];
+    // The last core edge before each access's data phase and before its completion
+    longint unsigned data_cycle [int];
+    longint unsigned done_cycle [int];
 
     // Edge after the fabric reset's release that sampled each address phase, and the time each transfer ended
     int address_edge [int];
@@ -92,6 +95,7 @@ package dsc_ahb_pkg;
       aborted[id] = reset_abort;
       rdata[id] = data;
       done_time[id] = $realtime;
+      done_cycle[id] = core_cycle;
     endfunction
 
     // A fabric reset drops what is on the bus; the tests see it as aborted
@@ -196,6 +200,7 @@ package dsc_ahb_pkg;
         address_edge[address_phase.id] = settle_cycles;
         address_cycle[address_phase.id] = fab_cycle;
         data_phase = address_phase;
+        data_cycle[address_phase.id] = core_cycle;
         data_valid = address_phase.trans == TRANS_NONSEQ || address_phase.trans == TRANS_SEQ;
         if (!data_valid)
           finish(address_phase.id, 0, 0, 0);
diff --git a/tb/dsc_driver_pkg.sv b/tb/dsc_driver_pkg.sv
index 1997232..feb17f6 100644
--- a/tb/dsc_driver_pkg.sv
+++ b/tb/dsc_driver_pkg.sv
@@ -17,6 +17,9 @@ package dsc_driver_pkg;
   localparam int INIT_CYCLES_MIN = 128;
   localparam int INIT_CYCLES_MAX = 140;
 
+  // Core edges kept for judging the idle bit of a register read
+  localparam int IDLE_HISTORY = 4096;
+
   typedef struct {
     logic [21:0] index;
     logic [7:0] generation;
@@ -107,6 +110,7 @@ package dsc_driver_pkg;
     logic [21:0] stream_keys [NUM_PORTS][$];
     int stream_position [NUM_PORTS];
     logic [3:0] stream_draw;
+    int stream_period;
 
     // Reset and output checks
     bit in_reset = 1;
@@ -148,6 +152,21 @@ package dsc_driver_pkg;
     int most_as_refused = 0;
     int kept_entries = 0;
 
+    // What the register file sees at each core edge is what the edge before left. An edge is held when the pins
+    // show work inside the cache, and drained after two quiet edges with every credit home.
+    bit edge_held [IDLE_HISTORY];
+    bit edge_drained [IDLE_HISTORY];
+    bit edge_initializing [IDLE_HISTORY];
+    bit edge_ready [IDLE_HISTORY];
+    int before_outstanding = 0;
+    int before_credits = QUEUE_DEPTH;
+    bit before_command = 0;
+    bit before_initializing = 0;
+    bit before_ready = 0;
+    longint unsigned before_fills = 0;
+    longint unsigned fills_two_before = 0;
+    int quiet_edges = 0;
+
     function new(int unsigned seed);
       random = new(seed);
       model = new();
@@ -205,6 +224,7 @@ package dsc_driver_pkg;
       random_draws = 0;
       close_all = 0;
       stream_mode = 0;
+      stream_period = 0;
       window_active = 0;
       heap_write_per_10k = 0;
       heap_write_when_clear = 0;
@@ -296,6 +316,7 @@ package dsc_driver_pkg;
       core_cycle++;
       if (in_reset) begin
         reset_edge();
+        note_idle_edge();
         return;
       end
       init_edge();
@@ -309,6 +330,73 @@ package dsc_driver_pkg;
       hub.edge_step(miss_valid, miss_req, fill_ready);
       generate_traffic();
       drive();
+      note_idle_edge();
+    endfunction
+
+    // A command is held from the edge after its transfer up to the edge where it completes, which the bench
+    // learns one edge late, so it counts only while pending at both edges. The synchronized reset acts at the
+    // third edge after the pin falls, and initialization counts until two edges before the earliest rise of
+    // ready that the init check allows, because ready follows the end of initialization by one edge.
+    function void note_idle_edge();
+      int slot;
+      bit initializing;
+      bit ready;
+      slot = int'(core_cycle % IDLE_HISTORY);
+      edge_held[slot] = before_initializing || before_outstanding > 0 || before_credits < QUEUE_DEPTH
+                        || (before_command && cmd_pending) || before_fills != fills_two_before;
+      edge_drained[slot] = before_ready && quiet_edges >= 2 && before_credits == QUEUE_DEPTH;
+      edge_initializing[slot] = before_initializing;
+      edge_ready[slot] = before_ready;
+
+      initializing = in_reset ? reset_cycles >= 3 : !initialized && release_cycles < INIT_CYCLES_MIN - 1;
+      ready = initialized && !in_reset;
+      quiet_edges = ready && quiet() ? quiet_edges + 1 : 0;
+      before_outstanding = board.outstanding;
+      before_credits = hub.dut_credits;
+      before_command = cmd_pending;
+      before_initializing = initializing;
+      before_ready = ready;
+      fills_two_before = before_fills;
+      before_fills = hub.fills;
+    endfunction
+
+    // Every edge of the window held gives 0, every edge drained gives 1, and a mixed window gives -1
+    function int idle_expected(longint unsigned first, longint unsigned last);
+      bit held;
+      bit drained;
+      if (!window_kept(first, last))
+        return -1;
+      held = 1;
+      drained = 1;
+      for (longint unsigned cycle = first; cycle <= last; cycle++) begin
+        held &= edge_held[cycle % IDLE_HISTORY];
+        drained &= edge_drained[cycle % IDLE_HISTORY];
+      end
+      return held ? 0 : drained ? 1 : -1;
+    endfunction
+
+    function bit initializing_throughout(longint unsigned first, longint unsigned last);
+      bit all;
+      if (!window_kept(first, last))
+        return 0;
+      all = 1;
+      for (longint unsigned cycle = first; cycle <= last; cycle++)
+        all &= edge_initializing[cycle % IDLE_HISTORY];
+      return all;
+    endfunction
+
+    function bit ready_throughout(longint unsigned first, longint unsigned last);
+      bit all;
+      if (!window_kept(first, last))
+        return 0;
+      all = 1;
+      for (longint unsigned cycle = first; cycle <= last; cycle++)
+        all &= edge_ready[cycle % IDLE_HISTORY];
+      return all;
+    endfunction
+
+    function bit window_kept(longint unsigned first, longint unsigned last);
+      return first >= 1 && first <= last && last <= core_cycle && core_cycle - first < IDLE_HISTORY;
     endfunction
 
     // Nothing is accepted or returned once the synchronized reset has acted
@@ -603,10 +691,14 @@ package dsc_driver_pkg;
         for (int port = 0; port < NUM_PORTS; port++)
           if (port_queue[port].size() < 2 && random.chance(lookup_percent))
             random_lookup(port);
-      if (stream_mode)
+      if (stream_mode && stream_period == 0)
         for (int port = 0; port < NUM_PORTS; port++)
           while (port_queue[port].size() < 2)
             stream_lookup(port);
+      if (stream_mode && stream_period > 0 && core_cycle % stream_period == 0)
+        for (int port = 0; port < NUM_PORTS; port++)
+          if (port_queue[port].size() == 0 && !lkp_valid[port])
+            stream_lookup(port);
     endfunction
 
     function void manage_draws();
diff --git a/tb/dsc_ref_pkg.sv b/tb/dsc_ref_pkg.sv
index 46a6515..5d08909 100644
--- a/tb/dsc_ref_pkg.sv
+++ b/tb/dsc_ref_pkg.sv
@@ -13,7 +13,8 @@ package dsc_ref_pkg;
   localparam int NUM_TAGS = 64;
   localparam int COUNTER_MAX = 65535;
 
-  localparam logic [31:0] ID_VALUE = 32'h0D5C_0100;
+  // Metal revision 1 of the derivative, whose low byte is the metal revision
+  localparam logic [31:0] ID_VALUE = 32'h0D5C_0101;
   localparam logic [31:0] CONFIG_VALUE = {8'd0, 4'd4, 4'd4, 8'd16, 8'(NUM_REGIONS)};
 
   // Register offsets
@@ -28,6 +29,14 @@ package dsc_ref_pkg;
   localparam logic [11:0] REG_REGION = 12'h400;
   localparam logic [11:0] REG_DRAW = 12'h800;
 
+  // STATUS fields
+  localparam int STATUS_INITIALIZED = 0;
+  localparam int STATUS_SCRUB = 1;
+  localparam int STATUS_IDLE = 2;
+  localparam logic [31:0] STATUS_RESERVED = 32'hFFE0_E0F8;
+  // Reset and tag initialization: not initialized, not idle, every credit home, no entry in use
+  localparam logic [31:0] STATUS_INITIALIZING = 32'h0000_1000;
+
   // Command opcodes
   localparam logic [1:0] OP_BEGIN = 2'd0;
   localparam logic [1:0] OP_PREPARE = 2'd1;
diff --git a/tb/dsc_tb.sv b/tb/dsc_tb.sv
index 3132f95..6df197e 100644
--- a/tb/dsc_tb.sv
+++ b/tb/dsc_tb.sv
@@ -35,6 +35,9 @@ module dsc_tb;
   int unsigned seed;
   longint unsigned watchdog_cycles;
   bit finished = 0;
+  int idle_reads = 0;
+  // STATUS reads by window: mixed, held, drained, initialization
+  int status_windows [4] = '{0, 0, 0, 0};
 
   dsc_env env;
   dsc_ahb_master ahb;
@@ -402,17 +405,98 @@ module dsc_tb;
                      size));
   endtask
 
+  // STATUS is taken at a core edge inside its access, after the data phase starts and before it completes
+  task automatic status_read(output int id);
+    id = ahb.push(0, REG_STATUS, 0, 3'd2, 1, TRANS_NONSEQ);
+    ahb_wait(id);
+  endtask
+
+  function automatic int status_idle(int id);
+    return env.idle_expected(ahb.data_cycle[id] + 1, ahb.done_cycle[id]);
+  endfunction
+
+  // What every OKAY read of STATUS must show, from the edges at which the register file could have taken it
+  function automatic void judge_status(int id, string what);
+    logic [31:0] value;
+    longint unsigned first;
+    longint unsigned last;
+    int idle;
+    if (ahb.error[id] || ahb.aborted[id])
+      return;
+    value = ahb.rdata[id];
+    first = ahb.data_cycle[id] + 1;
+    last = ahb.done_cycle[id];
+    if (env.initializing_throughout(first, last)) begin
+      status_windows[3]++;
+      if (value !== STATUS_INITIALIZING)
+        fail($sformatf("%s: STATUS %08h during tag initialization, expected %08h", what, value,
+                       STATUS_INITIALIZING));
+      return;
+    end
+    if ((value & STATUS_RESERVED) != 0 || value[12:8] > 5'd16 || value[20:16] > 5'd16)
+      fail($sformatf("%s: STATUS %08h has reserved bits or counts out of range", what, value));
+    if (value[STATUS_IDLE] && (!value[STATUS_INITIALIZED] || value[12:8] != 5'd16 || value[20:16] != 0))
+      fail($sformatf("%s: STATUS %08h is idle with credits out, entries in use or no initialization", what,
+                     value));
+    if (env.ready_throughout(first, last) && value[STATUS_INITIALIZED] !== 1'b1)
+      fail($sformatf("%s: STATUS %08h not initialized", what, value));
+    idle = env.idle_expected(first, last);
+    status_windows[idle + 1]++;
+    if (idle >= 0 && value[STATUS_IDLE] != 1'(idle))
+      fail($sformatf("%s: STATUS %08h reads idle %0b, expected %0d (core edges %0d to %0d)", what, value,
+                     value[STATUS_IDLE], idle, first, last));
+  endfunction
+
   task automatic check_status(int credits, int entries);
     logic [31:0] value;
     bit scrub_possible;
+    int id;
     scrub_possible = 0;
     for (int region = 0; region < NUM_REGIONS; region++)
       scrub_possible |= env.model.state[region] == STATE_SCRUB;
-    reg_read(REG_STATUS, value);
-    if (value[0] !== 1'b1 || value[12:8] != 5'(credits) || value[20:16] != 5'(entries)
-        || (value[1] && !scrub_possible) || (value & 32'hFFE0_E0FC) != 0)
+    status_read(id);
+    value = ahb.rdata[id];
+    if (ahb.error[id] || ahb.aborted[id])
+      fail($sformatf("read of register %03h got %s", REG_STATUS, ahb.aborted[id] ? "aborted" : "ERROR"));
+    else if (value[0] !== 1'b1 || value[12:8] != 5'(credits) || value[20:16] != 5'(entries)
+             || (value[1] && !scrub_possible))
       fail($sformatf("STATUS %08h, expected initialized, %0d credits, %0d entries in use", value, credits,
                      entries));
+    judge_status(id, "STATUS");
+  endtask
+
+  // STATUS through the tag initialization. Once a read is OKAY the reset's ERROR window is over.
+  task automatic poll_initialization(bit okay_seen, output int init_reads);
+    int id;
+    init_reads = 0;
+    while (!env.initialized) begin
+      status_read(id);
+      if (ahb.error[id] && okay_seen)
+        fail("STATUS read during tag initialization got ERROR after an OKAY read");
+      okay_seen |= !ahb.error[id];
+      judge_status(id, "STATUS during tag initialization");
+      init_reads += !ahb.error[id] && env.initializing_throughout(ahb.data_cycle[id] + 1, ahb.done_cycle[id]);
+    end
+    if (init_reads < 3)
+      fail($sformatf("bench: %0d STATUS reads fell inside the tag initialization", init_reads));
+  endtask
+
+  // A STATUS read whose idle bit the bench must know, so a window that leaves it open is a fault of the test
+  task automatic expect_idle(bit expected, string what, output logic [31:0] value);
+    int id;
+    int known;
+    status_read(id);
+    value = ahb.rdata[id];
+    if (ahb.error[id] || ahb.aborted[id]) begin
+      fail($sformatf("%s: STATUS read got %s", what, ahb.aborted[id] ? "aborted" : "ERROR"));
+      return;
+    end
+    known = status_idle(id);
+    if (known != int'(expected))
+      fail($sformatf("bench: %s: the read's core edges %0d to %0d give idle %0d, the test expects %0d", what,
+                     ahb.data_cycle[id] + 1, ahb.done_cycle[id], known, expected));
+    judge_status(id, what);
+    idle_reads++;
   endtask
 
   // Every register whose content the model knows, read while the cache is quiet
@@ -448,6 +532,7 @@ module dsc_tb;
     bit error;
     bit aborted;
     int resets_before;
+    int status_id;
     int step;
     step = 0;
     wait (ahb != null);
@@ -465,6 +550,9 @@ module dsc_tb;
       ahb_access(0, REG_ID, 0, 3'd2, value, error, aborted);
       if (!error && !aborted && value !== ID_VALUE)
         fail($sformatf("ID read %08h", value));
+      status_read(status_id);
+      if (core_resets == resets_before && !env.in_reset)
+        judge_status(status_id, "STATUS beside traffic");
       ahb_access(0, REG_REGION + 12'(4 * (step % NUM_REGIONS)), 0, 3'd2, value, error, aborted);
       ahb_access(0, REG_CONFIG | 12'h002, 0, 3'd2, value, error, aborted);
       if (!error && !aborted)
@@ -664,18 +752,22 @@ module dsc_tb;
     check_quiet_registers();
   endtask
 
-  task automatic test_core_reset();
+  // A core reset under traffic, with first_address read in the first cycle after the reset ends
+  task automatic core_reset_in_traffic(logic [11:0] first_address);
     logic [31:0] value;
     bit error;
     bit aborted;
     int write_id;
     int read_id;
     int ok_reads;
-    random_setup(0);
+    int init_reads;
+    bit okay_seen;
+    env.random_draws = 1;
+    env.random_lookups = 1;
+    env.heap_write_per_10k = 30;
     env.hub.delay_min = 40;
     env.hub.delay_max = 120;
     env.hub.dequeue_percent = 40;
-    reset_all();
     background_registers = 1;
     core_cycles(1500);
     `WAIT_CORE(env.hub.in_l2.size() > 0 && env.hub.link_queue.size() > 0, 3000,
@@ -698,16 +790,22 @@ module dsc_tb;
 
     // Lookups and a begin wait at the ports, so they transfer in the first cycle that ready is high
     release_core_reset();
-    read_id = ahb.push(0, REG_ID, 0, 3'd2, 1, TRANS_NONSEQ);
+    read_id = ahb.push(0, first_address, 0, 3'd2, 1, TRANS_NONSEQ);
     for (int port = 0; port < NUM_PORTS; port++)
       env.push_lookup(port, make_index(port, 1, 3, port), 0, 0, INTENT_READABLE);
     env.push_lookup(1, make_index(5, 1, 3, 2), 8'd3, 0, INTENT_ERROR);
     env.push_begin(1, 2);
-    `WAIT_CORE(env.initialized, 400, "the end of core initialization")
-    $display("core ready %0d cycles after reset release", env.init_cycles);
     ahb_wait(read_id);
-    if (!ahb.error[read_id] && ahb.rdata[read_id] !== ID_VALUE)
+    okay_seen = !ahb.error[read_id];
+    if (first_address == REG_ID && okay_seen && ahb.rdata[read_id] !== ID_VALUE)
       fail($sformatf("first register read after the core reset returned %08h", ahb.rdata[read_id]));
+    if (first_address == REG_STATUS)
+      judge_status(read_id, "first STATUS read after the core reset");
+
+    poll_initialization(okay_seen, init_reads);
+    `WAIT_CORE(env.initialized, 400, "the end of core initialization")
+    $display("core ready %0d cycles after reset release, %0d STATUS reads inside the tag initialization",
+             env.init_cycles, init_reads);
 
     // A replayed write or stale acknowledge would show here; SCRATCH was reset with the core
     ok_reads = 0;
@@ -735,7 +833,14 @@ module dsc_tb;
     background_registers = 1;
     core_cycles(2500);
     stop_background();
-    drain("end of traffic after the core reset");
+  endtask
+
+  task automatic test_core_reset();
+    random_setup(0);
+    reset_all();
+    core_reset_in_traffic(REG_ID);
+    core_reset_in_traffic(REG_STATUS);
+    drain("end of traffic after the core resets");
     check_quiet_registers();
   endtask
 
@@ -832,10 +937,9 @@ module dsc_tb;
 
   // A fabric reset in the middle of an access, then an access at the moment it ends
   task automatic fab_reset_during(bit write, logic [11:0] address, logic [31:0] wdata, bit first_write,
-                                  logic [31:0] first_wdata, output logic [31:0] rdata, output bit error,
-                                  output bit aborted);
+                                  logic [11:0] first_address, logic [31:0] first_wdata, output logic [31:0] rdata,
+                                  output bit error, output bit aborted, output int first_id);
     int busy_id;
-    int first_id;
     longint unsigned transfers_before;
     busy_id = ahb.push(write, address, wdata, 3'd2, 1, TRANS_NONSEQ);
     `WAIT_CORE(ahb.data_valid || ahb.done.exists(busy_id), 400, "an access in its data phase")
@@ -845,7 +949,7 @@ module dsc_tb;
     fab_cycles(6);
     if (env.transfers == transfers_before)
       fail("no lookup transferred during the fabric reset");
-    first_id = ahb.push(first_write, REG_SCRATCH, first_wdata, 3'd2, 1, TRANS_NONSEQ);
+    first_id = ahb.push(first_write, first_address, first_wdata, 3'd2, 1, TRANS_NONSEQ);
     release_fab_reset();
     ahb_wait(first_id);
 
@@ -855,7 +959,7 @@ module dsc_tb;
                first_write ? "write" : "read", ahb.address_edge[first_id]);
       if (first_write)
         reg_check(REG_SCRATCH);
-      first_id = ahb.push(first_write, REG_SCRATCH, first_wdata, 3'd2, 1, TRANS_NONSEQ);
+      first_id = ahb.push(first_write, first_address, first_wdata, 3'd2, 1, TRANS_NONSEQ);
       ahb_wait(first_id);
     end
     rdata = ahb.rdata[first_id];
@@ -867,6 +971,7 @@ module dsc_tb;
     logic [31:0] value;
     bit error;
     bit aborted;
+    int first_id;
     // Steady lookups from one long draw, so traffic never pauses around the resets
     random_setup(0);
     env.random_draws = 0;
@@ -879,7 +984,7 @@ module dsc_tb;
     reg_check(REG_SCRATCH);
 
     // Write in flight; the first access after the reset reads SCRATCH
-    fab_reset_during(1, REG_SCRATCH, 32'h1234_5678, 0, 0, value, error, aborted);
+    fab_reset_during(1, REG_SCRATCH, 32'h1234_5678, 0, REG_SCRATCH, 0, value, error, aborted, first_id);
     if (error || aborted || (value !== 32'hAAAA_5555 && value !== 32'h1234_5678))
       fail($sformatf("first read after the fabric reset: %s, SCRATCH %08h", error ? "ERROR" : "OKAY", value));
     env.model.scratch = value;
@@ -889,7 +994,7 @@ module dsc_tb;
     reg_check(REG_CONFIG);
 
     // Read in flight; the first access after the reset writes SCRATCH
-    fab_reset_during(0, REG_ID, 0, 1, 32'h600D_F00D, value, error, aborted);
+    fab_reset_during(0, REG_ID, 0, 1, REG_SCRATCH, 32'h600D_F00D, value, error, aborted, first_id);
     if (error || aborted)
       fail($sformatf("first write after the fabric reset got %s", error ? "ERROR" : "aborted"));
     else
@@ -897,6 +1002,18 @@ module dsc_tb;
     reg_check(REG_SCRATCH);
     reg_check(REG_ID);
 
+    // Read in flight; the first access after the reset reads STATUS, which shows the core still running
+    fab_reset_during(0, REG_CONFIG, 0, 0, REG_STATUS, 0, value, error, aborted, first_id);
+    if (error || aborted || value[STATUS_INITIALIZED] !== 1'b1)
+      fail($sformatf("first STATUS read after the fabric reset: %s, %08h", error ? "ERROR" : "OKAY", value));
+    judge_status(first_id, "first STATUS read after the fabric reset");
+    $display("first STATUS read after the fabric reset: %08h, idle expected %0d", value, status_idle(first_id));
+
+    // Read in flight; the first access after the reset reads ID
+    fab_reset_during(0, REG_STATUS, 0, 0, REG_ID, 0, value, error, aborted, first_id);
+    if (error || aborted || value !== ID_VALUE)
+      fail($sformatf("first ID read after the fabric reset: %s, %08h", error ? "ERROR" : "OKAY", value));
+
     // A fabric reset with the bus idle. The read waits until the slave has left its reset.
     assert_fab_reset();
     fab_cycles(3);
@@ -2157,6 +2274,172 @@ module dsc_tb;
     check_quiet_registers();
   endtask
 
+  // STATUS reads 0x00001000 through the tag initialization after a core reset with no traffic, and idle after it
+  task automatic idle_initialization();
+    logic [31:0] value;
+    int id;
+    int init_reads;
+    assert_core_reset();
+    core_resets++;
+    core_cycles(10);
+    release_core_reset();
+    status_read(id);
+    judge_status(id, "first STATUS read after the core reset");
+    poll_initialization(!ahb.error[id], init_reads);
+    idle_reads += init_reads;
+    core_cycles(4);
+    expect_idle(1, "after the tag initialization", value);
+  endtask
+
+  // A hit is held from its transfer edge to the edge that samples its answer six cycles later, so one hit per
+  // port every six cycles holds work at every edge. Each stage of the pipeline still lies empty at some edge.
+  task automatic idle_lookups();
+    logic [31:0] value;
+    logic [21:0] index;
+    for (int port = 0; port < NUM_PORTS; port++)
+      env.stream_keys[port].delete();
+    begin_draw(0, 1);
+    for (int set = 0; set < 8; set++)
+      for (int port = 0; port < NUM_PORTS; port++) begin
+        index = make_index(1 + port, 0, set, port);
+        warm(port, index, 0);
+        env.stream_keys[port].push_back(index);
+      end
+    wait_quiet("warm-up of the idle stream");
+    for (int port = 0; port < NUM_PORTS; port++)
+      for (int slot = 0; slot < env.stream_keys[port].size(); slot++)
+        env.hub.set_must_hit(env.stream_keys[port][slot], 0);
+    env.stream_draw = 0;
+    env.stream_period = 6;
+    env.stream_mode = 1;
+    core_cycles(20);
+    // Back-to-back reads can fall on the same edge of the stream each time (18 core cycles are 8 fabric cycles at
+    // 1.1111 ns), so each read starts a few core cycles later than the last
+    for (int read = 0; read < 60; read++) begin
+      core_cycles(read % 6);
+      expect_idle(0, "one hit every six cycles on each port", value);
+    end
+    env.stream_mode = 0;
+    env.stream_period = 0;
+    wait_quiet("end of the idle stream");
+    env.hub.must_hit.delete();
+    core_cycles(4);
+    expect_idle(1, "after the hit stream", value);
+    retire_draw(0);
+  endtask
+
+  // Misses wait in the miss buffer with every credit home, since the hub takes each request at once and holds
+  // the fills
+  task automatic idle_misses();
+    logic [31:0] value;
+    longint unsigned requests_before;
+    begin_draw(1, 1);
+    env.hub.delay_min = 1;
+    env.hub.delay_max = 1;
+    env.hub.hold_fills = 1;
+    requests_before = env.hub.requests;
+    for (int key = 0; key < 6; key++) begin
+      warm(key % NUM_PORTS, make_index(3, 1, key, key % NUM_BANKS), 1);
+      warm((key + 1) % NUM_PORTS, make_index(3, 1, key, key % NUM_BANKS), 1);
+    end
+    `WAIT_CORE(env.hub.requests - requests_before == 6 && env.board.outstanding == 12
+               && env.hub.link_queue.size() == 0 && env.hub.credits_owed == 0 && !env.hub.credit_out
+               && env.hub.dut_credits == QUEUE_DEPTH, 400, "six misses waiting with every credit home")
+    core_cycles(4);
+    check_status(16, 6);
+    repeat (6)
+      expect_idle(0, "misses waiting with every credit home", value);
+    env.hub.hold_fills = 0;
+    wait_quiet("fills of the waiting misses");
+    core_cycles(4);
+    expect_idle(1, "after the fills of the waiting misses", value);
+    retire_draw(1);
+    env.hub.delay_min = 4;
+    env.hub.delay_max = 40;
+  endtask
+
+  // Credits out with no entry in use, as the hub keeps the credits of fills that came back and were answered
+  task automatic idle_credits();
+    logic [31:0] value;
+    begin_draw(1, 1);
+    env.hub.hold_credits = 1;
+    for (int key = 0; key < 6; key++)
+      warm(key % NUM_PORTS, make_index(3, 2, key, key % NUM_BANKS), 1);
+    `WAIT_CORE(env.lookups_idle() && env.hub.busy_ids() == 0 && env.hub.credits_owed == 6, 400,
+               "six fills answered with their credits held")
+    core_cycles(4);
+    check_status(10, 0);
+    repeat (6)
+      expect_idle(0, "credits held by the hub", value);
+    env.hub.hold_credits = 0;
+    wait_quiet("credits returned");
+    core_cycles(4);
+    expect_idle(1, "after the credits returned", value);
+    retire_draw(1);
+  endtask
+
+  // Fills whose ids have no request take no entry, credit or answer slot. The hub sends one at every edge, so
+  // the fill queue holds the one taken at the edge before until it drops it at its head, and the queue is the
+  // only work held.
+  task automatic idle_fills();
+    logic [31:0] value;
+    for (int fill = 0; fill < 480; fill++)
+      env.hub.stray_fill_ids.push_back(fill % MISS_ENTRIES);
+    core_cycles(8);
+    while (env.hub.stray_fill_ids.size() > 60)
+      expect_idle(0, "a fill with no request taken at every edge", value);
+    wait_quiet("fills with no request");
+    core_cycles(4);
+    expect_idle(1, "after the fills with no request", value);
+    reg_check(REG_DROPPED_FILLS);
+  endtask
+
+  // A prepare waits while its region's previous generation is still readable for a draw in flight. Draws in
+  // flight and scrubs are no work of the cache.
+  task automatic idle_command();
+    localparam int REGION = 12;
+    logic [31:0] value;
+    begin_draw(2, 1);
+    heap_write(REGION);
+    core_cycles(4);
+    expect_idle(1, "a draw in flight with its region live", value);
+
+    env.push_command(OP_PREPARE, region_arg(REGION, 0));
+    `WAIT_CORE(env.cmd_pending, 100, "the transfer of the prepare")
+    core_cycles(4);
+    repeat (6)
+      expect_idle(0, "a prepare waiting for its region", value);
+    if (!env.cmd_pending)
+      fail("prepare of a live region completed without waiting");
+    env.push_retire(2);
+    `WAIT_CORE(env.commands_idle(), SCRUB_BOUND, "the prepare after the retirement")
+    core_cycles(4);
+    expect_idle(1, "after the prepare", value);
+
+    // With no draw in flight the publish sends the region to scrub at once
+    env.push_command(OP_PUBLISH, region_arg(REGION, 0));
+    env.write_pending[REGION] = 1;
+    `WAIT_CORE(!env.write_pending[REGION], 100, "the publish")
+    core_cycles(4);
+    expect_idle(1, "a scrub running", value);
+    if (value[STATUS_SCRUB] !== 1'b1)
+      fail($sformatf("STATUS %08h shows no scrub during the scrub of region %0d", value, REGION));
+    wait_region_none(REGION, SCRUB_BOUND);
+  endtask
+
+  task automatic test_idle();
+    reset_all();
+    idle_initialization();
+    idle_lookups();
+    idle_misses();
+    idle_credits();
+    idle_fills();
+    idle_command();
+    drain("end of the idle tests");
+    check_quiet_registers();
+    $display("idle: %0d STATUS reads with a known idle bit", idle_reads);
+  endtask
+
   task automatic finish_run();
     if (finished)
       return;
@@ -2166,6 +2449,8 @@ module dsc_tb;
              env.board.transferred, env.board.answered, ahb.completed, error_count);
     $display("test %s: longest wait from transfer to answer %0d cycles (port %0d, transferred at cycle %0d)",
              test_name, env.board.run_max_latency, env.board.run_max_latency_port, env.board.run_max_latency_cycle);
+    $display("test %s: STATUS reads with work held %0d, drained %0d, mixed %0d, in initialization %0d", test_name,
+             status_windows[1], status_windows[2], status_windows[0], status_windows[3]);
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -2188,6 +2473,7 @@ module dsc_tb;
       "directed_c": test_directed_c();
       "directed_d": test_directed_d();
       "generations": test_generations();
+      "idle": test_idle();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
