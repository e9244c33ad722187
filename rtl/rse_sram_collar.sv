// Store SRAM test collar

module rse_sram_collar (
  input  logic        mbist_en,
  input  logic        test_mode,

  // functional side
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [33:0] func_wdata,
  output logic [33:0] func_rdata,

  // BIST side
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_expect,
  output logic        bist_mismatch,

  // macro pins
  output logic        macro_ce,
  output logic        macro_we,
  output logic [7:0]  macro_addr,
  output logic [33:0] macro_wdata,
  input  logic [33:0] macro_rdata
);

  // Select the macro inputs
  // Keep the macro disabled in test mode to avoid writes during scan shift.
  assign macro_ce    = !test_mode && (mbist_en ? bist_ce : func_ce);
  assign macro_we    = mbist_en ? bist_we : func_we;
  assign macro_addr  = mbist_en ? bist_addr : func_addr;
  assign macro_wdata = mbist_en ? {34{bist_wdata}} : func_wdata;

  // Bypass the macro in test mode
  assign func_rdata = test_mode ? macro_wdata : macro_rdata;

  // Compare against the march pattern
  assign bist_mismatch = |(func_rdata ^ {34{bist_expect}});

endmodule
