// ============================================================================
// cluster_apb_bridge.sv  APB slave and request toggle in the pclk domain
// ============================================================================

module cluster_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Bits [1:0] of the byte address are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing to the register file
  output logic        request_q,
  output logic [9:0]  request_address_q,
  output logic        request_write_q,
  output logic [31:0] request_data_q,
  output logic        in_reset,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // ==========================================================================
  // Reset and acknowledge synchronizers
  // ==========================================================================

  logic reset_n;
  logic acknowledge_seen;

  synchronizer #(
    .STAGES (2)
  ) u_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (reset_n)
  );

  synchronizer #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // The register file watches this to realign its acknowledge while the
  // bridge is in reset. It leads the reset of request_q by one edge.
  assign in_reset = ~reset_n;

  // ==========================================================================
  // Access sequencing
  // ==========================================================================

  logic active_q;
  logic ready_q;
  logic error_q;
  logic launch;
  logic complete;

  assign launch   = apb_psel & ~active_q & ~ready_q & (request_q == acknowledge_seen);
  assign complete = active_q & apb_penable & (request_q == acknowledge_seen);

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      active_q  <= 1'b0;
      ready_q   <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      ready_q <= complete;
      error_q <= complete & response_error;
      if (launch) begin
        request_q <= ~request_q;
        active_q  <= 1'b1;
      end else if (complete) begin
        active_q  <= 1'b0;
      end
    end
  end

  // Held request fields
  cluster_gated_bank #(
    .WIDTH (43)
  ) u_request (
    .clk     (pclk),
    .scan_en (scan_en),
    .enable  (launch),
    .d       ({apb_paddr[11:2], apb_pwrite, apb_pwdata}),
    .q       ({request_address_q, request_write_q, request_data_q})
  );

  // Read data, taken from the held response once the acknowledge is seen
  cluster_gated_bank #(
    .WIDTH (32)
  ) u_read_data (
    .clk     (pclk),
    .scan_en (scan_en),
    .enable  (complete),
    .d       (response_data),
    .q       (apb_prdata)
  );

  // The synchronized reset closes the port from the edge at which the
  // bridge enters reset, one edge before its own registers clear.
  assign apb_pready  = ready_q & reset_n;
  assign apb_pslverr = error_q & reset_n;

endmodule
