// ============================================================================
// tile_lane.sv  Recombination lane of one tile row
// ============================================================================

module tile_lane #(
  parameter int COLUMNS = 4
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [COLUMNS-1:0]         drain_next,
  input  logic                       load_enable_next,
  input  logic                       difference_enable_next,
  input  logic                       result_enable_next,
  input  logic                       delay_enable_next,
  input  logic                       output_enable_next,
  input  logic [COLUMNS-1:0][31:0]   column_high,
  input  logic [COLUMNS-1:0][31:0]   column_low,
  input  logic [COLUMNS-1:0][31:0]   column_sum,
  output logic [47:0]                pp_row
);

  // ==========================================================================
  // Stage enables and column select
  // ==========================================================================

  // Registered beside the gates and the select gates from values that the
  // control computes one cycle ahead. Driven across the tile height from the
  // control, the enables missed their gates by up to 300 ps, because a gate is
  // clocked earlier than the registers behind it, and the select missed the
  // lane input registers by 41 ps.
  logic               load_enable;
  logic               difference_enable;
  logic               result_enable;
  logic               delay_enable;
  logic               output_enable;
  logic [COLUMNS-1:0] drain;

  always_ff @(posedge clk) begin
    load_enable       <= load_enable_next;
    difference_enable <= difference_enable_next;
    result_enable     <= result_enable_next;
    delay_enable      <= delay_enable_next;
    output_enable     <= output_enable_next;
    drain             <= drain_next;
  end

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic load_clk;
  logic difference_clk;
  logic result_clk;
  logic delay_clk;
  logic output_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_enable),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // ==========================================================================
  // Column select and lane input
  // ==========================================================================

  // drain is one-hot while load_enable is set, so an AND-OR tree serves as
  // the select.
  logic [31:0] select_high;
  logic [31:0] select_low;
  logic [31:0] select_sum;

  always_comb begin
    select_high = '0;
    select_low  = '0;
    select_sum  = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      select_high = select_high | ({32{drain[c]}} & column_high[c]);
      select_low  = select_low | ({32{drain[c]}} & column_low[c]);
      select_sum  = select_sum | ({32{drain[c]}} & column_sum[c]);
    end
  end

  logic [31:0] input_high;
  logic [31:0] input_low;
  logic [31:0] input_sum;

  always_ff @(posedge load_clk) begin
    input_high <= select_high;
    input_low  <= select_low;
    input_sum  <= select_sum;
  end

  // ==========================================================================
  // Middle term
  // ==========================================================================

  logic [31:0] middle;
  logic [31:0] carried_high;
  logic [31:0] carried_low;

  always_ff @(posedge difference_clk) begin
    middle       <= input_sum - input_high - input_low;
    carried_high <= input_high;
    carried_low  <= input_low;
  end

  // ==========================================================================
  // Shifted sum
  // ==========================================================================

  // From 32-bit terms the sum never reaches 2^46, so bit 47 of the result
  // always equals bit 46 and is not stored.
  logic [46:0] shifted_high;
  logic [46:0] shifted_middle;
  logic [46:0] extended_low;
  logic [46:0] result;

  assign shifted_high   = {carried_high[31], carried_high, 14'd0};
  assign shifted_middle = {{8{middle[31]}}, middle, 7'd0};
  assign extended_low   = {{15{carried_low[31]}}, carried_low};

  always_ff @(posedge result_clk) begin
    result <= shifted_high + shifted_middle + extended_low;
  end

  // ==========================================================================
  // Delay and north output registers
  // ==========================================================================

  // The multipliers take one cycle, so the row waits one cycle here to keep
  // the tile's latency. The lane is clocked only while it drains.
  logic [46:0] delayed_result;
  logic [46:0] output_row;

  always_ff @(posedge delay_clk) begin
    delayed_result <= result;
  end

  always_ff @(posedge output_clk) begin
    output_row <= delayed_result;
  end

  assign pp_row = {output_row[46], output_row};

endmodule
