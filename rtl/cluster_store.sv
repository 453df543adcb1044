// ============================================================================
// cluster_store.sv  Partial-product store of one tile
// ============================================================================

module cluster_store #(
  parameter int WORDS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Tile north edge
  input  logic         pp_valid,
  input  logic [191:0] pp_data,

  // Result reader
  input  logic         read_request_d,
  input  logic [5:0]   read_address_d,
  output logic         data_valid_q,
  output logic [255:0] data_q
);

  // ==========================================================================
  // Partial-product register
  // ==========================================================================

  logic         write_q;
  logic [191:0] pp_data_q;
  logic [5:0]   write_address_q;

  cluster_gated_bank #(
    .WIDTH (192)
  ) u_partial (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pp_valid),
    .d       (pp_data),
    .q       (pp_data_q)
  );

  // ==========================================================================
  // Read request
  // ==========================================================================

  logic       read_q;
  logic [5:0] read_address_q;
  logic       read_done_q;
  logic       read_held;

  // A read that meets a write keeps its request and address for the next edge.
  assign read_held = read_q & write_q;

  always_ff @(posedge clk) begin
    if (!read_held) begin
      read_address_q <= read_address_d;
    end
  end

  // ==========================================================================
  // Macro port, writes first
  // ==========================================================================

  logic [255:0] write_data;
  logic         read_enable;
  logic [5:0]   address;
  logic [255:0] read_data;

  for (genvar r = 0; r < 4; r++) begin : g_extend
    assign write_data[64*r +: 64] = {{16{pp_data_q[48*r+47]}}, pp_data_q[48*r +: 48]};
  end

  assign read_enable = read_q & ~write_q;
  assign address     = write_q ? write_address_q : read_address_q;

  store_ram u_ram (
    .clk          (clk),
    .write_enable (write_q),
    .read_enable  (read_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q         <= 1'b0;
      write_address_q <= 6'd0;
      read_q          <= 1'b0;
      read_done_q     <= 1'b0;
      data_valid_q    <= 1'b0;
    end else begin
      write_q      <= pp_valid;
      read_q       <= read_request_d | read_held;
      read_done_q  <= read_enable;
      data_valid_q <= read_done_q;
      if (write_q) begin
        write_address_q <= (write_address_q == 6'(WORDS - 1)) ? 6'd0 : write_address_q + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Read register beside the macro
  // ==========================================================================

  // The register holds a word for one cycle and zero otherwise, so the
  // selection toward the middle is a plain OR with no select lines.
  cluster_gated_bank_reset #(
    .WIDTH (256)
  ) u_read (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (read_done_q | data_valid_q),
    .d       (read_done_q ? read_data : 256'd0),
    .q       (data_q)
  );

endmodule
