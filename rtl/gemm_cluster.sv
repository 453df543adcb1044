// ============================================================================
// gemm_cluster.sv  Norham-GEMM cluster top
// ============================================================================

module gemm_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Fill port
  input  logic         fill_valid,
  output logic         fill_ready,
  // Lane 9 carries only the last flag in bit 0.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [639:0] fill_data,
  // verilator lint_on UNUSEDSIGNAL

  // Result port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 32 to 39 are the top's own and are stitched in the layout.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  // The tile is hardened with its default column count, which this matches.
  localparam int COLUMNS      = 4;
  localparam int TILES        = 8;
  localparam int PAIRS        = TILES / 2;
  localparam int BLOCKS       = 64 / COLUMNS;
  localparam int OUTPUT_SLOTS = 6;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Registered copies of the synchronizer output beside each region carry the
  // reset to its flops, so that no reset net spans the die. Each port has a
  // synchronizer of its own beside its pins, which closes the port at the
  // same edge as the core's without a wire across the die. The register file
  // likewise has its own, which refuses accesses from the edge at which the
  // core enters reset and also clears the file.
  logic             core_rst_n;
  logic             fill_port_rst_n;
  logic             result_port_rst_n;
  logic             registers_core_rst_n;
  logic             buffer_rst_n_q;
  logic             sequencer_rst_n_q;
  logic             step_rst_n_q;
  logic [PAIRS-1:0] pair_rst_n_q;
  logic             reader_rst_n_q;
  logic [1:0]       select_rst_n_q;
  logic             fifo_rst_n_q;
  logic             registers_rst_n_q;
  logic [TILES:0]   lane_rst_n_q;
  logic [TILES-1:0] store_rst_n_q;
  logic [TILES-1:0] tile_rst_n_q;

  synchronizer #(
    .STAGES (2)
  ) u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  synchronizer #(
    .STAGES (2)
  ) u_fill_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (fill_port_rst_n)
  );

  synchronizer #(
    .STAGES (2)
  ) u_result_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (result_port_rst_n)
  );

  synchronizer #(
    .STAGES (2)
  ) u_registers_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (registers_core_rst_n)
  );

  always_ff @(posedge clk) begin
    buffer_rst_n_q    <= core_rst_n;
    sequencer_rst_n_q <= core_rst_n;
    step_rst_n_q      <= core_rst_n;
    pair_rst_n_q      <= {PAIRS{core_rst_n}};
    reader_rst_n_q    <= core_rst_n;
    select_rst_n_q    <= {2{core_rst_n}};
    fifo_rst_n_q      <= core_rst_n;
    registers_rst_n_q <= registers_core_rst_n;
    lane_rst_n_q      <= {(TILES+1){core_rst_n}};
    store_rst_n_q     <= {TILES{core_rst_n}};
    tile_rst_n_q      <= {TILES{core_rst_n}};
  end

  // ==========================================================================
  // Fill port and buffer control
  // ==========================================================================

  logic             fill_ready_q;
  logic             fill_offer_q;
  logic             capture;
  logic             advance;
  logic             write_enable_d;
  logic [6:0]       write_address_d;
  logic             write_last;
  logic             return_valid;
  logic             return_half;
  logic [1:0]       readable;
  logic [1:0][5:0]  half_end;
  logic             vector_write;
  logic [6:0]       vector_address;
  logic             vector_last;
  logic             buffer_empty;
  logic             fill_hold;

  cluster_buffer_control u_buffer_control (
    .clk             (clk),
    .rst_n           (buffer_rst_n_q),
    .fill_valid      (fill_valid),
    .fill_last       (fill_data[576]),
    .fill_hold       (fill_hold),
    .fill_ready_q    (fill_ready_q),
    .fill_offer_q    (fill_offer_q),
    .capture         (capture),
    .advance         (advance),
    .write_enable_d  (write_enable_d),
    .write_address_d (write_address_d),
    .write_last      (write_last),
    .return_valid    (return_valid),
    .return_half     (return_half),
    .readable        (readable),
    .half_end        (half_end),
    .vector_write    (vector_write),
    .vector_address  (vector_address),
    .vector_last     (vector_last),
    .buffer_empty    (buffer_empty)
  );

  // The port's synchronizer closes it from the edge at which the core enters
  // reset, one edge before fill_ready_q itself clears.
  assign fill_ready = fill_ready_q & fill_port_rst_n;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic            run;
  logic            read_enable_d;
  logic [1:0][6:0] read_address;
  logic            command_valid;
  logic            command_first;
  logic            command_last;
  logic            block_return;
  logic            stores_empty;
  logic            depth_error;

  cluster_sequencer #(
    .COLUMNS (COLUMNS),
    .BLOCKS  (BLOCKS)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (sequencer_rst_n_q),
    .scan_en         (scan_en),
    .run             (run),
    .readable        (readable),
    .half_end        (half_end),
    .vector_write    (vector_write),
    .vector_address  (vector_address),
    .vector_last     (vector_last),
    .return_valid_q  (return_valid),
    .return_half_q   (return_half),
    .read_enable_d   (read_enable_d),
    .read_address_q  (read_address),
    .command_valid_q (command_valid),
    .command_first_q (command_first),
    .command_last_q  (command_last),
    .block_return    (block_return),
    .stores_empty    (stores_empty),
    .depth_error_q   (depth_error)
  );

  // ==========================================================================
  // Operand buffer lanes
  // ==========================================================================

  // Lane 0 holds A rows 0 to 3, lane t+1 holds B columns 0 to 3 of tile t.
  logic [TILES:0][99:0] write_elements;
  logic [TILES:0][99:0] read_elements;

  for (genvar lane = 0; lane <= TILES; lane++) begin : g_lane
    cluster_fill_lane u_fill (
      .clk       (clk),
      .scan_en   (scan_en),
      .capture   (capture),
      .advance   (advance),
      .fill_lane (fill_data[64*lane +: 64]),
      .elements  (write_elements[lane])
    );

    cluster_operand_buffer #(
      .STORE_FLAG (lane == 0),
      .DELAY      (lane != 0)
    ) u_buffer (
      .clk             (clk),
      .rst_n           (lane_rst_n_q[lane]),
      .scan_en         (scan_en),
      .write_enable_d  (write_enable_d),
      .write_address_d (write_address_d),
      .write_elements  (write_elements[lane]),
      .write_last      (write_last),
      .read_enable_d   (read_enable_d),
      .read_address_d  (read_address[lane > TILES/2]),
      .read_elements   (read_elements[lane])
    );
  end

  // ==========================================================================
  // k-step control beside the read registers
  // ==========================================================================

  logic step_valid_q;
  logic step_first_q;
  logic step_last_q;

  always_ff @(posedge clk) begin
    if (!step_rst_n_q) begin
      step_valid_q <= 1'b0;
    end else begin
      step_valid_q <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_first_q <= command_first;
    step_last_q  <= command_last;
  end

  // ==========================================================================
  // A broadcast registers
  // ==========================================================================

  // The A lanes cross up to 310 um from the middle to the outer tiles, which
  // takes two cycles. Each tile pair gets its own copy of the A register,
  // placed between the middle and the pair, and the B lanes are delayed one
  // edge in their buffers to match. The control bits stop beside each copy,
  // so that its gate enable comes from a register next to it.
  logic [PAIRS-1:0]        pair_valid_q;
  logic [PAIRS-1:0]        pair_first_q;
  logic [PAIRS-1:0]        pair_last_q;
  logic [PAIRS-1:0][99:0]  pair_a;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!pair_rst_n_q[p]) begin
        pair_valid_q[p] <= 1'b0;
      end else begin
        pair_valid_q[p] <= step_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      pair_first_q[p] <= step_first_q;
      pair_last_q[p]  <= step_last_q;
    end

    cluster_gated_bank #(
      .WIDTH (100)
    ) u_broadcast (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (pair_valid_q[p]),
      .d       (read_elements[0]),
      .q       (pair_a[p])
    );
  end

  // ==========================================================================
  // Tiles and stores
  // ==========================================================================

  logic [TILES-1:0]        pp_valid;
  logic [TILES-1:0][191:0] pp_data;
  logic [TILES-1:0]        read_request_d;
  logic [5:0]              store_address;
  logic [TILES-1:0]        store_valid;
  logic [TILES-1:0][255:0] store_data;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        op_valid;
    logic        op_first;
    logic        op_last;
    logic [99:0] op_a;
    logic [99:0] op_b;

    cluster_tile_feed u_feed (
      .clk        (clk),
      .rst_n      (lane_rst_n_q[t+1]),
      .scan_en    (scan_en),
      .valid      (pair_valid_q[t/2]),
      .first      (pair_first_q[t/2]),
      .last       (pair_last_q[t/2]),
      .a_elements (pair_a[t/2]),
      .b_elements (read_elements[t+1]),
      .op_valid   (op_valid),
      .op_first   (op_first),
      .op_last    (op_last),
      .op_a       (op_a),
      .op_b       (op_b)
    );

    gemm_tile u_tile (
      .clk       (clk),
      .rst_n     (tile_rst_n_q[t]),
      .op_valid  (op_valid),
      .op_first  (op_first),
      .op_last   (op_last),
      .op_a      (op_a),
      .op_b      (op_b),
      .pp_valid  (pp_valid[t]),
      .pp_data   (pp_data[t]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in[4*t +: 4]),
      .scan_out  (scan_out[4*t +: 4])
    );

    cluster_store #(
      .WORDS (BLOCKS * COLUMNS)
    ) u_store (
      .clk            (clk),
      .rst_n          (store_rst_n_q[t]),
      .scan_en        (scan_en),
      .pp_valid       (pp_valid[t]),
      .pp_data        (pp_data[t]),
      .read_request_d (read_request_d[t]),
      .read_address_d (store_address),
      .data_valid_q   (store_valid[t]),
      .data_q         (store_data[t])
    );
  end

  // ==========================================================================
  // Result reader and output
  // ==========================================================================

  logic pop_q;
  logic slots_free;

  cluster_result_reader #(
    .COLUMNS (COLUMNS),
    .BLOCKS  (BLOCKS),
    .TILES   (TILES),
    .SLOTS   (OUTPUT_SLOTS)
  ) u_reader (
    .clk            (clk),
    .rst_n          (reader_rst_n_q),
    .pp_valid       (pp_valid[TILES/2]),
    .read_request_d (read_request_d),
    .read_address_q (store_address),
    .block_return_q (block_return),
    .pop_q          (pop_q),
    .slots_free     (slots_free)
  );

  // Stores 0 to 3 and 4 to 7 merge on either side of the middle.
  logic               west_valid;
  logic [255:0]       west_data;
  logic               east_valid;
  logic [255:0]       east_data;

  cluster_result_select #(
    .INPUTS (TILES/2)
  ) u_select_west (
    .clk              (clk),
    .rst_n            (select_rst_n_q[0]),
    .scan_en          (scan_en),
    .data_valid       (store_valid[TILES/2-1:0]),
    .data             (store_data[TILES/2-1:0]),
    .selected_valid_q (west_valid),
    .selected_q       (west_data)
  );

  cluster_result_select #(
    .INPUTS (TILES/2)
  ) u_select_east (
    .clk              (clk),
    .rst_n            (select_rst_n_q[1]),
    .scan_en          (scan_en),
    .data_valid       (store_valid[TILES-1:TILES/2]),
    .data             (store_data[TILES-1:TILES/2]),
    .selected_valid_q (east_valid),
    .selected_q       (east_data)
  );

  logic out_valid_q;
  logic out_valid_copy_q;

  cluster_result_fifo #(
    .SLOTS (OUTPUT_SLOTS)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (fifo_rst_n_q),
    .scan_en     (scan_en),
    .push        (west_valid | east_valid),
    .push_data   (west_data | east_data),
    .out_valid_q (out_valid_q),
    .out_valid_copy_q (out_valid_copy_q),
    .out_data    (res_data),
    .offered     (res_valid),
    .ready       (res_ready),
    .pop_q       (pop_q)
  );

  assign res_valid = out_valid_q & result_port_rst_n;

  // ==========================================================================
  // Stall flags
  // ==========================================================================

  // The fill flag is formed one edge after the port samples fill_valid,
  // from the port register's copy of it and the ready of that cycle, and
  // the result flag is registered beside its port and again on the way to
  // the register file. Both reach the counters two edges after the port
  // samples them. The fill flag reads fill_ready_q itself, since the hold
  // can clear it while the port register empties, and a copy of the port's
  // valid register. The result flag reads copies of its port's registers.
  // Both leave out the ports' reset synchronizers.
  logic fill_ready_seen_q;
  logic fill_stall_q;
  logic result_stall_q;
  logic result_stall_relay_q;

  always_ff @(posedge clk) begin
    fill_ready_seen_q    <= fill_ready_q;
    fill_stall_q         <= fill_offer_q & ~fill_ready_seen_q;
    result_stall_q       <= out_valid_copy_q & ~res_ready;
    result_stall_relay_q <= result_stall_q;
  end

  // ==========================================================================
  // APB bridge and register file
  // ==========================================================================

  // The parts of IDLE are registered beside their sources before they cross
  // to the register file, which delays STATUS.IDLE by one cycle.
  logic buffer_idle_q;
  logic stores_idle_q;
  logic output_idle_q;

  always_ff @(posedge clk) begin
    buffer_idle_q <= buffer_empty;
    stores_idle_q <= stores_empty;
    output_idle_q <= slots_free;
  end

  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        bridge_in_reset;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  cluster_apb_bridge u_apb_bridge (
    .pclk              (pclk),
    .presetn           (presetn),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request_q         (request),
    .request_address_q (request_address),
    .request_write_q   (request_write),
    .request_data_q    (request_data),
    .in_reset          (bridge_in_reset),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error)
  );

  cluster_registers #(
    .COLUMNS (COLUMNS)
  ) u_registers (
    .clk              (clk),
    .rst_n            (registers_rst_n_q),
    .core_rst_n       (registers_core_rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .bridge_in_reset  (bridge_in_reset),
    .apb_reset_n      (presetn),
    .acknowledge_q    (acknowledge),
    .response_data_q  (response_data),
    .response_error_q (response_error),
    .kstep            (command_valid),
    .kstep_last       (command_last),
    .depth_error      (depth_error),
    .idle             (buffer_idle_q & stores_idle_q & output_idle_q),
    .fill_stall       (fill_stall_q),
    .result_stall     (result_stall_relay_q),
    .run              (run),
    .fill_hold        (fill_hold)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out[39:32] = '0;

endmodule
