// Read crossbar from the eight banks to four lanes

module rse_read_crossbar (
  input  logic [519:0] bank_data,
  input  logic [7:0]   bank_parity_error,
  input  logic [2:0]   base,

  output logic [259:0] lane_data,
  output logic [3:0]   lane_parity_error
);

  // Lane t takes bank (base + t) mod 8
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [2:0] bank;
      bank                  = base + 3'(t);
      lane_data[65*t +: 65] = bank_data[65*bank +: 65];
      lane_parity_error[t]  = bank_parity_error[bank];
    end
  end

endmodule
