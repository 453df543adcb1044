// ============================================================================
// reset_x_watch.sv  Counts unknown samples of one output
// ============================================================================

`timescale 1ns/1ps

module reset_x_watch (
  input logic clk,
  input logic armed,
  input logic in_reset,
  input logic value
);

  // Sampled in the low phase, when the outputs of the last rising edge have
  // settled.
  int samples;
  int unknown;
  int unknown_in_reset;
  int high;

  initial begin
    samples          = 0;
    unknown          = 0;
    unknown_in_reset = 0;
    high             = 0;
  end

  always @(negedge clk) begin
    if (armed === 1'b1) begin
      samples++;
      if ($isunknown(value)) begin
        unknown++;
        unknown_in_reset += int'(in_reset);
      end else if (value) begin
        high++;
      end
    end
  end

endmodule
