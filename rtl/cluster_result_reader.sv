// ============================================================================
// cluster_result_reader.sv  Result block reader over the eight stores
// ============================================================================

module cluster_result_reader #(
  parameter int COLUMNS = 4,
  parameter int BLOCKS  = 64 / COLUMNS,
  parameter int TILES   = 8,
  parameter int SLOTS   = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  // Copy of the tiles' pp_valid, which all tiles raise in the same cycles
  input  logic             pp_valid,

  // Stores
  output logic [TILES-1:0] read_request_d,
  output logic [5:0]       read_address_q,
  output logic             block_return_q,

  // Output FIFO, one edge after the transfer
  input  logic             pop_q,
  output logic             slots_free
);

  localparam int WORDS        = BLOCKS * COLUMNS;
  localparam int TILE_WIDTH   = $clog2(TILES);
  localparam int COLUMN_WIDTH = $clog2(COLUMNS);
  localparam int BLOCK_WIDTH  = $clog2(BLOCKS + 1);
  localparam int SLOT_WIDTH   = $clog2(SLOTS + 1);

  // ==========================================================================
  // Written blocks
  // ==========================================================================

  logic                    write_q;
  logic [COLUMN_WIDTH-1:0] write_column_q;
  logic                    block_written;

  assign block_written = write_q & (write_column_q == COLUMN_WIDTH'(COLUMNS - 1));

  // ==========================================================================
  // Request and retry
  // ==========================================================================

  // A store write at this edge wins over the request, which the store then
  // keeps for the next edge. The address of the next request is held ready
  // in a register, so that the wire to the stores starts at a flop.
  logic                    request_valid_q;
  logic                    request_end_q;
  logic [5:0]              base_q;
  logic [TILE_WIDTH-1:0]   tile_q;
  logic [COLUMN_WIDTH-1:0] column_q;
  logic [BLOCK_WIDTH-1:0]  ready_blocks_q;
  logic [SLOT_WIDTH-1:0]   slots_q;

  logic                    hold;
  logic                    success;
  logic                    new_request;
  logic                    block_end;
  logic [5:0]              next_base;

  assign hold        = request_valid_q & write_q;
  assign success     = request_valid_q & ~write_q;
  // A slot freed at the last edge is used at once, so that the registered
  // transfer costs the loop no cycle.
  assign new_request = ~hold & (ready_blocks_q != '0) & ((slots_q != '0) | pop_q);
  assign block_end   = (tile_q == TILE_WIDTH'(TILES - 1)) & (column_q == COLUMN_WIDTH'(COLUMNS - 1));

  assign next_base   = (base_q == 6'(WORDS - COLUMNS)) ? 6'd0 : base_q + 6'(COLUMNS);

  for (genvar t = 0; t < TILES; t++) begin : g_request
    assign read_request_d[t] = new_request & (tile_q == TILE_WIDTH'(t));
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [BLOCK_WIDTH-1:0] ready_blocks_d;
  logic [SLOT_WIDTH-1:0]  slots_d;
  logic                   block_taken;

  assign block_taken = new_request & block_end;

  always_comb begin
    ready_blocks_d = ready_blocks_q;
    if (block_written && !block_taken) begin
      ready_blocks_d = ready_blocks_q + 1'b1;
    end else if (block_taken && !block_written) begin
      ready_blocks_d = ready_blocks_q - 1'b1;
    end
  end

  always_comb begin
    slots_d = slots_q;
    if (new_request && !pop_q) begin
      slots_d = slots_q - 1'b1;
    end else if (pop_q && !new_request) begin
      slots_d = slots_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q         <= 1'b0;
      write_column_q  <= '0;
      request_valid_q <= 1'b0;
      read_address_q  <= 6'd0;
      base_q          <= 6'd0;
      tile_q          <= '0;
      column_q        <= '0;
      ready_blocks_q  <= '0;
      slots_q         <= SLOT_WIDTH'(SLOTS);
      block_return_q  <= 1'b0;
    end else begin
      write_q         <= pp_valid;
      request_valid_q <= hold | new_request;
      ready_blocks_q  <= ready_blocks_d;
      slots_q         <= slots_d;
      block_return_q  <= success & request_end_q;
      if (write_q) begin
        write_column_q <= block_written ? '0 : write_column_q + 1'b1;
      end
      if (new_request) begin
        if (column_q != COLUMN_WIDTH'(COLUMNS - 1)) begin
          column_q       <= column_q + 1'b1;
          read_address_q <= read_address_q + 6'd1;
        end else begin
          column_q <= '0;
          if (!block_end) begin
            tile_q         <= tile_q + 1'b1;
            read_address_q <= base_q;
          end else begin
            tile_q         <= '0;
            base_q         <= next_base;
            read_address_q <= next_base;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      request_end_q <= block_end;
    end
  end

  assign slots_free = slots_q == SLOT_WIDTH'(SLOTS);

endmodule
