// ============================================================================
// cluster_tile_feed.sv  Operand registers under one tile
// ============================================================================

module cluster_tile_feed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Control one edge ahead of the operands
  input  logic        valid,
  input  logic        first,
  input  logic        last,
  input  logic [99:0] a_elements,
  input  logic [99:0] b_elements,

  output logic        op_valid,
  output logic        op_first,
  output logic        op_last,
  output logic [99:0] op_a,
  output logic [99:0] op_b
);

  // Control beside the gate
  logic step_valid_q;
  logic step_first_q;
  logic step_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
      op_valid     <= 1'b0;
    end else begin
      step_valid_q <= valid;
      op_valid     <= step_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    step_first_q <= first;
    step_last_q  <= last;
    op_first     <= step_first_q;
    op_last      <= step_last_q;
  end

  // Operand registers at the tile's pins
  cluster_gated_bank #(
    .WIDTH (200)
  ) u_operands (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (step_valid_q),
    .d       ({b_elements, a_elements}),
    .q       ({op_b, op_a})
  );

endmodule
