// ============================================================================
// scan_shift_driver.sv  Shifts random bits through scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // A measured delay needs this many matching bits behind it, so that a
  // random pattern can't match at a wrong delay by chance.
  localparam int MATCH_BITS = 32;

  int                cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  initial begin
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: no +cycles");
    end
    sent = new[cycles];
    seen = new[cycles];

    // Shift
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        sent[t][c] = 1'($urandom_range(1));
      end
      scan_in = sent[t];
      #2;
      seen[t] = scan_out;
    end

    // Delay and polarity of each chain
    for (int c = 0; c < CHAINS; c++) begin
      int   length;
      int   unknown;
      logic inverted;

      length = -1;
      for (int d = 0; d + MATCH_BITS <= cycles && length < 0; d++) begin
        logic match;
        if ($isunknown(seen[d][c])) begin
          continue;
        end
        inverted = seen[d][c] ^ sent[0][c];
        match    = 1'b1;
        for (int t = d; t < cycles && match; t++) begin
          match = seen[t][c] === (sent[t-d][c] ^ inverted);
        end
        if (match) begin
          length = d;
        end
      end

      if (length < 0) begin
        $display("CHAIN %0d NONE", c);
      end else begin
        unknown = 0;
        for (int t = 0; t < length; t++) begin
          unknown += int'($isunknown(seen[t][c]));
        end
        $display("CHAIN %0d LENGTH %0d INVERTED %0d UNKNOWN_BEFORE %0d", c, length, inverted, unknown);
      end
    end
    $finish;
  end

endmodule
