// ============================================================================
// tile_control.sv  Travelling valid, first and last bits
// ============================================================================

module tile_control #(
  parameter int COLUMNS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               op_valid,
  input  logic               op_first,
  input  logic               op_last,
  output logic [COLUMNS-1:0] distribute_enable,
  output logic [COLUMNS-1:0] product_enable,
  output logic [COLUMNS-1:0] bank_enable,
  output logic [COLUMNS-1:0] first,
  output logic [COLUMNS-1:0] drain_next,
  output logic               load_enable_next,
  output logic               difference_enable_next,
  output logic               result_enable_next,
  output logic               delay_enable_next,
  output logic               output_enable_next,
  output logic               pp_valid
);

  // Entry k of each chain holds the bits that the input registers took k
  // edges earlier. Column c taps the chains c entries later than column 0,
  // which gives the stagger.
  localparam int DEPTH = COLUMNS + 3;

  // ==========================================================================
  // K-step chain
  // ==========================================================================

  logic [DEPTH-1:0] valid_chain;
  logic [DEPTH-3:0] first_chain;
  logic [DEPTH-1:0] last_chain;

  always_ff @(posedge clk) begin
    valid_chain[0] <= rst_n & op_valid;
    for (int k = 1; k < DEPTH; k++) begin
      valid_chain[k] <= rst_n & valid_chain[k-1];
    end
  end

  // The first bit leaves the chain beside the operands, and each cell
  // registers its own copy with the products.
  always_ff @(posedge clk) begin
    first_chain[0] <= op_first;
    for (int k = 1; k < DEPTH - 2; k++) begin
      first_chain[k] <= first_chain[k-1];
    end
  end

  always_ff @(posedge clk) begin
    last_chain[0] <= op_last;
    for (int k = 1; k < DEPTH; k++) begin
      last_chain[k] <= last_chain[k-1];
    end
  end

  // ==========================================================================
  // Column taps
  // ==========================================================================

  logic [COLUMNS-1:0] drain;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    assign distribute_enable[c] = valid_chain[c];
    assign product_enable[c]    = valid_chain[c+1];
    assign first[c]             = first_chain[c+1];
    assign bank_enable[c]       = valid_chain[c+2];
    assign drain[c]             = valid_chain[c+3] & last_chain[c+3];
  end

  // ==========================================================================
  // Lane valid chain
  // ==========================================================================

  logic [4:0] lane_valid;
  logic       load_enable;

  assign load_enable = |drain;

  always_ff @(posedge clk) begin
    lane_valid[0] <= rst_n & load_enable;
    for (int k = 1; k < 5; k++) begin
      lane_valid[k] <= rst_n & lane_valid[k-1];
    end
  end

  assign pp_valid = lane_valid[4];

  // ==========================================================================
  // Lane enables and select, one cycle ahead
  // ==========================================================================

  // Each lane registers these beside its clock gates and column selects, so
  // that neither a gate enable nor a select crosses the tile height in the
  // cycle in which it acts. The lane's copies equal drain, |drain and
  // lane_valid[3:0] at every edge.
  assign drain_next = {COLUMNS{rst_n}} & valid_chain[COLUMNS+1:2] & last_chain[COLUMNS+1:2];

  assign load_enable_next       = |drain_next;
  assign difference_enable_next = rst_n & load_enable;
  assign result_enable_next     = rst_n & lane_valid[0];
  assign delay_enable_next      = rst_n & lane_valid[1];
  assign output_enable_next     = rst_n & lane_valid[2];

endmodule
