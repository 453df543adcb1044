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
  output logic         out_valid_copy_q,
  output logic [255:0] out_data,
  input  logic         offered,
  input  logic         ready,
  output logic         pop_q
);

  // Two slots are the port registers, the rest are storage entries.
  localparam int ENTRIES     = SLOTS - 2;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam int COPIES      = 8;
  localparam int PART        = 256 / COPIES;

  logic [INDEX_WIDTH-1:0]        read_index_q;
  logic [INDEX_WIDTH-1:0]        write_index_q;
  logic [COUNT_WIDTH-1:0]        count_q;
  logic [ENTRIES-1:0][255:0]     entry_q;

  // ==========================================================================
  // Storage entries
  // ==========================================================================

  // Every pushed word is written into the next entry, also when it goes
  // straight on to a port register, so that the gate enables come from
  // registers alone.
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
  // Port registers
  // ==========================================================================

  // Two port registers take turns on res_data. A register is refilled only
  // from the edge after its word was taken, so the load enables come from
  // registers, and res_ready reaches only the few flops of the handshake.
  // The port shows the older word, and a second word waits behind it.
  logic                    second_q;
  logic [COPIES-1:0]       select_q;
  logic                    stored;
  logic                    available;
  logic                    empty_side;
  logic [1:0]              load;
  logic                    loaded;
  logic [255:0]            oldest;
  logic [255:0]            next_data;
  logic [1:0][255:0]       port_q;

  assign stored     = count_q != '0;
  assign available  = stored | push;
  assign empty_side = select_q[0] ^ out_valid_q;
  assign load[0]    = available & ~second_q & ~empty_side;
  assign load[1]    = available & ~second_q & empty_side;
  assign loaded     = available & ~second_q;

  // One-hot selection of the oldest entry
  always_comb begin
    oldest = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest = oldest | (entry_q[i] & {256{read_index_q == INDEX_WIDTH'(i)}});
    end
  end

  assign next_data = stored ? oldest : push_data;

  for (genvar side = 0; side < 2; side++) begin : g_port
    cluster_gated_bank #(
      .WIDTH (256)
    ) u_port (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (load[side]),
      .d       (next_data),
      .q       (port_q[side])
    );
  end

  // Each copy of the select drives one eighth of the port.
  for (genvar c = 0; c < COPIES; c++) begin : g_select
    assign out_data[PART*c +: PART] = select_q[c] ? port_q[1][PART*c +: PART]
                                                  : port_q[0][PART*c +: PART];
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // Each flop that depends on a transfer takes one of two next states formed
  // from registers alone, and res_ready only chooses between them, because
  // it arrives late in the cycle.
  logic              kept_valid;
  logic              taken_valid;
  logic              kept_second;
  logic              taken_second;
  logic [COPIES-1:0] kept_select;
  logic [COPIES-1:0] taken_select;
  logic              taken_pop;

  assign kept_valid   = rst_n & (out_valid_q | second_q | loaded);
  assign taken_valid  = rst_n & ((out_valid_q & ~offered) | second_q | loaded);
  assign kept_second  = rst_n & (second_q | (out_valid_q & loaded));
  assign taken_second = kept_second & ~offered;
  assign kept_select  = {COPIES{rst_n}} & select_q;
  assign taken_select = {COPIES{rst_n}} & (select_q ^ {COPIES{offered}});
  assign taken_pop    = rst_n & offered;

  always_ff @(posedge clk) begin
    out_valid_q <= ready ? taken_valid : kept_valid;
    second_q    <= ready ? taken_second : kept_second;
    select_q    <= ready ? taken_select : kept_select;
    pop_q       <= ready & taken_pop;
  end

  // out_valid_q formed again for the stall flag, from the FIFO's registers
  // and res_ready, so that the flag adds no load to the port's valid path.
  // It leaves out the port's reset, and differs from out_valid_q only on
  // the edges at which the FIFO enters reset.
  always_ff @(posedge clk) begin
    out_valid_copy_q <= rst_n & (second_q | available | (out_valid_copy_q & ~ready));
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    return (index == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index_q  <= '0;
      write_index_q <= '0;
      count_q       <= '0;
    end else begin
      if (loaded) begin
        read_index_q <= next_index(read_index_q);
      end
      if (push) begin
        write_index_q <= next_index(write_index_q);
      end
      if (push && !loaded) begin
        count_q <= count_q + 1'b1;
      end else if (loaded && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

endmodule
