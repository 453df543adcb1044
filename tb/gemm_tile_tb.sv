// ============================================================================
// gemm_tile_tb.sv  Self-checking testbench at the tile ports
// ============================================================================

module gemm_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gemm_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int ERROR_LIMIT   = 8;
  localparam int LATENCY_LIMIT = 10;
  localparam int LATENCY_PLAN  = 8;

  string       test_name   = "workload";
  int unsigned seed        = 1;
  real         clk_period  = 0.680;
  longint      cycle_limit = 30000;
  int          errors      = 0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         op_valid  = 1'b0;
  logic         op_first  = 1'b0;
  logic         op_last   = 1'b0;
  logic [99:0]  op_a      = '0;
  logic [99:0]  op_b      = '0;
  logic         pp_valid;
  logic [191:0] pp_data;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in   = '0;
  logic [3:0]   scan_out;

  gemm_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_first  (op_first),
    .op_last   (op_last),
    .op_a      (op_a),
    .op_b      (op_b),
    .pp_valid  (pp_valid),
    .pp_data   (pp_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clock and failure reporting
  // ==========================================================================

  longint clk_edges = 0;

  task automatic run_clk();
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      clk_edges++;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  endtask

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns, clk edge %0d: %s", test_name, $realtime, clk_edges, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Stimulus schedule, one entry a cycle
  // ==========================================================================

  typedef struct {
    bit             valid;
    bit             first;
    bit             last;
    tile_operands_t a;
    tile_operands_t b;
  } slot_t;

  typedef enum int {OPERANDS_RANDOM, OPERANDS_LOWEST, OPERANDS_HIGHEST, OPERANDS_OPPOSED} operands_t;

  slot_t schedule [$];
  int    since_last = 1 << 20;

  function automatic tile_operands_t random_operands();
    tile_operands_t operands;
    for (int i = 0; i < 4; i++)
      operands[25 * i +: 25] = make_tile_element(8'($urandom), 8'($urandom));
    return operands;
  endfunction

  function automatic tile_operands_t random_bits();
    return {$urandom, $urandom, $urandom, 4'($urandom)};
  endfunction

  function automatic tile_operands_t fixed_operands(logic [7:0] high, logic [7:0] low);
    tile_operands_t operands;
    for (int i = 0; i < 4; i++)
      operands[25 * i +: 25] = make_tile_element(high, low);
    return operands;
  endfunction

  // Bubbles carry random operands and flags, which the tile must ignore
  function automatic void add_bubble();
    slot_t slot;
    slot.valid = 1'b0;
    slot.first = 1'($urandom);
    slot.last  = 1'($urandom);
    slot.a     = random_bits();
    slot.b     = random_bits();
    schedule.push_back(slot);
    since_last++;
  endfunction

  // Appends one reduction, keeping op_last k-steps COLUMNS cycles apart
  function automatic void add_reduction(int depth, int gap_pct, operands_t kind = OPERANDS_RANDOM);
    slot_t slot;
    for (int k = 0; k < depth; k++) begin
      while ($urandom_range(99) < gap_pct)
        add_bubble();
      if (k == depth - 1)
        while (since_last < COLUMNS - 1)
          add_bubble();
      slot.valid = 1'b1;
      slot.first = (k == 0);
      slot.last  = (k == depth - 1);
      case (kind)
        OPERANDS_LOWEST: begin
          slot.a = fixed_operands(8'h80, 8'h80);
          slot.b = fixed_operands(8'h80, 8'h80);
        end
        OPERANDS_HIGHEST: begin
          slot.a = fixed_operands(8'h7F, 8'h7F);
          slot.b = fixed_operands(8'h7F, 8'h7F);
        end
        OPERANDS_OPPOSED: begin
          slot.a = fixed_operands(8'h80, 8'h80);
          slot.b = fixed_operands(8'h7F, 8'h7F);
        end
        default: begin
          slot.a = random_operands();
          slot.b = random_operands();
        end
      endcase
      schedule.push_back(slot);
      since_last = slot.last ? 0 : since_last + 1;
    end
  endfunction

  // Reductions of one depth whose op_last k-steps stand exactly COLUMNS cycles apart where the depth allows
  function automatic void add_tight(int depth, int count);
    slot_t slot;
    int    width;
    int    position [$];
    width = (depth > COLUMNS) ? depth : COLUMNS;
    for (int n = 0; n < count; n++) begin
      position.delete();
      for (int i = 0; i < width - 1; i++)
        position.push_back(i);
      position.shuffle();
      while (position.size() > depth - 1)
        void'(position.pop_back());
      position.push_back(width - 1);
      position.sort();
      for (int i = 0, k = 0; i < width; i++) begin
        if (k < depth && position[k] == i) begin
          slot.valid = 1'b1;
          slot.first = (k == 0);
          slot.last  = (k == depth - 1);
          slot.a     = random_operands();
          slot.b     = random_operands();
          schedule.push_back(slot);
          k++;
        end else begin
          add_bubble();
        end
      end
      since_last = 0;
    end
  endfunction

  function automatic void add_idle(int cycles);
    repeat (cycles)
      add_bubble();
  endfunction

  // ==========================================================================
  // Expected results
  // ==========================================================================

  typedef struct {
    longint       last_edge;
    int           column;
    tile_column_t data;
  } expected_t;

  gemm_tile_model model;
  expected_t      expected [$];
  int             latency     = -1;
  longint         reset_edge   = 1;
  longint         release_edge = -1;
  int             reset_left   = 16;
  int             reset_depth  = 0;
  int             resets_done  = 0;
  longint         words       = 0;
  longint         reductions  = 0;
  bit             drive_seeded = 1'b0;

  // ==========================================================================
  // Ports, driven and sampled at the falling clk edge
  // ==========================================================================

  always @(negedge clk) port_cycle();

  function automatic void port_cycle();
    slot_t slot;
    if (!drive_seeded) begin
      void'($urandom(seed + 101));
      drive_seeded = 1'b1;
    end
    if (clk_edges > cycle_limit) begin
      fail($sformatf("watchdog after %0d clk cycles", cycle_limit));
      $finish;
    end
    check_outputs();
    check_hold();

    // Synchronous reset for the next reset_left edges
    if (reset_left > 0) begin
      if (rst_n)
        start_reset();
      rst_n = 1'b0;
      reset_left--;
    end else if (!rst_n) begin
      rst_n        = 1'b1;
      release_edge = clk_edges + 1;
      resets_done++;
    end

    // Next cycle's k-step, registered at edge clk_edges + 1; in reset the inputs are random
    if (schedule.size() > 0 && rst_n) begin
      slot = schedule.pop_front();
    end else begin
      slot.valid = rst_n ? 1'b0 : 1'($urandom);
      slot.first = 1'($urandom);
      slot.last  = 1'($urandom);
      slot.a     = random_bits();
      slot.b     = random_bits();
    end
    op_valid = slot.valid;
    op_first = slot.first;
    op_last  = slot.last;
    op_a     = slot.a;
    op_b     = slot.b;

    if (slot.valid && rst_n) begin
      model.step(slot.a, slot.b, slot.first);
      if (slot.last) begin
        for (int c = 0; c < COLUMNS; c++)
          expected.push_back('{last_edge: clk_edges + 1, column: c, data: model.column(c)});
        reductions++;
      end
    end
  endfunction

  function automatic longint due_edge(expected_t entry);
    return entry.last_edge + latency + entry.column;
  endfunction

  function automatic void check_outputs();
    bit in_reset;
    in_reset = (reset_edge >= 0 && clk_edges >= reset_edge && (release_edge < 0 || clk_edges < release_edge));

    if (clk_edges >= 3 && $isunknown(pp_valid))
      fail("pp_valid unknown");
    if (in_reset && pp_valid !== 1'b0)
      fail("pp_valid set in reset");

    // The first result sets the latency
    if (pp_valid === 1'b1 && latency < 0 && expected.size() > 0 && expected[0].column == 0) begin
      latency = int'(clk_edges - expected[0].last_edge);
      $display("latency %0d cycles from the edge that registers op_last to the edge that registers pp_valid", latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles is over the limit of %0d", latency, LATENCY_LIMIT));
      if (latency != LATENCY_PLAN)
        $display("note: latency %0d differs from the planned %0d", latency, LATENCY_PLAN);
    end
    if (latency < 0) begin
      if (pp_valid === 1'b1)
        fail("pp_valid with no result outstanding");
      if (expected.size() > 0 && clk_edges - expected[0].last_edge > LATENCY_LIMIT + COLUMNS)
        fail("no result within the latency limit");
      return;
    end

    if (expected.size() > 0 && due_edge(expected[0]) == clk_edges) begin
      if (pp_valid !== 1'b1) begin
        fail($sformatf("column %0d missing", expected[0].column));
      end else begin
        for (int r = 0; r < ROWS; r++)
          if (pp_data[48 * r +: 48] !== expected[0].data[48 * r +: 48])
            fail($sformatf("column %0d row %0d is %h, expected %h", expected[0].column, r,
                           pp_data[48 * r +: 48], expected[0].data[48 * r +: 48]));
        words++;
      end
      void'(expected.pop_front());
    end else if (pp_valid !== 1'b0) begin
      fail("pp_valid with no result due");
    end
  endfunction

  // The edge that first samples rst_n low may still load a word that the reset cuts
  logic [191:0] pp_held;

  function automatic void check_hold();
    if (pp_valid === 1'b1 || clk_edges == reset_edge) begin
      pp_held = pp_data;
    end else if (pp_data !== pp_held) begin
      errors++;
      $error("%s, clk edge %0d: pp_data changed to %h with pp_valid at 0, held %h", test_name, clk_edges,
             pp_data, pp_held);
    end
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  // rst_n is sampled low from reset_edge to release_edge - 1; what is due from reset_edge on is lost.
  // A reduction queued here starts in the first cycle after the release.
  function automatic void start_reset();
    reset_edge   = clk_edges + 1;
    release_edge = -1;
    schedule.delete();
    model.clear();
    while (expected.size() > 0 && (latency < 0 || due_edge(expected[$]) >= reset_edge))
      void'(expected.pop_back());
    since_last = 1 << 20;
    if (reset_depth > 0)
      add_reduction(reset_depth, 0);
  endfunction

  task automatic pulse_reset(int cycles, int first_depth);
    int target;
    target      = resets_done + 1;
    reset_depth = first_depth;
    reset_left  = cycles;
    wait (resets_done >= target);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic wait_done(int max_cycles, string where);
    longint limit;
    limit = clk_edges + max_cycles;
    while ((schedule.size() > 0 || expected.size() > 0) && clk_edges < limit)
      @(posedge clk);
    if (schedule.size() > 0 || expected.size() > 0)
      fail($sformatf("%s: %0d k-steps unsent, %0d columns missing", where, schedule.size(), expected.size()));
  endtask

  task automatic test_workload();
    for (int i = 0; i < 100; i++)
      add_reduction(40, 0);
    wait_done(6000, "workload");
  endtask

  task automatic test_latency();
    add_reduction(1, 0);
    add_idle(20);
    add_reduction(7, 0);
    add_idle(3);
    add_reduction(40, 0);
    add_reduction(5, 0);
    add_idle(20);
    wait_done(400, "short reductions");
    add_reduction(4096, 0, OPERANDS_LOWEST);
    add_reduction(4096, 0, OPERANDS_OPPOSED);
    add_reduction(300, 0, OPERANDS_HIGHEST);
    add_reduction(1, 0, OPERANDS_OPPOSED);
    wait_done(9000, "extreme operands");
    $display("FIGURE tile_latency_cycles %0d", latency);
  endtask

  task automatic test_gaps();
    for (int i = 0; i < 60; i++)
      add_reduction($urandom_range(100, 1), 30);
    wait_done(12000, "random gaps");
    for (int depth = 1; depth <= 5; depth++) begin
      add_tight(depth, 12);
      add_idle($urandom_range(3, 0));
    end
    for (int i = 0; i < 30; i++)
      add_reduction($urandom_range(6, 1), 0);
    wait_done(2000, "tight spacing");
  endtask

  task automatic test_reset();
    for (int i = 0; i < 16; i++) begin
      for (int n = 0; n < 6; n++)
        add_reduction($urandom_range(60, 1), 10);
      repeat ($urandom_range(150, 10))
        @(posedge clk);
      case (i % 4)
        0:       pulse_reset(1, $urandom_range(40, 1));
        1:       pulse_reset($urandom_range(4, 2), $urandom_range(40, 1));
        2:       pulse_reset(16, $urandom_range(40, 1));
        default: pulse_reset($urandom_range(40, 5), $urandom_range(40, 1));
      endcase
      add_reduction($urandom_range(40, 1), 20);
      wait_done(2000, $sformatf("after reset %0d", i));
    end

    // Reset while columns leave the north edge
    add_reduction(30, 0);
    while (!(pp_valid === 1'b1 && expected.size() >= 2))
      @(posedge clk);
    pulse_reset(2, 9);
    wait_done(500, "reset while results leave");

    // One-cycle reset at each edge of a drain
    for (int offset = 1; offset <= LATENCY_LIMIT + COLUMNS; offset++) begin
      add_idle(2);
      add_reduction($urandom_range(6, 1), 0);
      pulse_at_last_edge(offset, $urandom_range(6, 1));
      wait_done(200, $sformatf("one-cycle reset %0d edges after op_last", offset));
    end
  endtask

  // A single edge samples rst_n low, offset edges after the one that registers the last op_last
  task automatic pulse_at_last_edge(int offset, int first_depth);
    longint last_edge;
    while (schedule.size() > 0)
      @(posedge clk);
    last_edge = expected[$].last_edge;
    while (clk_edges < last_edge + offset - 1)
      @(posedge clk);
    pulse_reset(1, first_depth);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    string text;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    clk_period = real'(4 * longint'(clk_period * 250.0)) / 1000.0;
    void'($urandom(seed));
    model = new();
    $display("run %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period);
    if (model_self_test(64) != 0)
      fail("the model's lanes disagree with plain products");

    fork
      run_clk();
    join_none

    // Reset from an unknown state
    wait (resets_done >= 1);

    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "gaps":     test_gaps();
      "reset":    test_reset();
      default:    fail($sformatf("no run named %s", test_name));
    endcase

    wait_done(200, "end of run");
    repeat (20)
      @(posedge clk);
    $display("%0d reductions, %0d columns checked", reductions, words);
    $display("FIGURE cycles %0d", clk_edges);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
