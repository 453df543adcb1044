// ============================================================================
// cluster_tile_feed.sv  Operand registers under one tile
// ============================================================================

module cluster_tile_feed #(
  parameter int STAGES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  logic [STAGES:0]       stage_valid;
  logic [STAGES:0]       stage_first;
  logic [STAGES:0]       stage_last;
  logic [STAGES:0][99:0] stage_a;
  logic [STAGES:0][99:0] stage_b;

  assign stage_valid[0] = valid;
  assign stage_first[0] = first;
  assign stage_last[0]  = last;
  assign stage_a[0]     = a_elements;
  assign stage_b[0]     = b_elements;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s+1] <= 1'b0;
      end else begin
        stage_valid[s+1] <= stage_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      stage_first[s+1] <= stage_first[s];
      stage_last[s+1]  <= stage_last[s];
    end

    cluster_gated_bank #(
      .WIDTH (200)
    ) u_operands (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (stage_valid[s]),
      .d       ({stage_b[s], stage_a[s]}),
      .q       ({stage_b[s+1], stage_a[s+1]})
    );
  end

  assign op_valid = stage_valid[STAGES];
  assign op_first = stage_first[STAGES];
  assign op_last  = stage_last[STAGES];
  assign op_a     = stage_a[STAGES];
  assign op_b     = stage_b[STAGES];

endmodule
