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
  longint       first_res_edge   = -1;
  longint       last_res_edge    = -1;
  longint       res_since_reset  = 0;

  bit           res_waiting      = 1'b0;
  logic [255:0] res_held         = '0;
  bit           port_seeded      = 1'b0;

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
    armed = (clk_edges >= core_checks_from);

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
    fill_side();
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

  function automatic void fill_side();
    bit offer;
    bit ready;
    ready = (fill_ready === 1'b1);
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

    if (offer && ready) begin
      model.accept(fill_queue.pop_front());
      fill_transfers++;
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

  always @(negedge pclk) apb_drive();
  always @(pclk_strobe) apb_sample();

  // Accesses posted with a description are judged as they end, in order with the resets
  function automatic void apb_complete();
    apb_results.push_back(apb_outcome);
    apb_completed++;
    apb_state = APB_IDLE;
    if (apb_current.where != "")
      judge_access(apb_current, apb_outcome);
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
                          end_ns: 0.0, wait_states: 0};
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
    for (int i = 0; i < 36; i++)
      queue_reduction(random_depth());
    wait_results(16000, "random gaps");

    // Result port held off for a long time
    res_ready_pct = 0;
    fill_gap_pct  = 0;
    for (int i = 0; i < 24; i++)
      queue_reduction(8);
    for (int i = 0; i < 6; i++)
      queue_reduction(100);
    accepted = fill_transfers;
    sent     = res_transfers;
    wait_cycles(1500);
    if (res_valid !== 1'b1)
      fail("no result word offered after a long stall");
    if (res_transfers != sent)
      fail("a result word moved while res_ready was low");
    $display("stall: %0d fill words accepted while res_ready was low for 1500 cycles", fill_transfers - accepted);

    res_ready_pct = 70;
    wait_results(8000, "after the stall");
  endtask

  // ==========================================================================
  // Run: control
  // ==========================================================================

  task automatic test_control();
    logic [11:0] read_only [5]   = '{REG_ID, REG_STATUS, REG_KSTEPS, REG_ISSUE_CYCLES, REG_REDUCTIONS};
    logic [31:0] reset_value [5] = '{ID_VALUE, 32'h1, 32'h0, 32'h0, 32'h0};
    logic [11:0] unmapped [12]   = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h41C,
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
    expect_read(REG_CTRL, 32'h3, "CTRL");
    expect_write(REG_CTRL, 32'hFFFF_FFF8, 1'b0, "CTRL");
    expect_read(REG_CTRL, 32'h0, "CTRL");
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

    // Counters frozen as a pair in mid-stream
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
    if (ksteps == 0 || ksteps > cycles)
      fail($sformatf("frozen KSTEPS %0d against ISSUE_CYCLES %0d", ksteps, cycles));
    wait_cycles(200);
    expect_read(REG_KSTEPS, ksteps, "KSTEPS while frozen");
    expect_read(REG_ISSUE_CYCLES, cycles, "ISSUE_CYCLES while frozen");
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

    traffic_on = 1'b0;
    wait_results(12000, "core_reset");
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

    for (int i = 0; i < 14; i++) begin
      wait_cycles($urandom_range(80, 5));
      apb_reset_in_access(i % (access_pclk + 2), $urandom_range(8, RESET_MIN_APB), 1'(i % 2), i % 3, 1'b0,
                          $sformatf("APB reset %0d", i));
    end

    traffic_on = 1'b0;
    wait_results(12000, "apb_reset");
    expect_read(REG_REDUCTIONS, model.reductions, "REDUCTIONS");
    expect_read(REG_STATUS, 32'h1, "STATUS");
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

    // rst_n over each cycle of a drain, from the last fill word to the result block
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
    model = new();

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
      "k256":       test_k256();
      "workload":   test_workload();
      "depths":     test_depths();
      "bubbles":    test_bubbles();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "reset_min":  test_reset_min();
      "control":    test_control();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
