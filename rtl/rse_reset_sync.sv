// Reset synchronizer

module rse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  // Sample the raw reset twice
  // Keep the clock running while reset is asserted, because the library's scan
  // flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    held <= meta;
  end

  // Give the tester direct control of reset in scan
  // The bypass is kept as an AND of test_mode and the raw reset, so that test_mode at 0 cuts the raw reset
  // off in the netlist as well. Synthesis otherwise built the choice as one OA222 in which the raw reset
  // still reached every core register after case analysis, which the crossing check reads as an
  // unsynchronized reset.
  (* keep *) logic bypass;
  (* keep *) logic synchronized;

  assign bypass       = test_mode & rst_n_in;
  assign synchronized = ~test_mode & held;
  assign rst_n_out    = bypass | synchronized;

endmodule
