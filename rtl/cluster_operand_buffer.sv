// ============================================================================
// cluster_operand_buffer.sv  One lane of operand buffer macros
// ============================================================================

module cluster_operand_buffer #(
  parameter bit STORE_FLAG = 1'b0,
  parameter bit DELAY      = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Write side
  input  logic        write_enable_d,
  input  logic [6:0]  write_address_d,
  input  logic [99:0] write_elements,
  input  logic        write_last,

  // Read side
  input  logic        read_enable_d,
  input  logic [6:0]  read_address_d,
  output logic [99:0] read_elements
);

  // ==========================================================================
  // Local copies of the buffer commands
  // ==========================================================================

  logic       write_enable_q;
  logic [6:0] write_address_q;
  logic       read_enable_q;
  logic [6:0] read_address_q;
  logic       read_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      read_enable_q  <= 1'b0;
      read_done_q    <= 1'b0;
    end else begin
      write_enable_q <= write_enable_d;
      read_enable_q  <= read_enable_d;
      read_done_q    <= read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_address_d;
    read_address_q  <= read_address_d;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Each macro holds two 25-bit elements. The last flag takes spare bit 50
  // of the first macro of lane 0.
  localparam logic [63:0] ELEMENT_MASK = {14'd0, {50{1'b1}}};
  localparam logic [63:0] FLAG_MASK    = {13'd0, 1'b1, {50{1'b0}}};

  logic [1:0][63:0] write_data;
  logic [1:0][63:0] write_mask;
  logic [1:0][63:0] read_data;
  logic [99:0]      read_elements_d;

  assign write_data[0] = {13'd0, write_last, write_elements[49:0]};
  assign write_data[1] = {14'd0, write_elements[99:50]};
  assign write_mask[0] = STORE_FLAG ? (ELEMENT_MASK | FLAG_MASK) : ELEMENT_MASK;
  assign write_mask[1] = ELEMENT_MASK;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    operand_buffer_ram u_ram (
      .clk           (clk),
      .write_enable  (write_enable_q),
      .write_address (write_address_q),
      .write_data    (write_data[m]),
      .write_mask    (write_mask[m]),
      .read_enable   (read_enable_q),
      .read_address  (read_address_q),
      .read_data     (read_data[m])
    );

    assign read_elements_d[50*m +: 50] = read_data[m][49:0];
  end

  // ==========================================================================
  // Read register beside the macros
  // ==========================================================================

  logic [99:0] read_q;

  cluster_gated_bank #(
    .WIDTH (100)
  ) u_read (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_done_q),
    .d       (read_elements_d),
    .q       (read_q)
  );

  // ==========================================================================
  // Delay register
  // ==========================================================================

  // B lanes wait here one edge while the A lanes pass their broadcast
  // register. Moving the macro read later instead would let a one-word half
  // be read at the edge that rewrites it.
  if (DELAY) begin : g_delay
    logic read_loaded_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_loaded_q <= 1'b0;
      end else begin
        read_loaded_q <= read_done_q;
      end
    end

    cluster_gated_bank #(
      .WIDTH (100)
    ) u_delay (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (read_loaded_q),
      .d       (read_q),
      .q       (read_elements)
    );
  end else begin : g_direct
    assign read_elements = read_q;
  end

endmodule
