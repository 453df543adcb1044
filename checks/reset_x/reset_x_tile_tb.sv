// ============================================================================
// reset_x_tile_tb.sv  Four-state reset bench of the tile
// ============================================================================

`timescale 1ns/1ps

module reset_x_tile_tb;

  localparam real PERIOD       = 0.68;
  localparam int  COLUMNS      = 4;
  // The tile needs one edge of reset, and the top holds it longer.
  localparam int  RESET_CYCLES = 1;
  localparam int  RUN_CYCLES   = 400;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk      = 1'b0;
  logic         rst_n    = 1'b0;
  logic         op_valid = 1'b0;
  logic         op_first = 1'b0;
  logic         op_last  = 1'b0;
  logic [99:0]  op_a     = '0;
  logic [99:0]  op_b     = '0;
  logic         pp_valid;
  logic [191:0] pp_data;
  logic [3:0]   scan_out;

  always #(PERIOD / 2) clk = ~clk;

  gemm_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_first  (op_first),
    .op_last   (op_last),
    .op_a      (op_a),
    .op_b      (op_b),
    .pp_valid  (pp_valid),
    .pp_data   (pp_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Watch
  // ==========================================================================

  // pp_valid must be known from the first edge that samples rst_n low.
  logic armed     = 1'b0;
  logic in_reset  = 1'b1;
  int   data_seen = 0;
  int   data_x    = 0;

  reset_x_watch u_pp_valid (
    .clk      (clk),
    .armed    (armed),
    .in_reset (in_reset),
    .value    (pp_valid)
  );

  always @(negedge clk) begin
    if (armed && pp_valid === 1'b1) begin
      data_seen++;
      data_x += int'($isunknown(pp_data));
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [24:0] element();
    logic signed [7:0] high;
    logic signed [7:0] low;
    logic signed [8:0] sum;
    high = 8'($urandom);
    low  = 8'($urandom);
    sum  = 9'(high) + 9'(low);
    return {sum, high, low};
  endfunction

  int reductions = 0;

  initial begin
    int depth;
    int step;
    int since_last;

    // Reset, inputs known from the start
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    armed    = 1'b1;
    in_reset = 1'b0;
    rst_n    = 1'b1;

    // Reductions of 1 to 12 k-steps with bubbles. Last k-steps stay at least
    // COLUMNS cycles apart, as the sender must keep them.
    depth      = 0;
    step       = 0;
    since_last = COLUMNS;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      if (step == depth) begin
        depth = 1 + int'($urandom_range(11));
        step  = 0;
      end
      op_valid = 1'b0;
      op_first = 1'b0;
      op_last  = 1'b0;
      if (cycle < RUN_CYCLES - 40 && $urandom_range(3) != 0
          && !(step == depth - 1 && since_last < COLUMNS)) begin
        op_valid = 1'b1;
        op_first = step == 0;
        op_last  = step == depth - 1;
        for (int r = 0; r < 4; r++) begin
          op_a[25*r +: 25] = element();
          op_b[25*r +: 25] = element();
        end
        step++;
      end
      since_last = op_last ? 1 : since_last + 1;
      reductions += int'(op_last);
      @(negedge clk);
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic report();
    int misses;
    misses = u_pp_valid.unknown + int'(u_pp_valid.high == 0);
    $display("RESET X gemm_tile: rst_n low for %0d edge, %0d clk samples from that edge",
             RESET_CYCLES, u_pp_valid.samples);
    $display("  output       samples   unknown      high");
    $display("  pp_valid    %8d  %8d  %8d", u_pp_valid.samples, u_pp_valid.unknown, u_pp_valid.high);
    $display("  pp_data: %0d of %0d result words with unknown bits (data, reported only)",
             data_x, data_seen);
    $display("  reductions sent: %0d, result words: %0d", reductions, u_pp_valid.high);
    if (u_pp_valid.high == 0) begin
      $display("  pp_valid never rose, so the run tested nothing");
    end
    if (misses != 0) begin
      $error("RESET X FAIL gemm_tile: %0d misses", misses);
    end else begin
      $display("RESET X PASS gemm_tile");
    end
  endtask

endmodule
