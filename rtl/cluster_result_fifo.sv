// ============================================================================
// cluster_result_fifo.sv  Result FIFO and result port registers
// ============================================================================

module cluster_result_fifo #(
  parameter int SLOTS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [255:0] push_data,

  output logic         out_valid_q,
  output logic [255:0] out_data_q,
  input  logic         pop
);

  // One slot is the port register itself, the rest are storage entries.
  localparam int ENTRIES     = SLOTS - 1;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [INDEX_WIDTH-1:0]        read_index_q;
  logic [INDEX_WIDTH-1:0]        write_index_q;
  logic [COUNT_WIDTH-1:0]        count_q;
  logic [ENTRIES-1:0][255:0]     entry_q;

  // ==========================================================================
  // Storage entries
  // ==========================================================================

  // Every pushed word is written into the next entry, also when it goes
  // straight on to the port register, so that the gate enables come from
  // registers alone. res_ready reaches only plain flops.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    cluster_gated_bank #(
      .WIDTH (256)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push & (write_index_q == INDEX_WIDTH'(i))),
      .d       (push_data),
      .q       (entry_q[i])
    );
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic         stored;
  logic         available;
  logic         hold;
  logic         load_out;
  logic [255:0] oldest;
  logic [255:0] next_data;

  assign stored    = count_q != '0;
  assign available = stored | push;
  assign hold      = out_valid_q & ~pop;
  assign load_out  = ~hold & available;

  // One-hot selection of the oldest entry
  always_comb begin
    oldest = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest = oldest | (entry_q[i] & {256{read_index_q == INDEX_WIDTH'(i)}});
    end
  end

  assign next_data = stored ? oldest : push_data;

  always_ff @(posedge clk) begin
    if (!hold) begin
      out_data_q <= next_data;
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    return (index == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q   <= 1'b0;
      read_index_q  <= '0;
      write_index_q <= '0;
      count_q       <= '0;
    end else begin
      out_valid_q <= hold | available;
      if (load_out) begin
        read_index_q <= next_index(read_index_q);
      end
      if (push) begin
        write_index_q <= next_index(write_index_q);
      end
      if (push && !load_out) begin
        count_q <= count_q + 1'b1;
      end else if (load_out && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

endmodule
