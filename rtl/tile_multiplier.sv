// ============================================================================
// tile_multiplier.sv  Signed single-cycle slice multiplier
// ============================================================================

module tile_multiplier #(
  parameter int WIDTH = 8
) (
  input  logic                 product_clk,
  input  logic [WIDTH-1:0]     multiplicand,
  input  logic [WIDTH-1:0]     multiplier,
  output logic [2*WIDTH-1:0]   product
);

  // The product is formed in one cycle. A carry-save register after the
  // reduction would hold 27 or 31 bits for a 16- or 18-bit product, and
  // such registers were nearly a quarter of the tile's flops.
  always_ff @(posedge product_clk) begin
    product <= $signed(multiplicand) * $signed(multiplier);
  end

endmodule
