// Core-domain setup and status registers

module rse_regs (
  input  logic        clk,
  input  logic        rst_n,

  // handshake with the APB side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        core_reset_flag,
  input  logic        core_reset_taken,

  // setup
  output logic [7:0]  cfg_wf_size,
  output logic [47:9] cfg_bsp_base,
  output logic [11:0] cfg_high_water,
  output logic [11:0] cfg_low_water,
  output logic        cfg_background_enable,
  output logic        cfg_poison_arm,
  input  logic        poison_taken,

  // errors
  input  logic        parity_event,
  input  logic        parity_in_checkpoint,
  input  logic [10:0] parity_slot,
  input  logic        l2_error_event,
  input  logic        protocol_event,
  input  logic [3:0]  protocol_code,

  // engine state
  input  logic [15:0] stat_top_fe,
  input  logic [15:0] stat_top,
  input  logic [15:0] stat_dirty,
  input  logic [15:0] stat_bottom,
  input  logic [4:0]  stat_oldest_tag,
  input  logic [4:0]  stat_next_tag,
  input  logic [5:0]  stat_live_count,

  // BIST
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_fail_valid,
  input  logic [4:0]  bist_fail_macro,
  input  logic [7:0]  bist_fail_row,
  input  logic [12:0] bist_run_cycles,
  input  logic [17:0] bist_fail_map
);

  // Name the word addresses
  localparam logic [9:0] ADDR_WF_SIZE      = 10'h004;
  localparam logic [9:0] ADDR_BSP_BASE_LO  = 10'h005;
  localparam logic [9:0] ADDR_BSP_BASE_HI  = 10'h006;
  localparam logic [9:0] ADDR_HIGH_WATER   = 10'h007;
  localparam logic [9:0] ADDR_LOW_WATER    = 10'h008;
  localparam logic [9:0] ADDR_CONTROL      = 10'h009;
  localparam logic [9:0] ADDR_ERROR_STATUS = 10'h00A;
  localparam logic [9:0] ADDR_PARITY_INFO  = 10'h00B;
  localparam logic [9:0] ADDR_BIST_CONTROL = 10'h00C;
  localparam logic [9:0] ADDR_BIST_STATUS  = 10'h00D;
  localparam logic [9:0] ADDR_BIST_FAIL    = 10'h00E;
  localparam logic [9:0] ADDR_BIST_FAIL_MAP = 10'h00F;
  localparam logic [9:0] ADDR_TOP_FE       = 10'h010;
  localparam logic [9:0] ADDR_TOP          = 10'h011;
  localparam logic [9:0] ADDR_DIRTY        = 10'h012;
  localparam logic [9:0] ADDR_BOTTOM       = 10'h013;
  localparam logic [9:0] ADDR_TAGS         = 10'h014;

  // Synchronize the request and the taken flag
  logic request;
  logic reset_taken;

  rse_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request)
  );

  rse_sync #(
    .WIDTH (1)
  ) u_reset_taken_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_reset_taken),
    .q     (reset_taken)
  );

  // Hold the reset flag until the APB side has taken it
  // A core reset can come while the taken flag of the reset before is still
  // up. The flag then rises only once the taken flag has fallen, so that the
  // APB side sees every reset as a new rise of the flag and no old taken flag
  // clears it. The taken synchronizer keeps running through a core reset for
  // the same reason.
  logic blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 1'b1;
      if (!reset_taken)
        core_reset_flag <= 1'b1;
    end else if (blocked) begin
      if (!reset_taken)
        core_reset_flag <= 1'b1;
      else if (core_reset_flag && !request) begin
        core_reset_flag <= 1'b0;
        blocked         <= 1'b0;
      end
    end
  end

  // Acknowledge each request once
  logic access;
  logic write_enable;

  assign access       = !blocked && request && !reg_ack;
  assign write_enable = access && reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_ack <= 1'b0;
    else if (access)
      reg_ack <= 1'b1;
    else if (!request)
      reg_ack <= 1'b0;
  end

  // Decode the write
  logic write_wf_size;
  logic write_bsp_base_lo;
  logic write_bsp_base_hi;
  logic write_high_water;
  logic write_low_water;
  logic write_control;
  logic write_error_status;
  logic write_bist_control;

  assign write_wf_size      = write_enable && (reg_addr == ADDR_WF_SIZE);
  assign write_bsp_base_lo  = write_enable && (reg_addr == ADDR_BSP_BASE_LO);
  assign write_bsp_base_hi  = write_enable && (reg_addr == ADDR_BSP_BASE_HI);
  assign write_high_water   = write_enable && (reg_addr == ADDR_HIGH_WATER);
  assign write_low_water    = write_enable && (reg_addr == ADDR_LOW_WATER);
  assign write_control      = write_enable && (reg_addr == ADDR_CONTROL);
  assign write_error_status = write_enable && (reg_addr == ADDR_ERROR_STATUS);
  assign write_bist_control = write_enable && (reg_addr == ADDR_BIST_CONTROL);

  // Hold the setup values
  logic [6:0] wf_size_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wf_size_low           <= 7'd0;
      cfg_bsp_base          <= '0;
      cfg_high_water        <= 12'd512;
      cfg_low_water         <= 12'd256;
      cfg_background_enable <= 1'b1;
    end else begin
      if (write_wf_size)
        wf_size_low <= reg_wdata[6:0];
      if (write_bsp_base_lo)
        cfg_bsp_base[31:9] <= reg_wdata[31:9];
      if (write_bsp_base_hi)
        cfg_bsp_base[47:32] <= reg_wdata[15:0];
      if (write_high_water)
        cfg_high_water <= reg_wdata[11:0];
      if (write_low_water)
        cfg_low_water <= reg_wdata[11:0];
      if (write_control)
        cfg_background_enable <= reg_wdata[0];
    end
  end

  assign cfg_wf_size = {1'b1, wf_size_low};

  // Arm the poison
  // A new arm wins over a take in the same cycle, because the take belongs to
  // the previous arm.
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_poison_arm <= 1'b0;
    else if (write_control && reg_wdata[1])
      cfg_poison_arm <= 1'b1;
    else if (poison_taken)
      cfg_poison_arm <= 1'b0;
  end

  // Clear error bits by writing ones
  logic clear_parity;
  logic clear_l2;
  logic clear_protocol;

  assign clear_parity   = write_error_status && reg_wdata[0];
  assign clear_l2       = write_error_status && reg_wdata[1];
  assign clear_protocol = write_error_status && reg_wdata[2];

  // Log parity errors
  // Keep an event that arrives with a clear, and count it after the clear.
  logic        parity_error;
  logic [7:0]  parity_count;
  logic        parity_valid;
  logic        parity_checkpoint;
  logic [10:0] parity_first_slot;
  logic [7:0]  count_kept;
  logic        valid_kept;

  assign count_kept = clear_parity ? 8'd0 : parity_count;
  assign valid_kept = parity_valid && !clear_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error      <= 1'b0;
      parity_count      <= 8'd0;
      parity_valid      <= 1'b0;
      parity_checkpoint <= 1'b0;
      parity_first_slot <= 11'd0;
    end else begin
      parity_error <= parity_event || (parity_error && !clear_parity);
      if (parity_event && (count_kept != 8'd255))
        parity_count <= count_kept + 8'd1;
      else
        parity_count <= count_kept;
      if (parity_event && !valid_kept) begin
        parity_valid      <= 1'b1;
        parity_checkpoint <= parity_in_checkpoint;
        parity_first_slot <= parity_slot;
      end else if (clear_parity) begin
        parity_valid      <= 1'b0;
        parity_checkpoint <= 1'b0;
        parity_first_slot <= 11'd0;
      end
    end
  end

  // Log L2 and protocol errors
  logic       l2_error;
  logic       protocol_error;
  logic [3:0] protocol_first_code;
  logic       protocol_kept;

  assign protocol_kept = protocol_error && !clear_protocol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_error            <= 1'b0;
      protocol_error      <= 1'b0;
      protocol_first_code <= 4'd0;
    end else begin
      l2_error       <= l2_error_event || (l2_error && !clear_l2);
      protocol_error <= protocol_event || protocol_kept;
      if (protocol_event && !protocol_kept)
        protocol_first_code <= protocol_code;
      else if (clear_protocol)
        protocol_first_code <= 4'd0;
    end
  end

  // Start BIST
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_start <= 1'b0;
    else
      bist_start <= write_bist_control && reg_wdata[0];
  end

  // Select the read data
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    mapped     = 1'b1;
    read_value = 32'd0;
    case (reg_addr)
      ADDR_WF_SIZE:      read_value = {24'd0, cfg_wf_size};
      ADDR_BSP_BASE_LO:  read_value = {cfg_bsp_base[31:9], 9'd0};
      ADDR_BSP_BASE_HI:  read_value = {16'd0, cfg_bsp_base[47:32]};
      ADDR_HIGH_WATER:   read_value = {20'd0, cfg_high_water};
      ADDR_LOW_WATER:    read_value = {20'd0, cfg_low_water};
      ADDR_CONTROL:      read_value = {30'd0, cfg_poison_arm, cfg_background_enable};
      ADDR_ERROR_STATUS: read_value = {12'd0, protocol_first_code, parity_count, 5'd0, protocol_error, l2_error, parity_error};
      ADDR_PARITY_INFO:  read_value = {parity_valid, 14'd0, parity_checkpoint, 5'd0, parity_first_slot};
      ADDR_BIST_CONTROL: read_value = 32'd0;
      ADDR_BIST_STATUS:  read_value = {3'd0, bist_run_cycles, 13'd0, bist_fail, bist_done, bist_busy};
      ADDR_BIST_FAIL:    read_value = {bist_fail_valid, 15'd0, bist_fail_row, 3'd0, bist_fail_macro};
      ADDR_BIST_FAIL_MAP: read_value = {14'd0, bist_fail_map};
      ADDR_TOP_FE:       read_value = {16'd0, stat_top_fe};
      ADDR_TOP:          read_value = {16'd0, stat_top};
      ADDR_DIRTY:        read_value = {16'd0, stat_dirty};
      ADDR_BOTTOM:       read_value = {16'd0, stat_bottom};
      ADDR_TAGS:         read_value = {10'd0, stat_live_count, 3'd0, stat_next_tag, 3'd0, stat_oldest_tag};
      default:           mapped = 1'b0;
    endcase
  end

  // Hold the response until the next answer
  // These registers have no reset and load only when the core answers, so
  // they stay stable while the APB side may still take them, across a core
  // reset as well.
  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= read_value;
      reg_error <= !mapped;
    end
  end

endmodule
