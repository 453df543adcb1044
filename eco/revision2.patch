diff --git a/rtl/cluster_buffer_control.sv b/rtl/cluster_buffer_control.sv
--- a/rtl/cluster_buffer_control.sv
+++ b/rtl/cluster_buffer_control.sv
@@ -9,8 +9,8 @@ module cluster_buffer_control (
   // Fill port
   input  logic             fill_valid,
   input  logic             fill_last,
+  input  logic             fill_hold,
   output logic             fill_ready_q,
-  output logic             fill_ready_copy,
   output logic             fill_offer_q,
   output logic             capture,
   output logic             advance,
@@ -37,6 +37,7 @@ module cluster_buffer_control (
   // ==========================================================================
 
   logic            offer_q;
+  logic            valid_q;
   logic            port_valid_q;
   logic            port_last_q;
   logic            stage_valid_q;
@@ -53,12 +54,34 @@ module cluster_buffer_control (
   logic [5:0]      tail_address_q;
   logic            vector_write_q;
 
+  // ==========================================================================
+  // Fill hold
+  // ==========================================================================
+
+  // CTRL.FILL_HOLD is registered beside the port as an open flag, which
+  // gates fill_ready_q, and again with the reset for the early pass. A held
+  // port closes like a full buffer. The early pass takes only offers made
+  // while the port is open, so a word refused under the hold does not hold
+  // back a finished reduction, and the stall flag takes every offer. The
+  // open flag has no reset, since the register file clears FILL_HOLD
+  // throughout the core reset.
+  logic open_q;
+  logic ready_reset_q;
+
+  always_ff @(posedge clk) begin
+    open_q        <= ~fill_hold;
+    ready_reset_q <= rst_n & open_q;
+  end
+
   // ==========================================================================
   // Fill pipeline
   // ==========================================================================
 
   // fill_ready_q promises that the port register empties or moves on at the
-  // next edge, so the port register may capture whenever it is set.
+  // next edge, so the port register may capture whenever it is set. The
+  // hold clears fill_ready_q also while the stage can take the port's word:
+  // the word then moves on and the port register empties without a new
+  // capture, and fill_ready_d counts it as full for that edge.
   logic accept;
   logic port_valid_d;
   logic stage_valid_d;
@@ -124,6 +147,7 @@ module cluster_buffer_control (
     if (!rst_n) begin
       fill_ready_q    <= 1'b0;
       offer_q         <= 1'b0;
+      valid_q         <= 1'b0;
       port_valid_q    <= 1'b0;
       stage_valid_q   <= 1'b0;
       write_q         <= 1'b0;
@@ -135,9 +159,10 @@ module cluster_buffer_control (
       tail_last_q     <= 1'b0;
       vector_write_q  <= 1'b0;
     end else begin
-      fill_ready_q    <= fill_ready_d;
-      offer_q         <= fill_valid;
-      port_valid_q    <= port_valid_d;
+      fill_ready_q    <= fill_ready_d & open_q;
+      offer_q         <= fill_valid & ready_reset_q;
+      valid_q         <= fill_valid;
+      port_valid_q    <= port_valid_d & (fill_ready_q | ~advance);
       stage_valid_q   <= stage_valid_d;
       write_q         <= write_enable_d;
       write_address_q <= write_address_d;
@@ -173,21 +198,7 @@ module cluster_buffer_control (
   end
 
 
-  // ==========================================================================
-  // Copy of fill_ready_q for the stall flag
-  // ==========================================================================
-
-  // fill_ready_q formed again from the registers that take the same step,
-  // and the port register's copy of fill_valid, so that the stall flag adds
-  // no load to the port's ready path, which is the cluster's slowest.
-  logic ready_reset_q;
-
-  always_ff @(posedge clk) begin
-    ready_reset_q <= rst_n;
-  end
-
-  assign fill_ready_copy = ready_reset_q & (~port_valid_q | ~stage_valid_q | write_q);
-  assign fill_offer_q    = offer_q;
+  assign fill_offer_q = valid_q;
 
   // ==========================================================================
   // Outputs
diff --git a/rtl/cluster_registers.sv b/rtl/cluster_registers.sv
--- a/rtl/cluster_registers.sv
+++ b/rtl/cluster_registers.sv
@@ -28,10 +28,11 @@ module cluster_registers #(
   input  logic        idle,
   input  logic        fill_stall,
   input  logic        result_stall,
-  output logic        run
+  output logic        run,
+  output logic        fill_hold
 );
 
-  localparam int          REVISION = 1;
+  localparam int          REVISION = 2;
   localparam logic [31:0] ID_VALUE = 32'h4E47_0000 | 32'(REVISION << 8) | 32'(COLUMNS);
 
   // Word offsets
@@ -118,6 +119,7 @@ module cluster_registers #(
 
   logic        run_q;
   logic        count_q;
+  logic        fill_hold_q;
   logic        idle_q;
   logic        depth_q;
   logic [31:0] ksteps_q;
@@ -138,7 +140,7 @@ module cluster_registers #(
   always_comb begin
     case (request_address)
       ID:            read_value = ID_VALUE;
-      CTRL:          read_value = {30'd0, count_q, run_q};
+      CTRL:          read_value = {28'd0, fill_hold_q, 1'b0, count_q, run_q};
       STATUS:        read_value = {31'd0, idle_q};
       ERROR:         read_value = {31'd0, depth_q};
       KSTEPS:        read_value = ksteps_q;
@@ -207,6 +209,18 @@ module cluster_registers #(
 
   assign run = run_q;
 
+  // FILL_HOLD is added in metal by a spare scan flop, which has no reset
+  // pin, so its reset is synchronous like that of the other control bits.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fill_hold_q <= 1'b0;
+    end else if (write_ctrl) begin
+      fill_hold_q <= request_data[3];
+    end
+  end
+
+  assign fill_hold = fill_hold_q;
+
   cluster_gated_bank_reset #(
     .WIDTH (32)
   ) u_scratch (
diff --git a/rtl/gemm_cluster.sv b/rtl/gemm_cluster.sv
--- a/rtl/gemm_cluster.sv
+++ b/rtl/gemm_cluster.sv
@@ -125,7 +125,6 @@ module gemm_cluster (
   // ==========================================================================
 
   logic             fill_ready_q;
-  logic             fill_ready_copy;
   logic             fill_offer_q;
   logic             capture;
   logic             advance;
@@ -140,14 +139,15 @@ module gemm_cluster (
   logic [6:0]       vector_address;
   logic             vector_last;
   logic             buffer_empty;
+  logic             fill_hold;
 
   cluster_buffer_control u_buffer_control (
     .clk             (clk),
     .rst_n           (buffer_rst_n_q),
     .fill_valid      (fill_valid),
     .fill_last       (fill_data[576]),
+    .fill_hold       (fill_hold),
     .fill_ready_q    (fill_ready_q),
-    .fill_ready_copy (fill_ready_copy),
     .fill_offer_q    (fill_offer_q),
     .capture         (capture),
     .advance         (advance),
@@ -449,16 +449,17 @@ module gemm_cluster (
   // from the port register's copy of it and the ready of that cycle, and
   // the result flag is registered beside its port and again on the way to
   // the register file. Both reach the counters two edges after the port
-  // samples them. The flags read copies of the ports' ready and valid
-  // registers, so they add no load to the port paths, and leave out the
-  // ports' reset synchronizers.
+  // samples them. The fill flag reads fill_ready_q itself, since the hold
+  // can clear it while the port register empties, and a copy of the port's
+  // valid register. The result flag reads copies of its port's registers.
+  // Both leave out the ports' reset synchronizers.
   logic fill_ready_seen_q;
   logic fill_stall_q;
   logic result_stall_q;
   logic result_stall_relay_q;
 
   always_ff @(posedge clk) begin
-    fill_ready_seen_q    <= fill_ready_copy;
+    fill_ready_seen_q    <= fill_ready_q;
     fill_stall_q         <= fill_offer_q & ~fill_ready_seen_q;
     result_stall_q       <= out_valid_copy_q & ~res_ready;
     result_stall_relay_q <= result_stall_q;
@@ -533,7 +534,8 @@ module gemm_cluster (
     .idle             (buffer_idle_q & stores_idle_q & output_idle_q),
     .fill_stall       (fill_stall_q),
     .result_stall     (result_stall_relay_q),
-    .run              (run)
+    .run              (run),
+    .fill_hold        (fill_hold)
   );
 
   // ==========================================================================
diff --git a/model/gemm_model_pkg.sv b/model/gemm_model_pkg.sv
--- a/model/gemm_model_pkg.sv
+++ b/model/gemm_model_pkg.sv
@@ -19,7 +19,7 @@ package gemm_model_pkg;
   localparam int BLOCK_WORDS = TILES * COLUMNS;
   localparam int LAST_BIT    = 64 * 9;
 
-  localparam int          REVISION = 1;
+  localparam int          REVISION = 2;
   localparam logic [31:0] ID_VALUE = 32'h4E47_0000 | (REVISION << 8) | COLUMNS;
 
   // Register offsets
@@ -37,6 +37,7 @@ package gemm_model_pkg;
   localparam logic [31:0] CTRL_RUN   = 32'h1;
   localparam logic [31:0] CTRL_COUNT = 32'h2;
   localparam logic [31:0] CTRL_CLEAR = 32'h4;
+  localparam logic [31:0] CTRL_HOLD  = 32'h8;
 
   typedef logic [639:0] fill_word_t;
   typedef logic [255:0] result_word_t;
@@ -278,11 +279,15 @@ package gemm_model_pkg;
   endclass
 
   // --------------------------------------------------------------------------
-  // Stall counters, one call per rising clk edge
+  // CTRL and stall counters, one call per rising clk edge
   // --------------------------------------------------------------------------
 
   localparam int STALL_HISTORY = 1024;
 
+  // A write that sets FILL_HOLD at edge E closes the fill port from edge E+HOLD_DELAY, and one that
+  // clears it at edge F lets it transfer again from edge F+HOLD_DELAY
+  localparam int HOLD_DELAY = 3;
+
   class gemm_stall_model;
 
     // Stall flags on their two registers to the register file, and rst_n at
@@ -292,6 +297,8 @@ package gemm_model_pkg;
     bit          reset_released [3];
 
     bit          count;
+    bit          run;
+    bit          hold;
     logic [31:0] fill_stalls;
     logic [31:0] result_stalls;
     longint      edge_count;
@@ -304,25 +311,32 @@ package gemm_model_pkg;
     bit          seen_refused  [STALL_HISTORY];
     logic [31:0] seen_fill     [STALL_HISTORY];
     logic [31:0] seen_result   [STALL_HISTORY];
+    logic [31:0] seen_control  [STALL_HISTORY];
+    bit          hold_after    [STALL_HISTORY];
 
     function new();
       fill_flags     = '{0, 0};
       result_flags   = '{0, 0};
       reset_released = '{0, 0, 0};
       count          = 1;
+      run            = 1;
+      hold           = 0;
       fill_stalls    = '0;
       result_stalls  = '0;
       edge_count     = 0;
-      foreach (seen_edge[i])
-        seen_edge[i] = -1;
+      foreach (seen_edge[i]) begin
+        seen_edge[i]  = -1;
+        hold_after[i] = 0;
+      end
     endfunction
 
     function void post_write(longint at_edge, logic [31:0] data);
       writes[at_edge] = data;
     endfunction
 
-    // Next edge: rst_n as it samples it, and the stall that each port shows there
-    function void clock(bit released, bit fill_stall, bit result_stall);
+    // Next edge: rst_n as it samples it, and the stall that each port shows there. A word offered
+    // while FILL_HOLD holds the port closed is a stall whatever fill_ready shows.
+    function void clock(bit released, bit fill_stall, bit result_stall, bit fill_offer = 1'b0);
       bit          in_reset;
       bit          refused;
       bit          write;
@@ -347,9 +361,12 @@ package gemm_model_pkg;
       seen_refused[slot] = refused;
       seen_fill[slot]    = fill_stalls;
       seen_result[slot]  = result_stalls;
+      seen_control[slot] = {28'd0, hold, 1'b0, count, run};
 
       if (in_reset) begin
         count         = 1;
+        run           = 1;
+        hold          = 0;
         fill_stalls   = '0;
         result_stalls = '0;
       end else begin
@@ -363,13 +380,18 @@ package gemm_model_pkg;
           result_stalls = result_stalls + 32'(result_flags[1]);
         end
         count = count_next;
+        if (write) begin
+          run  = data[0];
+          hold = data[3];
+        end
       end
+      hold_after[slot] = hold;
 
       // Oldest stage first, since Verilator assigns a pattern of the array itself element by element
       fill_flags[1]     = fill_flags[0];
       // The fill flag is formed from the port register's copy of fill_valid,
       // which is cleared at the same edges as the file
-      fill_flags[0]     = fill_stall && !in_reset;
+      fill_flags[0]     = (fill_stall || (fill_offer && port_held(edge_count))) && !in_reset;
       result_flags[1]   = result_flags[0];
       result_flags[0]   = result_stall;
       reset_released[2] = reset_released[1];
@@ -388,6 +410,27 @@ package gemm_model_pkg;
       return at_edge > 0 && seen_edge[slot] == at_edge;
     endfunction
 
+    // CTRL as a read at a recent edge returns it
+    function bit lookup_control(longint at_edge, output bit refused, output logic [31:0] value);
+      int slot;
+      slot    = int'(at_edge % STALL_HISTORY);
+      refused = seen_refused[slot];
+      value   = seen_control[slot];
+      return at_edge > 0 && seen_edge[slot] == at_edge;
+    endfunction
+
+    // FILL_HOLD after a recent edge
+    function bit hold_at(longint at_edge);
+      if (at_edge < 1 || at_edge > edge_count || at_edge <= edge_count - STALL_HISTORY)
+        return 0;
+      return hold_after[int'(at_edge % STALL_HISTORY)];
+    endfunction
+
+    // The fill port is closed at edge n exactly when FILL_HOLD was 1 after edge n-HOLD_DELAY
+    function bit port_held(longint at_edge);
+      return hold_at(at_edge - HOLD_DELAY);
+    endfunction
+
   endclass
 
   // --------------------------------------------------------------------------
diff --git a/tb/gemm_cluster_tb.sv b/tb/gemm_cluster_tb.sv
--- a/tb/gemm_cluster_tb.sv
+++ b/tb/gemm_cluster_tb.sv
@@ -261,6 +261,14 @@ module gemm_cluster_tb;
     return 1'b0;
   endfunction
 
+  // From the fall of rst_n until the fill port has reopened after its release
+  function automatic bit core_reset_near(longint edge_count);
+    foreach (core_resets[i])
+      if (in_window(edge_count, core_resets[i], 0, 8))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   // An access that spans a core reset may be done before it, answered in it, or done after it
   function automatic int core_reset_overlap(real start_ns, real end_ns);
     foreach (core_resets[i])
@@ -298,10 +306,29 @@ module gemm_cluster_tb;
 
   // Stalls that the ports show at the next edge, and their totals
   bit           fill_stall_next   = 1'b0;
+  bit           fill_offer_next   = 1'b0;
   bit           result_stall_next = 1'b0;
   longint       fill_stall_cycles   = 0;
   longint       result_stall_cycles = 0;
 
+  // Offer (1) or none (0) at given edges, ahead of the random gaps
+  bit           fill_plan [longint];
+
+  // What the fill port did around each change of FILL_HOLD
+  bit           fill_port_exact       = 1'b0;
+  bit           fill_port_empty       = 1'b0;
+  longint       hold_set_edge         = -1;
+  longint       hold_cleared_edge     = -1;
+  int           holds_set             = 0;
+  int           holds_set_running     = 0;
+  int           holds_set_stopped     = 0;
+  int           holds_mid_reduction   = 0;
+  int           holds_between         = 0;
+  int           hold_edge_transfers   = 0;
+  int           hold_edge_open        = 0;
+  int           release_edges_checked = 0;
+  longint       held_refusals         = 0;
+
   function automatic fill_word_t random_fill_word(bit last);
     logic [575:0] operands;
     logic [62:0]  unused;
@@ -356,8 +383,9 @@ module gemm_cluster_tb;
       void'($urandom(seed + 101));
       port_seeded = 1'b1;
     end
-    stalls.clock(rst_at_edge, fill_stall_next, result_stall_next);
+    stalls.clock(rst_at_edge, fill_stall_next, result_stall_next, fill_offer_next);
     armed = (clk_edges >= core_checks_from);
+    note_hold_change();
 
     if (clk_edges > cycle_limit) begin
       fail($sformatf("watchdog after %0d clk cycles", cycle_limit));
@@ -379,9 +407,11 @@ module gemm_cluster_tb;
       fail($sformatf("port open in core reset: fill_ready %b, res_valid %b", fill_ready, res_valid));
 
     result_side(armed);
+    check_fill_ready(armed);
     fill_side();
 
     fill_stall_next   = fill_valid && fill_ready !== 1'b1;
+    fill_offer_next   = (fill_valid === 1'b1);
     result_stall_next = res_valid === 1'b1 && !res_ready;
     if (armed && fill_stall_next)
       fill_stall_cycles++;
@@ -436,12 +466,53 @@ module gemm_cluster_tb;
                        word, word / COLUMNS, word % COLUMNS, r, data[64 * r +: 64], expected[64 * r +: 64]));
   endfunction
 
+  // FILL_HOLD set or cleared at this edge
+  function automatic void note_hold_change();
+    bit set_now;
+    bit set_before;
+    set_now    = stalls.hold_at(clk_edges);
+    set_before = stalls.hold_at(clk_edges - 1);
+    if (set_now && !set_before) begin
+      hold_set_edge = clk_edges;
+      holds_set++;
+      if (stalls.run)
+        holds_set_running++;
+      else
+        holds_set_stopped++;
+      if (model.depth > 0)
+        holds_mid_reduction++;
+      else
+        holds_between++;
+    end
+    if (!set_now && set_before)
+      hold_cleared_edge = clk_edges;
+  endfunction
+
+  // fill_ready at the next edge: 0 wherever FILL_HOLD closes the port, and 1 where the port
+  // register is known to be empty and the port is not held
+  function automatic void check_fill_ready(bit armed);
+    bit held;
+    held = stalls.port_held(clk_edges + 1);
+    if (armed && held && fill_ready !== 1'b0)
+      fail($sformatf("fill_ready is %b at edge %0d, which FILL_HOLD closes", fill_ready, clk_edges + 1));
+    if (!fill_port_exact || !armed || held || !fill_port_empty || core_reset_near(clk_edges + 1))
+      return;
+    if (fill_ready !== 1'b1)
+      fail($sformatf("fill_ready is %b at edge %0d with the port register empty and FILL_HOLD clear",
+                     fill_ready, clk_edges + 1));
+    else if (clk_edges + 1 == hold_cleared_edge + HOLD_DELAY)
+      release_edges_checked++;
+  endfunction
+
   function automatic void fill_side();
     bit offer;
     bit ready;
     ready = (fill_ready === 1'b1);
-    offer = fill_enable && fill_queue.size() > 0 &&
-            (clk_edges < fill_force_until || $urandom_range(99) >= fill_gap_pct);
+    if (fill_plan.exists(clk_edges + 1))
+      offer = fill_enable && fill_queue.size() > 0 && fill_plan[clk_edges + 1];
+    else
+      offer = fill_enable && fill_queue.size() > 0 &&
+              (clk_edges < fill_force_until || $urandom_range(99) >= fill_gap_pct);
 
     // A withdrawn word may be replaced before it is offered again
     if (!offer && fill_offered && fill_queue.size() > 0 && $urandom_range(99) < fill_replace_pct)
@@ -456,6 +527,18 @@ module gemm_cluster_tb;
       fill_data  = random_fill_word(1'($urandom));
     end
 
+    // A ready port register empties or passes its word on at the edge, and a refused one keeps it
+    if (core_reset_near(clk_edges + 1))
+      fill_port_empty = 1'b0;
+    else if (ready)
+      fill_port_empty = !offer;
+    if (clk_edges == hold_set_edge && ready && offer)
+      hold_edge_transfers++;
+    if (clk_edges == hold_set_edge && ready && !offer)
+      hold_edge_open++;
+    if (offer && stalls.port_held(clk_edges + 1))
+      held_refusals++;
+
     if (offer && ready) begin
       model.accept(fill_queue.pop_front());
       fill_transfers++;
@@ -506,6 +589,12 @@ module gemm_cluster_tb;
   int           apb_completed = 0;
   bit           apb_seeded    = 1'b0;
 
+  // The latest launch, for tests that place a reset against it
+  int           apb_launches   = 0;
+  real          apb_launch_ns  = 0.0;
+  longint       apb_launch_clk = 0;
+  bit           apb_end_lost   = 1'b0;
+
   always @(negedge pclk) apb_drive();
   always @(pclk_strobe) apb_sample();
 
@@ -524,6 +613,9 @@ module gemm_cluster_tb;
   function automatic void apb_launch();
     if (apb_state != APB_SETUP)
       return;
+    apb_launches++;
+    apb_launch_ns           = $realtime;
+    apb_launch_clk          = clk_edges;
     apb_outcome.access_edge = clk_edges + 3;
     if (apb_current.write && apb_current.address[11:2] == REG_CTRL[11:2])
       stalls.post_write(apb_outcome.access_edge, apb_current.wdata);
@@ -598,6 +690,8 @@ module gemm_cluster_tb;
       fail($sformatf("APB side in reset, but apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
     if (armed && apb_pready === 1'b1 && !(apb_psel && apb_penable) && !apb_reset_excuses(pclk_edges))
       fail("apb_pready outside an access phase");
+    if (apb_end_lost && apb_pready !== 1'b0)
+      fail($sformatf("apb_pready is %b for an access whose end the APB reset loses", apb_pready));
 
     if ((apb_state == APB_SETUP || apb_state == APB_ACCESS) && !presetn) begin
       apb_abort();
@@ -754,8 +848,10 @@ module gemm_cluster_tb;
   // Stall counters
   // ==========================================================================
 
-  int stall_reads_refused  = 0;
-  int stall_reads_answered = 0;
+  int stall_reads_refused   = 0;
+  int stall_reads_answered  = 0;
+  bit judge_control_reads   = 1'b0;
+  int control_reads_checked = 0;
 
   function automatic bit stall_register(logic [11:0] address);
     return address[11:2] == REG_FILL_STALLS[11:2] || address[11:2] == REG_RESULT_STALLS[11:2];
@@ -766,6 +862,7 @@ module gemm_cluster_tb;
   // that clk edge, which confirms the edge.
   function automatic void judge_timed(apb_request_t request, apb_result_t result);
     bit          control;
+    bit          control_read;
     bit          refused;
     bit          expected_error;
     logic [31:0] fill;
@@ -773,8 +870,9 @@ module gemm_cluster_tb;
     logic [31:0] expected;
     string       name;
 
-    control = request.write && request.address[11:2] == REG_CTRL[11:2];
-    if (!control && !stall_register(request.address))
+    control      = request.write && request.address[11:2] == REG_CTRL[11:2];
+    control_read = judge_control_reads && !request.write && request.address[11:2] == REG_CTRL[11:2];
+    if (!control && !control_read && !stall_register(request.address))
       return;
     name = $sformatf("%s of 0x%03h", request.write ? "write" : "read", request.address);
 
@@ -799,6 +897,18 @@ module gemm_cluster_tb;
     if (request.write)
       return;
 
+    // CTRL as the model holds it before that edge
+    if (control_read) begin
+      if (refused)
+        return;
+      void'(stalls.lookup_control(result.access_edge, refused, expected));
+      control_reads_checked++;
+      if (result.rdata !== expected)
+        fail($sformatf("%s at clk edge %0d reads %h, expected %h", name, result.access_edge, result.rdata,
+                       expected));
+      return;
+    end
+
     if (refused) begin
       stall_reads_refused++;
       return;
@@ -1229,9 +1339,9 @@ module gemm_cluster_tb;
 
     // Reserved bits, CLEAR reads 0, W1C with DEPTH clear
     expect_write(REG_CTRL, 32'hFFFF_FFFF, 1'b0, "CTRL");
-    expect_read(REG_CTRL, 32'h3, "CTRL");
+    expect_read(REG_CTRL, 32'hB, "CTRL");
     expect_write(REG_CTRL, 32'hFFFF_FFF8, 1'b0, "CTRL");
-    expect_read(REG_CTRL, 32'h0, "CTRL");
+    expect_read(REG_CTRL, 32'h8, "CTRL");
     expect_write(REG_CTRL, 32'h3, 1'b0, "CTRL");
     expect_write(REG_ERROR, 32'hFFFF_FFFF, 1'b0, "ERROR");
     expect_read(REG_ERROR, 32'h0, "ERROR");
@@ -1723,6 +1833,422 @@ module gemm_cluster_tb;
     check_stalls();
   endtask
 
+  // ==========================================================================
+  // Run: fill_hold
+  // ==========================================================================
+
+  function automatic void require(longint count, longint minimum, string what);
+    if (count < minimum)
+      fail($sformatf("%0d %s, expected at least %0d", count, what, minimum));
+  endfunction
+
+  // CTRL written, then read back and the stall counters read, each judged at its own edge
+  task automatic write_control(logic [31:0] value, bit read_back);
+    expect_write(REG_CTRL, value, 1'b0, "CTRL");
+    if (read_back)
+      void'(apb_post(1'b0, REG_CTRL, '0));
+    check_stalls();
+  endtask
+
+  // FILL_HOLD toggled at random, with COUNT and CLEAR at random beside it. Every other hold is set
+  // with RUN clear.
+  task automatic stir_hold(int rounds, int max_wait);
+    logic [31:0] control;
+    bit          hold;
+    int          sets;
+    hold = 1'b0;
+    sets = 0;
+    for (int i = 0; i < rounds; i++) begin
+      wait_cycles($urandom_range(max_wait, 1));
+      if ($urandom_range(4) != 0) begin
+        hold = !hold;
+        sets += hold;
+      end
+      control = hold ? CTRL_HOLD : 32'h0;
+      if (hold ? sets % 2 == 0 : $urandom_range(3) != 0)
+        control |= CTRL_RUN;
+      if ($urandom_range(3) != 0)
+        control |= CTRL_COUNT;
+      if ($urandom_range(3) == 0)
+        control |= CTRL_CLEAR;
+      write_control(control, 1'($urandom_range(1)));
+    end
+  endtask
+
+  // The last word of a reduction is accepted at edge E+offset, where E is the edge of the write that
+  // sets FILL_HOLD, and a word is offered at every edge at which the port is held. The reduction must
+  // drain.
+  task automatic drain_under_hold(int offset, int depth, string where);
+    int          launches;
+    int          waiting;
+    longint      hold_edge;
+    longint      last_edge;
+    longint      accepted;
+    longint      limit;
+    logic [31:0] status;
+
+    traffic_on    = 1'b0;
+    fill_gap_pct  = 0;
+    res_ready_pct = 100;
+    wait_results(4000, $sformatf("%s: earlier traffic", where));
+    for (int k = 0; k < depth - 1; k++)
+      fill_queue.push_back(random_fill_word(1'b0));
+    while (fill_queue.size() > 0)
+      @(posedge clk);
+
+    // Last word and the next reduction, held back until the write is launched
+    fill_enable = 1'b0;
+    fill_queue.push_back(random_fill_word(1'b1));
+    waiting = $urandom_range(40, 2);
+    queue_reduction(waiting);
+    launches = apb_launches;
+    void'(apb_post(1'b1, REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_HOLD));
+    wait (apb_launches > launches);
+    hold_edge = apb_launch_clk + 3;
+    last_edge = hold_edge + offset;
+    for (longint e = apb_launch_clk + 1; e < hold_edge + HOLD_DELAY; e++)
+      fill_plan[e] = (e == last_edge);
+    fill_force_until = hold_edge + 64'd1_000_000;
+    accepted         = fill_transfers;
+    fill_enable      = 1'b1;
+
+    wait (clk_edges > hold_edge + HOLD_DELAY);
+    if (fill_transfers != accepted + 1 || fill_queue.size() != waiting)
+      fail($sformatf("%s: the last word was not accepted at edge %0d", where, last_edge));
+
+    // Results and IDLE with fill_valid still 1
+    limit = clk_edges + 3000;
+    while (model.expected.size() > 0 && clk_edges < limit)
+      @(posedge clk);
+    if (model.expected.size() > 0)
+      fail($sformatf("%s: %0d result words missing with FILL_HOLD set", where, model.expected.size()));
+    status = '0;
+    for (int i = 0; i < 6 && status !== 32'h1; i++)
+      read_value(REG_STATUS, "STATUS", status);
+    if (status !== 32'h1)
+      fail($sformatf("%s: STATUS reads %h with FILL_HOLD set after the drain", where, status));
+    if (fill_valid !== 1'b1 || fill_transfers != accepted + 1 || !stalls.hold)
+      fail($sformatf("%s: fill_valid %b, %0d words accepted and FILL_HOLD %b at the end of the drain", where,
+                     fill_valid, fill_transfers - accepted, stalls.hold));
+    check_stalls();
+
+    // Release
+    fill_plan.delete();
+    fill_force_until = 0;
+    write_control(CTRL_RUN | CTRL_COUNT, 1'b1);
+    wait_results(4000, $sformatf("%s: after the release", where));
+  endtask
+
+  task automatic test_fill_hold();
+    longint count;
+
+    cycle_limit         = 120000;
+    judge_control_reads = 1'b1;
+    fill_port_exact     = 1'b1;
+
+    // Reset value and read-back
+    expect_read(REG_ID, 32'h4E47_0204, "ID");
+    expect_read(REG_CTRL, 32'h3, "CTRL");
+    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_HOLD, 1'b0, "CTRL");
+    expect_read(REG_CTRL, 32'hB, "CTRL");
+    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR | CTRL_HOLD, 1'b0, "CTRL");
+    expect_read(REG_CTRL, 32'hB, "CTRL");
+    expect_write(REG_CTRL, CTRL_HOLD, 1'b0, "CTRL");
+    expect_read(REG_CTRL, 32'h8, "CTRL");
+    expect_write(REG_CTRL, 32'hFFFF_FFF7, 1'b0, "CTRL");
+    expect_read(REG_CTRL, 32'h3, "CTRL");
+
+    // Held and released in traffic
+    fill_gap_pct     = 25;
+    fill_replace_pct = 30;
+    res_ready_pct    = 70;
+    traffic_depth    = 80;
+    fill_enable      = 1'b1;
+    traffic_on       = 1'b1;
+    write_control(CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b1);
+    stir_hold(40, 160);
+    write_control(CTRL_RUN | CTRL_COUNT, 1'b1);
+
+    // Drain with fill_valid held at 1, the last word from one edge before the write to the last edge
+    // before the port closes
+    for (int i = 0; i < 2 * (HOLD_DELAY + 1); i++)
+      drain_under_hold(i % (HOLD_DELAY + 1) - 1, $urandom_range(60, 1), $sformatf("drain %0d", i));
+
+    // Core reset with the hold set
+    fill_gap_pct = 10;
+    traffic_on   = 1'b1;
+    write_control(CTRL_RUN | CTRL_COUNT | CTRL_HOLD, 1'b1);
+    wait_cycles($urandom_range(100, 20));
+    pulse_core_reset($urandom_range(40, RESET_MIN_CORE), 1'b1);
+    after_core_reset("core reset with FILL_HOLD set");
+    count = fill_transfers;
+    wait_cycles(200);
+    if (fill_transfers == count)
+      fail("no fill word accepted after the core reset");
+
+    // APB reset with the hold set, which CTRL keeps
+    write_control(CTRL_RUN | CTRL_COUNT | CTRL_HOLD, 1'b1);
+    count = fill_transfers;
+    align_to_pclk();
+    pulse_apb_reset($urandom_range(8, RESET_MIN_APB), 1'b1);
+    wait_access(release_access);
+    if (apb_results[release_access].error || apb_results[release_access].aborted)
+      fail("first access after the APB reset failed");
+    expect_read(REG_CTRL, 32'hB, "CTRL after an APB reset");
+    if (fill_transfers != count)
+      fail($sformatf("%0d fill words accepted with FILL_HOLD set across an APB reset", fill_transfers - count));
+    write_control(CTRL_RUN | CTRL_COUNT, 1'b1);
+
+    // Both resets with the hold set
+    write_control(CTRL_RUN | CTRL_COUNT | CTRL_HOLD, 1'b1);
+    both_resets(1'b1);
+    wait_core_out();
+    wait_apb_out();
+    wait_access(release_access);
+    check_registers("both resets with FILL_HOLD set", 1'b0);
+
+    traffic_on = 1'b0;
+    wait_results(8000, "fill_hold");
+    check_stalls();
+
+    $display("fill_hold: %0d holds set (%0d with RUN 1, %0d with RUN 0, %0d inside a reduction, %0d between)",
+             holds_set, holds_set_running, holds_set_stopped, holds_mid_reduction, holds_between);
+    $display("fill_hold: %0d words refused while held, %0d transfers and %0d idle ready edges just after a set",
+             held_refusals, hold_edge_transfers, hold_edge_open);
+    $display("fill_hold: %0d releases seen open at the first edge allowed", release_edges_checked);
+    $display("fill_hold: %0d CTRL reads and %0d stall counter reads compared", control_reads_checked,
+             stall_reads_answered);
+    require(holds_set_running, 4, "holds set with RUN 1");
+    require(holds_set_stopped, 4, "holds set with RUN 0");
+    require(holds_mid_reduction, 4, "holds set inside a reduction");
+    require(holds_between, 4, "holds set between reductions");
+    require(hold_edge_transfers, 2, "transfers at the edge after a hold was set");
+    require(hold_edge_open, 2, "idle ready edges after a hold was set");
+    require(release_edges_checked, 4, "releases seen open at the first edge allowed");
+    require(held_refusals, 500, "words refused while held");
+    require(control_reads_checked, 20, "CTRL reads compared");
+    require(stall_reads_answered, 40, "stall counter reads compared");
+  endtask
+
+  // ==========================================================================
+  // Run: apb_reset_drop
+  // ==========================================================================
+
+  // presetn falls lead_ns before the pclk edge that launches a write to SCRATCH, or after it where
+  // lead_ns is negative. A launch more than one clk cycle after the fall is dropped, and one whose
+  // request is synchronized before the fall is carried out. The end is lost either way.
+  task automatic apb_reset_at_launch(real lead_ns, bit hold, int length, string where);
+    int          id;
+    int          launches;
+    real         launch_ns;
+    bit          dropped;
+    logic [31:0] previous;
+    logic [31:0] pattern;
+    logic [31:0] expected;
+
+    previous = $urandom;
+    expect_write(REG_SCRATCH, previous, 1'b0, "SCRATCH");
+    pattern  = ~previous;
+    dropped  = (lead_ns > 0.0);
+    expected = dropped ? previous : pattern;
+
+    launches = apb_launches;
+    id = apb_post(1'b1, REG_SCRATCH, pattern, hold);
+    if (dropped) begin
+      wait (apb_started > id);
+      #(even_ps(pclk_period / 2.0 - lead_ns));
+    end else begin
+      wait (apb_launches > launches);
+      #(even_ps(-lead_ns));
+    end
+    scratch_values = '{expected};
+    apb_end_lost   = 1'b1;
+    fork
+      pulse_apb_reset(length, 1'b1);
+      begin
+        wait (apb_launches > launches);
+        launch_ns = apb_launch_ns;
+      end
+    join
+    apb_end_lost = 1'b0;
+
+    // The launch as placed
+    if (dropped && launch_ns - apb_resets[$].fall_ns <= clk_period)
+      fail($sformatf("%s: launched %0.3f ns after presetn fell", where, launch_ns - apb_resets[$].fall_ns));
+    if (!dropped && apb_resets[$].fall_ns - launch_ns < 2.0 * clk_period)
+      fail($sformatf("%s: presetn fell %0.3f ns after the launch", where, apb_resets[$].fall_ns - launch_ns));
+
+    wait_access(id);
+    if (!apb_results[id].aborted)
+      fail($sformatf("%s: the write ended although the APB reset met it", where));
+    wait_access(release_access);
+    if (apb_results[release_access].error || apb_results[release_access].aborted)
+      fail($sformatf("%s: first access after the APB reset failed", where));
+    expect_read(REG_SCRATCH, expected, dropped ? "SCRATCH after a dropped write" : "SCRATCH after a carried write");
+    wait_cycles($urandom_range(200, 20));
+    expect_read(REG_SCRATCH, expected, "SCRATCH later");
+  endtask
+
+  task automatic test_apb_reset_drop();
+    real lead_ns;
+    int  dropped;
+    int  carried;
+
+    fill_gap_pct     = 10;
+    fill_replace_pct = 20;
+    res_ready_pct    = 90;
+    fill_enable      = 1'b1;
+    traffic_on       = 1'b1;
+    dropped          = 0;
+    carried          = 0;
+
+    // The master gives up an access at a strobe that sees presetn low, so a fall ahead of the launch
+    // comes after the strobe, a quarter period before the launch edge. A fall after the launch comes
+    // before the falling pclk edge.
+    for (int i = 0; i < 16; i++) begin
+      wait_cycles($urandom_range(80, 5));
+      if (i % 2 == 0) begin
+        lead_ns = 1.1 * clk_period + random_fraction(0.0, 1.0) * (pclk_period / 4.0 - 0.1 - 1.1 * clk_period);
+        dropped++;
+      end else begin
+        lead_ns = 2.0 * clk_period + 0.05
+                + random_fraction(0.0, 1.0) * (pclk_period / 2.0 - 0.15 - 2.0 * clk_period);
+        lead_ns = -lead_ns;
+        carried++;
+      end
+      apb_reset_at_launch(lead_ns, 1'((i / 2) % 2), $urandom_range(8, RESET_MIN_APB),
+                          $sformatf("APB reset %0d at %0.3f ns from the launch", i, -lead_ns));
+    end
+    $display("apb_reset_drop: %0d writes dropped, %0d carried out, each with its end lost", dropped, carried);
+
+    traffic_on = 1'b0;
+    wait_results(8000, "apb_reset_drop");
+  endtask
+
+  // ==========================================================================
+  // Run: apb_reset_short
+  // ==========================================================================
+
+  // A presetn pulse between two pclk edges reaches only the register file's synchronizer. Where it
+  // covers the first clk edge after the launch, the register file drops the request, and the bridge
+  // ends the access with the response of the access before it. Where it starts after that edge, the
+  // access is carried out first.
+  task automatic short_apb_pulse(int kind, bit caught, int stretch, string where);
+    int           id;
+    int           launches;
+    int           tries;
+    logic [31:0]  value;
+    logic [31:0]  pattern;
+    bit           previous_error;
+    logic [31:0]  previous_data;
+    apb_request_t request;
+    real          gap_ns;
+    real          launch_ns;
+    real          first_ns;
+    real          fall_ns;
+    real          rise_ns;
+    apb_result_t  result;
+
+    // Access before, whose response stays in the crossing
+    value = $urandom;
+    expect_write(REG_SCRATCH, value, 1'b0, "SCRATCH");
+    pattern = ~value;
+    case (kind)
+      0: begin
+        read_value(REG_SCRATCH, "SCRATCH", previous_data);
+        previous_error = 1'b0;
+        request = '{write: 1'b1, address: REG_SCRATCH, wdata: pattern, hold: 1'b0, where: ""};
+      end
+      1: begin
+        apb_read(12'h800, previous_data, previous_error);
+        request = '{write: 1'b1, address: REG_SCRATCH, wdata: pattern, hold: 1'b0, where: ""};
+      end
+      default: begin
+        apb_read(REG_ID, previous_data, previous_error);
+        request = '{write: 1'b0, address: REG_SCRATCH, wdata: '0, hold: 1'b0, where: ""};
+      end
+    endcase
+
+    // A launch edge with room before the next clk edge
+    tries = 0;
+    do begin
+      @(posedge pclk);
+      launch_ns = $realtime + pclk_period;
+      gap_ns    = clk_edge_time(longint'($floor(launch_ns / clk_period + 0.5)) + 1) - launch_ns;
+      tries++;
+    end while (gap_ns < 0.06 && tries < 64);
+    if (gap_ns < 0.06)
+      fail($sformatf("%s: no launch edge with room before a clk edge", where));
+
+    launches = apb_launches;
+    id = apb_post(request.write, request.address, request.wdata);
+    wait (apb_launches > launches);
+    if ($realtime - launch_ns > 0.001 || launch_ns - $realtime > 0.001)
+      fail($sformatf("%s: launched at %0.3f ns, expected %0.3f ns", where, $realtime, launch_ns));
+
+    // Pulse placed against the first clk edge after the launch
+    first_ns = clk_edge_time(apb_launch_clk + 1);
+    if (caught) begin
+      fall_ns = $realtime + even_ps(gap_ns / 2.0);
+      rise_ns = even_ps(first_ns + (real'(stretch) + 0.3) * clk_period);
+    end else begin
+      fall_ns = even_ps(first_ns + 0.3 * clk_period);
+      rise_ns = even_ps(first_ns + (real'(stretch) + 1.3) * clk_period);
+    end
+    if (rise_ns > apb_launch_ns + pclk_period / 2.0 - 0.1)
+      fail($sformatf("%s: pulse of %0d clk cycles does not fit before the falling pclk edge", where, stretch));
+    #(fall_ns - $realtime);
+    presetn = 1'b0;
+    #(rise_ns - $realtime);
+    presetn = 1'b1;
+
+    apb_wait(id, result);
+    if (result.aborted)
+      fail($sformatf("%s: the master saw presetn low", where));
+    if (caught) begin
+      if (result.error !== previous_error || result.rdata !== previous_data)
+        fail($sformatf("%s: ended with apb_pslverr %b and data %h, expected the previous response %b and %h",
+                       where, result.error, result.rdata, previous_error, previous_data));
+      expect_read(REG_SCRATCH, value, "SCRATCH after a dropped access");
+    end else begin
+      if (result.error)
+        fail($sformatf("%s: ended with apb_pslverr", where));
+      if (!request.write && result.rdata !== value)
+        fail($sformatf("%s: read %h, expected %h", where, result.rdata, value));
+      if (request.write)
+        scratch_values = '{pattern};
+      expect_read(REG_SCRATCH, request.write ? pattern : value, "SCRATCH after a carried access");
+    end
+  endtask
+
+  task automatic test_apb_reset_short();
+    bit caught;
+    int dropped;
+    int carried;
+
+    fill_gap_pct     = 10;
+    fill_replace_pct = 20;
+    res_ready_pct    = 90;
+    fill_enable      = 1'b1;
+    traffic_on       = 1'b1;
+    dropped          = 0;
+    carried          = 0;
+
+    for (int i = 0; i < 18; i++) begin
+      wait_cycles($urandom_range(60, 5));
+      caught = ((i / 3) % 3 != 2);
+      short_apb_pulse(i % 3, caught, $urandom_range(4, 0), $sformatf("short presetn pulse %0d", i));
+      if (caught)
+        dropped++;
+      else
+        carried++;
+    end
+    $display("apb_reset_short: %0d requests dropped under a pulse, %0d carried out ahead of one", dropped, carried);
+
+    traffic_on = 1'b0;
+    wait_results(8000, "apb_reset_short");
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1783,16 +2309,19 @@ module gemm_cluster_tb;
       initial_reset(20, 5);
 
     case (test_name)
-      "k256":        test_k256();
-      "workload":    test_workload();
-      "depths":      test_depths();
-      "bubbles":     test_bubbles();
-      "core_reset":  test_core_reset();
-      "apb_reset":   test_apb_reset();
-      "reset_min":   test_reset_min();
-      "control":     test_control();
-      "stall_count": test_stall_count();
-      default:       fail($sformatf("no run named %s", test_name));
+      "k256":            test_k256();
+      "workload":        test_workload();
+      "depths":          test_depths();
+      "bubbles":         test_bubbles();
+      "core_reset":      test_core_reset();
+      "apb_reset":       test_apb_reset();
+      "reset_min":       test_reset_min();
+      "control":         test_control();
+      "stall_count":     test_stall_count();
+      "fill_hold":       test_fill_hold();
+      "apb_reset_drop":  test_apb_reset_drop();
+      "apb_reset_short": test_apb_reset_short();
+      default:           fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
   end
