// Checkpoint store

module rse_checkpoint_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mbist_en,
  input  logic        wr_en,
  input  logic [4:0]  wr_tag,
  input  logic [89:0] wr_data,
  input  logic        rd_en,
  input  logic [4:0]  rd_tag,
  output logic [89:0] rd_data,
  output logic        rd_parity_error,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [4:0]  bist_row,
  input  logic        bist_data,
  input  logic        bist_check,
  output logic [1:0]  bist_fail
);

  // Add even parity to each half
  logic [45:0] low_wdata;
  logic [45:0] high_wdata;

  assign low_wdata  = {^wr_data[44:0], wr_data[44:0]};
  assign high_wdata = {^wr_data[89:45], wr_data[89:45]};

  // Register the BIST broadcast
  logic       bist_valid_q;
  logic       bist_write_q;
  logic [4:0] bist_row_q;
  logic       bist_data_q;
  logic       bist_check_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_valid_q <= 1'b0;
      bist_check_q <= 1'b0;
    end else begin
      bist_valid_q <= bist_valid;
      bist_check_q <= bist_valid && bist_check && !bist_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_write_q <= bist_write;
    bist_row_q   <= bist_row;
    bist_data_q  <= bist_data;
  end

  // Track the access in the macro
  logic read_in_macro;
  logic check_in_macro;
  logic expect_in_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_macro  <= 1'b0;
      check_in_macro <= 1'b0;
    end else begin
      read_in_macro  <= rd_en && !mbist_en;
      check_in_macro <= bist_check_q && mbist_en;
    end
  end

  always_ff @(posedge clk) begin
    expect_in_macro <= bist_data_q;
  end

  // Connect the collars and macros
  logic        bist_ren;
  logic        bist_wen;
  logic [45:0] low_rdata;
  logic [45:0] high_rdata;
  logic        low_mismatch;
  logic        high_mismatch;
  logic        low_ren;
  logic [4:0]  low_raddr;
  logic        low_wen;
  logic [4:0]  low_waddr;
  logic [45:0] low_macro_wdata;
  logic [45:0] low_macro_rdata;
  logic        high_ren;
  logic [4:0]  high_raddr;
  logic        high_wen;
  logic [4:0]  high_waddr;
  logic [45:0] high_macro_wdata;
  logic [45:0] high_macro_rdata;

  assign bist_ren = bist_valid_q && !bist_write_q;
  assign bist_wen = bist_valid_q && bist_write_q;

  rse_regfile_collar u_collar_low (
    .mbist_en      (mbist_en),
    .test_mode     (test_mode),
    .func_ren      (rd_en),
    .func_raddr    (rd_tag),
    .func_wen      (wr_en),
    .func_waddr    (wr_tag),
    .func_wdata    (low_wdata),
    .func_rdata    (low_rdata),
    .bist_ren      (bist_ren),
    .bist_wen      (bist_wen),
    .bist_addr     (bist_row_q),
    .bist_wdata    (bist_data_q),
    .bist_expect   (expect_in_macro),
    .bist_mismatch (low_mismatch),
    .macro_ren     (low_ren),
    .macro_raddr   (low_raddr),
    .macro_wen     (low_wen),
    .macro_waddr   (low_waddr),
    .macro_wdata   (low_macro_wdata),
    .macro_rdata   (low_macro_rdata)
  );

  rse_regfile_32x46 u_regfile_low (
    .clk   (clk),
    .ren   (low_ren),
    .raddr (low_raddr),
    .rdata (low_macro_rdata),
    .wen   (low_wen),
    .waddr (low_waddr),
    .wdata (low_macro_wdata)
  );

  rse_regfile_collar u_collar_high (
    .mbist_en      (mbist_en),
    .test_mode     (test_mode),
    .func_ren      (rd_en),
    .func_raddr    (rd_tag),
    .func_wen      (wr_en),
    .func_waddr    (wr_tag),
    .func_wdata    (high_wdata),
    .func_rdata    (high_rdata),
    .bist_ren      (bist_ren),
    .bist_wen      (bist_wen),
    .bist_addr     (bist_row_q),
    .bist_wdata    (bist_data_q),
    .bist_expect   (expect_in_macro),
    .bist_mismatch (high_mismatch),
    .macro_ren     (high_ren),
    .macro_raddr   (high_raddr),
    .macro_wen     (high_wen),
    .macro_waddr   (high_waddr),
    .macro_wdata   (high_macro_wdata),
    .macro_rdata   (high_macro_rdata)
  );

  rse_regfile_32x46 u_regfile_high (
    .clk   (clk),
    .ren   (high_ren),
    .raddr (high_raddr),
    .rdata (high_macro_rdata),
    .wen   (high_wen),
    .waddr (high_waddr),
    .wdata (high_macro_wdata)
  );

  // Deliver the read straight from the collars
  assign rd_data         = {high_rdata[44:0], low_rdata[44:0]};
  assign rd_parity_error = read_in_macro && ((^low_rdata) || (^high_rdata));

  // Return BIST compare results
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_fail <= 2'b00;
    else
      bist_fail <= {high_mismatch, low_mismatch} & {2{check_in_macro}};
  end

endmodule
