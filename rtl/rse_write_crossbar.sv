// Write crossbar from four lanes to the eight banks

module rse_write_crossbar (
  input  logic         valid,
  input  logic         write,
  input  logic [10:0]  base,
  input  logic [3:0]   lanes,
  input  logic [3:0]   lane_poison,

  output logic [7:0]   bank_valid,
  output logic [7:0]   bank_write,
  output logic [63:0]  bank_row,
  output logic [7:0]   bank_poison
);

  // Lane t of the access lands in bank (base + t) mod 8
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;
      logic [1:0] lane;
      offset         = 3'(b) - base[2:0];
      lane           = offset[1:0];
      bank_valid[b]  = valid & ~offset[2] & lanes[lane];
      bank_write[b]  = write;
      bank_row[8*b +: 8]   = base[10:3] + {7'd0, 3'(b) < base[2:0]};
      bank_poison[b] = ~offset[2] & lane_poison[lane];
    end
  end

endmodule
