// ============================================================================
// scan_shift_cluster_tb.sv  Scan shift bench of the cluster netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_cluster_tb;

  // Both clocks run the shift at 10 ns, in phase.
  logic         clk = 1'b0;
  logic         pclk;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic         fill_ready;
  logic         res_valid;
  logic [255:0] res_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  always #5 clk = ~clk;
  assign pclk = clk;

  gemm_cluster dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .fill_valid  (1'b0),
    .fill_ready  (fill_ready),
    .fill_data   (640'd0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_driver #(
    .CHAINS (40)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
