// Single-port 256x34 SRAM model

// A write replaces the whole word. rd_out changes only on a read (ce_in high,
// we_in low) and holds its last value in every other cycle, a write included.
// With +sram_fault, the copy at u_bank_5.u_sram_high reads bit 33 of row 77
// inverted once that row has taken more than ten writes (two full BIST runs of five
// writes a word), so that a test can see BIST and parity catch a failing cell.
module fakeram7_256x34 (
  output reg [33:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [33:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [33:0] mem [0:255];

  // Test fault
  localparam FAULT_ROW    = 77;
  localparam FAULT_BIT    = 33;
  localparam FAULT_AFTER  = 11;
  string  fault_bank = "u_bank_5.";
  string  fault_macro = "u_sram_high";
  string  path;
  reg     fault_here = 1'b0;
  reg     bank_found = 1'b0;
  integer writes = 0;

  // Count writes of the failing row only
  // Gate-level runs start from random register values, so writes before reset ends
  // can fall anywhere; one of them reaching this row is far less likely than any write.

  // Find the bank, then the macro below it
  // A flattened netlist names the macro instance u_u_sram_high.u_macro or similar, so the
  // macro's name is searched anywhere after the bank's.
  initial begin
    path = $sformatf("%m");
    if ($test$plusargs("sram_fault")) begin
      for (int i = 0; i + fault_bank.len() <= path.len(); i++) begin
        if (path.substr(i, i + fault_bank.len() - 1) == fault_bank)
          bank_found = 1'b1;
        if (bank_found && i + fault_macro.len() <= path.len() &&
            path.substr(i, i + fault_macro.len() - 1) == fault_macro)
          fault_here = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      if (addr_in == FAULT_ROW)
        writes <= writes + 1;
    end
    if (ce_in && !we_in) begin
      if (fault_here && writes >= FAULT_AFTER && addr_in == FAULT_ROW)
        rd_out <= mem[addr_in] ^ (34'd1 << FAULT_BIT);
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
