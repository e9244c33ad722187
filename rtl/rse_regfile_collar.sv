// Checkpoint register file test collar

module rse_regfile_collar (
  input  logic        mbist_en,
  input  logic        test_mode,

  // functional side
  input  logic        func_ren,
  input  logic [4:0]  func_raddr,
  input  logic        func_wen,
  input  logic [4:0]  func_waddr,
  input  logic [45:0] func_wdata,
  output logic [45:0] func_rdata,

  // BIST side
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [4:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_expect,
  output logic        bist_mismatch,

  // macro pins
  output logic        macro_ren,
  output logic [4:0]  macro_raddr,
  output logic        macro_wen,
  output logic [4:0]  macro_waddr,
  output logic [45:0] macro_wdata,
  input  logic [45:0] macro_rdata
);

  // Select the macro inputs
  // Keep both ports disabled in test mode to avoid writes during scan shift.
  assign macro_ren   = !test_mode && (mbist_en ? bist_ren : func_ren);
  assign macro_raddr = mbist_en ? bist_addr : func_raddr;
  assign macro_wen   = !test_mode && (mbist_en ? bist_wen : func_wen);
  assign macro_waddr = mbist_en ? bist_addr : func_waddr;
  assign macro_wdata = mbist_en ? {46{bist_wdata}} : func_wdata;

  // Bypass the macro in test mode
  assign func_rdata = test_mode ? macro_wdata : macro_rdata;

  // Compare against the march pattern
  assign bist_mismatch = |(func_rdata ^ {46{bist_expect}});

endmodule
