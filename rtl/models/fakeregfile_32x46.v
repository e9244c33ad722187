// Two-port 32x46 register file model

// wmask_in selects the bits a write changes. rdata_out changes only on a read
// (ren_in high) and holds its last value otherwise. A read of the word written
// on the same edge returns the old word.
// With +regfile_fault, the copy at u_checkpoint_store.u_regfile_high reads bit 45 of
// row 31 inverted only while that row has taken exactly twenty writes. A BIST run
// writes each word five times, so in the fourth run this is the last read of the
// last March element at the last row, the last compare of the run.
module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input      [4:0]  raddr_in,
  input             ren_in,
  input      [45:0] wdata_in,
  input      [4:0]  waddr_in,
  input             wen_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg [45:0] mem [0:31];

  // Test fault
  localparam FAULT_ROW    = 31;
  localparam FAULT_BIT    = 45;
  localparam FAULT_WRITES = 20;
  string  fault_macro = "u_regfile_high";
  string  path;
  reg     fault_here = 1'b0;
  integer writes = 0;

  // Find the macro anywhere in the path
  // A flattened netlist names the instance \u_checkpoint_store.u_regfile_high.u_macro.
  initial begin
    path = $sformatf("%m");
    if ($test$plusargs("regfile_fault")) begin
      for (int i = 0; i + fault_macro.len() <= path.len(); i++) begin
        if (path.substr(i, i + fault_macro.len() - 1) == fault_macro)
          fault_here = 1'b1;
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (waddr_in == FAULT_ROW)
        writes <= writes + 1;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (fault_here && writes == FAULT_WRITES && raddr_in == FAULT_ROW)
        rdata_out <= mem[raddr_in] ^ (46'd1 << FAULT_BIT);
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
