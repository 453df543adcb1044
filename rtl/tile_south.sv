// ============================================================================
// tile_south.sv  Operand input, distribution and stagger registers
// ============================================================================

module tile_south #(
  parameter int COLUMNS = 4
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          op_valid,
  input  logic [99:0]                   op_a,
  input  logic [25*COLUMNS-1:0]         op_b,
  input  logic [COLUMNS-1:0]            distribute_enable,
  output logic [COLUMNS-1:0][99:0]      column_a,
  output logic [COLUMNS-1:0][24:0]      column_b
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                         input_clk;
  logic [99:0]                  input_a;
  logic [25*COLUMNS-1:0]        input_b;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_a <= op_a;
    input_b <= op_b;
  end

  // ==========================================================================
  // Distribution and stagger
  // ==========================================================================

  // Stage s feeds column s. It carries A and the B elements of column s and
  // of the columns east of it, which move one stage further each.
  for (genvar s = 0; s < COLUMNS; s++) begin : g_stage
    logic                         stage_clk;
    logic [99:0]                  stage_a;
    logic [25*(COLUMNS-s)-1:0]    stage_b;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (distribute_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (s == 0) begin : g_load
      always_ff @(posedge stage_clk) begin
        stage_a <= input_a;
        stage_b <= input_b;
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk) begin
        stage_a <= g_stage[s-1].stage_a;
        stage_b <= g_stage[s-1].stage_b[25*(COLUMNS-s+1)-1:25];
      end
    end

    assign column_a[s] = stage_a;
    assign column_b[s] = stage_b[24:0];
  end

endmodule
