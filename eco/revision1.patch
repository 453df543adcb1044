diff -ruN a/model/gemm_model_pkg.sv b/model/gemm_model_pkg.sv
--- a/model/gemm_model_pkg.sv
+++ b/model/gemm_model_pkg.sv
@@ -19,17 +19,20 @@
   localparam int BLOCK_WORDS = TILES * COLUMNS;
   localparam int LAST_BIT    = 64 * 9;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E47_0000 | COLUMNS;
+  localparam int          REVISION = 1;
+  localparam logic [31:0] ID_VALUE = 32'h4E47_0000 | (REVISION << 8) | COLUMNS;
 
   // Register offsets
-  localparam logic [11:0] REG_ID           = 12'h000;
-  localparam logic [11:0] REG_CTRL         = 12'h004;
-  localparam logic [11:0] REG_STATUS       = 12'h008;
-  localparam logic [11:0] REG_ERROR        = 12'h00C;
-  localparam logic [11:0] REG_KSTEPS       = 12'h010;
-  localparam logic [11:0] REG_ISSUE_CYCLES = 12'h014;
-  localparam logic [11:0] REG_REDUCTIONS   = 12'h018;
-  localparam logic [11:0] REG_SCRATCH      = 12'h01C;
+  localparam logic [11:0] REG_ID            = 12'h000;
+  localparam logic [11:0] REG_CTRL          = 12'h004;
+  localparam logic [11:0] REG_STATUS        = 12'h008;
+  localparam logic [11:0] REG_ERROR         = 12'h00C;
+  localparam logic [11:0] REG_KSTEPS        = 12'h010;
+  localparam logic [11:0] REG_ISSUE_CYCLES  = 12'h014;
+  localparam logic [11:0] REG_REDUCTIONS    = 12'h018;
+  localparam logic [11:0] REG_SCRATCH       = 12'h01C;
+  localparam logic [11:0] REG_FILL_STALLS   = 12'h020;
+  localparam logic [11:0] REG_RESULT_STALLS = 12'h024;
 
   localparam logic [31:0] CTRL_RUN   = 32'h1;
   localparam logic [31:0] CTRL_COUNT = 32'h2;
@@ -273,6 +276,119 @@
     endfunction
 
   endclass
+
+  // --------------------------------------------------------------------------
+  // Stall counters, one call per rising clk edge
+  // --------------------------------------------------------------------------
+
+  localparam int STALL_HISTORY = 1024;
+
+  class gemm_stall_model;
+
+    // Stall flags on their two registers to the register file, and rst_n at
+    // the last three edges, newest first
+    bit          fill_flags [2];
+    bit          result_flags [2];
+    bit          reset_released [3];
+
+    bit          count;
+    logic [31:0] fill_stalls;
+    logic [31:0] result_stalls;
+    longint      edge_count;
+
+    // CTRL writes by the edge at which they reach the register file
+    logic [31:0] writes [longint];
+
+    // What an access at each recent edge finds
+    longint      seen_edge     [STALL_HISTORY];
+    bit          seen_refused  [STALL_HISTORY];
+    logic [31:0] seen_fill     [STALL_HISTORY];
+    logic [31:0] seen_result   [STALL_HISTORY];
+
+    function new();
+      fill_flags     = '{0, 0};
+      result_flags   = '{0, 0};
+      reset_released = '{0, 0, 0};
+      count          = 1;
+      fill_stalls    = '0;
+      result_stalls  = '0;
+      edge_count     = 0;
+      foreach (seen_edge[i])
+        seen_edge[i] = -1;
+    endfunction
+
+    function void post_write(longint at_edge, logic [31:0] data);
+      writes[at_edge] = data;
+    endfunction
+
+    // Next edge: rst_n as it samples it, and the stall that each port shows there
+    function void clock(bit released, bit fill_stall, bit result_stall);
+      bit          in_reset;
+      bit          refused;
+      bit          write;
+      logic [31:0] data;
+      bit          count_next;
+      bit          counting;
+      int          slot;
+
+      edge_count++;
+
+      // The file is cleared from the third edge after one that samples rst_n low,
+      // and refuses accesses from the second
+      in_reset = !reset_released[2];
+      refused  = !reset_released[1] || !reset_released[2];
+      write    = writes.exists(edge_count) && !refused;
+      data     = write ? writes[edge_count] : '0;
+      if (writes.exists(edge_count))
+        writes.delete(edge_count);
+
+      slot               = int'(edge_count % STALL_HISTORY);
+      seen_edge[slot]    = edge_count;
+      seen_refused[slot] = refused;
+      seen_fill[slot]    = fill_stalls;
+      seen_result[slot]  = result_stalls;
+
+      if (in_reset) begin
+        count         = 1;
+        fill_stalls   = '0;
+        result_stalls = '0;
+      end else begin
+        count_next = write ? data[1] : count;
+        counting   = count && count_next;
+        if (write && data[2]) begin
+          fill_stalls   = '0;
+          result_stalls = '0;
+        end else if (counting) begin
+          fill_stalls   = fill_stalls + 32'(fill_flags[1]);
+          result_stalls = result_stalls + 32'(result_flags[1]);
+        end
+        count = count_next;
+      end
+
+      // Oldest stage first, since Verilator assigns a pattern of the array itself element by element
+      fill_flags[1]     = fill_flags[0];
+      // The fill flag is formed from the port register's copy of fill_valid,
+      // which is cleared at the same edges as the file
+      fill_flags[0]     = fill_stall && !in_reset;
+      result_flags[1]   = result_flags[0];
+      result_flags[0]   = result_stall;
+      reset_released[2] = reset_released[1];
+      reset_released[1] = reset_released[0];
+      reset_released[0] = released;
+    endfunction
+
+    // An access at a recent edge: refused, or the counters before that edge
+    function bit lookup(longint at_edge, output bit refused, output logic [31:0] fill,
+                        output logic [31:0] result);
+      int slot;
+      slot    = int'(at_edge % STALL_HISTORY);
+      refused = seen_refused[slot];
+      fill    = seen_fill[slot];
+      result  = seen_result[slot];
+      return at_edge > 0 && seen_edge[slot] == at_edge;
+    endfunction
+
+  endclass
 
   // --------------------------------------------------------------------------
   // Karatsuba lanes against plain products
