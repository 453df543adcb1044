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

  // The first reduction level gives six rows for a width of 8 or 9, and the
  // fixed levels after it assume that.
  localparam int GROUPS = WIDTH / 3;
  localparam int REST   = WIDTH % 3;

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

  for (genvar g = 0; g < GROUPS; g++) begin : g_level1
    assign level1[2*g]   = row[3*g] ^ row[3*g+1] ^ row[3*g+2];
    assign level1[2*g+1] = carry_of(row[3*g], row[3*g+1], row[3*g+2]);
  end

  for (genvar k = 0; k < REST; k++) begin : g_level1_pass
    assign level1[2*GROUPS+k] = row[3*GROUPS+k];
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

  // Bit 0 of the carry row is always zero and is not stored.
  logic [PRODUCT-1:0] partial_sum;
  logic [PRODUCT-1:1] partial_carry;

  always_ff @(posedge partial_clk) begin
    partial_sum   <= level4[0];
    partial_carry <= level4[1][PRODUCT-1:1];
  end

  // ==========================================================================
  // Stage 2 final add
  // ==========================================================================

  always_ff @(posedge product_clk) begin
    product <= partial_sum + {partial_carry, 1'b0};
  end

endmodule
