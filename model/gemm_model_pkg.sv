// ============================================================================
// gemm_model_pkg.sv  Reference model of the cluster and tile
// ============================================================================

package gemm_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int ROWS        = 4;
  localparam int COLUMNS     = 4;
  localparam int TILES       = 8;
  localparam int LANES       = 10;
  localparam int MAX_DEPTH   = 4096;
  localparam int BLOCK_WORDS = TILES * COLUMNS;
  localparam int LAST_BIT    = 64 * 9;

  localparam int          REVISION = 2;
  localparam logic [31:0] ID_VALUE = 32'h4E47_0000 | (REVISION << 8) | COLUMNS;

  // Register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_ERROR         = 12'h00C;
  localparam logic [11:0] REG_KSTEPS        = 12'h010;
  localparam logic [11:0] REG_ISSUE_CYCLES  = 12'h014;
  localparam logic [11:0] REG_REDUCTIONS    = 12'h018;
  localparam logic [11:0] REG_SCRATCH       = 12'h01C;
  localparam logic [11:0] REG_FILL_STALLS   = 12'h020;
  localparam logic [11:0] REG_RESULT_STALLS = 12'h024;

  localparam logic [31:0] CTRL_RUN   = 32'h1;
  localparam logic [31:0] CTRL_COUNT = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;
  localparam logic [31:0] CTRL_HOLD  = 32'h8;

  typedef logic [639:0] fill_word_t;
  typedef logic [255:0] result_word_t;
  typedef logic [24:0]  tile_element_t;
  typedef logic [99:0]  tile_operands_t;
  typedef logic [191:0] tile_column_t;

  // --------------------------------------------------------------------------
  // Fill word fields
  // --------------------------------------------------------------------------

  function automatic logic [15:0] fill_element(fill_word_t word, int lane, int element);
    return word[64 * lane + 16 * element +: 16];
  endfunction

  function automatic logic [7:0] element_high(logic [15:0] element);
    return element[7:0];
  endfunction

  function automatic logic [7:0] element_low(logic [15:0] element);
    return element[15:8];
  endfunction

  function automatic longint operand_value(logic [7:0] high, logic [7:0] low);
    longint high_value;
    longint low_value;
    high_value = longint'($signed(high));
    low_value  = longint'($signed(low));
    return high_value * 128 + low_value;
  endfunction

  function automatic longint fill_a(fill_word_t word, int row);
    logic [15:0] element;
    element = fill_element(word, 0, row);
    return operand_value(element_high(element), element_low(element));
  endfunction

  function automatic longint fill_b(fill_word_t word, int tile, int column);
    logic [15:0] element;
    element = fill_element(word, tile + 1, column);
    return operand_value(element_high(element), element_low(element));
  endfunction

  function automatic bit fill_last(fill_word_t word);
    return word[LAST_BIT];
  endfunction

  function automatic fill_word_t make_fill_word(logic [575:0] operands, bit last, logic [62:0] unused);
    return {unused, last, operands};
  endfunction

  // Result row as the port carries it
  function automatic logic [63:0] result_row(longint sum);
    logic [47:0] narrow;
    narrow = sum[47:0];
    return {{16{narrow[47]}}, narrow};
  endfunction

  // --------------------------------------------------------------------------
  // Tile elements
  // --------------------------------------------------------------------------

  function automatic tile_element_t make_tile_element(logic [7:0] high, logic [7:0] low);
    logic [8:0] sum;
    sum = {high[7], high} + {low[7], low};
    return {sum, high, low};
  endfunction

  function automatic logic [7:0] tile_low(tile_element_t element);
    return element[7:0];
  endfunction

  function automatic logic [7:0] tile_high(tile_element_t element);
    return element[15:8];
  endfunction

  function automatic logic [8:0] tile_sum(tile_element_t element);
    return element[24:16];
  endfunction

  function automatic tile_element_t tile_operand(tile_operands_t operands, int index);
    return operands[25 * index +: 25];
  endfunction

  // --------------------------------------------------------------------------
  // Tile function, with the banks and lanes of the tile
  // --------------------------------------------------------------------------

  class gemm_tile_model;

    logic [31:0] bank_high [ROWS][COLUMNS];
    logic [31:0] bank_low  [ROWS][COLUMNS];
    logic [31:0] bank_sum  [ROWS][COLUMNS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (bank_high[r, c]) begin
        bank_high[r][c] = '0;
        bank_low[r][c]  = '0;
        bank_sum[r][c]  = '0;
      end
    endfunction

    // One valid k-step
    function void step(tile_operands_t a, tile_operands_t b, bit first);
      tile_element_t a_element;
      tile_element_t b_element;
      logic [31:0]   product_high;
      logic [31:0]   product_low;
      logic [31:0]   product_sum;
      for (int r = 0; r < ROWS; r++) begin
        a_element = tile_operand(a, r);
        for (int c = 0; c < COLUMNS; c++) begin
          b_element    = tile_operand(b, c);
          product_high = 32'($signed(tile_high(a_element)) * $signed(tile_high(b_element)));
          product_low  = 32'($signed(tile_low(a_element)) * $signed(tile_low(b_element)));
          product_sum  = 32'($signed(tile_sum(a_element)) * $signed(tile_sum(b_element)));
          if (first) begin
            bank_high[r][c] = product_high;
            bank_low[r][c]  = product_low;
            bank_sum[r][c]  = product_sum;
          end else begin
            bank_high[r][c] = bank_high[r][c] + product_high;
            bank_low[r][c]  = bank_low[r][c] + product_low;
            bank_sum[r][c]  = bank_sum[r][c] + product_sum;
          end
        end
      end
    endfunction

    // Recombination lane output for one drained column
    function tile_column_t column(int c);
      tile_column_t word;
      longint       high;
      longint       low;
      longint       middle;
      longint       result;
      for (int r = 0; r < ROWS; r++) begin
        high   = longint'($signed(bank_high[r][c]));
        low    = longint'($signed(bank_low[r][c]));
        middle = longint'($signed(bank_sum[r][c])) - high - low;
        result = (high <<< 14) + (middle <<< 7) + low;
        word[48 * r +: 48] = result[47:0];
      end
      return word;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Cluster function, from accepted fill words to result words
  // --------------------------------------------------------------------------

  class gemm_cluster_model;

    longint       sums [ROWS][TILES * COLUMNS];
    int unsigned  depth;
    bit           discarding;
    result_word_t expected [$];
    int unsigned  block_ksteps [$];

    // What the register file should show
    bit           depth_error;
    int unsigned  reductions;
    longint       ksteps;
    int unsigned  words_accepted;
    int unsigned  words_discarded;

    function new();
      reset();
    endfunction

    function void reset();
      clear_sums();
      depth           = 0;
      discarding      = 0;
      expected.delete();
      block_ksteps.delete();
      depth_error     = 0;
      reductions      = 0;
      ksteps          = 0;
      words_accepted  = 0;
      words_discarded = 0;
    endfunction

    function void clear_sums();
      foreach (sums[r, k])
        sums[r][k] = 0;
    endfunction

    // Accepted fill word
    function void accept(fill_word_t word);
      bit last;
      last = fill_last(word);
      words_accepted++;

      // Tail of a cut reduction
      if (discarding) begin
        words_discarded++;
        if (last)
          discarding = 0;
        return;
      end

      for (int r = 0; r < ROWS; r++)
        for (int t = 0; t < TILES; t++)
          for (int c = 0; c < COLUMNS; c++)
            sums[r][COLUMNS * t + c] += fill_a(word, r) * fill_b(word, t, c);
      depth++;
      ksteps++;

      // End of reduction, or the depth cut
      if (last) begin
        close_block();
      end else if (depth == MAX_DEPTH) begin
        close_block();
        depth_error = 1;
        discarding  = 1;
      end
    endfunction

    function void close_block();
      result_word_t word;
      for (int t = 0; t < TILES; t++)
        for (int c = 0; c < COLUMNS; c++) begin
          for (int r = 0; r < ROWS; r++)
            word[64 * r +: 64] = result_row(sums[r][COLUMNS * t + c]);
          expected.push_back(word);
        end
      block_ksteps.push_back(depth);
      reductions++;
      depth = 0;
      clear_sums();
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // CTRL and stall counters, one call per rising clk edge
  // --------------------------------------------------------------------------

  localparam int STALL_HISTORY = 1024;

  // A write that sets FILL_HOLD at edge E closes the fill port from edge E+HOLD_DELAY, and one that
  // clears it at edge F lets it transfer again from edge F+HOLD_DELAY
  localparam int HOLD_DELAY = 3;

  class gemm_stall_model;

    // Stall flags on their two registers to the register file, and rst_n at
    // the last three edges, newest first
    bit          fill_flags [2];
    bit          result_flags [2];
    bit          reset_released [3];

    bit          count;
    bit          run;
    bit          hold;
    logic [31:0] fill_stalls;
    logic [31:0] result_stalls;
    longint      edge_count;

    // CTRL writes by the edge at which they reach the register file
    logic [31:0] writes [longint];

    // What an access at each recent edge finds
    longint      seen_edge     [STALL_HISTORY];
    bit          seen_refused  [STALL_HISTORY];
    logic [31:0] seen_fill     [STALL_HISTORY];
    logic [31:0] seen_result   [STALL_HISTORY];
    logic [31:0] seen_control  [STALL_HISTORY];
    bit          hold_after    [STALL_HISTORY];

    function new();
      fill_flags     = '{0, 0};
      result_flags   = '{0, 0};
      reset_released = '{0, 0, 0};
      count          = 1;
      run            = 1;
      hold           = 0;
      fill_stalls    = '0;
      result_stalls  = '0;
      edge_count     = 0;
      foreach (seen_edge[i]) begin
        seen_edge[i]  = -1;
        hold_after[i] = 0;
      end
    endfunction

    function void post_write(longint at_edge, logic [31:0] data);
      writes[at_edge] = data;
    endfunction

    // Next edge: rst_n as it samples it, and the stall that each port shows there. A word offered
    // while FILL_HOLD holds the port closed is a stall whatever fill_ready shows.
    function void clock(bit released, bit fill_stall, bit result_stall, bit fill_offer = 1'b0);
      bit          in_reset;
      bit          refused;
      bit          write;
      logic [31:0] data;
      bit          count_next;
      bit          counting;
      int          slot;

      edge_count++;

      // The file is cleared from the third edge after one that samples rst_n low,
      // and refuses accesses from the second
      in_reset = !reset_released[2];
      refused  = !reset_released[1] || !reset_released[2];
      write    = writes.exists(edge_count) && !refused;
      data     = write ? writes[edge_count] : '0;
      if (writes.exists(edge_count))
        writes.delete(edge_count);

      slot               = int'(edge_count % STALL_HISTORY);
      seen_edge[slot]    = edge_count;
      seen_refused[slot] = refused;
      seen_fill[slot]    = fill_stalls;
      seen_result[slot]  = result_stalls;
      seen_control[slot] = {28'd0, hold, 1'b0, count, run};

      if (in_reset) begin
        count         = 1;
        run           = 1;
        hold          = 0;
        fill_stalls   = '0;
        result_stalls = '0;
      end else begin
        count_next = write ? data[1] : count;
        counting   = count && count_next;
        if (write && data[2]) begin
          fill_stalls   = '0;
          result_stalls = '0;
        end else if (counting) begin
          fill_stalls   = fill_stalls + 32'(fill_flags[1]);
          result_stalls = result_stalls + 32'(result_flags[1]);
        end
        count = count_next;
        if (write) begin
          run  = data[0];
          hold = data[3];
        end
      end
      hold_after[slot] = hold;

      // Oldest stage first, since Verilator assigns a pattern of the array itself element by element
      fill_flags[1]     = fill_flags[0];
      // The fill flag is formed from the port register's copy of fill_valid,
      // which is cleared at the same edges as the file
      fill_flags[0]     = (fill_stall || (fill_offer && port_held(edge_count))) && !in_reset;
      result_flags[1]   = result_flags[0];
      result_flags[0]   = result_stall;
      reset_released[2] = reset_released[1];
      reset_released[1] = reset_released[0];
      reset_released[0] = released;
    endfunction

    // An access at a recent edge: refused, or the counters before that edge
    function bit lookup(longint at_edge, output bit refused, output logic [31:0] fill,
                        output logic [31:0] result);
      int slot;
      slot    = int'(at_edge % STALL_HISTORY);
      refused = seen_refused[slot];
      fill    = seen_fill[slot];
      result  = seen_result[slot];
      return at_edge > 0 && seen_edge[slot] == at_edge;
    endfunction

    // CTRL as a read at a recent edge returns it
    function bit lookup_control(longint at_edge, output bit refused, output logic [31:0] value);
      int slot;
      slot    = int'(at_edge % STALL_HISTORY);
      refused = seen_refused[slot];
      value   = seen_control[slot];
      return at_edge > 0 && seen_edge[slot] == at_edge;
    endfunction

    // FILL_HOLD after a recent edge
    function bit hold_at(longint at_edge);
      if (at_edge < 1 || at_edge > edge_count || at_edge <= edge_count - STALL_HISTORY)
        return 0;
      return hold_after[int'(at_edge % STALL_HISTORY)];
    endfunction

    // The fill port is closed at edge n exactly when FILL_HOLD was 1 after edge n-HOLD_DELAY
    function bit port_held(longint at_edge);
      return hold_at(at_edge - HOLD_DELAY);
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Karatsuba lanes against plain products
  // --------------------------------------------------------------------------

  function automatic int unsigned model_self_test(int unsigned kstep_count);
    gemm_tile_model tile;
    longint         direct [ROWS][COLUMNS];
    tile_operands_t a;
    tile_operands_t b;
    logic [7:0]     a_high [ROWS];
    logic [7:0]     a_low  [ROWS];
    logic [7:0]     b_high [COLUMNS];
    logic [7:0]     b_low  [COLUMNS];
    tile_column_t   word;
    int unsigned    mismatches;

    tile       = new();
    mismatches = 0;
    for (int k = 0; k < kstep_count; k++) begin
      for (int r = 0; r < ROWS; r++) begin
        a_high[r] = (k < 2) ? 8'h80 : 8'($urandom);
        a_low[r]  = (k < 2) ? 8'h80 : 8'($urandom);
        a[25 * r +: 25] = make_tile_element(a_high[r], a_low[r]);
      end
      for (int c = 0; c < COLUMNS; c++) begin
        b_high[c] = (k < 2) ? 8'h80 : 8'($urandom);
        b_low[c]  = (k < 2) ? 8'h80 : 8'($urandom);
        b[25 * c +: 25] = make_tile_element(b_high[c], b_low[c]);
      end
      tile.step(a, b, k == 0);
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < COLUMNS; c++) begin
          if (k == 0)
            direct[r][c] = 0;
          direct[r][c] += operand_value(a_high[r], a_low[r]) * operand_value(b_high[c], b_low[c]);
        end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      word = tile.column(c);
      for (int r = 0; r < ROWS; r++)
        if (word[48 * r +: 48] != direct[r][c][47:0])
          mismatches++;
    end
    return mismatches;
  endfunction

endpackage
