// ============================================================================
// cluster_buffer_control.sv  Fill pipeline control and buffer half ownership
// ============================================================================

module cluster_buffer_control (
  input  logic             clk,
  input  logic             rst_n,

  // Fill port
  input  logic             fill_valid,
  input  logic             fill_last,
  input  logic             fill_hold,
  output logic             fill_ready_q,
  output logic             fill_offer_q,
  output logic             capture,
  output logic             advance,

  // Buffer write, registered beside each macro pair
  output logic             write_enable_d,
  output logic [6:0]       write_address_d,
  output logic             write_last,

  // Sequencer
  input  logic             return_valid,
  input  logic             return_half,
  output logic [1:0]       readable,
  output logic [1:0][5:0]  half_end,
  output logic             vector_write,
  output logic [6:0]       vector_address,
  output logic             vector_last,

  output logic             buffer_empty
);

  // ==========================================================================
  // State
  // ==========================================================================

  logic            offer_q;
  logic            valid_q;
  logic            port_valid_q;
  logic            port_last_q;
  logic            stage_valid_q;
  logic            stage_last_q;
  logic            write_q;
  logic [6:0]      write_address_q;
  // Lookahead of the write address, so that the write command and the full
  // pass wait on no adder or compare
  logic [6:0]      plus_one_q;
  logic            last_slot_q;
  logic [1:0]      owner_q;
  logic [1:0][5:0] half_end_q;
  logic            tail_last_q;
  logic [5:0]      tail_address_q;
  logic            vector_write_q;

  // ==========================================================================
  // Fill hold
  // ==========================================================================

  // CTRL.FILL_HOLD is registered beside the port as an open flag, which
  // gates fill_ready_q, and again with the reset for the early pass. A held
  // port closes like a full buffer. The early pass takes only offers made
  // while the port is open, so a word refused under the hold does not hold
  // back a finished reduction, and the stall flag takes every offer. The
  // open flag has no reset, since the register file clears FILL_HOLD
  // throughout the core reset.
  logic open_q;
  logic ready_reset_q;

  always_ff @(posedge clk) begin
    open_q        <= ~fill_hold;
    ready_reset_q <= rst_n & open_q;
  end

  // ==========================================================================
  // Fill pipeline
  // ==========================================================================

  // fill_ready_q promises that the port register empties or moves on at the
  // next edge, so the port register may capture whenever it is set. The
  // hold clears fill_ready_q also while the stage can take the port's word:
  // the word then moves on and the port register empties without a new
  // capture, and fill_ready_d counts it as full for that edge.
  logic accept;
  logic port_valid_d;
  logic stage_valid_d;

  assign accept        = fill_valid & fill_ready_q;
  assign capture       = fill_ready_q;
  assign advance       = ~stage_valid_q | write_q;
  assign port_valid_d  = fill_ready_q ? accept : port_valid_q;
  assign stage_valid_d = advance ? port_valid_q : stage_valid_q;

  // ==========================================================================
  // Half handover
  // ==========================================================================

  // Full pass on the 64th write. Early pass when the half holds a written
  // word with the last flag, wherever it lies in the half, and nothing is
  // offered or in flight, so that reductions of any depth pack across halves
  // while the stream runs; words of the next reduction written behind that
  // word pass with the half. The offer is taken from the port register's
  // copy of fill_valid, which keeps the port off the write address.
  logic       current_half;
  logic       pass_full;
  logic       pass_early;
  logic [1:0] returned;
  logic [1:0] passed_full;
  logic [1:0] passed_early;
  logic [1:0] owner_d;

  assign current_half = write_address_q[6];
  assign pass_full    = write_q & last_slot_q;
  assign pass_early   = ~owner_q[current_half]
                      & (write_address_q[5:0] != 6'd0)
                      & tail_last_q
                      & ~port_valid_q
                      & ~stage_valid_q
                      & ~vector_write_q
                      & ~offer_q;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign returned[h]     = return_valid & (return_half == h);
    assign passed_full[h]  = pass_full & (current_half == h);
    assign passed_early[h] = pass_early & (current_half == h);
    assign owner_d[h]      = (owner_q[h] & ~returned[h]) | passed_full[h] | passed_early[h];
  end

  // ==========================================================================
  // Write pointer and next write
  // ==========================================================================

  // The write decision leaves out the early pass on purpose. An early pass
  // needs an empty pipeline, so it never meets a word that could be written,
  // and this keeps the pass off the path to fill_ready.
  logic [6:0] stepped_address;
  logic [1:0] owner_for_write;
  logic       fill_ready_d;

  assign stepped_address = write_q ? plus_one_q : write_address_q;
  assign write_address_d = pass_early ? {~current_half, 6'd0} : stepped_address;
  assign owner_for_write = (owner_q & ~returned) | passed_full;
  assign write_enable_d  = stage_valid_d & ~owner_for_write[stepped_address[6]];
  assign fill_ready_d    = ~port_valid_d | ~stage_valid_d | write_enable_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q    <= 1'b0;
      offer_q         <= 1'b0;
      valid_q         <= 1'b0;
      port_valid_q    <= 1'b0;
      stage_valid_q   <= 1'b0;
      write_q         <= 1'b0;
      write_address_q <= 7'd0;
      plus_one_q      <= 7'd1;
      last_slot_q     <= 1'b0;
      owner_q         <= 2'b00;
      half_end_q      <= {2{6'd63}};
      tail_last_q     <= 1'b0;
      vector_write_q  <= 1'b0;
    end else begin
      fill_ready_q    <= fill_ready_d & open_q;
      offer_q         <= fill_valid & ready_reset_q;
      valid_q         <= fill_valid;
      port_valid_q    <= port_valid_d & (fill_ready_q | ~advance);
      stage_valid_q   <= stage_valid_d;
      write_q         <= write_enable_d;
      write_address_q <= write_address_d;
      plus_one_q      <= write_address_d + 7'd1;
      last_slot_q     <= write_address_d[5:0] == 6'd63;
      owner_q         <= owner_d;
      for (int h = 0; h < 2; h++) begin
        if (passed_early[h]) begin
          half_end_q[h] <= tail_address_q;
        end else if (returned[h]) begin
          half_end_q[h] <= 6'd63;
        end
      end
      vector_write_q  <= write_q;
      // A flag of the fill side's current half: set by a write with the
      // last flag, cleared when the fill side leaves the half
      if (pass_full | pass_early) begin
        tail_last_q <= 1'b0;
      end else if (write_q & stage_last_q) begin
        tail_last_q <= 1'b1;
      end
    end
  end

  // Last flag beside the data, and the address of the newest write, which
  // ends a half that passes early
  always_ff @(posedge clk) begin
    if (write_q) begin
      tail_address_q <= write_address_q[5:0];
    end
    if (capture) begin
      port_last_q <= fill_last;
    end
    if (advance) begin
      stage_last_q <= port_last_q;
    end
  end


  assign fill_offer_q = valid_q;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // A half's end stays at 63 from its return until an early pass sets it,
  // so a half passed full is read at once with its end already in place.
  assign half_end     = half_end_q;
  assign write_last   = stage_last_q;

  // The sequencer keeps its copy of the last flags from the write as it
  // reaches the macros, and updates it one edge later. The early pass waits
  // for that edge on vector_write_q, so the sequencer never looks up a flag
  // that is still on its way.
  assign vector_write   = write_q;
  assign vector_address = write_address_q;
  assign vector_last    = stage_last_q;
  assign readable     = owner_q | passed_full;
  assign buffer_empty = ~port_valid_q & ~stage_valid_q & (owner_q == 2'b00)
                      & (write_address_q[5:0] == 6'd0);

endmodule
