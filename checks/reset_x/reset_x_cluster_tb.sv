// ============================================================================
// reset_x_cluster_tb.sv  Four-state reset bench of the cluster
// ============================================================================

`timescale 1ns/1ps

module reset_x_cluster_tb;

  localparam real CLK_PERIOD   = 0.68;
  localparam real PCLK_PERIOD  = 10.0;
  // Minimum reset lengths of the specification
  localparam int  CORE_RESET   = 16;
  localparam int  APB_RESET    = 4;
  // The domain has entered reset after the synchronizer's third edge.
  localparam int  ENTRY_EDGES  = 3;
  localparam int  RUN_CYCLES   = 800;
  localparam int  APB_TIMEOUT  = 40;
  localparam int  DEPTHS [4]   = '{3, 1, 8, 70};
  // Tile reset bounds, in clk edges after rst_n falls or rises
  localparam int  TILE_ENTRY   = 4;
  localparam int  TILE_HOLD    = 2;
  localparam int  TILE_RELEASE = 4;
  localparam int  TILES        = 8;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         fill_valid  = 1'b0;
  logic         fill_ready;
  logic [639:0] fill_data   = '0;
  logic         res_valid;
  logic         res_ready   = 1'b1;
  logic [255:0] res_data;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [39:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  gemm_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (40'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Watches
  // ==========================================================================

  // Each output is watched from the edge at which its domain has entered
  // reset, to the end of the run.
  logic core_armed = 1'b0;
  logic apb_armed  = 1'b0;
  logic core_reset = 1'b1;
  logic apb_reset  = 1'b1;

  initial begin
    repeat (ENTRY_EDGES) @(posedge clk);
    core_armed = 1'b1;
  end

  initial begin
    repeat (ENTRY_EDGES) @(posedge pclk);
    apb_armed = 1'b1;
  end

  reset_x_watch u_fill_ready  (.clk(clk),  .armed(core_armed), .in_reset(core_reset), .value(fill_ready));
  reset_x_watch u_res_valid   (.clk(clk),  .armed(core_armed), .in_reset(core_reset), .value(res_valid));
  reset_x_watch u_apb_pready  (.clk(pclk), .armed(apb_armed),  .in_reset(apb_reset),  .value(apb_pready));
  reset_x_watch u_apb_pslverr (.clk(pclk), .armed(apb_armed),  .in_reset(apb_reset),  .value(apb_pslverr));

  // Data outputs, reported only
  int result_words   = 0;
  int result_x       = 0;
  int read_data_seen = 0;
  int read_data_x    = 0;

  // A result word is counted at the edge that takes it.
  always @(posedge clk) begin
    if (core_armed && res_valid === 1'b1 && res_ready === 1'b1) begin
      result_words++;
      result_x += int'($isunknown(res_data));
    end
  end

  always @(negedge pclk) begin
    if (apb_armed && apb_pready === 1'b1) begin
      read_data_seen++;
      read_data_x += int'($isunknown(apb_prdata));
    end
  end

  // ==========================================================================
  // Registers of register map revision 1
  // ==========================================================================

  // REVISION1_REGISTERS, a concatenation defined in a file of its own, names
  // the registers that revision 1 added. Every bit of them must be known at
  // each clk edge from the end of the first CTRL write on, the write that
  // sets COUNT, which gates the counters.
  int revision1_samples = 0;
  int revision1_unknown = 0;
  logic revision1_armed = 1'b0;
`ifdef REVISION1_REGISTERS
  always @(posedge clk) begin
    if (revision1_armed && !core_reset) begin
      revision1_samples++;
      revision1_unknown += int'($isunknown(`REVISION1_REGISTERS));
    end
  end
