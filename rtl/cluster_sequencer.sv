// ============================================================================
// cluster_sequencer.sv  Operand buffer reader and k-step issue
// ============================================================================

module cluster_sequencer #(
  parameter int COLUMNS = 4,
  parameter int BLOCKS  = 64 / COLUMNS
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            run,

  // Buffer
  input  logic [1:0]      readable,
  input  logic [1:0][5:0] half_end,
  input  logic            vector_write,
  input  logic [6:0]      vector_address,
  input  logic            vector_last,
  output logic            return_valid_q,
  output logic            return_half_q,

  // Read command, registered beside each macro pair. The address has one
  // copy for the west lanes and one for the east lanes.
  output logic            read_enable_d,
  output logic [1:0][6:0] read_address_q,

  // Issued k-step
  output logic            command_valid_q,
  output logic            command_first_q,
  output logic            command_last_q,

  // Stores
  input  logic            block_return,
  output logic            stores_empty,

  output logic            depth_error_q
);

  localparam int SPACING_WIDTH = $clog2(COLUMNS);
  localparam int BLOCK_WIDTH   = $clog2(BLOCKS + 1);
  localparam int DEPTH_LIMIT   = 4096;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [6:0]               read_pointer_q;
  logic                     at_first_q;
  logic                     discard_q;
  logic [11:0]              depth_q;
  logic                     at_limit_q;
  logic                     flag_q;
  logic                     flag_next_q;
  logic                     look_two_q;
  logic                     look_three_q;
  logic [15:0]              window_q;
  logic [2:0]               window_column_q;
  logic [15:0]              row_q;
  logic                     stepped_q;
  logic [SPACING_WIDTH-1:0] spacing_q;
  logic [BLOCK_WIDTH-1:0]   blocks_free_q;

  // ==========================================================================
  // Last-flag vector
  // ==========================================================================

  // Written one edge after the macros, from a registered decode of the write
  // address, so that each bit waits on one gate.
  logic         vector_write_q;
  logic [15:0]  vector_row_q;
  logic [7:0]   vector_column_q;
  logic         vector_last_q;
  logic [127:0] last_vector;
  logic [127:0] last_vector_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_write_q <= 1'b0;
    end else begin
      vector_write_q <= vector_write;
    end
  end

  always_ff @(posedge clk) begin
    vector_row_q    <= 16'd1 << vector_address[6:3];
    vector_column_q <= 8'd1 << vector_address[2:0];
    vector_last_q   <= vector_last;
  end

  for (genvar i = 0; i < 128; i++) begin : g_vector
    assign last_vector_d[i] = (vector_row_q[i/8] & vector_column_q[i%8]) ? vector_last_q : last_vector[i];
  end

  cluster_gated_bank #(
    .WIDTH (128)
  ) u_last_vector (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (vector_write_q),
    .d       (last_vector_d),
    .q       (last_vector)
  );

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  logic       half;
  logic       at_end;
  logic       flag;
  logic       cut;
  logic       issue_last;
  logic       space_ok;
  logic       spacing_ok;
  logic       step;
  logic       issue;

  assign half       = read_pointer_q[6];
  assign at_end     = read_pointer_q[5:0] == half_end[half];
  assign flag       = flag_q;
  assign cut        = ~at_first_q & at_limit_q;
  assign issue_last = flag | cut;
  assign space_ok   = ~at_first_q | (blocks_free_q != '0);
  assign spacing_ok = ~issue_last | (spacing_q == '0);

  // Words after a depth cut are stepped over without a read or an issue.
  assign step  = readable[half] & run & (discard_q | (space_ok & spacing_ok));
  assign issue = step & ~discard_q;

  assign read_enable_d = issue;

  // ==========================================================================
  // Next state
  // ==========================================================================

  logic [6:0]               read_pointer_d;
  logic [SPACING_WIDTH-1:0] spacing_d;
  logic [BLOCK_WIDTH-1:0]   blocks_free_d;
  logic                     reserve;

  assign read_pointer_d = at_end ? {~half, 6'd0} : read_pointer_q + 7'd1;

  // Flags of the word at the read pointer and of the word after it, kept in
  // registers, so that the issue decision waits on no 128-bit lookup. A
  // pointer that waits at the start of a half may wait for words still to be
  // written, so the flags there are looked up afresh in every cycle.
  // Elsewhere the pointer stands in an owned half, whose words were all
  // written before it passed. The flag two words ahead is looked up in two
  // cycles: the two rows of eight flags from the pointer's row on are
  // registered first, and the flags two and three words after the next
  // pointer are picked from them one cycle later.
  logic [15:0]  window_d;
  logic [3:0]   window_index;
  logic         at_start;
  logic         flag_stay;
  logic         flag_next_stay;
  logic         flag_after_next;
  logic         flag_jump;
  logic         flag_jump_next;
  logic         flag_d;
  logic         flag_next_d;
  logic         look_two_d;
  logic         look_three_d;

  assign at_start = read_pointer_q[5:0] == 6'd0;

  // The pointer's row is also kept one-hot, so that the window needs no
  // decode of the pointer.
  logic [15:0] row_d;

  assign row_d = at_end ? (half ? 16'h0001 : 16'h0100)
                        : ((read_pointer_q[2:0] == 3'd7) ? {row_q[14:0], row_q[15]} : row_q);

  always_comb begin
    window_d = '0;
    for (int row = 0; row < 16; row++) begin
      window_d = window_d | ({last_vector[8*((row+1)%16) +: 8], last_vector[8*row +: 8]} & {16{row_q[row]}});
    end
  end

  assign window_index = {1'b0, window_column_q} + 4'd2 + {3'd0, stepped_q};
  assign look_two_d   = at_start ? last_vector[{half, 6'd2}] : window_q[window_index];
  assign look_three_d = at_start ? last_vector[{half, 6'd3}] : window_q[window_index + 4'd1];

  assign flag_stay       = at_start ? last_vector[{half, 6'd0}] : flag_q;
  assign flag_next_stay  = at_start ? last_vector[{half, 6'd1}] : flag_next_q;
  assign flag_after_next = at_start ? last_vector[{half, 6'd2}] : (stepped_q ? look_three_q : look_two_q);
  assign flag_jump       = last_vector[{~half, 6'd0}];
  assign flag_jump_next  = last_vector[{~half, 6'd1}];
  assign flag_d          = !step ? flag_stay : (at_end ? flag_jump : flag_next_q);
  assign flag_next_d     = !step ? flag_next_stay : (at_end ? flag_jump_next : flag_after_next);
  assign reserve        = issue & at_first_q;

  always_comb begin
    spacing_d = spacing_q;
    if (issue && issue_last) begin
      spacing_d = SPACING_WIDTH'(COLUMNS - 1);
    end else if (spacing_q != '0) begin
      spacing_d = spacing_q - 1'b1;
    end
  end

  always_comb begin
    blocks_free_d = blocks_free_q;
    if (reserve && !block_return) begin
      blocks_free_d = blocks_free_q - 1'b1;
    end else if (block_return && !reserve) begin
      blocks_free_d = blocks_free_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q  <= 7'd0;
      read_address_q  <= '0;
      row_q           <= 16'h0001;
      at_first_q      <= 1'b1;
      discard_q       <= 1'b0;
      spacing_q       <= '0;
      blocks_free_q   <= BLOCK_WIDTH'(BLOCKS);
      return_valid_q  <= 1'b0;
      stepped_q       <= 1'b0;
      command_valid_q <= 1'b0;
      depth_error_q   <= 1'b0;
    end else begin
      spacing_q       <= spacing_d;
      blocks_free_q   <= blocks_free_d;
      return_valid_q  <= step & at_end;
      stepped_q       <= step;
      command_valid_q <= issue;
      depth_error_q   <= issue & cut & ~flag;
      if (step) begin
        read_pointer_q <= read_pointer_d;
        read_address_q <= {2{read_pointer_d}};
        row_q          <= row_d;
      end
      if (issue) begin
        at_first_q <= issue_last;
        discard_q  <= cut & ~flag;
      end else if (step && flag) begin
        discard_q  <= 1'b0;
      end
    end
  end

  // Datapath of the issue
  always_ff @(posedge clk) begin
    flag_q          <= flag_d;
    flag_next_q     <= flag_next_d;
    window_q        <= window_d;
    window_column_q <= read_pointer_q[2:0];
    look_two_q      <= look_two_d;
    look_three_q    <= look_three_d;
    if (issue) begin
      depth_q         <= at_first_q ? 12'd1 : depth_q + 12'd1;
      at_limit_q      <= ~at_first_q & (depth_q == 12'(DEPTH_LIMIT - 2));
      command_first_q <= at_first_q;
      command_last_q  <= issue_last;
    end
    if (step) begin
      return_half_q <= half;
    end
  end

  assign stores_empty = blocks_free_q == BLOCK_WIDTH'(BLOCKS);

endmodule
