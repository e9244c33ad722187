// Read crossbar from the eight banks to four lanes

module rse_read_crossbar
  import rse_pkg::*;
(
  input  logic [519:0] bank_data,
  input  logic [7:0]   bank_parity_error,
  input  logic [2:0]   base,
  input  logic         to_wf,

  output logic [259:0] lane_data,
  output logic [3:0]   lane_parity_error
);

  // Lane t takes the bank of position base + lane_step
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [2:0] bank;
      bank                  = base + 3'(lane_step(2'(t), base[1:0], to_wf));
      lane_data[65*t +: 65] = bank_data[65*bank +: 65];
      lane_parity_error[t]  = bank_parity_error[bank];
    end
  end

endmodule
