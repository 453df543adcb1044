// ============================================================================
// cluster_event_counter.sv  Wrapping 32-bit event counter with clear
// ============================================================================

module cluster_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] q
);

  localparam int SEGMENTS = 4;
  localparam int WIDTH    = 8;

  // The counter steps in segments of 8 bits. A segment steps when every
  // segment below it holds all ones, which each segment registers with its
  // own step, so that no edge waits on a carry through 32 bits. full_q[s]
  // is set exactly while segment s holds all ones.
  logic [SEGMENTS-1:0][WIDTH-1:0] segment_q;
  logic [SEGMENTS-1:0]            full_q;
  logic [SEGMENTS:0]              carry;

  assign carry[0] = count;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    assign carry[s+1] = carry[s] & full_q[s];

    cluster_gated_bank_reset #(
      .WIDTH (WIDTH + 1)
    ) u_segment (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (clear | carry[s]),
      .d       (clear ? '0 : {segment_q[s] == WIDTH'(2 ** WIDTH - 2), segment_q[s] + WIDTH'(1)}),
      .q       ({full_q[s], segment_q[s]})
    );
  end

  assign q = segment_q;

endmodule
