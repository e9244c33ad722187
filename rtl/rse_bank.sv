// Store bank

module rse_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  input  logic        mbist_en,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_row,
  input  logic [64:0] req_data,
  input  logic        req_poison,
  output logic [64:0] rd_data,
  output logic        rd_parity_error,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_row,
  input  logic        bist_data,
  input  logic        bist_check,
  output logic [1:0]  bist_fail
);

  // Leave the chain open until scan insertion
  assign scan_out = scan_in;

  // Register the request
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_row;
  logic [64:0] request_data;
  logic        request_poison;
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= req_valid;
  end

  rse_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write  <= req_write;
    request_row    <= req_row;
    request_data   <= req_data;
    request_poison <= req_poison;
  end

  // Generate parity
  logic [33:0] low_wdata;
  logic [33:0] high_wdata;
  logic        low_parity;
  logic        high_parity_even;
  logic        high_parity_odd;
  logic [31:0] high_data;

  assign high_data        = request_data[63:32];
  assign low_parity       = ^{request_data[64], request_data[31:0]} ^ (request_poison && request_write);
  assign high_parity_even = ^(high_data & 32'h5555_5555);
  assign high_parity_odd  = ^(high_data & 32'hAAAA_AAAA);
  assign low_wdata        = {low_parity, request_data[64], request_data[31:0]};
  assign high_wdata       = {high_parity_odd, high_parity_even, high_data};

  // Register the BIST broadcast
  logic       bist_valid_q;
  logic       bist_write_q;
  logic [7:0] bist_row_q;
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
      read_in_macro  <= request_valid && !request_write && !mbist_en;
      check_in_macro <= bist_check_q && mbist_en;
    end
  end

  always_ff @(posedge clk) begin
    expect_in_macro <= bist_data_q;
  end

  // Connect the collars and macros
  logic [33:0] low_rdata;
  logic [33:0] high_rdata;
  logic        low_mismatch;
  logic        high_mismatch;
  logic        low_ce;
  logic        low_we;
  logic [7:0]  low_addr;
  logic [33:0] low_macro_wdata;
  logic [33:0] low_macro_rdata;
  logic        high_ce;
  logic        high_we;
  logic [7:0]  high_addr;
  logic [33:0] high_macro_wdata;
  logic [33:0] high_macro_rdata;

  rse_sram_collar u_collar_low (
    .mbist_en      (mbist_en),
    .test_mode     (test_mode),
    .func_ce       (request_valid),
    .func_we       (request_write),
    .func_addr     (request_row),
    .func_wdata    (low_wdata),
    .func_rdata    (low_rdata),
    .bist_ce       (bist_valid_q),
    .bist_we       (bist_write_q),
    .bist_addr     (bist_row_q),
    .bist_wdata    (bist_data_q),
    .bist_expect   (expect_in_macro),
    .bist_mismatch (low_mismatch),
    .macro_ce      (low_ce),
    .macro_we      (low_we),
    .macro_addr    (low_addr),
    .macro_wdata   (low_macro_wdata),
    .macro_rdata   (low_macro_rdata)
  );

  rse_sram_256x34 u_sram_low (
    .clk   (clk),
    .ce    (low_ce),
    .we    (low_we),
    .addr  (low_addr),
    .wdata (low_macro_wdata),
    .rdata (low_macro_rdata)
  );

  rse_sram_collar u_collar_high (
    .mbist_en      (mbist_en),
    .test_mode     (test_mode),
    .func_ce       (request_valid),
    .func_we       (request_write),
    .func_addr     (request_row),
    .func_wdata    (high_wdata),
    .func_rdata    (high_rdata),
    .bist_ce       (bist_valid_q),
    .bist_we       (bist_write_q),
    .bist_addr     (bist_row_q),
    .bist_wdata    (bist_data_q),
    .bist_expect   (expect_in_macro),
    .bist_mismatch (high_mismatch),
    .macro_ce      (high_ce),
    .macro_we      (high_we),
    .macro_addr    (high_addr),
    .macro_wdata   (high_macro_wdata),
    .macro_rdata   (high_macro_rdata)
  );

  rse_sram_256x34 u_sram_high (
    .clk   (clk),
    .ce    (high_ce),
    .we    (high_we),
    .addr  (high_addr),
    .wdata (high_macro_wdata),
    .rdata (high_macro_rdata)
  );

  // Check parity on the way into the read register
  logic low_bad;
  logic high_even_bad;
  logic high_odd_bad;

  assign low_bad       = ^low_rdata;
  assign high_even_bad = ^(high_rdata & 34'h1_5555_5555);
  assign high_odd_bad  = ^(high_rdata & 34'h2_AAAA_AAAA);

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_parity_error <= 1'b0;
    else
      rd_parity_error <= read_in_macro && (low_bad || high_even_bad || high_odd_bad);
  end

  // Capture the read data
  logic read_clk;

  rse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_in_macro),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= {low_rdata[32], high_rdata[31:0], low_rdata[31:0]};
  end

  // Return BIST compare results
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_fail <= 2'b00;
    else
      bist_fail <= {high_mismatch, low_mismatch} & {2{check_in_macro}};
  end

endmodule
