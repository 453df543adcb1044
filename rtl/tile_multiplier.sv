// ============================================================================
// tile_multiplier.sv  Two-stage signed Baugh-Wooley multiplier
// ============================================================================

module tile_multiplier #(
  parameter int WIDTH = 8
) (
  input  logic                 partial_clk,
  input  logic                 product_clk,
  input  logic [WIDTH-1:0]     multiplicand,
  input  logic [WIDTH-1:0]     multiplier,
  output logic [2*WIDTH-1:0]   product
);

  localparam int PRODUCT = 2 * WIDTH;

  // Only widths 8 and 9 are built. Their first level leaves six rows, and
  // the fixed levels after it assume that.
  localparam int MIDDLE = WIDTH - 6;

  function automatic logic [PRODUCT-1:0] carry_of(
    input logic [PRODUCT-1:0] x,
    input logic [PRODUCT-1:0] y,
    input logic [PRODUCT-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Terms with exactly one sign bit are inverted. The correction constant
  // 2^WIDTH + 2^(2*WIDTH-1) sits in the free bit above row 0 and above the
  // top row.
  logic [PRODUCT-1:0] row [WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      row[i] = '0;
      for (int j = 0; j < WIDTH; j++) begin
        row[i][i+j] = (multiplicand[j] & multiplier[i]) ^ ((i == WIDTH - 1) != (j == WIDTH - 1));
      end
    end
    row[0][WIDTH] = 1'b1;
    row[WIDTH-1][PRODUCT-1] = 1'b1;
  end

  // ==========================================================================
  // Carry-save reduction
  // ==========================================================================

  logic [PRODUCT-1:0] level1 [6];
  logic [PRODUCT-1:0] level2 [4];
  logic [PRODUCT-1:0] level3 [3];
  logic [PRODUCT-1:0] level4 [2];

  // The first and last three rows are compressed first, so that the top
  // correction bit meets other bits at once. With this grouping no bit of the
  // sum row is constant and the carry row is zero below bit 5, for both widths.
  assign level1[0] = row[0] ^ row[1] ^ row[2];
  assign level1[1] = carry_of(row[0], row[1], row[2]);
  assign level1[2] = row[WIDTH-3] ^ row[WIDTH-2] ^ row[WIDTH-1];
  assign level1[3] = carry_of(row[WIDTH-3], row[WIDTH-2], row[WIDTH-1]);

  if (MIDDLE == 3) begin : g_middle_group
    assign level1[4] = row[3] ^ row[4] ^ row[5];
    assign level1[5] = carry_of(row[3], row[4], row[5]);
  end else begin : g_middle_pass
    assign level1[4] = row[3];
    assign level1[5] = row[4];
  end

  assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
  assign level2[1] = carry_of(level1[0], level1[1], level1[2]);
  assign level2[2] = level1[3] ^ level1[4] ^ level1[5];
  assign level2[3] = carry_of(level1[3], level1[4], level1[5]);

  assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1] = carry_of(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = carry_of(level3[0], level3[1], level3[2]);

  // ==========================================================================
  // Stage 1 register
  // ==========================================================================

  logic [PRODUCT-1:0] partial_sum;
  logic [PRODUCT-1:5] partial_carry;

  always_ff @(posedge partial_clk) begin
    partial_sum   <= level4[0];
    partial_carry <= level4[1][PRODUCT-1:5];
  end

  // ==========================================================================
  // Stage 2 final add
  // ==========================================================================

  always_ff @(posedge product_clk) begin
    product <= partial_sum + {partial_carry, 5'd0};
  end

endmodule
