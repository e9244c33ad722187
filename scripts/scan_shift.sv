// Scan shift bench

`timescale 1ns/1ps

module scan_shift;

  import scan_shift_chains::*;

  localparam realtime PERIOD = 10.0;
  localparam int MARGIN = 64;
  localparam int FLUSH = MAX_LENGTH + MARGIN;
  localparam int CYCLES = 2 * FLUSH;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  bit   driven [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  bit   [31:0] state [CHAINS];
  int   failures = 0;

  // Hold the shift-mode controls
  // The functional inputs stay open. Every scan flop takes SI while scan_en is high, so no value of theirs
  // can reach a chain.
  rse dut (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .mbist_en  (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Draw the next pattern bit of a chain
  function automatic bit next_bit(int chain);
    bit [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // Find the delay and polarity at which the pattern leaves a chain
  function automatic bit find_pattern(int chain, output int length, output bit inverts);
    for (int delay = 0; delay <= FLUSH; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit intact = 1'b1;
        for (int cycle = FLUSH; cycle < CYCLES && intact; cycle++) begin
          if (seen[chain][cycle] !== (driven[chain][cycle - delay] ^ polarity[0]))
            intact = 1'b0;
        end
        if (intact) begin
          length = delay;
          inverts = polarity[0];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Judge one chain
  task automatic judge(int chain);
    int unknown = 0;
    int length;
    bit inverts;
    for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
      if ($isunknown(seen[chain][cycle]))
        unknown++;
    end
    if (unknown) begin
      $display("chain %2d  unknown at scan_out in %0d of %0d cycles after the flush  FAIL", chain, unknown, CYCLES - FLUSH);
      failures++;
    end else if (!find_pattern(chain, length, inverts)) begin
      $display("chain %2d  pattern lost, no length from 0 to %0d carries it  FAIL", chain, FLUSH);
      failures++;
    end else if (length != LENGTH[chain] || inverts != INVERTS[chain]) begin
      $display("chain %2d  length %0d inverts %0d, expected length %0d inverts %0d  FAIL",
               chain, length, inverts, LENGTH[chain], INVERTS[chain]);
      failures++;
    end else begin
      $display("chain %2d  length %0d inverts %0d  PASS", chain, length, inverts);
    end
  endtask

  initial begin
    // Seed a pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    $display("scan shift: %0d chains, %0d cycles of %0.1f ns, flush of %0d cycles", CHAINS, CYCLES, PERIOD, FLUSH);

    // Shift the patterns
    // scan_out is strobed in the low phase before scan_in changes, so a chain of N flops shows at cycle
    // k what went in at cycle k - N.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        driven[chain][cycle] = next_bit(chain);
        scan_in[chain] = driven[chain][cycle];
      end
      #(PERIOD / 4);
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      pclk = 1'b0;
      if (cycle + 1 == FLUSH)
        $display("scan shift: flush done after %0d cycles", FLUSH);
    end

    // Check every chain
    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    if (failures)
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
