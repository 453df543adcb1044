// ============================================================================
// gemm_cluster_tb.sv  Self-checking testbench at the cluster ports
// ============================================================================

module gemm_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gemm_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int ERROR_LIMIT    = 8;
  localparam int APB_TIMEOUT    = 40;
  localparam int RESET_MIN_CORE = 16;
  localparam int RESET_MIN_APB  = 4;
  localparam int HALF_WORDS     = 64;

  string       test_name   = "k256";
  int unsigned seed        = 1;
  real         clk_period  = 0.680;
  real         pclk_period = 10.0;
  longint      cycle_limit = 40000;
  int          errors      = 0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
  logic         fill_valid  = 1'b0;
  logic         fill_ready;
  logic [639:0] fill_data   = '0;
  logic         res_valid;
  logic         res_ready   = 1'b0;
  logic [255:0] res_data;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [39:0]  scan_in     = '0;
  logic [39:0]  scan_out;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint clk_edges  = 0;
  longint pclk_edges = 0;
  event   pclk_strobe;

  // rst_n and the pclk edge count at each rising clk edge, for the stall counters
  bit     rst_at_edge = 1'b0;
  longint pclk_at_edge [STALL_HISTORY];

  // Rising clk edge n, counted from 1
  function automatic real clk_edge_time(longint n);
    return (real'(n) - 0.5) * clk_period;
  endfunction

  // Clock edges fall on even picoseconds for clk and odd ones for pclk, and every timed wait of the
  // bench ends on an even picosecond away from clk edges. Verilator was seen to drop a clk edge
  // when a timed wait resumed in the same step.
  function automatic real even_ps(real ns);
    return real'(2 * longint'(ns * 500.0)) / 1000.0;
  endfunction

  function automatic real random_fraction(real low, real high);
    return low + (high - low) * real'($urandom_range(1000)) / 1000.0;
  endfunction

  task automatic run_clk();
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      clk_edges++;
      rst_at_edge = rst_n;
      pclk_at_edge[clk_edges % STALL_HISTORY] = pclk_edges;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  endtask

  // APB outputs are sampled late in the low phase, because apb_pready may follow psel
  task automatic run_pclk(real phase);
    #(phase);
    forever begin
      pclk = 1'b1;
      pclk_edges++;
      apb_launch();
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 4.0);
      -> pclk_strobe;
      #(pclk_period / 4.0);
    end
  endtask

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns, clk edge %0d: %s", test_name, $realtime, clk_edges, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Reset records
  // ==========================================================================

  typedef struct {
    longint fall_edge;
    longint rise_edge;
    real    fall_ns;
    real    release_ns;
  } reset_record_t;

  reset_record_t core_resets [$];
  reset_record_t apb_resets  [$];
  bit            core_in_reset        = 1'b1;
  bit            apb_in_reset         = 1'b1;
  longint        core_flush_edge      = 3;
  longint        core_checks_from     = 64'h7FFF_FFFF;
  longint        apb_checks_from      = 64'h7FFF_FFFF;
  longint        fill_force_until     = 0;
  int            release_access       = -1;
  longint        core_release_edge    = 0;

  function automatic reset_record_t open_record(longint edge_count);
    reset_record_t record;
    record.fall_edge  = edge_count;
    record.rise_edge  = -1;
    record.fall_ns    = $realtime;
    record.release_ns = 1.0e12;
    return record;
  endfunction

  // rst_n falls inside a clk cycle, away from its edges, and stays low for exactly cycles periods
  task automatic pulse_core_reset(int cycles, bit post_access);
    @(posedge clk);
    #(even_ps(clk_period * (random_fraction(0.1, 0.4) + (($urandom_range(1) == 1) ? 0.5 : 0.0))));
    rst_n         = 1'b0;
    core_in_reset = 1'b1;
    core_resets.push_back(open_record(clk_edges));
    core_flush_edge = clk_edges + 3;
    #(even_ps(clk_period * real'(cycles)));

    // An access and a fill word are offered from the first cycle after the release
    rst_n = 1'b1;
    core_resets[$].rise_edge  = clk_edges;
    core_resets[$].release_ns = clk_edge_time(clk_edges + 3);
    if (post_access)
      release_access = apb_post(1'b0, REG_SCRATCH, '0, 1'b0, "access at the release");
    fill_force_until = clk_edges + 8;
    if (fill_queue.size() == 0)
      queue_reduction($urandom_range(40, 1));
    fill_enable = 1'b1;

    wait (clk_edges >= core_resets[$].rise_edge + 3);
    core_in_reset     = 1'b0;
    core_release_edge = clk_edges;
  endtask

  // presetn stays low for exactly cycles pclk periods; the caller places its fall
  task automatic pulse_apb_reset(int cycles, bit post_access);
    presetn      = 1'b0;
    apb_in_reset = 1'b1;
    apb_resets.push_back(open_record(pclk_edges));
    #(even_ps(pclk_period * real'(cycles)));

    presetn = 1'b1;
    apb_resets[$].rise_edge  = pclk_edges;
    apb_resets[$].release_ns = $realtime;
    if (post_access)
      release_access = apb_post(1'b0, REG_SCRATCH, '0, 1'b0, "access at the release");

    wait (pclk_edges >= apb_resets[$].rise_edge + 3);
    apb_in_reset = 1'b0;
  endtask

  // A point early in a pclk cycle, so that a whole number of periods later is early too
  task automatic align_to_pclk();
    @(posedge pclk);
    #(even_ps(pclk_period * random_fraction(0.05, 0.4)));
  endtask

  function automatic bit in_window(longint edge_count, reset_record_t record, int after_fall, int after_rise);
    return edge_count >= record.fall_edge + after_fall &&
           (record.rise_edge < 0 || edge_count <= record.rise_edge + after_rise);
  endfunction

  // The core is in reset from the third edge after the fall up to the second after the rise
  function automatic bit core_ports_closed(longint edge_count);
    foreach (core_resets[i])
      if (in_window(edge_count, core_resets[i], 3, 2))
        return 1'b1;
    return 1'b0;
  endfunction

  // It may enter reset one edge earlier, so a held result word may fall from there
  function automatic bit core_reset_excuses(longint edge_count);
    foreach (core_resets[i])
      if (in_window(edge_count, core_resets[i], 2, 2))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit apb_ports_closed(longint edge_count);
    foreach (apb_resets[i])
      if (in_window(edge_count, apb_resets[i], 3, 2))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit apb_reset_excuses(longint edge_count);
    foreach (apb_resets[i])
      if (in_window(edge_count, apb_resets[i], 0, 2))
        return 1'b1;
    return 1'b0;
  endfunction

  // From the fall of rst_n until the fill port has reopened after its release
  function automatic bit core_reset_near(longint edge_count);
    foreach (core_resets[i])
      if (in_window(edge_count, core_resets[i], 0, 8))
        return 1'b1;
    return 1'b0;
  endfunction

  // An access that spans a core reset may be done before it, answered in it, or done after it
  function automatic int core_reset_overlap(real start_ns, real end_ns);
    foreach (core_resets[i])
      if (end_ns > core_resets[i].fall_ns && start_ns < core_resets[i].release_ns)
        return i;
    return -1;
  endfunction

  // ==========================================================================
  // Traffic and model
  // ==========================================================================

  gemm_cluster_model model;
  gemm_stall_model   stalls;

  fill_word_t   fill_queue [$];
  bit           fill_enable      = 1'b0;
  int           fill_gap_pct     = 0;
  int           fill_replace_pct = 0;
  int           res_ready_pct    = 100;
  bit           fill_offered     = 1'b0;
  bit           traffic_on       = 1'b0;
  int           traffic_depth    = 80;

  longint       fill_transfers   = 0;
  longint       res_transfers    = 0;
  longint       first_fill_edge  = -1;
  longint       last_fill_edge   = -1;
  longint       first_res_edge   = -1;
  longint       last_res_edge    = -1;
  longint       res_since_reset  = 0;

  bit           res_waiting      = 1'b0;
  logic [255:0] res_held         = '0;
  bit           port_seeded      = 1'b0;

  // Stalls that the ports show at the next edge, and their totals
  bit           fill_stall_next   = 1'b0;
  bit           fill_offer_next   = 1'b0;
  bit           result_stall_next = 1'b0;
  longint       fill_stall_cycles   = 0;
  longint       result_stall_cycles = 0;

  // Offer (1) or none (0) at given edges, ahead of the random gaps
  bit           fill_plan [longint];

  // What the fill port did around each change of FILL_HOLD
  bit           fill_port_exact       = 1'b0;
  bit           fill_port_empty       = 1'b0;
  longint       hold_set_edge         = -1;
  longint       hold_cleared_edge     = -1;
  int           holds_set             = 0;
  int           holds_set_running     = 0;
  int           holds_set_stopped     = 0;
  int           holds_mid_reduction   = 0;
  int           holds_between         = 0;
  int           hold_edge_transfers   = 0;
  int           hold_edge_open        = 0;
  int           release_edges_checked = 0;
  longint       held_refusals         = 0;

  function automatic fill_word_t random_fill_word(bit last);
    logic [575:0] operands;
    logic [62:0]  unused;
    for (int i = 0; i < 18; i++)
      operands[32 * i +: 32] = $urandom;
    unused = {31'($urandom), $urandom};
    return make_fill_word(operands, last, unused);
  endfunction

  function automatic void queue_reduction(int depth);
    for (int k = 0; k < depth; k++)
      fill_queue.push_back(random_fill_word(k == depth - 1));
  endfunction

  function automatic int random_depth();
    int pick;
    pick = $urandom_range(99);
    if (pick < 30)
      return $urandom_range(8, 1);
    else if (pick < 60)
      return $urandom_range(64, 9);
    else
      return $urandom_range(300, 65);
  endfunction

  // Keeps the fill queue topped up while traffic_on is set
  task automatic run_traffic();
    void'($urandom(seed + 303));
    forever begin
      @(posedge clk);
      if (traffic_on && fill_queue.size() < 48)
        queue_reduction($urandom_range(traffic_depth, 1));
    end
  endtask

  // ==========================================================================
  // Core ports, sampled and driven at the falling clk edge
  // ==========================================================================

  // Outputs come from registers, so what is seen here stands at the next rising edge
  always @(negedge clk) port_cycle();

  longint port_last_edge = 0;
  longint apb_last_edge   = 0;

  function automatic void port_cycle();
    bit armed;
    if (clk_edges != port_last_edge + 1)
      fail($sformatf("the simulator skipped a falling clk edge (%0d to %0d)", port_last_edge, clk_edges));
    port_last_edge = clk_edges;
    if (!port_seeded) begin
      void'($urandom(seed + 101));
      port_seeded = 1'b1;
    end
    stalls.clock(rst_at_edge, fill_stall_next, result_stall_next, fill_offer_next);
    armed = (clk_edges >= core_checks_from);
    note_hold_change();

    if (clk_edges > cycle_limit) begin
      fail($sformatf("watchdog after %0d clk cycles", cycle_limit));
      $finish;
    end

    // Core reset takes effect
    if (clk_edges == core_flush_edge) begin
      model.reset();
      scratch_before  = scratch_values;
      scratch_values  = '{32'h0};
      res_waiting     = 1'b0;
      res_since_reset = 0;
    end

    if (armed && $isunknown({fill_ready, res_valid}))
      fail("fill_ready or res_valid unknown");
    if (core_ports_closed(clk_edges) && (fill_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("port open in core reset: fill_ready %b, res_valid %b", fill_ready, res_valid));

    result_side(armed);
    check_fill_ready(armed);
    fill_side();

    fill_stall_next   = fill_valid && fill_ready !== 1'b1;
    fill_offer_next   = (fill_valid === 1'b1);
    result_stall_next = res_valid === 1'b1 && !res_ready;
    if (armed && fill_stall_next)
      fill_stall_cycles++;
    if (armed && result_stall_next)
      result_stall_cycles++;
  endfunction

  function automatic void result_side(bit armed);
    logic         valid;
    logic [255:0] data;
    logic [255:0] expected;
    valid = res_valid;
    data  = res_data;

    // Word offered and not yet taken
    if (res_waiting && !core_reset_excuses(clk_edges)) begin
      if (valid !== 1'b1)
        fail("res_valid fell before its word was accepted");
      else if (data !== res_held)
        fail("res_data changed before its word was accepted");
    end
    if (armed && valid === 1'b1 && $isunknown(data))
      fail("res_data unknown with res_valid");
    if (armed && valid === 1'b1 && model.expected.size() == 0)
      fail("res_valid with no result outstanding");

    res_ready = ($urandom_range(99) < res_ready_pct);
    if (valid === 1'b1 && res_ready) begin
      res_waiting = 1'b0;
      res_transfers++;
      res_since_reset++;
      if (first_res_edge < 0)
        first_res_edge = clk_edges + 1;
      last_res_edge = clk_edges + 1;
      if (model.expected.size() > 0) begin
        expected = model.expected.pop_front();
        if (data !== expected)
          report_mismatch(data, expected);
      end
    end else begin
      res_waiting = (valid === 1'b1);
      res_held    = data;
    end
  endfunction

  function automatic void report_mismatch(logic [255:0] data, logic [255:0] expected);
    int word;
    word = BLOCK_WORDS - 1 - (model.expected.size() % BLOCK_WORDS);
    for (int r = 0; r < ROWS; r++)
      if (data[64 * r +: 64] !== expected[64 * r +: 64])
        fail($sformatf("result word %0d (tile %0d, column %0d) row %0d is %h, expected %h",
                       word, word / COLUMNS, word % COLUMNS, r, data[64 * r +: 64], expected[64 * r +: 64]));
  endfunction

  // FILL_HOLD set or cleared at this edge
  function automatic void note_hold_change();
    bit set_now;
    bit set_before;
    set_now    = stalls.hold_at(clk_edges);
    set_before = stalls.hold_at(clk_edges - 1);
    if (set_now && !set_before) begin
      hold_set_edge = clk_edges;
      holds_set++;
      if (stalls.run)
        holds_set_running++;
      else
        holds_set_stopped++;
      if (model.depth > 0)
        holds_mid_reduction++;
      else
        holds_between++;
    end
    if (!set_now && set_before)
      hold_cleared_edge = clk_edges;
  endfunction

  // fill_ready at the next edge: 0 wherever FILL_HOLD closes the port, and 1 where the port
  // register is known to be empty and the port is not held
  function automatic void check_fill_ready(bit armed);
    bit held;
    held = stalls.port_held(clk_edges + 1);
    if (armed && held && fill_ready !== 1'b0)
      fail($sformatf("fill_ready is %b at edge %0d, which FILL_HOLD closes", fill_ready, clk_edges + 1));
    if (!fill_port_exact || !armed || held || !fill_port_empty || core_reset_near(clk_edges + 1))
      return;
    if (fill_ready !== 1'b1)
      fail($sformatf("fill_ready is %b at edge %0d with the port register empty and FILL_HOLD clear",
                     fill_ready, clk_edges + 1));
    else if (clk_edges + 1 == hold_cleared_edge + HOLD_DELAY)
      release_edges_checked++;
  endfunction

  function automatic void fill_side();
    bit offer;
    bit ready;
    ready = (fill_ready === 1'b1);
    if (fill_plan.exists(clk_edges + 1))
      offer = fill_enable && fill_queue.size() > 0 && fill_plan[clk_edges + 1];
    else
      offer = fill_enable && fill_queue.size() > 0 &&
              (clk_edges < fill_force_until || $urandom_range(99) >= fill_gap_pct);

    // A withdrawn word may be replaced before it is offered again
    if (!offer && fill_offered && fill_queue.size() > 0 && $urandom_range(99) < fill_replace_pct)
      fill_queue[0] = random_fill_word(fill_last(fill_queue[0]));

    fill_offered = offer;
    if (offer) begin
      fill_valid = 1'b1;
      fill_data  = fill_queue[0];
    end else begin
      fill_valid = 1'b0;
      fill_data  = random_fill_word(1'($urandom));
    end

    // A ready port register empties or passes its word on at the edge, and a refused one keeps it
    if (core_reset_near(clk_edges + 1))
      fill_port_empty = 1'b0;
    else if (ready)
      fill_port_empty = !offer;
    if (clk_edges == hold_set_edge && ready && offer)
      hold_edge_transfers++;
    if (clk_edges == hold_set_edge && ready && !offer)
      hold_edge_open++;
    if (offer && stalls.port_held(clk_edges + 1))
      held_refusals++;

    if (offer && ready) begin
      model.accept(fill_queue.pop_front());
      fill_transfers++;
      last_fill_edge = clk_edges + 1;
      if (first_fill_edge < 0)
        first_fill_edge = clk_edges + 1;
    end
  endfunction

  // Core port outputs change only at rising clk edges
  always @(fill_ready or res_valid or res_data) begin
    real nearest;
    nearest = clk_edge_time(longint'($realtime / clk_period + 0.5));
    if (clk_edges >= core_checks_from && ($realtime - nearest > 0.001 || nearest - $realtime > 0.001))
      fail("a core port output changed between clk edges");
  end

  // ==========================================================================
  // APB master, driven at the falling pclk edge and sampled at the strobe
  // ==========================================================================

  typedef enum logic [1:0] {APB_IDLE, APB_SETUP, APB_ACCESS, APB_HOLD} apb_state_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    bit          hold;
    string       where;
  } apb_request_t;

  typedef struct {
    bit          error;
    logic [31:0] rdata;
    bit          aborted;
    real         start_ns;
    real         end_ns;
    int          wait_states;
    longint      access_edge;
  } apb_result_t;

  apb_request_t apb_pending [$];
  apb_request_t apb_log     [$];
  apb_result_t  apb_results [$];
  apb_request_t apb_current;
  apb_result_t  apb_outcome;
  apb_state_t   apb_state     = APB_IDLE;
  int           apb_started   = 0;
  int           apb_completed = 0;
  bit           apb_seeded    = 1'b0;

  // The latest launch, for tests that place a reset against it
  int           apb_launches   = 0;
  real          apb_launch_ns  = 0.0;
  longint       apb_launch_clk = 0;
  bit           apb_end_lost   = 1'b0;

  always @(negedge pclk) apb_drive();
  always @(pclk_strobe) apb_sample();

  // Accesses posted with a description are judged as they end, in order with the resets
  function automatic void apb_complete();
    apb_results.push_back(apb_outcome);
    apb_completed++;
    apb_state = APB_IDLE;
    if (apb_current.where != "")
      judge_access(apb_current, apb_outcome);
    judge_timed(apb_current, apb_outcome);
  endfunction

  // The bridge launches an access at the rising pclk edge that ends its setup phase, and the
  // register file carries it out at the third clk edge after that one
  function automatic void apb_launch();
    if (apb_state != APB_SETUP)
      return;
    apb_launches++;
    apb_launch_ns           = $realtime;
    apb_launch_clk          = clk_edges;
    apb_outcome.access_edge = clk_edges + 3;
    if (apb_current.write && apb_current.address[11:2] == REG_CTRL[11:2])
      stalls.post_write(apb_outcome.access_edge, apb_current.wdata);
  endfunction

  function automatic void apb_release_pins();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'($urandom);
    apb_paddr   = 12'($urandom);
    apb_pwdata  = $urandom;
  endfunction

  // The master is reset with the APB side: it drops the access, or holds its pins until presetn rises
  function automatic void apb_abort();
    apb_outcome.aborted = 1'b1;
    apb_outcome.end_ns  = $realtime;
    if (apb_current.hold) begin
      apb_state = APB_HOLD;
    end else begin
      apb_release_pins();
      apb_complete();
    end
  endfunction

  function automatic void apb_drive();
    if (pclk_edges != apb_last_edge + 1)
      fail($sformatf("the simulator skipped a falling pclk edge (%0d to %0d)", apb_last_edge, pclk_edges));
    apb_last_edge = pclk_edges;
    if (!apb_seeded) begin
      void'($urandom(seed + 202));
      apb_seeded = 1'b1;
    end

    if ((apb_state == APB_SETUP || apb_state == APB_ACCESS) && !presetn)
      apb_abort();
    if (apb_state == APB_HOLD && presetn)
      apb_complete();

    case (apb_state)
      APB_IDLE: begin
        if (presetn && apb_pending.size() > 0) begin
          apb_current = apb_pending.pop_front();
          apb_outcome = '{error: 1'b0, rdata: '0, aborted: 1'b0, start_ns: $realtime,
                          end_ns: 0.0, wait_states: 0, access_edge: -1};
          apb_psel    = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite  = apb_current.write;
          apb_paddr   = apb_current.address;
          apb_pwdata  = apb_current.write ? apb_current.wdata : $urandom;
          apb_started++;
          apb_state   = APB_SETUP;
        end else begin
          apb_release_pins();
        end
      end
      APB_SETUP: begin
        apb_penable = 1'b1;
        apb_state   = APB_ACCESS;
      end
      default: ;
    endcase
  endfunction

  function automatic void apb_sample();
    bit armed;
    armed = (pclk_edges >= apb_checks_from);

    if (armed && $isunknown(apb_pready))
      fail("apb_pready unknown");
    if (apb_ports_closed(pclk_edges) && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("APB side in reset, but apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
    if (armed && apb_pready === 1'b1 && !(apb_psel && apb_penable) && !apb_reset_excuses(pclk_edges))
      fail("apb_pready outside an access phase");
    if (apb_end_lost && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b for an access whose end the APB reset loses", apb_pready));

    if ((apb_state == APB_SETUP || apb_state == APB_ACCESS) && !presetn) begin
      apb_abort();
      return;
    end
    if (apb_state != APB_ACCESS)
      return;

    if (apb_pready === 1'b1) begin
      apb_outcome.error  = (apb_pslverr === 1'b1);
      apb_outcome.rdata  = apb_prdata;
      apb_outcome.end_ns = $realtime;
      if ($isunknown({apb_pslverr, apb_prdata}))
        fail("apb_pslverr or apb_prdata unknown with apb_pready");
      if (apb_outcome.wait_states < 2)
        fail($sformatf("access to 0x%03h ended after %0d wait states", apb_current.address,
                       apb_outcome.wait_states));
      if (apb_pslverr === 1'b1 && apb_prdata !== 32'h0)
        fail($sformatf("error response carries read data %h", apb_prdata));
      apb_complete();
    end else begin
      apb_outcome.wait_states++;
      if (apb_outcome.wait_states > APB_TIMEOUT) begin
        fail($sformatf("access to 0x%03h not ended after %0d pclk cycles", apb_current.address, APB_TIMEOUT));
        apb_outcome.error  = 1'b1;
        apb_outcome.end_ns = $realtime;
        apb_release_pins();
        apb_complete();
      end
    end
  endfunction

  function automatic int apb_post(bit write, logic [11:0] address, logic [31:0] wdata, bit hold = 1'b0,
                                  string where = "");
    apb_request_t request;
    request = '{write: write, address: address, wdata: wdata, hold: hold, where: where};
    apb_pending.push_back(request);
    apb_log.push_back(request);
    return apb_log.size() - 1;
  endfunction

  task automatic apb_wait(int id, output apb_result_t result);
    wait (apb_completed > id);
    result = apb_results[id];
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    apb_result_t result;
    apb_wait(apb_post(1'b0, address, '0), result);
    data  = result.rdata;
    error = result.error;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit error);
    apb_result_t result;
    apb_wait(apb_post(1'b1, address, data), result);
    error = result.error;
  endtask

  task automatic read_value(logic [11:0] address, string name, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %s ended with apb_pslverr", name));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    read_value(address, name, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, bit expected_error, string name);
    bit error;
    apb_write(address, data, error);
    if (error !== expected_error)
      fail($sformatf("write of %h to %s: apb_pslverr %b, expected %b", data, name, error, expected_error));
    if (address[11:2] == REG_SCRATCH[11:2] && !error)
      scratch_values = '{data};
  endtask

  // ==========================================================================
  // Accesses that meet a reset
  // ==========================================================================

  logic [31:0] scratch_values [$];
  logic [31:0] scratch_before [$];

  function automatic bit scratch_allows(logic [31:0] value, bit across_reset);
    foreach (scratch_values[i])
      if (scratch_values[i] === value)
        return 1'b1;
    if (across_reset)
      foreach (scratch_before[i])
        if (scratch_before[i] === value)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic void allow_scratch(logic [31:0] value);
    if (!scratch_allows(value, 1'b0))
      scratch_values.push_back(value);
  endfunction

  // Judges an access to SCRATCH or ID that may have met a reset, and tracks what SCRATCH may hold
  function automatic void judge_access(apb_request_t request, apb_result_t result);
    int    overlap;
    bit    scratch;
    string where;
    where   = request.where;
    overlap = core_reset_overlap(result.start_ns, result.end_ns);
    scratch = (request.address[11:2] == REG_SCRATCH[11:2]);

    if (result.aborted) begin
      if (scratch && request.write)
        allow_scratch(request.wdata);
      return;
    end

    if (result.error) begin
      if (overlap < 0)
        fail($sformatf("%s: access to 0x%03h ended with apb_pslverr away from any core reset",
                       where, request.address));
      return;
    end

    if (!scratch) begin
      if (!request.write && result.rdata !== ID_VALUE)
        fail($sformatf("%s: ID reads %h", where, result.rdata));
      return;
    end

    // A write seen done before the core left reset was wiped by it, else it may have landed after
    if (request.write) begin
      if (overlap < 0)
        scratch_values = '{request.wdata};
      else if (result.end_ns > core_resets[overlap].release_ns)
        allow_scratch(request.wdata);
    end else begin
      if (!scratch_allows(result.rdata, overlap >= 0))
        fail($sformatf("%s: SCRATCH reads %h, which it cannot hold", where, result.rdata));
      else if (overlap < 0)
        scratch_values = '{result.rdata};
    end
  endfunction

  task automatic wait_access(int id);
    apb_result_t result;
    apb_wait(id, result);
  endtask

  // ==========================================================================
  // Stall counters
  // ==========================================================================

  int stall_reads_refused   = 0;
  int stall_reads_answered  = 0;
  bit judge_control_reads   = 1'b0;
  int control_reads_checked = 0;

  function automatic bit stall_register(logic [11:0] address);
    return address[11:2] == REG_FILL_STALLS[11:2] || address[11:2] == REG_RESULT_STALLS[11:2];
  endfunction

  // CTRL writes and every access to a stall counter are judged at the clk edge that carried them out.
  // The answer returns through the acknowledge synchronizer, so it ends at the third pclk edge after
  // that clk edge, which confirms the edge.
  function automatic void judge_timed(apb_request_t request, apb_result_t result);
    bit          control;
    bit          control_read;
    bit          refused;
    bit          expected_error;
    logic [31:0] fill;
    logic [31:0] stall;
    logic [31:0] expected;
    string       name;

    control      = request.write && request.address[11:2] == REG_CTRL[11:2];
    control_read = judge_control_reads && !request.write && request.address[11:2] == REG_CTRL[11:2];
    if (!control && !control_read && !stall_register(request.address))
      return;
    name = $sformatf("%s of 0x%03h", request.write ? "write" : "read", request.address);

    if (result.aborted || result.access_edge < 0) begin
      fail($sformatf("%s never reached the register file at a known clk edge", name));
      return;
    end
    if (!stalls.lookup(result.access_edge, refused, fill, stall)) begin
      fail($sformatf("%s at clk edge %0d is outside the model's history", name, result.access_edge));
      return;
    end
    if (pclk_edges != pclk_at_edge[result.access_edge % STALL_HISTORY] + 3)
      fail($sformatf("%s carried out at clk edge %0d ended %0d pclk edges later, expected 3", name,
                     result.access_edge, pclk_edges - pclk_at_edge[result.access_edge % STALL_HISTORY]));

    expected_error = refused || (request.write && !control);
    if (result.error !== expected_error) begin
      fail($sformatf("%s at clk edge %0d: apb_pslverr %b, expected %b", name, result.access_edge,
                     result.error, expected_error));
      return;
    end
    if (request.write)
      return;

    // CTRL as the model holds it before that edge
    if (control_read) begin
      if (refused)
        return;
      void'(stalls.lookup_control(result.access_edge, refused, expected));
      control_reads_checked++;
      if (result.rdata !== expected)
        fail($sformatf("%s at clk edge %0d reads %h, expected %h", name, result.access_edge, result.rdata,
                       expected));
      return;
    end

    if (refused) begin
      stall_reads_refused++;
      return;
    end
    stall_reads_answered++;
    expected = (request.address[11:2] == REG_FILL_STALLS[11:2]) ? fill : stall;
    if (result.rdata !== expected)
      fail($sformatf("%s at clk edge %0d reads %0d, expected %0d", name, result.access_edge, result.rdata,
                     expected));
  endfunction

  // Both counters, judged as they end
  task automatic check_stalls();
    int id;
    void'(apb_post(1'b0, REG_FILL_STALLS, '0));
    id = apb_post(1'b0, REG_RESULT_STALLS, '0);
    wait_access(id);
  endtask

  // COUNT and CLEAR written at random in traffic, each write followed by reads of both counters
  task automatic stir_counters(int rounds, int max_wait);
    logic [31:0] control;
    for (int i = 0; i < rounds; i++) begin
      wait_cycles($urandom_range(max_wait, 1));
      case ($urandom_range(3))
        0:       control = CTRL_RUN | CTRL_COUNT;
        1:       control = CTRL_RUN;
        2:       control = CTRL_RUN | CTRL_COUNT | CTRL_CLEAR;
        default: control = CTRL_RUN | CTRL_CLEAR;
      endcase
      expect_write(REG_CTRL, control, 1'b0, "CTRL");
      check_stalls();
      if ($urandom_range(1) == 1) begin
        wait_cycles($urandom_range(max_wait, 1));
        check_stalls();
      end
    end
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  // Counters run from the last core reset with COUNT set and no CLEAR since
  task automatic check_counters(string where);
    logic [31:0] value;
    longint      started_blocks;
    longint      lower_ksteps;
    longint      start_edge;

    started_blocks = (res_since_reset + BLOCK_WORDS - 1) / BLOCK_WORDS;
    lower_ksteps   = 0;
    for (int i = 0; i < started_blocks && i < model.block_ksteps.size(); i++)
      lower_ksteps += model.block_ksteps[i];
    start_edge = core_release_edge;

    read_value(REG_REDUCTIONS, "REDUCTIONS", value);
    if (value < started_blocks || value > model.reductions)
      fail($sformatf("%s: REDUCTIONS %0d outside %0d to %0d", where, value, started_blocks, model.reductions));

    read_value(REG_KSTEPS, "KSTEPS", value);
    if (value < lower_ksteps || value > model.ksteps)
      fail($sformatf("%s: KSTEPS %0d outside %0d to %0d", where, value, lower_ksteps, model.ksteps));

    read_value(REG_ISSUE_CYCLES, "ISSUE_CYCLES", value);
    if (value < lower_ksteps || value > clk_edges - start_edge + 3)
      fail($sformatf("%s: ISSUE_CYCLES %0d outside %0d to %0d", where, value, lower_ksteps,
                     clk_edges - start_edge + 3));
  endtask

  task automatic check_registers(string where, bit idle);
    logic [31:0] value;
    logic [31:0] pattern;
    int          id;
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, CTRL_RUN | CTRL_COUNT, "CTRL");
    read_value(REG_STATUS, "STATUS", value);
    if (value[31:1] !== '0 || (idle && value[0] !== 1'b1))
      fail($sformatf("%s: STATUS reads %h", where, value));
    expect_read(REG_ERROR, 32'h0, "ERROR");
    check_counters(where);
    check_stalls();
    id = apb_post(1'b0, REG_SCRATCH, '0, 1'b0, where);
    wait_access(id);
    pattern = $urandom;
    expect_write(REG_SCRATCH, pattern, 1'b0, "SCRATCH");
    expect_read(REG_SCRATCH, pattern, "SCRATCH");
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_fill(longint count);
    while (fill_transfers < count)
      @(posedge clk);
  endtask

  task automatic wait_results(int max_cycles, string where);
    longint limit;
    limit = clk_edges + max_cycles;
    while ((fill_queue.size() > 0 || model.expected.size() > 0) && clk_edges < limit)
      @(posedge clk);
    if (fill_queue.size() > 0)
      fail($sformatf("%s: %0d fill words never accepted", where, fill_queue.size()));
    if (model.expected.size() > 0)
      fail($sformatf("%s: %0d result words missing", where, model.expected.size()));
  endtask

  task automatic wait_core_out();
    while (core_in_reset)
      @(posedge clk);
  endtask

  task automatic wait_apb_out();
    while (apb_in_reset)
      @(posedge pclk);
  endtask

  // Duration of one access to SCRATCH, in clk cycles
  task automatic measure_access(output int clk_cycles, output int pclk_cycles);
    apb_result_t result;
    logic [31:0] pattern;
    pattern = $urandom;
    apb_wait(apb_post(1'b1, REG_SCRATCH, pattern), result);
    scratch_values = '{pattern};
    clk_cycles  = int'((result.end_ns - result.start_ns) / clk_period) + 1;
    pclk_cycles = int'((result.end_ns - result.start_ns) / pclk_period) + 1;
    $display("an access takes %0d clk cycles, %0d pclk cycles", clk_cycles, pclk_cycles);
  endtask

  // ==========================================================================
  // Initial reset
  // ==========================================================================

  task automatic initial_reset(int core_cycles, int apb_cycles);
    longint apb_edges;
    core_resets.push_back(open_record(0));
    apb_resets.push_back(open_record(0));
    fork
      begin
        #(even_ps(clk_period * (real'(core_cycles) + 0.2)));
        rst_n = 1'b1;
        core_resets[0].rise_edge  = clk_edges;
        core_resets[0].release_ns = clk_edge_time(clk_edges + 3);
      end
      begin
        apb_edges = 0;
        while (apb_edges < apb_cycles || $realtime < pclk_period * real'(apb_cycles)) begin
          @(posedge pclk);
          apb_edges++;
        end
        #(even_ps(pclk_period * 0.2));
        presetn = 1'b1;
        apb_resets[0].rise_edge  = pclk_edges;
        apb_resets[0].release_ns = $realtime;
      end
    join
    wait (clk_edges >= core_resets[0].rise_edge + 3);
    core_in_reset     = 1'b0;
    core_release_edge = clk_edges;
    core_checks_from  = clk_edges;
    wait (pclk_edges >= apb_resets[0].rise_edge + 3);
    apb_in_reset    = 1'b0;
    apb_checks_from = pclk_edges;
  endtask

  // ==========================================================================
  // Run: k256
  // ==========================================================================

  task automatic test_k256();
    logic [31:0] ksteps;
    logic [31:0] cycles;
    real         percent;
    longint      window;
    longint      startup;
    longint      drain;

    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
    for (int i = 0; i < 32; i++)
      queue_reduction(256);
    first_fill_edge = -1;
    first_res_edge  = -1;
    fill_enable     = 1'b1;
    wait_results(20000, "k256");

    expect_write(REG_CTRL, CTRL_RUN, 1'b0, "CTRL");
    read_value(REG_KSTEPS, "KSTEPS", ksteps);
    read_value(REG_ISSUE_CYCLES, "ISSUE_CYCLES", cycles);
    if (ksteps !== 32'd8192)
      fail($sformatf("KSTEPS %0d after 32 reductions of 256", ksteps));

    percent = (cycles == 0) ? 0.0 : 100.0 * real'(ksteps) / real'(cycles);
    window  = last_res_edge - first_fill_edge + 1;
    startup = first_res_edge - first_fill_edge - 256;
    drain   = window - longint'(cycles) - startup;
    $display("k256: %0d k-steps over %0d issue cycles; ports busy %0d cycles from the first fill word to the last result word",
             ksteps, cycles, window);
    $display("FIGURE k256_mac_pct %0.2f", percent);
    $display("FIGURE k256_startup_cycles %0d", startup);
    $display("FIGURE k256_drain_cycles %0d", drain);
    if (percent < 95.0)
      fail($sformatf("k256 rate %0.2f%% is below 95%%", percent));
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Steady stream; the busy fraction is read over a window inside it
  task automatic measure_busy(int depth, int count, int clear_at, int freeze_at, int minimum, string figure,
                              output real from_ns, output real to_ns);
    logic [31:0] ksteps;
    logic [31:0] cycles;
    longint      base;
    real         percent;

    base = fill_transfers;
    for (int i = 0; i < count; i++)
      queue_reduction(depth);
    fill_enable = 1'b1;

    wait_fill(base + clear_at);
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
    from_ns = $realtime;
    wait_fill(base + freeze_at);
    expect_write(REG_CTRL, CTRL_RUN, 1'b0, "CTRL");
    to_ns = $realtime;
    if (fill_queue.size() < 128)
      fail($sformatf("%s: the stream ran short inside the window", figure));

    read_value(REG_KSTEPS, "KSTEPS", ksteps);
    read_value(REG_ISSUE_CYCLES, "ISSUE_CYCLES", cycles);
    percent = (cycles == 0) ? 0.0 : 100.0 * real'(ksteps) / real'(cycles);
    $display("%s: %0d k-steps in %0d issue cycles", figure, ksteps, cycles);
    $display("FIGURE %s %0.2f", figure, percent);
    if (ksteps < minimum)
      fail($sformatf("%s: window of %0d k-steps is too short", figure, ksteps));
    if (ksteps !== cycles)
      fail($sformatf("%s: %0d k-steps against %0d issue cycles in the steady state", figure, ksteps, cycles));

    wait_results(depth * count + 4000, figure);
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");
  endtask

  task automatic test_workload();
    real from_ns;
    real to_ns;
    measure_busy(40, 110, 800, 3600, 2000, "tile_busy_pct", from_ns, to_ns);
    $display("FIGURE workload_from_ns %0.1f", from_ns);
    $display("FIGURE workload_to_ns %0.1f", to_ns);
  endtask

  // ==========================================================================
  // Run: depths
  // ==========================================================================

  task automatic test_depths();
    int  single [8]  = '{1, 2, 3, 4, 63, 64, 65, 257};
    int  stream [17] = '{1, 2, 3, 4, 63, 64, 65, 257, 1, 1, 1, 2, 3, 4, 5, 64, 1};
    real from_ns;
    real to_ns;

    fill_enable = 1'b1;

    // One reduction at a time
    foreach (single[i]) begin
      queue_reduction(single[i]);
      wait_results(2000, $sformatf("depth %0d alone", single[i]));
    end

    // Back to back
    foreach (stream[i])
      queue_reduction(stream[i]);
    wait_results(4000, "mixed depths");

    // Deepest reduction
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
    queue_reduction(4096);
    wait_results(6000, "depth 4096");
    expect_read(REG_ERROR, 32'h0, "ERROR");
    expect_read(REG_KSTEPS, 32'd4096, "KSTEPS");

    // Cut at 4096, followed by a short reduction
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
    queue_reduction(4097);
    queue_reduction(3);
    wait_results(6000, "depth 4097");
    if (!model.depth_error)
      fail("model missed the depth cut");
    expect_read(REG_ERROR, 32'h1, "ERROR");
    expect_read(REG_KSTEPS, 32'd4099, "KSTEPS");
    expect_read(REG_REDUCTIONS, model.reductions, "REDUCTIONS");
    expect_write(REG_ERROR, 32'hFFFF_FFFE, 1'b0, "ERROR");
    expect_read(REG_ERROR, 32'h1, "ERROR");
    expect_write(REG_ERROR, 32'h1, 1'b0, "ERROR");
    expect_read(REG_ERROR, 32'h0, "ERROR");
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");

    // Streams that straddle buffer halves
    measure_busy(65, 24, 300, 1250, 600, "depth65_busy_pct", from_ns, to_ns);
    measure_busy(257, 8, 400, 1650, 900, "depth257_busy_pct", from_ns, to_ns);
  endtask

  // ==========================================================================
  // Run: bubbles
  // ==========================================================================

  task automatic test_bubbles();
    longint accepted;
    longint sent;

    fill_gap_pct     = 30;
    fill_replace_pct = 50;
    res_ready_pct    = 50;
    fill_enable      = 1'b1;
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
    for (int i = 0; i < 36; i++)
      queue_reduction(random_depth());
    stir_counters(24, 200);
    wait_results(16000, "random gaps");
    check_stalls();

    // Result port held off for a long time
    res_ready_pct = 0;
    fill_gap_pct  = 0;
    for (int i = 0; i < 24; i++)
      queue_reduction(8);
    for (int i = 0; i < 6; i++)
      queue_reduction(100);
    accepted = fill_transfers;
    sent     = res_transfers;
    wait_cycles(700);
    check_stalls();
    wait_cycles(700);
    if (res_valid !== 1'b1)
      fail("no result word offered after a long stall");
    if (res_transfers != sent)
      fail("a result word moved while res_ready was low");
    $display("stall: %0d fill words accepted while res_ready was low for about 1500 cycles",
             fill_transfers - accepted);

    // Counters frozen and cleared while both ports stall
    expect_write(REG_CTRL, CTRL_RUN, 1'b0, "CTRL");
    check_stalls();
    wait_cycles(50);
    check_stalls();
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
    check_stalls();
    expect_write(REG_CTRL, CTRL_RUN | CTRL_CLEAR, 1'b0, "CTRL");
    check_stalls();
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");

    res_ready_pct = 70;
    stir_counters(8, 150);
    wait_results(8000, "after the stall");
    check_stalls();
    $display("bubbles: %0d fill and %0d result stall cycles at the ports, %0d stall counter reads",
             fill_stall_cycles, result_stall_cycles, stall_reads_answered);
    if (fill_stall_cycles < 100 || result_stall_cycles < 1000)
      fail("too few stalls at the ports to exercise the stall counters");
  endtask

  // ==========================================================================
  // Run: control
  // ==========================================================================

  task automatic test_control();
    logic [11:0] read_only [7]   = '{REG_ID, REG_STATUS, REG_KSTEPS, REG_ISSUE_CYCLES, REG_REDUCTIONS,
                                     REG_FILL_STALLS, REG_RESULT_STALLS};
    logic [31:0] reset_value [7] = '{ID_VALUE, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    logic [11:0] unmapped [12]   = '{12'h028, 12'h02C, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h41C,
                                 12'h800, 12'h804, 12'h81C, 12'hFFC, 12'hFE0};
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] ksteps;
    logic [31:0] cycles;
    logic [31:0] again;
    logic [31:0] reductions;
    bit          error;
    longint      start_edge;
    longint      count;
    longint      sent;

    // Reset values
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, 32'h3, "CTRL");
    expect_read(REG_STATUS, 32'h1, "STATUS");
    expect_read(REG_ERROR, 32'h0, "ERROR");
    expect_read(REG_KSTEPS, 32'h0, "KSTEPS");
    expect_read(REG_ISSUE_CYCLES, 32'h0, "ISSUE_CYCLES");
    expect_read(REG_REDUCTIONS, 32'h0, "REDUCTIONS");
    expect_read(REG_SCRATCH, 32'h0, "SCRATCH");
    expect_read(REG_FILL_STALLS, 32'h0, "FILL_STALLS");
    expect_read(REG_RESULT_STALLS, 32'h0, "RESULT_STALLS");

    // SCRATCH, and byte address bits [1:0]
    for (int i = 0; i < 4; i++) begin
      pattern = (i == 0) ? 32'hFFFF_FFFF : $urandom;
      expect_write(REG_SCRATCH | 12'(i), pattern, 1'b0, "SCRATCH");
      expect_read(REG_SCRATCH | 12'((i + 1) % 4), pattern, "SCRATCH");
    end
    pattern = $urandom;
    expect_write(REG_SCRATCH, pattern, 1'b0, "SCRATCH");

    // Read-only registers
    foreach (read_only[i]) begin
      expect_write(read_only[i], ~reset_value[i], 1'b1, "a read-only register");
      expect_read(read_only[i], reset_value[i], "a read-only register after a write");
    end

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, error);
      if (!error || value !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h: apb_pslverr %b, data %h", unmapped[i], error, value));
      expect_write(unmapped[i], 32'h0, 1'b1, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    expect_read(REG_SCRATCH, pattern, "SCRATCH after unmapped writes");
    expect_read(REG_CTRL, 32'h3, "CTRL after unmapped writes");

    // Reserved bits, CLEAR reads 0, W1C with DEPTH clear
    expect_write(REG_CTRL, 32'hFFFF_FFFF, 1'b0, "CTRL");
    expect_read(REG_CTRL, 32'hB, "CTRL");
    expect_write(REG_CTRL, 32'hFFFF_FFF8, 1'b0, "CTRL");
    expect_read(REG_CTRL, 32'h8, "CTRL");
    expect_write(REG_CTRL, 32'h3, 1'b0, "CTRL");
    expect_write(REG_ERROR, 32'hFFFF_FFFF, 1'b0, "ERROR");
    expect_read(REG_ERROR, 32'h0, "ERROR");
    expect_read(REG_STATUS, 32'h1, "STATUS");

    // COUNT and CLEAR over a known stream
    fill_gap_pct  = 20;
    res_ready_pct = 80;
    fill_enable   = 1'b1;
    start_edge    = clk_edges;
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
    expect_read(REG_CTRL, 32'h3, "CTRL");
    expect_read(REG_KSTEPS, 32'h0, "KSTEPS");
    expect_read(REG_ISSUE_CYCLES, 32'h0, "ISSUE_CYCLES");
    for (int i = 0; i < 4; i++)
      queue_reduction(50);
    wait_results(3000, "counted stream");
    check_stalls();
    expect_read(REG_KSTEPS, 32'd200, "KSTEPS");
    read_value(REG_ISSUE_CYCLES, "ISSUE_CYCLES", cycles);
    if (cycles < 200 || cycles > clk_edges - start_edge)
      fail($sformatf("ISSUE_CYCLES %0d for 200 k-steps in %0d cycles", cycles, clk_edges - start_edge));
    expect_read(REG_REDUCTIONS, model.reductions, "REDUCTIONS");
    expect_read(REG_STATUS, 32'h1, "STATUS");

    // COUNT clear holds both counters
    expect_write(REG_CTRL, CTRL_RUN, 1'b0, "CTRL");
    queue_reduction(30);
    queue_reduction(30);
    wait_results(2000, "uncounted stream");
    check_stalls();
    expect_read(REG_KSTEPS, 32'd200, "KSTEPS");
    expect_read(REG_ISSUE_CYCLES, cycles, "ISSUE_CYCLES");
    expect_read(REG_REDUCTIONS, model.reductions, "REDUCTIONS");

    // CLEAR with COUNT clear
    expect_write(REG_CTRL, CTRL_RUN | CTRL_CLEAR, 1'b0, "CTRL");
    expect_read(REG_KSTEPS, 32'h0, "KSTEPS");
    expect_read(REG_ISSUE_CYCLES, 32'h0, "ISSUE_CYCLES");
    queue_reduction(20);
    wait_results(2000, "stream after CLEAR");
    expect_read(REG_KSTEPS, 32'h0, "KSTEPS");
    expect_read(REG_ISSUE_CYCLES, 32'h0, "ISSUE_CYCLES");
    expect_read(REG_FILL_STALLS, 32'h0, "FILL_STALLS");
    expect_read(REG_RESULT_STALLS, 32'h0, "RESULT_STALLS");

    // Counters frozen together in mid-stream
    fill_gap_pct  = 0;
    res_ready_pct = 100;
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
    count = fill_transfers;
    for (int i = 0; i < 3; i++)
      queue_reduction(200);
    wait_fill(count + 250);
    expect_write(REG_CTRL, CTRL_RUN, 1'b0, "CTRL");
    read_value(REG_KSTEPS, "KSTEPS", ksteps);
    read_value(REG_ISSUE_CYCLES, "ISSUE_CYCLES", cycles);
    check_stalls();
    if (ksteps == 0 || ksteps > cycles)
      fail($sformatf("frozen KSTEPS %0d against ISSUE_CYCLES %0d", ksteps, cycles));
    wait_cycles(200);
    expect_read(REG_KSTEPS, ksteps, "KSTEPS while frozen");
    expect_read(REG_ISSUE_CYCLES, cycles, "ISSUE_CYCLES while frozen");
    check_stalls();
    wait_results(3000, "frozen stream");
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");

    // RUN cleared while reductions run
    res_ready_pct = 100;
    count = fill_transfers;
    for (int i = 0; i < 10; i++)
      queue_reduction($urandom_range(150, 40));
    wait_fill(count + 200);
    expect_write(REG_CTRL, CTRL_COUNT, 1'b0, "CTRL");
    wait_cycles(100);
    read_value(REG_KSTEPS, "KSTEPS", ksteps);
    read_value(REG_REDUCTIONS, "REDUCTIONS", reductions);
    count = fill_transfers;
    sent  = res_transfers;
    wait_cycles(300);
    expect_read(REG_KSTEPS, ksteps, "KSTEPS with RUN clear");
    expect_read(REG_REDUCTIONS, reductions, "REDUCTIONS with RUN clear");
    check_stalls();
    read_value(REG_STATUS, "STATUS", again);
    if (again !== 32'h0)
      fail($sformatf("STATUS reads %h with words held in the buffer", again));
    if (fill_queue.size() > 0 && fill_ready === 1'b1)
      fail("fill port still open with RUN clear and the buffer full");
    $display("RUN clear: %0d fill words and %0d result words moved in the last 300 cycles",
             fill_transfers - count, res_transfers - sent);
    if (res_transfers != sent)
      fail("result words sent long after RUN was cleared");
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");
    wait_results(4000, "resumed stream");

    // RUN clear from idle holds new reductions in the buffer
    expect_write(REG_CTRL, CTRL_COUNT, 1'b0, "CTRL");
    count = fill_transfers;
    sent  = res_transfers;
    for (int i = 0; i < 3; i++)
      queue_reduction(10);
    wait_cycles(400);
    if (fill_transfers - count != 30)
      fail($sformatf("%0d of 30 fill words accepted with RUN clear", fill_transfers - count));
    if (res_transfers != sent)
      fail("result words sent with RUN clear from idle");
    expect_read(REG_STATUS, 32'h0, "STATUS");
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");
    wait_results(2000, "reductions held by RUN");

    // RUN clear from idle, one 128-deep reduction with gaps: only its last word may pass a half early,
    // so both halves fill and every word is accepted
    fill_gap_pct = 40;
    expect_write(REG_CTRL, CTRL_COUNT, 1'b0, "CTRL");
    count = fill_transfers;
    queue_reduction(2 * HALF_WORDS);
    wait_cycles(800);
    if (fill_transfers - count != 2 * HALF_WORDS)
      fail($sformatf("%0d of %0d fill words of one reduction accepted with RUN clear", fill_transfers - count,
                     2 * HALF_WORDS));
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");
    wait_results(2000, "reduction that fills the buffer");

    // RUN toggled at random
    fill_gap_pct  = 10;
    res_ready_pct = 70;
    for (int i = 0; i < 6; i++)
      queue_reduction($urandom_range(120, 1));
    for (int i = 0; i < 4; i++) begin
      wait_cycles($urandom_range(150, 20));
      expect_write(REG_CTRL, CTRL_COUNT, 1'b0, "CTRL");
      wait_cycles($urandom_range(100, 1));
      expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");
    end
    wait_results(6000, "RUN toggled");
    expect_read(REG_STATUS, 32'h1, "STATUS");
    expect_read(REG_REDUCTIONS, model.reductions, "REDUCTIONS");
    expect_read(REG_SCRATCH, pattern, "SCRATCH");

    // Stall counters with gaps and back-pressure, COUNT and CLEAR written at random
    fill_gap_pct  = 25;
    res_ready_pct = 40;
    for (int i = 0; i < 16; i++)
      queue_reduction($urandom_range(12, 1));
    stir_counters(12, 120);
    wait_results(6000, "stall counters");
    check_stalls();
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  // After a core reset: the access posted at the release, then the registers
  task automatic after_core_reset(string where);
    wait_core_out();
    wait_access(release_access);
    check_registers(where, 1'b0);
    traffic_on = 1'b1;
  endtask

  task automatic test_core_reset();
    int          access_clk;
    int          access_pclk;
    int          id;
    int          phase;
    int          length;
    longint      sent;
    logic [31:0] pattern;

    fill_gap_pct     = 5;
    fill_replace_pct = 20;
    res_ready_pct    = 85;
    fill_enable      = 1'b1;
    traffic_on       = 1'b1;
    measure_access(access_clk, access_pclk);
    wait_cycles(300);

    // Mid-traffic
    for (int i = 0; i < 6; i++) begin
      case (i % 3)
        0: begin
          wait_cycles($urandom_range(200, 20));
          pulse_core_reset($urandom_range(120, RESET_MIN_CORE), 1'b1);
          after_core_reset($sformatf("reset %0d during fill", i));
        end
        1: begin
          traffic_on = 1'b0;
          while (fill_queue.size() > 0)
            @(posedge clk);
          wait_cycles($urandom_range(40, 1));
          if (model.expected.size() == 0)
            fail("drain case found no results outstanding");
          pulse_core_reset($urandom_range(120, RESET_MIN_CORE), 1'b1);
          after_core_reset($sformatf("reset %0d during drain", i));
        end
        default: begin
          wait_cycles($urandom_range(100, 10));
          sent = res_transfers;
          while (res_transfers == sent)
            @(posedge clk);
          pulse_core_reset($urandom_range(120, RESET_MIN_CORE), 1'b1);
          after_core_reset($sformatf("reset %0d while results leave", i));
        end
      endcase
    end

    // Each phase of an access, from before its setup to after its end
    for (int i = 0; i < 10; i++) begin
      phase   = (i * (access_clk + 20)) / 10 - 10;
      pattern = $urandom;
      if (phase < 0) begin
        fork
          pulse_core_reset($urandom_range(60, RESET_MIN_CORE), 1'b1);
          begin
            wait_cycles(-phase + 2);
            id = apb_post(i % 3 != 1, (i % 3 == 2) ? REG_ID : REG_SCRATCH, pattern, 1'b0,
                          $sformatf("access in reset phase %0d", i));
          end
        join
      end else begin
        id = apb_post(i % 3 != 1, REG_SCRATCH, pattern, 1'b0, $sformatf("access in reset phase %0d", i));
        wait (apb_started > id);
        wait_cycles(phase);
        pulse_core_reset($urandom_range(60, RESET_MIN_CORE), 1'b1);
      end
      wait_access(id);
      after_core_reset($sformatf("reset in access phase %0d", i));
    end

    // Stall counters read from before the fall of rst_n to after the release
    for (int i = 0; i < 8; i++) begin
      length = $urandom_range(50, 30);
      fork
        pulse_core_reset(length, 1'b1);
        begin
          wait_cycles((i * (length + 30)) / 8);
          id = apb_post(1'b0, (i % 2 == 1) ? REG_RESULT_STALLS : REG_FILL_STALLS, '0);
        end
      join
      wait_access(id);
      after_core_reset($sformatf("stall counter read in reset %0d", i));
    end
    if (stall_reads_refused == 0)
      fail("no stall counter read met the core in reset");

    traffic_on = 1'b0;
    wait_results(12000, "core_reset");
    check_stalls();
  endtask

  // ==========================================================================
  // Run: apb_reset
  // ==========================================================================

  // presetn falls in pclk cycle `cycle` of a fresh access (0 is its setup phase)
  task automatic apb_reset_in_access(int cycle, int length, bit hold, int kind, bit full, string where);
    int          id;
    logic [31:0] pattern;
    longint      fill_before;
    longint      res_before;

    pattern = $urandom;
    case (kind)
      0:       id = apb_post(1'b1, REG_SCRATCH, pattern, hold, where);
      1:       id = apb_post(1'b0, REG_ID, '0, hold, where);
      default: id = apb_post(1'b0, REG_SCRATCH, '0, hold, where);
    endcase
    wait (apb_started > id);
    if (cycle == 0)
      #(even_ps(pclk_period * (random_fraction(0.05, 0.2) + (($urandom_range(1) == 1) ? 0.25 : 0.0))));
    else begin
      repeat (cycle)
        @(posedge pclk);
      #(even_ps(pclk_period * random_fraction(0.05, 0.4)));
    end

    fill_before = fill_transfers;
    res_before  = res_transfers;
    pulse_apb_reset(length, 1'b1);
    if (traffic_on && fill_transfers == fill_before && res_transfers == res_before)
      fail($sformatf("%s: core ports stood still in the APB reset", where));

    wait_access(id);
    wait_access(release_access);
    if (apb_results[release_access].error || apb_results[release_access].aborted)
      fail($sformatf("%s: first access after the APB reset failed", where));
    if (full) begin
      check_registers(where, 1'b0);
    end else begin
      pattern = $urandom;
      expect_write(REG_SCRATCH, pattern, 1'b0, "SCRATCH");
      expect_read(REG_SCRATCH, pattern, "SCRATCH");
    end
  endtask

  task automatic test_apb_reset();
    int access_clk;
    int access_pclk;

    fill_gap_pct     = 10;
    fill_replace_pct = 20;
    res_ready_pct    = 90;
    fill_enable      = 1'b1;
    traffic_on       = 1'b1;
    measure_access(access_clk, access_pclk);
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");

    for (int i = 0; i < 14; i++) begin
      wait_cycles($urandom_range(80, 5));
      apb_reset_in_access(i % (access_pclk + 2), $urandom_range(8, RESET_MIN_APB), 1'(i % 2), i % 3, 1'b0,
                          $sformatf("APB reset %0d", i));
    end

    traffic_on = 1'b0;
    wait_results(12000, "apb_reset");
    expect_read(REG_REDUCTIONS, model.reductions, "REDUCTIONS");
    expect_read(REG_STATUS, 32'h1, "STATUS");
    check_stalls();
  endtask

  // ==========================================================================
  // Run: reset_min
  // ==========================================================================

  // rst_n falls up to two pclk periods after presetn
  task automatic both_resets(bit post_access);
    fork
      begin
        align_to_pclk();
        pulse_apb_reset(RESET_MIN_APB, post_access);
      end
      begin
        wait_cycles($urandom_range(int'(2.0 * pclk_period / clk_period), 1));
        pulse_core_reset(RESET_MIN_CORE, 1'b0);
      end
    join
  endtask

  task automatic test_reset_min();
    int          access_clk;
    int          access_pclk;
    int          id;
    logic [31:0] pattern;

    check_registers("after the first reset", 1'b1);
    fill_gap_pct     = 10;
    fill_replace_pct = 20;
    res_ready_pct    = 85;
    fill_enable      = 1'b1;
    traffic_on       = 1'b1;
    measure_access(access_clk, access_pclk);

    // Random points in mid-traffic, each followed by a full check
    for (int i = 0; i < 6; i++) begin
      wait_cycles($urandom_range(300, 30));
      case (i % 3)
        0: pulse_core_reset(RESET_MIN_CORE, 1'b1);
        1: begin
          align_to_pclk();
          pulse_apb_reset(RESET_MIN_APB, 1'b1);
        end
        default: both_resets(1'b1);
      endcase
      wait_core_out();
      wait_apb_out();
      wait_access(release_access);
      check_registers($sformatf("random reset %0d", i), 1'b0);
    end

    // rst_n over each clk cycle of an access
    for (int cycle = 0; cycle < access_clk + 2; cycle++) begin
      pattern = $urandom;
      id = apb_post(1'b1, REG_SCRATCH, pattern, 1'b0, $sformatf("rst_n in access cycle %0d", cycle));
      wait (apb_started > id);
      wait_cycles(cycle);
      pulse_core_reset(RESET_MIN_CORE, 1'b1);
      wait_access(id);
      wait_access(release_access);
      check_registers($sformatf("rst_n in access cycle %0d", cycle), 1'b0);
    end

    // presetn over each pclk cycle of an access
    for (int cycle = 0; cycle < access_pclk + 2; cycle++)
      apb_reset_in_access(cycle, RESET_MIN_APB, 1'(cycle % 2), cycle % 3, 1'b1,
                          $sformatf("presetn in access cycle %0d", cycle));

    // Both over each pclk cycle of an access
    for (int cycle = 0; cycle < access_pclk + 2; cycle++) begin
      pattern = $urandom;
      id = apb_post(1'b1, REG_SCRATCH, pattern, 1'(cycle % 2), $sformatf("both resets in access cycle %0d", cycle));
      wait (apb_started > id);
      repeat (cycle)
        @(posedge pclk);
      fork
        begin
          #(even_ps(pclk_period * random_fraction(0.05, 0.4)));
          pulse_apb_reset(RESET_MIN_APB, 1'b1);
        end
        begin
          wait_cycles($urandom_range(int'(pclk_period / clk_period), 0));
          pulse_core_reset(RESET_MIN_CORE, 1'b0);
        end
      join
      wait_access(id);
      wait_access(release_access);
      check_registers($sformatf("both resets in access cycle %0d", cycle), 1'b0);
    end

    traffic_on = 1'b0;
    wait_results(12000, "reset_min");

    // rst_n over each cycle of a drain, from the last fill word to the result block. At this length a
    // tile that missed its reset still gives the right results, because its pipeline empties while its
    // store is held in reset, and only resets of about 12 cycles or fewer show it. The tile bench
    // covers the tile's own reset.
    for (int offset = 0; offset < 48; offset++) begin
      queue_reduction($urandom_range(8, 1));
      while (fill_queue.size() > 0)
        @(posedge clk);
      wait_cycles(offset);
      pulse_core_reset(RESET_MIN_CORE, 1'b0);
      wait_core_out();
      wait_results(3000, $sformatf("rst_n %0d cycles after the last fill word", offset));
    end
    check_registers("end of reset_min", 1'b1);
  endtask

  // ==========================================================================
  // Run: stall_count
  // ==========================================================================

  // Both ports stall for long enough that each counter carries into bit 18
  localparam longint LONG_STALL    = 300000;
  localparam longint STALL_MINIMUM = 64'h4_0000;

  task automatic test_stall_count();
    logic [31:0] fill;
    logic [31:0] result;
    longint      accepted;
    longint      sent;
    longint      limit;

    cycle_limit   = LONG_STALL + 40000;
    res_ready_pct = 0;
    fill_enable   = 1'b1;
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");

    // One short reduction left waiting at the result port
    queue_reduction(4);
    limit = clk_edges + 2000;
    while (res_valid !== 1'b1 && clk_edges < limit)
      @(posedge clk);
    if (res_valid !== 1'b1)
      fail("no result word offered for the first reduction");
    expect_write(REG_CTRL, CTRL_COUNT, 1'b0, "CTRL");

    // Buffer filled with RUN clear
    for (int i = 0; i < 4; i++)
      queue_reduction(HALF_WORDS);
    wait_cycles(600);
    if (fill_valid !== 1'b1 || fill_ready !== 1'b0 || res_valid !== 1'b1)
      fail($sformatf("ports not stalled with the buffer full: fill_valid %b, fill_ready %b, res_valid %b",
                     fill_valid, fill_ready, res_valid));

    // Long stall at both ports
    accepted = fill_transfers;
    sent     = res_transfers;
    wait_cycles(LONG_STALL);
    if (fill_transfers != accepted || res_transfers != sent)
      fail("a word moved during the long stall");

    // Counters frozen, then read twice
    expect_write(REG_CTRL, 32'h0, 1'b0, "CTRL");
    read_value(REG_FILL_STALLS, "FILL_STALLS", fill);
    read_value(REG_RESULT_STALLS, "RESULT_STALLS", result);
    $display("stall_count: FILL_STALLS %0d, RESULT_STALLS %0d after %0d stalled cycles", fill, result,
             LONG_STALL);
    if (fill < STALL_MINIMUM || result < STALL_MINIMUM)
      fail($sformatf("stall counters %0d and %0d below %0d", fill, result, STALL_MINIMUM));
    wait_cycles(200);
    expect_read(REG_FILL_STALLS, fill, "FILL_STALLS while frozen");
    expect_read(REG_RESULT_STALLS, result, "RESULT_STALLS while frozen");

    // Traffic released
    res_ready_pct = 100;
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT, 1'b0, "CTRL");
    wait_results(8000, "after the long stall");
    check_stalls();
  endtask

  // ==========================================================================
  // Run: fill_hold
  // ==========================================================================

  function automatic void require(longint count, longint minimum, string what);
    if (count < minimum)
      fail($sformatf("%0d %s, expected at least %0d", count, what, minimum));
  endfunction

  // CTRL written, then read back and the stall counters read, each judged at its own edge
  task automatic write_control(logic [31:0] value, bit read_back);
    expect_write(REG_CTRL, value, 1'b0, "CTRL");
    if (read_back)
      void'(apb_post(1'b0, REG_CTRL, '0));
    check_stalls();
  endtask

  // FILL_HOLD toggled at random, with COUNT and CLEAR at random beside it. Every other hold is set
  // with RUN clear.
  task automatic stir_hold(int rounds, int max_wait);
    logic [31:0] control;
    bit          hold;
    int          sets;
    hold = 1'b0;
    sets = 0;
    for (int i = 0; i < rounds; i++) begin
      wait_cycles($urandom_range(max_wait, 1));
      if ($urandom_range(4) != 0) begin
        hold = !hold;
        sets += hold;
      end
      control = hold ? CTRL_HOLD : 32'h0;
      if (hold ? sets % 2 == 0 : $urandom_range(3) != 0)
        control |= CTRL_RUN;
      if ($urandom_range(3) != 0)
        control |= CTRL_COUNT;
      if ($urandom_range(3) == 0)
        control |= CTRL_CLEAR;
      write_control(control, 1'($urandom_range(1)));
    end
  endtask

  // The last word of a reduction is accepted at edge E+offset, where E is the edge of the write that
  // sets FILL_HOLD, and a word is offered at every edge at which the port is held. The reduction must
  // drain.
  task automatic drain_under_hold(int offset, int depth, string where);
    int          launches;
    int          waiting;
    longint      hold_edge;
    longint      last_edge;
    longint      accepted;
    longint      limit;
    logic [31:0] status;

    traffic_on    = 1'b0;
    fill_gap_pct  = 0;
    res_ready_pct = 100;
    wait_results(4000, $sformatf("%s: earlier traffic", where));
    for (int k = 0; k < depth - 1; k++)
      fill_queue.push_back(random_fill_word(1'b0));
    while (fill_queue.size() > 0)
      @(posedge clk);

    // Last word and the next reduction, held back until the write is launched
    fill_enable = 1'b0;
    fill_queue.push_back(random_fill_word(1'b1));
    waiting = $urandom_range(40, 2);
    queue_reduction(waiting);
    launches = apb_launches;
    void'(apb_post(1'b1, REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_HOLD));
    wait (apb_launches > launches);
    hold_edge = apb_launch_clk + 3;
    last_edge = hold_edge + offset;
    for (longint e = apb_launch_clk + 1; e < hold_edge + HOLD_DELAY; e++)
      fill_plan[e] = (e == last_edge);
    fill_force_until = hold_edge + 64'd1_000_000;
    accepted         = fill_transfers;
    fill_enable      = 1'b1;

    wait (clk_edges > hold_edge + HOLD_DELAY);
    if (fill_transfers != accepted + 1 || fill_queue.size() != waiting)
      fail($sformatf("%s: the last word was not accepted at edge %0d", where, last_edge));

    // Results and IDLE with fill_valid still 1
    limit = clk_edges + 3000;
    while (model.expected.size() > 0 && clk_edges < limit)
      @(posedge clk);
    if (model.expected.size() > 0)
      fail($sformatf("%s: %0d result words missing with FILL_HOLD set", where, model.expected.size()));
    status = '0;
    for (int i = 0; i < 6 && status !== 32'h1; i++)
      read_value(REG_STATUS, "STATUS", status);
    if (status !== 32'h1)
      fail($sformatf("%s: STATUS reads %h with FILL_HOLD set after the drain", where, status));
    if (fill_valid !== 1'b1 || fill_transfers != accepted + 1 || !stalls.hold)
      fail($sformatf("%s: fill_valid %b, %0d words accepted and FILL_HOLD %b at the end of the drain", where,
                     fill_valid, fill_transfers - accepted, stalls.hold));
    check_stalls();

    // Release
    fill_plan.delete();
    fill_force_until = 0;
    write_control(CTRL_RUN | CTRL_COUNT, 1'b1);
    wait_results(4000, $sformatf("%s: after the release", where));
  endtask

  task automatic test_fill_hold();
    longint count;

    cycle_limit         = 120000;
    judge_control_reads = 1'b1;
    fill_port_exact     = 1'b1;

    // Reset value and read-back
    expect_read(REG_ID, 32'h4E47_0204, "ID");
    expect_read(REG_CTRL, 32'h3, "CTRL");
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_HOLD, 1'b0, "CTRL");
    expect_read(REG_CTRL, 32'hB, "CTRL");
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR | CTRL_HOLD, 1'b0, "CTRL");
    expect_read(REG_CTRL, 32'hB, "CTRL");
    expect_write(REG_CTRL, CTRL_HOLD, 1'b0, "CTRL");
    expect_read(REG_CTRL, 32'h8, "CTRL");
    expect_write(REG_CTRL, 32'hFFFF_FFF7, 1'b0, "CTRL");
    expect_read(REG_CTRL, 32'h3, "CTRL");

    // Held and released in traffic
    fill_gap_pct     = 25;
    fill_replace_pct = 30;
    res_ready_pct    = 70;
    traffic_depth    = 80;
    fill_enable      = 1'b1;
    traffic_on       = 1'b1;
    write_control(CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b1);
    stir_hold(40, 160);
    write_control(CTRL_RUN | CTRL_COUNT, 1'b1);

    // Drain with fill_valid held at 1, the last word from one edge before the write to the last edge
    // before the port closes
    for (int i = 0; i < 2 * (HOLD_DELAY + 1); i++)
      drain_under_hold(i % (HOLD_DELAY + 1) - 1, $urandom_range(60, 1), $sformatf("drain %0d", i));

    // Core reset with the hold set
    fill_gap_pct = 10;
    traffic_on   = 1'b1;
    write_control(CTRL_RUN | CTRL_COUNT | CTRL_HOLD, 1'b1);
    wait_cycles($urandom_range(100, 20));
    pulse_core_reset($urandom_range(40, RESET_MIN_CORE), 1'b1);
    after_core_reset("core reset with FILL_HOLD set");
    count = fill_transfers;
    wait_cycles(200);
    if (fill_transfers == count)
      fail("no fill word accepted after the core reset");

    // APB reset with the hold set, which CTRL keeps
    write_control(CTRL_RUN | CTRL_COUNT | CTRL_HOLD, 1'b1);
    count = fill_transfers;
    align_to_pclk();
    pulse_apb_reset($urandom_range(8, RESET_MIN_APB), 1'b1);
    wait_access(release_access);
    if (apb_results[release_access].error || apb_results[release_access].aborted)
      fail("first access after the APB reset failed");
    expect_read(REG_CTRL, 32'hB, "CTRL after an APB reset");
    if (fill_transfers != count)
      fail($sformatf("%0d fill words accepted with FILL_HOLD set across an APB reset", fill_transfers - count));
    write_control(CTRL_RUN | CTRL_COUNT, 1'b1);

    // Both resets with the hold set
    write_control(CTRL_RUN | CTRL_COUNT | CTRL_HOLD, 1'b1);
    both_resets(1'b1);
    wait_core_out();
    wait_apb_out();
    wait_access(release_access);
    check_registers("both resets with FILL_HOLD set", 1'b0);

    traffic_on = 1'b0;
    wait_results(8000, "fill_hold");
    check_stalls();

    $display("fill_hold: %0d holds set (%0d with RUN 1, %0d with RUN 0, %0d inside a reduction, %0d between)",
             holds_set, holds_set_running, holds_set_stopped, holds_mid_reduction, holds_between);
    $display("fill_hold: %0d words refused while held, %0d transfers and %0d idle ready edges just after a set",
             held_refusals, hold_edge_transfers, hold_edge_open);
    $display("fill_hold: %0d releases seen open at the first edge allowed", release_edges_checked);
    $display("fill_hold: %0d CTRL reads and %0d stall counter reads compared", control_reads_checked,
             stall_reads_answered);
    require(holds_set_running, 4, "holds set with RUN 1");
    require(holds_set_stopped, 4, "holds set with RUN 0");
    require(holds_mid_reduction, 4, "holds set inside a reduction");
    require(holds_between, 4, "holds set between reductions");
    require(hold_edge_transfers, 2, "transfers at the edge after a hold was set");
    require(hold_edge_open, 2, "idle ready edges after a hold was set");
    require(release_edges_checked, 4, "releases seen open at the first edge allowed");
    require(held_refusals, 500, "words refused while held");
    require(control_reads_checked, 20, "CTRL reads compared");
    require(stall_reads_answered, 40, "stall counter reads compared");
  endtask

  // ==========================================================================
  // Run: apb_reset_drop
  // ==========================================================================

  // presetn falls lead_ns before the pclk edge that launches a write to SCRATCH, or after it where
  // lead_ns is negative. A launch more than one clk cycle after the fall is dropped, and one whose
  // request is synchronized before the fall is carried out. The end is lost either way.
  task automatic apb_reset_at_launch(real lead_ns, bit hold, int length, string where);
    int          id;
    int          launches;
    real         launch_ns;
    bit          dropped;
    logic [31:0] previous;
    logic [31:0] pattern;
    logic [31:0] expected;

    previous = $urandom;
    expect_write(REG_SCRATCH, previous, 1'b0, "SCRATCH");
    pattern  = ~previous;
    dropped  = (lead_ns > 0.0);
    expected = dropped ? previous : pattern;

    launches = apb_launches;
    id = apb_post(1'b1, REG_SCRATCH, pattern, hold);
    if (dropped) begin
      wait (apb_started > id);
      #(even_ps(pclk_period / 2.0 - lead_ns));
    end else begin
      wait (apb_launches > launches);
      #(even_ps(-lead_ns));
    end
    scratch_values = '{expected};
    apb_end_lost   = 1'b1;
    fork
      pulse_apb_reset(length, 1'b1);
      begin
        wait (apb_launches > launches);
        launch_ns = apb_launch_ns;
      end
    join
    apb_end_lost = 1'b0;

    // The launch as placed
    if (dropped && launch_ns - apb_resets[$].fall_ns <= clk_period)
      fail($sformatf("%s: launched %0.3f ns after presetn fell", where, launch_ns - apb_resets[$].fall_ns));
    if (!dropped && apb_resets[$].fall_ns - launch_ns < 2.0 * clk_period)
      fail($sformatf("%s: presetn fell %0.3f ns after the launch", where, apb_resets[$].fall_ns - launch_ns));

    wait_access(id);
    if (!apb_results[id].aborted)
      fail($sformatf("%s: the write ended although the APB reset met it", where));
    wait_access(release_access);
    if (apb_results[release_access].error || apb_results[release_access].aborted)
      fail($sformatf("%s: first access after the APB reset failed", where));
    expect_read(REG_SCRATCH, expected, dropped ? "SCRATCH after a dropped write" : "SCRATCH after a carried write");
    wait_cycles($urandom_range(200, 20));
    expect_read(REG_SCRATCH, expected, "SCRATCH later");
  endtask

  task automatic test_apb_reset_drop();
    real lead_ns;
    int  dropped;
    int  carried;

    fill_gap_pct     = 10;
    fill_replace_pct = 20;
    res_ready_pct    = 90;
    fill_enable      = 1'b1;
    traffic_on       = 1'b1;
    dropped          = 0;
    carried          = 0;

    // The master gives up an access at a strobe that sees presetn low, so a fall ahead of the launch
    // comes after the strobe, a quarter period before the launch edge. A fall after the launch comes
    // before the falling pclk edge.
    for (int i = 0; i < 16; i++) begin
      wait_cycles($urandom_range(80, 5));
      if (i % 2 == 0) begin
        lead_ns = 1.1 * clk_period + random_fraction(0.0, 1.0) * (pclk_period / 4.0 - 0.1 - 1.1 * clk_period);
        dropped++;
      end else begin
        lead_ns = 2.0 * clk_period + 0.05
                + random_fraction(0.0, 1.0) * (pclk_period / 2.0 - 0.15 - 2.0 * clk_period);
        lead_ns = -lead_ns;
        carried++;
      end
      apb_reset_at_launch(lead_ns, 1'((i / 2) % 2), $urandom_range(8, RESET_MIN_APB),
                          $sformatf("APB reset %0d at %0.3f ns from the launch", i, -lead_ns));
    end
    $display("apb_reset_drop: %0d writes dropped, %0d carried out, each with its end lost", dropped, carried);

    traffic_on = 1'b0;
    wait_results(8000, "apb_reset_drop");
  endtask

  // ==========================================================================
  // Run: apb_reset_short
  // ==========================================================================

  // A presetn pulse between two pclk edges reaches only the register file's synchronizer. Where it
  // covers the first clk edge after the launch, the register file drops the request, and the bridge
  // ends the access with the response of the access before it. Where it starts after that edge, the
  // access is carried out first.
  task automatic short_apb_pulse(int kind, bit caught, int stretch, string where);
    int           id;
    int           launches;
    int           tries;
    logic [31:0]  value;
    logic [31:0]  pattern;
    bit           previous_error;
    logic [31:0]  previous_data;
    apb_request_t request;
    real          gap_ns;
    real          launch_ns;
    real          first_ns;
    real          fall_ns;
    real          rise_ns;
    apb_result_t  result;

    // Access before, whose response stays in the crossing
    value = $urandom;
    expect_write(REG_SCRATCH, value, 1'b0, "SCRATCH");
    pattern = ~value;
    case (kind)
      0: begin
        read_value(REG_SCRATCH, "SCRATCH", previous_data);
        previous_error = 1'b0;
        request = '{write: 1'b1, address: REG_SCRATCH, wdata: pattern, hold: 1'b0, where: ""};
      end
      1: begin
        apb_read(12'h800, previous_data, previous_error);
        request = '{write: 1'b1, address: REG_SCRATCH, wdata: pattern, hold: 1'b0, where: ""};
      end
      default: begin
        apb_read(REG_ID, previous_data, previous_error);
        request = '{write: 1'b0, address: REG_SCRATCH, wdata: '0, hold: 1'b0, where: ""};
      end
    endcase

    // A launch edge with room before the next clk edge
    tries = 0;
    do begin
      @(posedge pclk);
      launch_ns = $realtime + pclk_period;
      gap_ns    = clk_edge_time(longint'($floor(launch_ns / clk_period + 0.5)) + 1) - launch_ns;
      tries++;
    end while (gap_ns < 0.06 && tries < 64);
    if (gap_ns < 0.06)
      fail($sformatf("%s: no launch edge with room before a clk edge", where));

    launches = apb_launches;
    id = apb_post(request.write, request.address, request.wdata);
    wait (apb_launches > launches);
    if ($realtime - launch_ns > 0.001 || launch_ns - $realtime > 0.001)
      fail($sformatf("%s: launched at %0.3f ns, expected %0.3f ns", where, $realtime, launch_ns));

    // Pulse placed against the first clk edge after the launch
    first_ns = clk_edge_time(apb_launch_clk + 1);
    if (caught) begin
      fall_ns = $realtime + even_ps(gap_ns / 2.0);
      rise_ns = even_ps(first_ns + (real'(stretch) + 0.3) * clk_period);
    end else begin
      fall_ns = even_ps(first_ns + 0.3 * clk_period);
      rise_ns = even_ps(first_ns + (real'(stretch) + 1.3) * clk_period);
    end
    if (rise_ns > apb_launch_ns + pclk_period / 2.0 - 0.1)
      fail($sformatf("%s: pulse of %0d clk cycles does not fit before the falling pclk edge", where, stretch));
    #(fall_ns - $realtime);
    presetn = 1'b0;
    #(rise_ns - $realtime);
    presetn = 1'b1;

    apb_wait(id, result);
    if (result.aborted)
      fail($sformatf("%s: the master saw presetn low", where));
    if (caught) begin
      if (result.error !== previous_error || result.rdata !== previous_data)
        fail($sformatf("%s: ended with apb_pslverr %b and data %h, expected the previous response %b and %h",
                       where, result.error, result.rdata, previous_error, previous_data));
      expect_read(REG_SCRATCH, value, "SCRATCH after a dropped access");
    end else begin
      if (result.error)
        fail($sformatf("%s: ended with apb_pslverr", where));
      if (!request.write && result.rdata !== value)
        fail($sformatf("%s: read %h, expected %h", where, result.rdata, value));
      if (request.write)
        scratch_values = '{pattern};
      expect_read(REG_SCRATCH, request.write ? pattern : value, "SCRATCH after a carried access");
    end
  endtask

  task automatic test_apb_reset_short();
    bit caught;
    int dropped;
    int carried;

    fill_gap_pct     = 10;
    fill_replace_pct = 20;
    res_ready_pct    = 90;
    fill_enable      = 1'b1;
    traffic_on       = 1'b1;
    dropped          = 0;
    carried          = 0;

    for (int i = 0; i < 18; i++) begin
      wait_cycles($urandom_range(60, 5));
      caught = ((i / 3) % 3 != 2);
      short_apb_pulse(i % 3, caught, $urandom_range(4, 0), $sformatf("short presetn pulse %0d", i));
      if (caught)
        dropped++;
      else
        carried++;
    end
    $display("apb_reset_short: %0d requests dropped under a pulse, %0d carried out ahead of one", dropped, carried);

    traffic_on = 1'b0;
    wait_results(8000, "apb_reset_short");
  endtask

  // ==========================================================================
  // Runs: early_pass_next and hold_pass_next
  // ==========================================================================

  // Reduction X is followed by the first words of the next reduction, Y, in X's last half, and
  // nothing is offered after them that the port could accept. X's half must pass early with Y's
  // words, and X's block leave before Y is complete.

  // Bound on a block's first result word, counted from the newest word accepted before the half
  // that holds the reduction's last word passes early. A one-word reduction sent alone, with
  // res_ready at 1, gives its first word 29 edges after the word is accepted. Each further word of
  // the reduction that the sequencer still has to read when the half passes adds one edge, and
  // there are at most 64 of them. Words of Y written behind X's last word delay the pass by one
  // edge each, which counting from the newest word takes up.
  function automatic longint first_result_bound(int depth);
    return 28 + ((depth < HALF_WORDS) ? depth : HALF_WORDS);
  endfunction

  function automatic string next_name(int depth, int words);
    string noun;
    noun = (words == 1) ? "word" : "words";
    return $sformatf("X of %0d, then %0d %s of Y", depth, words, noun);
  endfunction

  // Ports as the bound assumes them, an empty buffer, and the counters cleared
  longint      ksteps_before;
  longint      reductions_before;
  logic [31:0] reductions_read;

  task automatic settle_for_timing(string where);
    traffic_on       = 1'b0;
    fill_gap_pct     = 0;
    fill_replace_pct = 0;
    res_ready_pct    = 100;
    fill_enable      = 1'b1;
    wait_results(8000, where);
    expect_write(REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_CLEAR, 1'b0, "CTRL");
    expect_idle(1'b1, where);
    read_value(REG_REDUCTIONS, "REDUCTIONS", reductions_read);
    reductions_before = model.reductions;
    ksteps_before     = model.ksteps;
  endtask

  // Every word issued once, and every last flag counted
  task automatic check_issue_counts();
    expect_read(REG_KSTEPS, 32'(model.ksteps - ksteps_before), "KSTEPS");
    expect_read(REG_REDUCTIONS, reductions_read + 32'(model.reductions - reductions_before), "REDUCTIONS");
  endtask

  // Y's words in X's half pass with it, so every word accepted so far has been issued
  task automatic check_next_issued(string where);
    expect_read(REG_KSTEPS, 32'(model.ksteps - ksteps_before), {"KSTEPS after ", where});
  endtask

  // One block: its first word within bound edges of edge from, the other 31 on the edges after it
  task automatic timed_block(longint from, longint bound, string where, output bit on_time);
    longint sent;
    longint limit;
    longint first;

    sent  = res_transfers;
    limit = from + bound;
    while (res_transfers == sent && clk_edges < limit)
      @(posedge clk);
    on_time = (res_transfers != sent && last_res_edge <= limit);
    if (!on_time) begin
      fail($sformatf("%s: no result word by edge %0d, %0d edges after edge %0d", where, limit, bound, from));
      return;
    end

    first = last_res_edge;
    while (res_transfers < sent + BLOCK_WORDS && clk_edges < first + BLOCK_WORDS - 1)
      @(posedge clk);
    if (res_transfers != sent + BLOCK_WORDS || last_res_edge != first + BLOCK_WORDS - 1)
      fail($sformatf("%s: %0d of %0d result words from edge %0d to edge %0d", where, res_transfers - sent,
                     BLOCK_WORDS, first, first + BLOCK_WORDS - 1));
    if (model.expected.size() != 0)
      fail($sformatf("%s: %0d result words still expected after the block", where, model.expected.size()));
    $display("%s: first result word %0d edges after edge %0d (bound %0d)", where, first - from, from, bound);
  endtask

  // STATUS after the last block. IDLE passes through registers on its way to the register file.
  task automatic expect_idle(bit idle, string where);
    logic [31:0] status;
    wait_cycles(16);
    read_value(REG_STATUS, "STATUS", status);
    if (status !== {31'd0, idle})
      fail($sformatf("%s: STATUS reads %h, expected %h", where, status, {31'd0, idle}));
  endtask

  // The rest of Y, depth words with the last flag on the final one. They fill halves of their own,
  // so Y's block is timed like a lone reduction of that depth.
  task automatic complete_next(int depth, bit on_time, string where);
    bit in_time;
    queue_reduction(depth);
    while (fill_queue.size() > 0)
      @(posedge clk);
    if (on_time)
      timed_block(last_fill_edge, first_result_bound(depth), where, in_time);
    else
      wait_results(4000, where);
    expect_idle(1'b1, where);
  endtask

  task automatic lone_reduction(int depth);
    bit    on_time;
    string where;
    where = $sformatf("X of %0d alone", depth);
    queue_reduction(depth);
    while (fill_queue.size() > 0)
      @(posedge clk);
    timed_block(last_fill_edge, first_result_bound(depth), where, on_time);
    if (!on_time)
      wait_results(4000, where);
    expect_idle(1'b1, where);
  endtask

  // X and Y's first words back to back, then fill_valid 0
  task automatic early_pass_case(int depth, int words);
    bit    on_time;
    string where;
    where = next_name(depth, words);
    queue_reduction(depth);
    for (int k = 0; k < words; k++)
      fill_queue.push_back(random_fill_word(1'b0));
    while (fill_queue.size() > 0)
      @(posedge clk);
    timed_block(last_fill_edge, first_result_bound(depth), where, on_time);
    if (on_time)
      check_next_issued(where);
    complete_next(depth, on_time, {where, ": Y completed"});
  endtask

  task automatic test_early_pass_next();
    int depths [4] = '{1, 4, 40, 65};

    settle_for_timing("early_pass_next start");
    foreach (depths[i]) begin
      lone_reduction(depths[i]);
      for (int words = 1; words <= 3; words++)
        early_pass_case(depths[i], words);
    end
    check_issue_counts();
  endtask

  // X's last word and Y's first words are accepted on the edges up to E+2, where E is the edge of
  // the write that sets FILL_HOLD, and fill_valid stays 1 while the port is closed. The refused
  // offers must not keep X's half from passing.
  task automatic hold_pass_case(int depth, int words);
    int     launches;
    longint hold_edge;
    longint close_edge;
    longint accepted;
    int     reopen;
    bit     on_time;
    string  where;

    where = {next_name(depth, words), " under FILL_HOLD"};
    for (int k = 0; k < depth - 1; k++)
      fill_queue.push_back(random_fill_word(1'b0));
    while (fill_queue.size() > 0)
      @(posedge clk);

    // X's last word, Y's first words and the rest of Y, held back until the write is launched
    fill_enable = 1'b0;
    fill_queue.push_back(random_fill_word(1'b1));
    for (int k = 0; k < words; k++)
      fill_queue.push_back(random_fill_word(1'b0));
    launches = apb_launches;
    void'(apb_post(1'b1, REG_CTRL, CTRL_RUN | CTRL_COUNT | CTRL_HOLD));
    wait (apb_launches > launches);
    hold_edge  = apb_launch_clk + 3;
    close_edge = hold_edge + HOLD_DELAY;
    for (longint e = apb_launch_clk + 1; e < close_edge; e++)
      fill_plan[e] = (e >= close_edge - 1 - words);
    queue_reduction(depth);
    fill_force_until = close_edge + 64'd1_000_000;
    accepted         = fill_transfers;
    fill_enable      = 1'b1;

    wait (clk_edges > close_edge);
    if (fill_transfers != accepted + words + 1 || last_fill_edge != close_edge - 1)
      fail($sformatf("%s: %0d words accepted, the newest at edge %0d, expected %0d up to edge %0d", where,
                     fill_transfers - accepted, last_fill_edge, words + 1, close_edge - 1));

    timed_block(close_edge - 1, first_result_bound(depth), where, on_time);
    if (on_time)
      check_next_issued(where);

    // Y is cut by the hold, so IDLE stays 0
    expect_idle(1'b0, where);
    if (fill_valid !== 1'b1 || fill_transfers != accepted + words + 1 || !stalls.hold)
      fail($sformatf("%s: fill_valid %b, %0d words accepted and FILL_HOLD %b after X's block", where,
                     fill_valid, fill_transfers - accepted, stalls.hold));

    // Release. A short Y can be complete before the write's response returns, so Y is timed first.
    fill_plan.delete();
    fill_force_until = 0;
    reopen = apb_post(1'b1, REG_CTRL, CTRL_RUN | CTRL_COUNT);
    while (fill_queue.size() > 0)
      @(posedge clk);
    where = {where, ": Y completed"};
    if (on_time)
      timed_block(last_fill_edge, first_result_bound(depth), where, on_time);
    else
      wait_results(4000, where);
    wait_access(reopen);
    expect_idle(1'b1, where);
  endtask

  task automatic test_hold_pass_next();
    int depths [4] = '{1, 4, 40, 65};

    settle_for_timing("hold_pass_next start");
    foreach (depths[i])
      for (int words = 1; words <= 3; words++)
        hold_pass_case(depths[i], words);
    check_issue_counts();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    logic [31:0] value;
    if (fill_queue.size() == 0 && model.depth == 0 && !model.discarding) begin
      wait_results(4000, "end of run");
      wait_cycles(64);
      read_value(REG_STATUS, "STATUS", value);
      if (value !== 32'h1)
        fail($sformatf("STATUS reads %h at the end", value));
    end
    $display("stall counters: %0d reads compared, %0d refused in core reset", stall_reads_answered,
             stall_reads_refused);
    $display("FIGURE cycles %0d", clk_edges);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin : main
    string text;
    real   pclk_phase;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    // The minimum-length resets are tightest near the 4:1 clock ratio, and the shorter accesses let
    // reset_min sweep every cycle of one within the run, so it takes pclk at 3 ns unless told otherwise.
    if ($value$plusargs("pclk_ns=%s", text))
      pclk_period = text.atoreal();
    else if (test_name == "reset_min")
      pclk_period = 3.0;
    clk_period  = real'(4 * longint'(clk_period * 250.0)) / 1000.0;
    pclk_period = real'(4 * longint'(pclk_period * 250.0)) / 1000.0;
    void'($urandom(seed));
    model  = new();
    stalls = new();

    if (pclk_period < 4.0 * clk_period)
      fail($sformatf("pclk period %0.3f ns is under four clk periods", pclk_period));
    pclk_phase = real'(2 * $urandom_range(int'(pclk_period * 500.0) - 1) + 1) / 1000.0;
    $display("run %s, seed %0d, clk %0.3f ns, pclk %0.3f ns", test_name, seed, clk_period, pclk_period);

    fork
      run_clk();
      run_pclk(pclk_phase);
      run_traffic();
    join_none

    if (test_name == "reset_min")
      initial_reset(RESET_MIN_CORE, RESET_MIN_APB);
    else
      initial_reset(20, 5);

    case (test_name)
      "k256":            test_k256();
      "workload":        test_workload();
      "depths": begin
        test_depths();
        test_early_pass_next();
      end
      "bubbles":         test_bubbles();
      "core_reset":      test_core_reset();
      "apb_reset":       test_apb_reset();
      "reset_min":       test_reset_min();
      "control":         test_control();
      "stall_count":     test_stall_count();
      "fill_hold": begin
        test_fill_hold();
        test_hold_pass_next();
      end
      "apb_reset_drop":  test_apb_reset_drop();
      "apb_reset_short": test_apb_reset_short();
      "early_pass_next": test_early_pass_next();
      "hold_pass_next":  test_hold_pass_next();
      default:           fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
