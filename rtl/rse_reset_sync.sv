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
  assign rst_n_out = test_mode ? rst_n_in : held;

endmodule
