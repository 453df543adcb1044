// ============================================================================
// cluster_fill_lane.sv  Fill port lane with slice sums and write register
// ============================================================================

module cluster_fill_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        capture,
  input  logic        advance,
  input  logic [63:0] fill_lane,
  output logic [99:0] elements
);

  // Port register
  logic [63:0] port_q;

  cluster_gated_bank #(
    .WIDTH (64)
  ) u_port (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (capture),
    .d       (fill_lane),
    .q       (port_q)
  );

  // Slice sums
  logic [99:0] elements_d;

  // The sums are split at bit 4 with both upper halves formed ahead of the
  // carry, which keeps the carry chain short enough for the wire from the
  // port register to the write register beside the macros.
  for (genvar e = 0; e < 4; e++) begin : g_element
    logic [7:0] high;
    logic [7:0] low;
    logic [4:0] lower;
    logic [4:0] upper;
    logic [4:0] upper_carry;
    logic [8:0] sum;

    assign high        = port_q[16*e +: 8];
    assign low         = port_q[16*e+8 +: 8];
    assign lower       = {1'b0, high[3:0]} + {1'b0, low[3:0]};
    assign upper       = {high[7], high[7:4]} + {low[7], low[7:4]};
    assign upper_carry = {high[7], high[7:4]} + {low[7], low[7:4]} + 5'd1;
    assign sum         = {lower[4] ? upper_carry : upper, lower[3:0]};

    assign elements_d[25*e +: 25] = {sum, high, low};
  end

  // Write register
  cluster_gated_bank #(
    .WIDTH (100)
  ) u_write (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance),
    .d       (elements_d),
    .q       (elements)
  );

endmodule
