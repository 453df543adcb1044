// ============================================================================
// tile_cell.sv  Karatsuba multiply-accumulate cell with three banks
// ============================================================================

module tile_cell (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        product_enable,
  input  logic        first,
  input  logic        bank_enable,
  input  logic [24:0] a_element,
  input  logic [24:0] b_element,
  output logic [31:0] bank_high,
  output logic [31:0] bank_low,
  output logic [31:0] bank_sum
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic product_clk;
  logic bank_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  logic [15:0] product_high;
  logic [15:0] product_low;
  logic [17:0] product_sum;

  tile_multiplier #(
    .WIDTH (8)
  ) u_high (
    .product_clk  (product_clk),
    .multiplicand (a_element[15:8]),
    .multiplier   (b_element[15:8]),
    .product      (product_high)
  );

  tile_multiplier #(
    .WIDTH (8)
  ) u_low (
    .product_clk  (product_clk),
    .multiplicand (a_element[7:0]),
    .multiplier   (b_element[7:0]),
    .product      (product_low)
  );

  tile_multiplier #(
    .WIDTH (9)
  ) u_sum (
    .product_clk  (product_clk),
    .multiplicand (a_element[24:16]),
    .multiplier   (b_element[24:16]),
    .product      (product_sum)
  );

  // ==========================================================================
  // Accumulator banks
  // ==========================================================================

  // A copy of the first bit in each cell keeps its fan-out, and the select
  // of the accumulate loop, local to the cell.
  logic product_first;

  always_ff @(posedge product_clk) begin
    product_first <= first;
  end

  logic [31:0] extended_high;
  logic [31:0] extended_low;
  logic [31:0] extended_sum;

  assign extended_high = {{16{product_high[15]}}, product_high};
  assign extended_low  = {{16{product_low[15]}}, product_low};
  assign extended_sum  = {{14{product_sum[17]}}, product_sum};

  // The sums are kept as nets of their own, so that synthesis selects after
  // the add. Left free, it folded the first bit into a masked adder input,
  // which put the bit's fan-out at the head of the carry chain.
  (* keep *) logic [31:0] total_high;
  (* keep *) logic [31:0] total_low;
  (* keep *) logic [31:0] total_sum;

  assign total_high = bank_high + extended_high;
  assign total_low  = bank_low + extended_low;
  assign total_sum  = bank_sum + extended_sum;

  always_ff @(posedge bank_clk) begin
    bank_high <= product_first ? extended_high : total_high;
    bank_low  <= product_first ? extended_low : total_low;
    bank_sum  <= product_first ? extended_sum : total_sum;
  end

endmodule
