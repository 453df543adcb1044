// ============================================================================
// cluster_sequencer.sv  Operand buffer reader and k-step issue
// ============================================================================

module cluster_sequencer #(
  parameter int COLUMNS = 4,
  parameter int BLOCKS  = 64 / COLUMNS
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,

  // Buffer
  input  logic [1:0]      readable,
  input  logic [1:0][5:0] half_end,
  input  logic [127:0]    last_vector_d,
  output logic            return_valid_q,
  output logic            return_half_q,

  // Read command, registered beside each macro pair
  output logic            read_enable_d,
  output logic [6:0]      read_address_d,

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
  logic [SPACING_WIDTH-1:0] spacing_q;
  logic [BLOCK_WIDTH-1:0]   blocks_free_q;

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

  assign read_enable_d  = issue;
  assign read_address_d = read_pointer_q;

  // ==========================================================================
  // Next state
  // ==========================================================================

  logic [6:0]               read_pointer_d;
  logic [SPACING_WIDTH-1:0] spacing_d;
  logic [BLOCK_WIDTH-1:0]   blocks_free_d;
  logic                     reserve;

  assign read_pointer_d = at_end ? {~half, 6'd0} : read_pointer_q + 7'd1;

  // Flag of the word at the read pointer, kept in a register. It is looked
  // up in the next state of the vector for each place the pointer can go,
  // so that a word written at this edge is seen, and the issue decision then
  // waits on no 128-bit lookup.
  logic [6:0] next_address;
  logic       flag_stay;
  logic       flag_next;
  logic       flag_jump;
  logic       flag_d;

  assign next_address = read_pointer_q + 7'd1;
  assign flag_stay    = last_vector_d[read_pointer_q];
  assign flag_next    = last_vector_d[next_address];
  assign flag_jump    = last_vector_d[{~half, 6'd0}];
  assign flag_d       = !step ? flag_stay : (at_end ? flag_jump : flag_next);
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
      at_first_q      <= 1'b1;
      discard_q       <= 1'b0;
      spacing_q       <= '0;
      blocks_free_q   <= BLOCK_WIDTH'(BLOCKS);
      return_valid_q  <= 1'b0;
      command_valid_q <= 1'b0;
      depth_error_q   <= 1'b0;
    end else begin
      spacing_q       <= spacing_d;
      blocks_free_q   <= blocks_free_d;
      return_valid_q  <= step & at_end;
      command_valid_q <= issue;
      depth_error_q   <= issue & cut & ~flag;
      if (step) begin
        read_pointer_q <= read_pointer_d;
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
    flag_q <= flag_d;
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
