// ============================================================================
// scan_shift_tile_tb.sv  Scan shift bench of the tile netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tile_tb;

  logic         clk = 1'b0;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         pp_valid;
  logic [191:0] pp_data;

  always #5 clk = ~clk;

  gemm_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .op_valid  (1'b0),
    .op_first  (1'b0),
    .op_last   (1'b0),
    .op_a      (100'd0),
    .op_b      (100'd0),
    .pp_valid  (pp_valid),
    .pp_data   (pp_data),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_driver #(
    .CHAINS (4)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