diff -ruN a/rtl/cluster_buffer_control.sv b/rtl/cluster_buffer_control.sv
--- a/rtl/cluster_buffer_control.sv
+++ b/rtl/cluster_buffer_control.sv
@@ -10,6 +10,8 @@
   input  logic             fill_valid,
   input  logic             fill_last,
   output logic             fill_ready_q,
+  output logic             fill_ready_copy,
+  output logic             fill_offer_q,
   output logic             capture,
   output logic             advance,
 
@@ -172,6 +174,22 @@
 
 
   // ==========================================================================
+  // Copy of fill_ready_q for the stall flag
+  // ==========================================================================
+
+  // fill_ready_q formed again from the registers that take the same step,
+  // and the port register's copy of fill_valid, so that the stall flag adds
+  // no load to the port's ready path, which is the cluster's slowest.
+  logic ready_reset_q;
+
+  always_ff @(posedge clk) begin
+    ready_reset_q <= rst_n;
+  end
+
+  assign fill_ready_copy = ready_reset_q & (~port_valid_q | ~stage_valid_q | write_q);
+  assign fill_offer_q    = offer_q;
+
+  // ==========================================================================
   // Outputs
   // ==========================================================================
 
diff -ruN a/rtl/cluster_event_counter.sv b/rtl/cluster_event_counter.sv
--- a/rtl/cluster_event_counter.sv
+++ b/rtl/cluster_event_counter.sv
@@ -0,0 +1,44 @@
+// ============================================================================
+// cluster_event_counter.sv  Wrapping 32-bit event counter with clear
+// ============================================================================
+
+module cluster_event_counter (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        clear,
+  input  logic        count,
+  output logic [31:0] q
+);
+
+  localparam int SEGMENTS = 4;
+  localparam int WIDTH    = 8;
+
+  // The counter steps in segments of 8 bits. A segment steps when every
+  // segment below it holds all ones, which each segment registers with its
+  // own step, so that no edge waits on a carry through 32 bits. full_q[s]
+  // is set exactly while segment s holds all ones.
+  logic [SEGMENTS-1:0][WIDTH-1:0] segment_q;
+  logic [SEGMENTS-1:0]            full_q;
+  logic [SEGMENTS:0]              carry;
+
+  assign carry[0] = count;
+
+  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
+    assign carry[s+1] = carry[s] & full_q[s];
+
+    cluster_gated_bank_reset #(
+      .WIDTH (WIDTH + 1)
+    ) u_segment (
+      .clk     (clk),
+      .rst_n   (rst_n),
+      .scan_en (scan_en),
+      .enable  (clear | carry[s]),
+      .d       (clear ? '0 : {segment_q[s] == WIDTH'(2 ** WIDTH - 2), segment_q[s] + WIDTH'(1)}),
+      .q       ({full_q[s], segment_q[s]})
+    );
+  end
+
+  assign q = segment_q;
+
+endmodule
diff -ruN a/rtl/cluster_registers.sv b/rtl/cluster_registers.sv
--- a/rtl/cluster_registers.sv
+++ b/rtl/cluster_registers.sv
@@ -25,20 +25,25 @@
   input  logic        kstep_last,
   input  logic        depth_error,
   input  logic        idle,
+  input  logic        fill_stall,
+  input  logic        result_stall,
   output logic        run
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4E47_0000 | 32'(COLUMNS);
+  localparam int          REVISION = 1;
+  localparam logic [31:0] ID_VALUE = 32'h4E47_0000 | 32'(REVISION << 8) | 32'(COLUMNS);
 
   // Word offsets
-  localparam logic [9:0] ID           = 10'h000;
-  localparam logic [9:0] CTRL         = 10'h001;
-  localparam logic [9:0] STATUS       = 10'h002;
-  localparam logic [9:0] ERROR        = 10'h003;
-  localparam logic [9:0] KSTEPS       = 10'h004;
-  localparam logic [9:0] ISSUE_CYCLES = 10'h005;
-  localparam logic [9:0] REDUCTIONS   = 10'h006;
-  localparam logic [9:0] SCRATCH      = 10'h007;
+  localparam logic [9:0] ID            = 10'h000;
+  localparam logic [9:0] CTRL          = 10'h001;
+  localparam logic [9:0] STATUS        = 10'h002;
+  localparam logic [9:0] ERROR         = 10'h003;
+  localparam logic [9:0] KSTEPS        = 10'h004;
+  localparam logic [9:0] ISSUE_CYCLES  = 10'h005;
+  localparam logic [9:0] REDUCTIONS    = 10'h006;
+  localparam logic [9:0] SCRATCH       = 10'h007;
+  localparam logic [9:0] FILL_STALLS   = 10'h008;
+  localparam logic [9:0] RESULT_STALLS = 10'h009;
 
   // ==========================================================================
   // Request crossing
@@ -101,25 +106,30 @@
   logic [31:0] issue_cycles_q;
   logic [31:0] reductions_q;
   logic [31:0] scratch_q;
+  logic [31:0] fill_stalls_q;
+  logic [31:0] result_stalls_q;
 
-  assign mapped       = request_address[9:3] == 7'd0;
+  assign mapped       = request_address <= RESULT_STALLS;
   assign read_only    = (request_address == ID) | (request_address == STATUS)
                       | (request_address == KSTEPS) | (request_address == ISSUE_CYCLES)
-                      | (request_address == REDUCTIONS);
+                      | (request_address == REDUCTIONS) | (request_address == FILL_STALLS)
+                      | (request_address == RESULT_STALLS);
   assign access_error = ~mapped | (request_write & read_only);
   assign write        = access & request_write & ~access_error;
 
   always_comb begin
     case (request_address)
-      ID:           read_value = ID_VALUE;
-      CTRL:         read_value = {30'd0, count_q, run_q};
-      STATUS:       read_value = {31'd0, idle_q};
-      ERROR:        read_value = {31'd0, depth_q};
-      KSTEPS:       read_value = ksteps_q;
-      ISSUE_CYCLES: read_value = issue_cycles_q;
-      REDUCTIONS:   read_value = reductions_q;
-      SCRATCH:      read_value = scratch_q;
-      default:      read_value = 32'd0;
+      ID:            read_value = ID_VALUE;
+      CTRL:          read_value = {30'd0, count_q, run_q};
+      STATUS:        read_value = {31'd0, idle_q};
+      ERROR:         read_value = {31'd0, depth_q};
+      KSTEPS:        read_value = ksteps_q;
+      ISSUE_CYCLES:  read_value = issue_cycles_q;
+      REDUCTIONS:    read_value = reductions_q;
+      SCRATCH:       read_value = scratch_q;
+      FILL_STALLS:   read_value = fill_stalls_q;
+      RESULT_STALLS: read_value = result_stalls_q;
+      default:       read_value = 32'd0;
     endcase
   end
 
@@ -154,7 +164,7 @@
   assign clear       = write_ctrl & request_data[2];
   assign count_d     = write_ctrl ? request_data[1] : count_q;
 
-  // A write that clears COUNT stops both counters at its own edge.
+  // A write that clears COUNT stops every counter at its own edge.
   assign counting = count_q & count_d;
 
   always_ff @(posedge clk) begin
@@ -258,4 +268,24 @@
     .q       (reductions_q)
   );
 
+  // The stall flags arrive two edges after the ports sample them, and are
+  // counted at the edge at which they arrive.
+  cluster_event_counter u_fill_stalls (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
+    .clear   (clear),
+    .count   (counting & fill_stall),
+    .q       (fill_stalls_q)
+  );
+
+  cluster_event_counter u_result_stalls (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
+    .clear   (clear),
+    .count   (counting & result_stall),
+    .q       (result_stalls_q)
+  );
+
 endmodule
diff -ruN a/rtl/cluster_result_fifo.sv b/rtl/cluster_result_fifo.sv
--- a/rtl/cluster_result_fifo.sv
+++ b/rtl/cluster_result_fifo.sv
@@ -13,6 +13,7 @@
   input  logic [255:0] push_data,
 
   output logic         out_valid_q,
+  output logic         out_valid_copy_q,
   output logic [255:0] out_data,
   input  logic         offered,
   input  logic         ready,
@@ -134,6 +135,14 @@
     pop_q       <= ready & taken_pop;
   end
 
+  // out_valid_q formed again for the stall flag, from the FIFO's registers
+  // and res_ready, so that the flag adds no load to the port's valid path.
+  // It leaves out the port's reset, and differs from out_valid_q only on
+  // the edges at which the FIFO enters reset.
+  always_ff @(posedge clk) begin
+    out_valid_copy_q <= rst_n & (second_q | available | (out_valid_copy_q & ~ready));
+  end
+
   // ==========================================================================
   // Pointers
   // ==========================================================================
diff -ruN a/rtl/gemm_cluster.sv b/rtl/gemm_cluster.sv
--- a/rtl/gemm_cluster.sv
+++ b/rtl/gemm_cluster.sv
@@ -125,6 +125,8 @@
   // ==========================================================================
 
   logic             fill_ready_q;
+  logic             fill_ready_copy;
+  logic             fill_offer_q;
   logic             capture;
   logic             advance;
   logic             write_enable_d;
@@ -145,6 +147,8 @@
     .fill_valid      (fill_valid),
     .fill_last       (fill_data[576]),
     .fill_ready_q    (fill_ready_q),
+    .fill_ready_copy (fill_ready_copy),
+    .fill_offer_q    (fill_offer_q),
     .capture         (capture),
     .advance         (advance),
     .write_enable_d  (write_enable_d),
@@ -417,6 +421,7 @@
   );
 
   logic out_valid_q;
+  logic out_valid_copy_q;
 
   cluster_result_fifo #(
     .SLOTS (OUTPUT_SLOTS)
@@ -427,6 +432,7 @@
     .push        (west_valid | east_valid),
     .push_data   (west_data | east_data),
     .out_valid_q (out_valid_q),
+    .out_valid_copy_q (out_valid_copy_q),
     .out_data    (res_data),
     .offered     (res_valid),
     .ready       (res_ready),
@@ -436,6 +442,29 @@
   assign res_valid = out_valid_q & result_port_rst_n;
 
   // ==========================================================================
+  // Stall flags
+  // ==========================================================================
+
+  // The fill flag is formed one edge after the port samples fill_valid,
+  // from the port register's copy of it and the ready of that cycle, and
+  // the result flag is registered beside its port and again on the way to
+  // the register file. Both reach the counters two edges after the port
+  // samples them. The flags read copies of the ports' ready and valid
+  // registers, so they add no load to the port paths, and leave out the
+  // ports' reset synchronizers.
+  logic fill_ready_seen_q;
+  logic fill_stall_q;
+  logic result_stall_q;
+  logic result_stall_relay_q;
+
+  always_ff @(posedge clk) begin
+    fill_ready_seen_q    <= fill_ready_copy;
+    fill_stall_q         <= fill_offer_q & ~fill_ready_seen_q;
+    result_stall_q       <= out_valid_copy_q & ~res_ready;
+    result_stall_relay_q <= result_stall_q;
+  end
+
+  // ==========================================================================
   // APB bridge and register file
   // ==========================================================================
 
@@ -501,6 +530,8 @@
     .kstep_last       (command_last),
     .depth_error      (depth_error),
     .idle             (buffer_idle_q & stores_idle_q & output_idle_q),
+    .fill_stall       (fill_stall_q),
+    .result_stall     (result_stall_relay_q),
     .run              (run)
   );
 
diff -ruN a/tb/gemm_cluster_tb.sv b/tb/gemm_cluster_tb.sv
--- a/tb/gemm_cluster_tb.sv
+++ b/tb/gemm_cluster_tb.sv
@@ -86,6 +86,10 @@
   longint pclk_edges = 0;
   event   pclk_strobe;
 
+  // rst_n and the pclk edge count at each rising clk edge, for the stall counters
+  bit     rst_at_edge = 1'b0;
+  longint pclk_at_edge [STALL_HISTORY];
+
   // Rising clk edge n, counted from 1
   function automatic real clk_edge_time(longint n);
     return (real'(n) - 0.5) * clk_period;
@@ -107,6 +111,8 @@
       #(clk_period / 2.0);
       clk = 1'b1;
       clk_edges++;
+      rst_at_edge = rst_n;
+      pclk_at_edge[clk_edges % STALL_HISTORY] = pclk_edges;
       #(clk_period / 2.0);
       clk = 1'b0;
     end
@@ -118,6 +124,7 @@
     forever begin
       pclk = 1'b1;
       pclk_edges++;
+      apb_launch();
       #(pclk_period / 2.0);
       pclk = 1'b0;
       #(pclk_period / 4.0);
@@ -267,6 +274,7 @@
   // ==========================================================================
 
   gemm_cluster_model model;
+  gemm_stall_model   stalls;
 
   fill_word_t   fill_queue [$];
   bit           fill_enable      = 1'b0;
@@ -288,6 +296,12 @@
   logic [255:0] res_held         = '0;
   bit           port_seeded      = 1'b0;
 
+  // Stalls that the ports show at the next edge, and their totals
+  bit           fill_stall_next   = 1'b0;
+  bit           result_stall_next = 1'b0;
+  longint       fill_stall_cycles   = 0;
+  longint       result_stall_cycles = 0;
+
   function automatic fill_word_t random_fill_word(bit last);
     logic [575:0] operands;
     logic [62:0]  unused;
@@ -342,6 +356,7 @@
       void'($urandom(seed + 101));
       port_seeded = 1'b1;
     end
+    stalls.clock(rst_at_edge, fill_stall_next, result_stall_next);
     armed = (clk_edges >= core_checks_from);
 
     if (clk_edges > cycle_limit) begin
@@ -365,6 +380,13 @@
 
     result_side(armed);
     fill_side();
+
+    fill_stall_next   = fill_valid && fill_ready !== 1'b1;
+    result_stall_next = res_valid === 1'b1 && !res_ready;
+    if (armed && fill_stall_next)
+      fill_stall_cycles++;
+    if (armed && result_stall_next)
+      result_stall_cycles++;
   endfunction
 
   function automatic void result_side(bit armed);
@@ -471,6 +493,7 @@
     real         start_ns;
     real         end_ns;
     int          wait_states;
+    longint      access_edge;
   } apb_result_t;
 
   apb_request_t apb_pending [$];
@@ -493,6 +516,17 @@
     apb_state = APB_IDLE;
     if (apb_current.where != "")
       judge_access(apb_current, apb_outcome);
+    judge_timed(apb_current, apb_outcome);
+  endfunction
+
+  // The bridge launches an access at the rising pclk edge that ends its setup phase, and the
+  // register file carries it out at the third clk edge after that one
+  function automatic void apb_launch();
+    if (apb_state != APB_SETUP)
+      return;
+    apb_outcome.access_edge = clk_edges + 3;
+    if (apb_current.write && apb_current.address[11:2] == REG_CTRL[11:2])
+      stalls.post_write(apb_outcome.access_edge, apb_current.wdata);
   endfunction
 
   function automatic void apb_release_pins();
@@ -534,7 +568,7 @@
         if (presetn && apb_pending.size() > 0) begin
           apb_current = apb_pending.pop_front();
           apb_outcome = '{error: 1'b0, rdata: '0, aborted: 1'b0, start_ns: $realtime,
-                          end_ns: 0.0, wait_states: 0};
+                          end_ns: 0.0, wait_states: 0, access_edge: -1};
           apb_psel    = 1'b1;
           apb_penable = 1'b0;
           apb_pwrite  = apb_current.write;
@@ -717,6 +751,95 @@
   endtask
 
   // ==========================================================================
+  // Stall counters
+  // ==========================================================================
+
+  int stall_reads_refused  = 0;
+  int stall_reads_answered = 0;
+
+  function automatic bit stall_register(logic [11:0] address);
+    return address[11:2] == REG_FILL_STALLS[11:2] || address[11:2] == REG_RESULT_STALLS[11:2];
+  endfunction
+
+  // CTRL writes and every access to a stall counter are judged at the clk edge that carried them out.
+  // The answer returns through the acknowledge synchronizer, so it ends at the third pclk edge after
+  // that clk edge, which confirms the edge.
+  function automatic void judge_timed(apb_request_t request, apb_result_t result);
+    bit          control;
+    bit          refused;
+    bit          expected_error;
+    logic [31:0] fill;
+    logic [31:0] stall;
+    logic [31:0] expected;
+    string       name;
+
+    control = request.write && request.address[11:2] == REG_CTRL[11:2];
+    if (!control && !stall_register(request.address))
+      return;
+    name = $sformatf("%s of 0x%03h", request.write ? "write" : "read", request.address);
+
+    if (result.aborted || result.access_edge < 0) begin
+      fail($sformatf("%s never reached the register file at a known clk edge", name));
+      return;
+    end
+    if (!stalls.lookup(result.access_edge, refused, fill, stall)) begin
+      fail($sformatf("%s at clk edge %0d is outside the model's history", name, result.access_edge));
+      return;
+    end
+    if (pclk_edges != pclk_at_edge[result.access_edge % STALL_HISTORY] + 3)
+      fail($sformatf("%s carried out at clk edge %0d ended %0d pclk edges later, expected 3", name,
+                     result.access_edge, pclk_edges - pclk_at_edge[result.access_edge % STALL_HISTORY]));
+
+    expected_error = refused || (request.write && !control);
+    if (result.error !== expected_error) begin
+      fail($sformatf("%s at clk edge %0d: apb_pslverr %b, expected %b", name, result.access_edge,
+                     result.error, expected_error));
+      return;
+    end
+    if (request.write)
+      return;
+
+    if (refused) begin
+      stall_reads_refused++;
+      return;
+    end
+    stall_reads_answered++;
+    expected = (request.address[11:2] == REG_FILL_STALLS[11:2]) ? fill : stall;
+    if (result.rdata !== expected)
+      fail($sformatf("%s at clk edge %0d reads %0d, expected %0d", name, result.access_edge, result.rdata,
+                     expected));
+  endfunction
+
+  // Both counters, judged as they end
+  task automatic check_stalls();
+    int id;
+    void'(apb_post(1'b0, REG_FILL_STALLS, '0));
+    id = apb_post(1'b0, REG_RESULT_STALLS, '0);
+    wait_access(id);
+  endtask
+
+  // COUNT and CLEAR written at random in traffic, each write followed by reads of both counters
+  task automatic stir_counters(int rounds, int max_wait);
+    logic [31:0] control;
+    for (int i = 0; i < rounds; i++) begin
+      wait_cycles($urandom_range(max_wait, 1));
+      case ($urandom_range(3))
+        0:       control = CTRL_RUN | CTRL_COUNT;
+        1:       control = CTRL_RUN;
+        2:       control = CTRL_RUN | CTRL_COUNT | CTRL_CLEAR;
+        default: control = CTRL_RUN | CTRL_CLEAR;
+      endcase
+      expect_write(REG_CTRL, control, 1'b0, "CTRL");
+      check_stalls();
+      if ($urandom_range(1) == 1) begin
+        wait_cycles($urandom_range(max_wait, 1));
+        check_stalls();
+      end
+    end
+    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");
+  endtask
+
+  // ==========================================================================
   // Register checks
   // ==========================================================================
 
@@ -758,6 +881,7 @@
       fail($sformatf("%s: STATUS reads %h", where, value));
     expect_read(REG_ERROR, 32'h0, "ERROR");
     check_counters(where);
+    check_stalls();
     id = apb_post(1'b0, REG_SCRATCH, '0, 1'b0, where);
     wait_access(id);
     pattern = $urandom;
@@ -998,9 +1122,12 @@
     fill_replace_pct = 50;
     res_ready_pct    = 50;
     fill_enable      = 1'b1;
+    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
     for (int i = 0; i < 36; i++)
       queue_reduction(random_depth());
+    stir_counters(24, 200);
     wait_results(16000, "random gaps");
+    check_stalls();
 
     // Result port held off for a long time
     res_ready_pct = 0;
@@ -1011,15 +1138,35 @@
       queue_reduction(100);
     accepted = fill_transfers;
     sent     = res_transfers;
-    wait_cycles(1500);
+    wait_cycles(700);
+    check_stalls();
+    wait_cycles(700);
     if (res_valid !== 1'b1)
       fail("no result word offered after a long stall");
     if (res_transfers != sent)
       fail("a result word moved while res_ready was low");
-    $display("stall: %0d fill words accepted while res_ready was low for 1500 cycles", fill_transfers - accepted);
+    $display("stall: %0d fill words accepted while res_ready was low for about 1500 cycles",
+             fill_transfers - accepted);
+
+    // Counters frozen and cleared while both ports stall
+    expect_write(REG_CTRL, CTRL_RUN, 1'b0, "CTRL");
+    check_stalls();
+    wait_cycles(50);
+    check_stalls();
+    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
+    check_stalls();
+    expect_write(REG_CTRL, CTRL_RUN | CTRL_CLEAR, 1'b0, "CTRL");
+    check_stalls();
+    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");
 
     res_ready_pct = 70;
+    stir_counters(8, 150);
     wait_results(8000, "after the stall");
+    check_stalls();
+    $display("bubbles: %0d fill and %0d result stall cycles at the ports, %0d stall counter reads",
+             fill_stall_cycles, result_stall_cycles, stall_reads_answered);
+    if (fill_stall_cycles < 100 || result_stall_cycles < 1000)
+      fail("too few stalls at the ports to exercise the stall counters");
   endtask
 
   // ==========================================================================
@@ -1027,9 +1174,10 @@
   // ==========================================================================
 
   task automatic test_control();
-    logic [11:0] read_only [5]   = '{REG_ID, REG_STATUS, REG_KSTEPS, REG_ISSUE_CYCLES, REG_REDUCTIONS};
-    logic [31:0] reset_value [5] = '{ID_VALUE, 32'h1, 32'h0, 32'h0, 32'h0};
-    logic [11:0] unmapped [12]   = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h41C,
+    logic [11:0] read_only [7]   = '{REG_ID, REG_STATUS, REG_KSTEPS, REG_ISSUE_CYCLES, REG_REDUCTIONS,
+                                     REG_FILL_STALLS, REG_RESULT_STALLS};
+    logic [31:0] reset_value [7] = '{ID_VALUE, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    logic [11:0] unmapped [12]   = '{12'h028, 12'h02C, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h41C,
                                  12'h800, 12'h804, 12'h81C, 12'hFFC, 12'hFE0};
     logic [31:0] value;
     logic [31:0] pattern;
@@ -1051,6 +1199,8 @@
     expect_read(REG_ISSUE_CYCLES, 32'h0, "ISSUE_CYCLES");
     expect_read(REG_REDUCTIONS, 32'h0, "REDUCTIONS");
     expect_read(REG_SCRATCH, 32'h0, "SCRATCH");
+    expect_read(REG_FILL_STALLS, 32'h0, "FILL_STALLS");
+    expect_read(REG_RESULT_STALLS, 32'h0, "RESULT_STALLS");
 
     // SCRATCH, and byte address bits [1:0]
     for (int i = 0; i < 4; i++) begin
@@ -1099,6 +1249,7 @@
     for (int i = 0; i < 4; i++)
       queue_reduction(50);
     wait_results(3000, "counted stream");
+    check_stalls();
     expect_read(REG_KSTEPS, 32'd200, "KSTEPS");
     read_value(REG_ISSUE_CYCLES, "ISSUE_CYCLES", cycles);
     if (cycles < 200 || cycles > clk_edges - start_edge)
@@ -1111,6 +1262,7 @@
     queue_reduction(30);
     queue_reduction(30);
     wait_results(2000, "uncounted stream");
+    check_stalls();
     expect_read(REG_KSTEPS, 32'd200, "KSTEPS");
     expect_read(REG_ISSUE_CYCLES, cycles, "ISSUE_CYCLES");
     expect_read(REG_REDUCTIONS, model.reductions, "REDUCTIONS");
@@ -1123,8 +1275,10 @@
     wait_results(2000, "stream after CLEAR");
     expect_read(REG_KSTEPS, 32'h0, "KSTEPS");
     expect_read(REG_ISSUE_CYCLES, 32'h0, "ISSUE_CYCLES");
+    expect_read(REG_FILL_STALLS, 32'h0, "FILL_STALLS");
+    expect_read(REG_RESULT_STALLS, 32'h0, "RESULT_STALLS");
 
-    // Counters frozen as a pair in mid-stream
+    // Counters frozen together in mid-stream
     fill_gap_pct  = 0;
     res_ready_pct = 100;
     expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
@@ -1135,11 +1289,13 @@
     expect_write(REG_CTRL, CTRL_RUN, 1'b0, "CTRL");
     read_value(REG_KSTEPS, "KSTEPS", ksteps);
     read_value(REG_ISSUE_CYCLES, "ISSUE_CYCLES", cycles);
+    check_stalls();
     if (ksteps == 0 || ksteps > cycles)
       fail($sformatf("frozen KSTEPS %0d against ISSUE_CYCLES %0d", ksteps, cycles));
     wait_cycles(200);
     expect_read(REG_KSTEPS, ksteps, "KSTEPS while frozen");
     expect_read(REG_ISSUE_CYCLES, cycles, "ISSUE_CYCLES while frozen");
+    check_stalls();
     wait_results(3000, "frozen stream");
     expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");
 
@@ -1158,6 +1314,7 @@
     wait_cycles(300);
     expect_read(REG_KSTEPS, ksteps, "KSTEPS with RUN clear");
     expect_read(REG_REDUCTIONS, reductions, "REDUCTIONS with RUN clear");
+    check_stalls();
     read_value(REG_STATUS, "STATUS", again);
     if (again !== 32'h0)
       fail($sformatf("STATUS reads %h with words held in the buffer", again));
@@ -1213,6 +1370,15 @@
     expect_read(REG_STATUS, 32'h1, "STATUS");
     expect_read(REG_REDUCTIONS, model.reductions, "REDUCTIONS");
     expect_read(REG_SCRATCH, pattern, "SCRATCH");
+
+    // Stall counters with gaps and back-pressure, COUNT and CLEAR written at random
+    fill_gap_pct  = 25;
+    res_ready_pct = 40;
+    for (int i = 0; i < 16; i++)
+      queue_reduction($urandom_range(12, 1));
+    stir_counters(12, 120);
+    wait_results(6000, "stall counters");
+    check_stalls();
   endtask
 
   // ==========================================================================
@@ -1232,6 +1398,7 @@
     int          access_pclk;
     int          id;
     int          phase;
+    int          length;
     longint      sent;
     logic [31:0] pattern;
 
@@ -1295,8 +1462,25 @@
       after_core_reset($sformatf("reset in access phase %0d", i));
     end
 
+    // Stall counters read from before the fall of rst_n to after the release
+    for (int i = 0; i < 8; i++) begin
+      length = $urandom_range(50, 30);
+      fork
+        pulse_core_reset(length, 1'b1);
+        begin
+          wait_cycles((i * (length + 30)) / 8);
+          id = apb_post(1'b0, (i % 2 == 1) ? REG_RESULT_STALLS : REG_FILL_STALLS, '0);
+        end
+      join
+      wait_access(id);
+      after_core_reset($sformatf("stall counter read in reset %0d", i));
+    end
+    if (stall_reads_refused == 0)
+      fail("no stall counter read met the core in reset");
+
     traffic_on = 1'b0;
     wait_results(12000, "core_reset");
+    check_stalls();
   endtask
 
   // ==========================================================================
@@ -1354,6 +1538,7 @@
     fill_enable      = 1'b1;
     traffic_on       = 1'b1;
     measure_access(access_clk, access_pclk);
+    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
 
     for (int i = 0; i < 14; i++) begin
       wait_cycles($urandom_range(80, 5));
@@ -1365,6 +1550,7 @@
     wait_results(12000, "apb_reset");
     expect_read(REG_REDUCTIONS, model.reductions, "REDUCTIONS");
     expect_read(REG_STATUS, 32'h1, "STATUS");
+    check_stalls();
   endtask
 
   // ==========================================================================
@@ -1475,6 +1661,69 @@
   endtask
 
   // ==========================================================================
+  // Run: stall_count
+  // ==========================================================================
+
+  // Both ports stall for long enough that each counter carries into bit 18
+  localparam longint LONG_STALL    = 300000;
+  localparam longint STALL_MINIMUM = 64'h4_0000;
+
+  task automatic test_stall_count();
+    logic [31:0] fill;
+    logic [31:0] result;
+    longint      accepted;
+    longint      sent;
+    longint      limit;
+
+    cycle_limit   = LONG_STALL + 40000;
+    res_ready_pct = 0;
+    fill_enable   = 1'b1;
+    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
+
+    // One short reduction left waiting at the result port
+    queue_reduction(4);
+    limit = clk_edges + 2000;
+    while (res_valid !== 1'b1 && clk_edges < limit)
+      @(posedge clk);
+    if (res_valid !== 1'b1)
+      fail("no result word offered for the first reduction");
+    expect_write(REG_CTRL, CTRL_COUNT, 1'b0, "CTRL");
+
+    // Buffer filled with RUN clear
+    for (int i = 0; i < 4; i++)
+      queue_reduction(HALF_WORDS);
+    wait_cycles(600);
+    if (fill_valid !== 1'b1 || fill_ready !== 1'b0 || res_valid !== 1'b1)
+      fail($sformatf("ports not stalled with the buffer full: fill_valid %b, fill_ready %b, res_valid %b",
+                     fill_valid, fill_ready, res_valid));
+
+    // Long stall at both ports
+    accepted = fill_transfers;
+    sent     = res_transfers;
+    wait_cycles(LONG_STALL);
+    if (fill_transfers != accepted || res_transfers != sent)
+      fail("a word moved during the long stall");
+
+    // Counters frozen, then read twice
+    expect_write(REG_CTRL, 32'h0, 1'b0, "CTRL");
+    read_value(REG_FILL_STALLS, "FILL_STALLS", fill);
+    read_value(REG_RESULT_STALLS, "RESULT_STALLS", result);
+    $display("stall_count: FILL_STALLS %0d, RESULT_STALLS %0d after %0d stalled cycles", fill, result,
+             LONG_STALL);
+    if (fill < STALL_MINIMUM || result < STALL_MINIMUM)
+      fail($sformatf("stall counters %0d and %0d below %0d", fill, result, STALL_MINIMUM));
+    wait_cycles(200);
+    expect_read(REG_FILL_STALLS, fill, "FILL_STALLS while frozen");
+    expect_read(REG_RESULT_STALLS, result, "RESULT_STALLS while frozen");
+
+    // Traffic released
+    res_ready_pct = 100;
+    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");
+    wait_results(8000, "after the long stall");
+    check_stalls();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1487,6 +1736,8 @@
       if (value !== 32'h1)
         fail($sformatf("STATUS reads %h at the end", value));
     end
+    $display("stall counters: %0d reads compared, %0d refused in core reset", stall_reads_answered,
+             stall_reads_refused);
     $display("FIGURE cycles %0d", clk_edges);
     if (errors == 0)
       $display("BENCH PASS");
@@ -1512,7 +1763,8 @@
     clk_period  = real'(4 * longint'(clk_period * 250.0)) / 1000.0;
     pclk_period = real'(4 * longint'(pclk_period * 250.0)) / 1000.0;
     void'($urandom(seed));
-    model = new();
+    model  = new();
+    stalls = new();
 
     if (pclk_period < 4.0 * clk_period)
       fail($sformatf("pclk period %0.3f ns is under four clk periods", pclk_period));
@@ -1531,15 +1783,16 @@
       initial_reset(20, 5);
 
     case (test_name)
-      "k256":       test_k256();
-      "workload":   test_workload();
-      "depths":     test_depths();
-      "bubbles":    test_bubbles();
-      "core_reset": test_core_reset();
-      "apb_reset":  test_apb_reset();
-      "reset_min":  test_reset_min();
-      "control":    test_control();
-      default:      fail($sformatf("no run named %s", test_name));
+      "k256":        test_k256();
+      "workload":    test_workload();
+      "depths":      test_depths();
+      "bubbles":     test_bubbles();
+      "core_reset":  test_core_reset();
+      "apb_reset":   test_apb_reset();
+      "reset_min":   test_reset_min();
+      "control":     test_control();
+      "stall_count": test_stall_count();
+      default:       fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
   end
