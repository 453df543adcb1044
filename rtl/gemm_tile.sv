// ============================================================================
// gemm_tile.sv  Output-stationary Karatsuba INT8 tile
// ============================================================================

module gemm_tile #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  op_valid,
  input  logic                  op_first,
  input  logic                  op_last,
  input  logic [99:0]           op_a,
  input  logic [25*COLUMNS-1:0] op_b,
  output logic                  pp_valid,
  output logic [191:0]          pp_data,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]            scan_out
);

  localparam int ROWS = 4;

  // Chains are stitched after placement, and every reset is synchronous, so
  // test_mode and scan_in have no reader here.
  assign scan_out = '0;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [COLUMNS-1:0] distribute_enable;
  logic [COLUMNS-1:0] product_enable;
  logic [COLUMNS-1:0] bank_enable;
  logic [COLUMNS-1:0] first;
  logic [COLUMNS-1:0] drain_next;
  logic               load_enable_next;
  logic               difference_enable_next;
  logic               result_enable_next;
  logic               delay_enable_next;
  logic               output_enable_next;

  tile_control #(
    .COLUMNS (COLUMNS)
  ) u_control (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .op_valid               (op_valid),
    .op_first               (op_first),
    .op_last                (op_last),
    .distribute_enable      (distribute_enable),
    .product_enable         (product_enable),
    .bank_enable            (bank_enable),
    .first                  (first),
    .drain_next             (drain_next),
    .load_enable_next       (load_enable_next),
    .difference_enable_next (difference_enable_next),
    .result_enable_next     (result_enable_next),
    .delay_enable_next      (delay_enable_next),
    .output_enable_next     (output_enable_next),
    .pp_valid               (pp_valid)
  );

  // ==========================================================================
  // South strip
  // ==========================================================================

  logic [COLUMNS-1:0][99:0] column_a;
  logic [COLUMNS-1:0][24:0] column_b;

  tile_south #(
    .COLUMNS (COLUMNS)
  ) u_south (
    .clk               (clk),
    .scan_en           (scan_en),
    .op_valid          (op_valid),
    .op_a              (op_a),
    .op_b              (op_b),
    .distribute_enable (distribute_enable),
    .column_a          (column_a),
    .column_b          (column_b)
  );

  // ==========================================================================
  // Cell array
  // ==========================================================================

  logic [ROWS-1:0][COLUMNS-1:0][31:0] bank_high;
  logic [ROWS-1:0][COLUMNS-1:0][31:0] bank_low;
  logic [ROWS-1:0][COLUMNS-1:0][31:0] bank_sum;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      tile_cell u_cell (
        .clk            (clk),
        .scan_en        (scan_en),
        .product_enable (product_enable[c]),
        .first          (first[c]),
        .bank_enable    (bank_enable[c]),
        .a_element      (column_a[c][25*r +: 25]),
        .b_element      (column_b[c]),
        .bank_high      (bank_high[r][c]),
        .bank_low       (bank_low[r][c]),
        .bank_sum       (bank_sum[r][c])
      );
    end
  end

  // ==========================================================================
  // Recombination lanes
  // ==========================================================================

  for (genvar r = 0; r < ROWS; r++) begin : g_lane
    tile_lane #(
      .COLUMNS (COLUMNS)
    ) u_lane (
      .clk                    (clk),
      .scan_en                (scan_en),
      .drain_next             (drain_next),
      .load_enable_next       (load_enable_next),
      .difference_enable_next (difference_enable_next),
      .result_enable_next     (result_enable_next),
      .delay_enable_next      (delay_enable_next),
      .output_enable_next     (output_enable_next),
      .column_high            (bank_high[r]),
      .column_low             (bank_low[r]),
      .column_sum             (bank_sum[r]),
      .pp_row                 (pp_data[48*r +: 48])
    );
  end

endmodule