`endif

  // ==========================================================================
  // Tile resets
  // ==========================================================================

  // Every tile's rst_n pin must be 0 from TILE_ENTRY edges after rst_n falls
  // until TILE_HOLD edges after it rises, and 1 from TILE_RELEASE edges after
  // it rises. The pins are read inside the design because a tile that misses
  // the reset shows nothing at the ports, since its pipeline empties while
  // the store behind it is still in reset.
  logic [TILES-1:0] tile_resets;

  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    assign tile_resets[t] = dut.g_tile[t].u_tile.rst_n;
  end

  // rst_n is low from time 0, so the power-up reset falls before edge 1.
  int clk_edges     = 0;
  int fall_edge     = 0;
  int rise_edge     = -1;
  int tile_held     = 0;
  int tile_released = 0;
  int tile_misses   = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(rst_n) begin
    if (rst_n === 1'b0) begin
      fall_edge = clk_edges;
      rise_edge = -1;
    end else if (rst_n === 1'b1) begin
      rise_edge = clk_edges;
    end
  end

  always @(negedge clk) begin
    if (clk_edges >= fall_edge + TILE_ENTRY && (rise_edge < 0 || clk_edges <= rise_edge + TILE_HOLD)) begin
      tile_held++;
      if (tile_resets !== '0) begin
        tile_misses++;
        if (tile_misses <= 4) begin
          $error("tile rst_n %b at edge %0d after rst_n fell, expected all 0", tile_resets, clk_edges - fall_edge);
        end
      end
    end
    if (rise_edge >= 0 && clk_edges >= rise_edge + TILE_RELEASE) begin
      tile_released++;
      if (tile_resets !== '1) begin
        tile_misses++;
        if (tile_misses <= 4) begin
          $error("tile rst_n %b at edge %0d after rst_n rose, expected all 1", tile_resets, clk_edges - rise_edge);
        end
      end
    end
  end

  // ==========================================================================
  // Core side: reset, fill words and result backpressure
  // ==========================================================================

  int words_sent = 0;
  int words_due  = 0;
  int core_done  = 0;

  initial begin
    foreach (DEPTHS[i]) begin
      words_due += DEPTHS[i];
    end

    repeat (CORE_RESET) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b1;
    core_reset = 1'b0;

    // A fill word is offered in most cycles and held until it is taken.
    foreach (DEPTHS[i]) begin
      for (int k = 0; k < DEPTHS[i]; k++) begin
        while ($urandom_range(4) == 0) begin
          @(negedge clk);
        end
        for (int lane = 0; lane < 9; lane++) begin
          fill_data[64*lane +: 64] = {$urandom, $urandom};
        end
        fill_data[639:576] = {63'd0, k == DEPTHS[i] - 1};
        // fill_ready has settled in the low phase and holds for the next edge.
        fill_valid = 1'b1;
        while (fill_ready !== 1'b1) begin
          @(negedge clk);
        end
        @(negedge clk);
        fill_valid = 1'b0;
        words_sent++;
      end
    end

    while (core_done < RUN_CYCLES) begin
      @(negedge clk);
    end
  end

  // Backpressure on one cycle in four
  always @(negedge clk) begin
    if (!core_reset) begin
      res_ready = $urandom_range(3) != 0;
      core_done++;
    end
  end

  // ==========================================================================
  // APB side: reset and a few accesses
  // ==========================================================================

  int accesses      = 0;
  int apb_timeouts  = 0;
  int apb_errors    = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited      = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    accesses++;
    apb_timeouts += int'(waited >= APB_TIMEOUT);
    apb_errors   += int'(apb_pslverr === 1'b1);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    repeat (APB_RESET) @(posedge pclk);
    @(negedge pclk);
    presetn   = 1'b1;
    apb_reset = 1'b0;

`ifdef REVISION1_REGISTERS
    // RUN, COUNT and CLEAR set
    apb_access(1'b1, 12'h004, 32'h0000_0007);
    revision1_armed = 1'b1;
`endif

    // Reads and writes that succeed, then two that end with an error
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b1, 12'h01C, 32'h5A5A_0F0F);
    apb_access(1'b0, 12'h01C, 32'd0);
    apb_access(1'b0, 12'h008, 32'd0);
    apb_access(1'b0, 12'h100, 32'd0);
    apb_access(1'b1, 12'h000, 32'd1);
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  initial begin
    wait (core_done >= RUN_CYCLES);
    report();
    $finish;
  end

  function automatic int report_line(string name, int samples, int unknown, int in_reset, int high);
    $display("  %s%8d  %8d  %8d  %8d", name, samples, unknown, in_reset, high);
    if (high == 0) begin
      $display("  %s never rose, so the run did not test it", name);
    end
    return unknown + int'(high == 0);
  endfunction

  task automatic report();
    int misses;
    $display("RESET X gemm_cluster: rst_n low for %0d clk edges, presetn for %0d pclk edges, %0d clk cycles after release",
             CORE_RESET, APB_RESET, RUN_CYCLES);
    $display("  output       samples   unknown  in reset      high");
    misses = 0;
    misses += report_line("fill_ready  ", u_fill_ready.samples, u_fill_ready.unknown,
                          u_fill_ready.unknown_in_reset, u_fill_ready.high);
    misses += report_line("res_valid   ", u_res_valid.samples, u_res_valid.unknown,
                          u_res_valid.unknown_in_reset, u_res_valid.high);
    misses += report_line("apb_pready  ", u_apb_pready.samples, u_apb_pready.unknown,
                          u_apb_pready.unknown_in_reset, u_apb_pready.high);
    misses += report_line("apb_pslverr ", u_apb_pslverr.samples, u_apb_pslverr.unknown,
                          u_apb_pslverr.unknown_in_reset, u_apb_pslverr.high);
    $display("  res_data: %0d of %0d result words taken with unknown bits (data, reported only)",
             result_x, result_words);
    $display("  apb_prdata: %0d of %0d access ends with unknown bits (data, reported only)",
             read_data_x, read_data_seen);
    $display("  fill words sent: %0d of %0d, APB accesses: %0d, with error: %0d, timed out: %0d",
             words_sent, words_due, accesses, apb_errors, apb_timeouts);
    $display("  tile rst_n: %0d edges held in reset, %0d released, %0d outside the bounds",
             tile_held, tile_released, tile_misses);
`ifdef REVISION1_REGISTERS
    $display("  revision 1 registers: %0d of %0d edges after release with unknown bits", revision1_unknown, revision1_samples);
    if (revision1_unknown != 0 || revision1_samples == 0) begin
      $display("  a register of revision 1 was unknown after reset, or none was sampled");
      misses += revision1_unknown + int'(revision1_samples == 0);
    end
`endif
    if (tile_misses != 0) begin
      $display("  a tile rst_n missed its bounds");
      misses += tile_misses;
    end
    if (tile_held == 0 || tile_released == 0) begin
      $display("  the tile resets were not checked both in and out of reset");
      misses++;
    end
    if (words_sent != words_due) begin
      $display("  the fill port did not take every word");
      misses++;
    end
    if (apb_timeouts != 0) begin
      $display("  an APB access did not end");
      misses += apb_timeouts;
    end
    if (misses != 0) begin
      $error("RESET X FAIL gemm_cluster: %0d misses", misses);
    end else begin
      $display("RESET X PASS gemm_cluster");
    end
  endtask

endmodule
