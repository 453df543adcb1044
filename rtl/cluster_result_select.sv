// ============================================================================
// cluster_result_select.sv  Pipelined selection of store read data
// ============================================================================

module cluster_result_select #(
  parameter int INPUTS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [INPUTS-1:0]         data_valid,
  input  logic [INPUTS-1:0][255:0]  data,
  output logic                      selected_valid_q,
  output logic [255:0]              selected_q
);

  // At most one store is read in a cycle and every other input is zero, so
  // an OR selects, and this register is zero whenever it holds no word.
  logic         any_valid;
  logic [255:0] selected_d;

  always_comb begin
    selected_d = '0;
    for (int i = 0; i < INPUTS; i++) begin
      selected_d = selected_d | data[i];
    end
  end

  assign any_valid = |data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_valid_q <= 1'b0;
    end else begin
      selected_valid_q <= any_valid;
    end
  end

  cluster_gated_bank_reset #(
    .WIDTH (256)
  ) u_selected (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (any_valid | selected_valid_q),
    .d       (selected_d),
    .q       (selected_q)
  );

endmodule
