// ============================================================================
// cluster_registers.sv  Register file and APB crossing in the core domain
// ============================================================================

module cluster_registers #(
  parameter int COLUMNS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Crossing from the APB bridge
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  input  logic        bridge_in_reset,
  input  logic        apb_reset_n,
  output logic        acknowledge_q,
  output logic [31:0] response_data_q,
  output logic        response_error_q,

  // Sequencer and status
  input  logic        kstep,
  input  logic        kstep_last,
  input  logic        depth_error,
  input  logic        idle,
  input  logic        fill_stall,
  input  logic        result_stall,
  output logic        run,
  output logic        fill_hold
);

  localparam int          REVISION = 2;
  localparam logic [31:0] ID_VALUE = 32'h4E47_0000 | 32'(REVISION << 8) | 32'(COLUMNS);

  // Word offsets
  localparam logic [9:0] ID            = 10'h000;
  localparam logic [9:0] CTRL          = 10'h001;
  localparam logic [9:0] STATUS        = 10'h002;
  localparam logic [9:0] ERROR         = 10'h003;
  localparam logic [9:0] KSTEPS        = 10'h004;
  localparam logic [9:0] ISSUE_CYCLES  = 10'h005;
  localparam logic [9:0] REDUCTIONS    = 10'h006;
  localparam logic [9:0] SCRATCH       = 10'h007;
  localparam logic [9:0] FILL_STALLS   = 10'h008;
  localparam logic [9:0] RESULT_STALLS = 10'h009;

  // ==========================================================================
  // Request crossing
  // ==========================================================================

  logic request_seen;
  logic bridge_reset_seen;
  logic apb_reset_seen_n;
  logic apb_side_in_reset;

  synchronizer #(
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  synchronizer #(
    .STAGES (2)
  ) u_bridge_reset_sync (
    .clk (clk),
    .d   (bridge_in_reset),
    .q   (bridge_reset_seen)
  );

  // presetn itself is synchronized here as well. The bridge's own reset
  // state reaches clk only after two pclk edges and two clk edges, and the
  // core can leave its power-up reset before that. The request toggle is
  // then still unknown in four-state simulation, and unknown accesses reach
  // the register file. The raw reset is known within two clk edges.
  synchronizer #(
    .STAGES (2)
  ) u_apb_reset_sync (
    .clk (clk),
    .d   (apb_reset_n),
    .q   (apb_reset_seen_n)
  );

  assign apb_side_in_reset = bridge_reset_seen | ~apb_reset_seen_n;

  // The acknowledge and response registers ignore the core reset, so that
  // the bridge never sees a toggle that no access caused. While the APB side
  // is in reset the acknowledge follows the request without an answer. An
  // access that meets the core in reset is answered with an error. The core
  // counts as in reset while either the synchronizer output or the
  // registered reset that clears this file is low.
  logic pending;
  logic answer;
  logic access;

  assign pending = request_seen != acknowledge_q;
  assign answer  = pending & ~apb_side_in_reset;
  assign access  = answer & core_rst_n & rst_n;

  always_ff @(posedge clk) begin
    if (apb_side_in_reset || pending) begin
      acknowledge_q <= request_seen;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic        mapped;
  logic        read_only;
  logic        access_error;
  logic        write;
  logic [31:0] read_value;

  logic        run_q;
  logic        count_q;
  logic        fill_hold_q;
  logic        idle_q;
  logic        depth_q;
  logic [31:0] ksteps_q;
  logic [31:0] issue_cycles_q;
  logic [31:0] reductions_q;
  logic [31:0] scratch_q;
  logic [31:0] fill_stalls_q;
  logic [31:0] result_stalls_q;

  assign mapped       = request_address <= RESULT_STALLS;
  assign read_only    = (request_address == ID) | (request_address == STATUS)
                      | (request_address == KSTEPS) | (request_address == ISSUE_CYCLES)
                      | (request_address == REDUCTIONS) | (request_address == FILL_STALLS)
                      | (request_address == RESULT_STALLS);
  assign access_error = ~mapped | (request_write & read_only);
  assign write        = access & request_write & ~access_error;

  always_comb begin
    case (request_address)
      ID:            read_value = ID_VALUE;
      CTRL:          read_value = {28'd0, fill_hold_q, 1'b0, count_q, run_q};
      STATUS:        read_value = {31'd0, idle_q};
      ERROR:         read_value = {31'd0, depth_q};
      KSTEPS:        read_value = ksteps_q;
      ISSUE_CYCLES:  read_value = issue_cycles_q;
      REDUCTIONS:    read_value = reductions_q;
      SCRATCH:       read_value = scratch_q;
      FILL_STALLS:   read_value = fill_stalls_q;
      RESULT_STALLS: read_value = result_stalls_q;
      default:       read_value = 32'd0;
    endcase
  end

  // Response, error and zero data when the access has no effect
  logic [32:0] response_d;

  assign response_d = (access && !access_error) ? {1'b0, request_write ? 32'd0 : read_value}
                                                : {1'b1, 32'd0};

  cluster_gated_bank #(
    .WIDTH (33)
  ) u_response (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (answer),
    .d       (response_d),
    .q       ({response_error_q, response_data_q})
  );

  // ==========================================================================
  // Control, status and error
  // ==========================================================================

  logic write_ctrl;
  logic write_error;
  logic clear;
  logic count_d;
  logic counting;

  assign write_ctrl  = write & (request_address == CTRL);
  assign write_error = write & (request_address == ERROR);
  assign clear       = write_ctrl & request_data[2];
  assign count_d     = write_ctrl ? request_data[1] : count_q;

  // A write that clears COUNT stops every counter at its own edge.
  assign counting = count_q & count_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q   <= 1'b1;
      count_q <= 1'b1;
      idle_q  <= 1'b1;
      depth_q <= 1'b0;
    end else begin
      idle_q  <= idle;
      count_q <= count_d;
      if (write_ctrl) begin
        run_q <= request_data[0];
      end
      if (depth_error) begin
        depth_q <= 1'b1;
      end else if (write_error && request_data[0]) begin
        depth_q <= 1'b0;
      end
    end
  end

  assign run = run_q;

  // FILL_HOLD is added in metal by a spare scan flop, which has no reset
  // pin, so its reset is synchronous like that of the other control bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_hold_q <= 1'b0;
    end else if (write_ctrl) begin
      fill_hold_q <= request_data[3];
    end
  end

  assign fill_hold = fill_hold_q;

  cluster_gated_bank_reset #(
    .WIDTH (32)
  ) u_scratch (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write & (request_address == SCRATCH)),
    .d       (request_data),
    .q       (scratch_q)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  // ISSUE_CYCLES takes the running span at each counted k-step, so it ends
  // on the latest k-step rather than on the current cycle.
  logic        started_q;
  logic [31:0] span_q;
  logic [31:0] span_d;
  logic        count_kstep;

  assign count_kstep = counting & kstep;
  assign span_d      = clear ? 32'd0 : (started_q ? span_q + 32'd1 : 32'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else if (clear) begin
      started_q <= 1'b0;
    end else if (count_kstep) begin
      started_q <= 1'b1;
    end
  end

  cluster_gated_bank_reset #(
    .WIDTH (32)
  ) u_span (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (clear | (counting & (started_q | kstep))),
    .d       (span_d),
    .q       (span_q)
  );

  cluster_gated_bank_reset #(
    .WIDTH (32)
  ) u_issue_cycles (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (clear | count_kstep),
    .d       (span_d),
    .q       (issue_cycles_q)
  );

  cluster_gated_bank_reset #(
    .WIDTH (32)
  ) u_ksteps (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (clear | count_kstep),
    .d       (clear ? 32'd0 : ksteps_q + 32'd1),
    .q       (ksteps_q)
  );

  cluster_gated_bank_reset #(
    .WIDTH (32)
  ) u_reductions (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (kstep & kstep_last),
    .d       (reductions_q + 32'd1),
    .q       (reductions_q)
  );

  // The stall flags arrive two edges after the ports sample them, and are
  // counted at the edge at which they arrive.
  cluster_event_counter u_fill_stalls (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .count   (counting & fill_stall),
    .q       (fill_stalls_q)
  );

  cluster_event_counter u_result_stalls (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .count   (counting & result_stall),
    .q       (result_stalls_q)
  );

endmodule
