// APB slave

module rse_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake with the core domain
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        core_reset_flag,
  output logic        core_reset_taken
);

  localparam logic [31:0] ID_VALUE = 32'h5253_4501;

  // Synchronize the APB reset
  logic rst_n;

  rse_reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Synchronize the core side
  logic ack;
  logic core_reset;
  logic ready;
  logic core_status;

  rse_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (reg_ack),
    .q     (ack)
  );

  // Keep following the core's reset flag through an APB reset, so that the
  // first access after presetn rises finds the core side ready.
  rse_sync #(
    .WIDTH (1)
  ) u_reset_flag_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_reset_flag),
    .q     (core_reset)
  );

  // Take each core reset
  // Raise the taken flag one cycle after the request has fallen and hold it
  // until the core's flag clears, so that the core sees the request low
  // before it answers again.
  always_ff @(posedge pclk) begin
    if (!rst_n)
      core_reset_taken <= 1'b0;
    else
      core_reset_taken <= core_reset && (core_reset_taken || !reg_req);
  end

  // Show the core domain ready three cycles after the taken flag falls
  // A core reset that comes while the taken flag is up raises its flag only
  // once the core has seen the taken flag fall, so CORE_STATUS[0] waits for
  // the time that the flag takes to reach the slave. A request launched in
  // that time is safe, because the core holds it until the slave has taken
  // the flag and then the slave ends it with an error.
  logic [1:0] settle;

  always_ff @(posedge pclk) begin
    if (!rst_n)
      settle <= 2'd0;
    else if (core_reset_taken && !core_reset)
      settle <= 2'd3;
    else if (settle != 2'd0)
      settle <= settle - 2'd1;
  end

  assign ready       = !core_reset && !core_reset_taken;
  assign core_status = ready && (settle == 2'd0);

  // Decode the access phase
  logic        access_phase;
  logic        aligned;
  logic        local_register;
  logic [31:0] local_value;
  logic        launch;

  assign access_phase   = apb_psel && apb_penable && !apb_pready;
  assign aligned        = apb_paddr[1:0] == 2'd0;
  assign local_register = aligned && (apb_paddr[11:3] == 9'd0);
  assign local_value    = apb_paddr[2] ? {31'd0, core_status} : ID_VALUE;
  assign launch         = rst_n && access_phase && !reg_req && aligned && !local_register && ready && !ack;

  // Answer locally or run the handshake
  // Start a new request only after the last acknowledge has fallen, which
  // keeps the handshake to four phases across a reset of either side.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      reg_req     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      if (reg_req) begin
        if (ack) begin
          reg_req     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= reg_error;
          apb_prdata  <= reg_rdata;
        end else if (core_reset) begin
          reg_req     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= 32'd0;
        end
      end else if (access_phase) begin
        if (local_register) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b0;
          apb_prdata  <= local_value;
        end else if (!aligned || !ready) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= 32'd0;
        end else if (launch) begin
          reg_req <= 1'b1;
        end
      end
    end
  end

  // Hold the request data
  // These registers have no reset, so an APB reset never changes them while
  // the core side may still sample a request.
  always_ff @(posedge pclk) begin
    if (launch) begin
      reg_write <= apb_pwrite;
      reg_addr  <= apb_paddr[11:2];
      reg_wdata <= apb_pwdata;
    end
  end

endmodule
