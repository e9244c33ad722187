// Centralia-RSE top level

module rse #(
  parameter int BUFFER_DEPTH       = 4,
  parameter int L2_REQUEST_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         rse_ready,
  input  logic         pclk,
  input  logic         presetn,

  // working-file port
  input  logic         wf_spill_valid,
  output logic         wf_spill_ready,
  input  logic [3:0]   wf_spill_mask,
  input  logic [19:0]  wf_spill_tag,
  input  logic [3:0]   wf_spill_commit,
  input  logic [259:0] wf_spill_data,
  output logic         wf_fill_valid,
  input  logic         wf_fill_ready,
  output logic [3:0]   wf_fill_mask,
  output logic [19:0]  wf_fill_tag,
  output logic [3:0]   wf_fill_commit,
  output logic [259:0] wf_fill_data,

  // L2 channel
  output logic         l2_req_valid,
  output logic         l2_req_write,
  output logic [42:0]  l2_req_addr,
  output logic [3:0]   l2_req_mask,
  output logic [255:0] l2_req_data,
  input  logic         l2_req_credit,
  input  logic         l2_rsp_valid,
  input  logic [255:0] l2_rsp_data,
  input  logic         l2_rsp_error,
  output logic         l2_rsp_credit,

  // branch/frame port
  input  logic         br_valid,
  input  logic [1:0]   br_op,
  input  logic [6:0]   br_sof,
  input  logic [6:0]   br_sol,
  input  logic [4:0]   br_tag,
  input  logic         br_mispredict,
  input  logic [4:0]   br_mispredict_tag,
  input  logic         br_retire,
  input  logic [4:0]   br_retire_tag,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // BIST and scan
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // Core reset
  logic core_rst_n;

  rse_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Accept transfers once out of reset and out of BIST
  logic ready_next;

  assign ready_next = ~mbist_en;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      rse_ready <= 1'b0;
    else
      rse_ready <= ready_next;
  end

  // Setup and status registers
  logic [7:0]  cfg_wf_size;
  logic [47:9] cfg_bsp_base;
  logic [11:0] cfg_high_water;
  logic [11:0] cfg_low_water;
  logic        cfg_background_enable;
  logic        cfg_poison_arm;
  logic        poison_taken;
  logic        parity_event;
  logic        parity_in_checkpoint;
  logic [10:0] parity_slot;
  logic        l2_error_event;
  logic        protocol_event;
  logic [3:0]  protocol_code;
  logic [15:0] stat_top_fe;
  logic [15:0] stat_top;
  logic [15:0] stat_dirty;
  logic [15:0] stat_bottom;
  logic [4:0]  stat_oldest_tag;
  logic [4:0]  stat_next_tag;
  logic [5:0]  stat_live_count;

  // Store banks and checkpoints
  logic [7:0]   bank_valid;
  logic [7:0]   bank_write;
  logic [63:0]  bank_row;
  logic [519:0] bank_data;
  logic [7:0]   bank_poison;
  logic [519:0] bank_rd_data;
  logic [7:0]   bank_rd_parity_error;
  logic         ckpt_wr_en;
  logic [4:0]   ckpt_wr_tag;
  logic [89:0]  ckpt_wr_data;
  logic         ckpt_rd_en;
  logic [4:0]   ckpt_rd_tag;
  logic [89:0]  ckpt_rd_data;
  logic         ckpt_rd_parity_error;

  rse_engine #(
    .BUFFER_DEPTH       (BUFFER_DEPTH),
    .L2_REQUEST_CREDITS (L2_REQUEST_CREDITS)
  ) u_engine (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .accept                (rse_ready),
    .accept_next           (ready_next),
    .cfg_wf_size           (cfg_wf_size),
    .cfg_bsp_base          (cfg_bsp_base),
    .cfg_high_water        (cfg_high_water),
    .cfg_low_water         (cfg_low_water),
    .cfg_background_enable (cfg_background_enable),
    .cfg_poison_arm        (cfg_poison_arm),
    .poison_taken          (poison_taken),
    .wf_spill_valid        (wf_spill_valid),
    .wf_spill_ready        (wf_spill_ready),
    .wf_spill_mask         (wf_spill_mask),
    .wf_spill_tag          (wf_spill_tag),
    .wf_spill_commit       (wf_spill_commit),
    .wf_spill_data         (wf_spill_data),
    .wf_fill_valid         (wf_fill_valid),
    .wf_fill_ready         (wf_fill_ready),
    .wf_fill_mask          (wf_fill_mask),
    .wf_fill_tag           (wf_fill_tag),
    .wf_fill_commit        (wf_fill_commit),
    .wf_fill_data          (wf_fill_data),
    .l2_req_valid          (l2_req_valid),
    .l2_req_write          (l2_req_write),
    .l2_req_addr           (l2_req_addr),
    .l2_req_mask           (l2_req_mask),
    .l2_req_data           (l2_req_data),
    .l2_req_credit         (l2_req_credit),
    .l2_rsp_valid          (l2_rsp_valid),
    .l2_rsp_data           (l2_rsp_data),
    .l2_rsp_error          (l2_rsp_error),
    .l2_rsp_credit         (l2_rsp_credit),
    .br_valid              (br_valid),
    .br_op                 (br_op),
    .br_sof                (br_sof),
    .br_sol                (br_sol),
    .br_tag                (br_tag),
    .br_mispredict         (br_mispredict),
    .br_mispredict_tag     (br_mispredict_tag),
    .br_retire             (br_retire),
    .br_retire_tag         (br_retire_tag),
    .ckpt_wr_en            (ckpt_wr_en),
    .ckpt_wr_tag           (ckpt_wr_tag),
    .ckpt_wr_data          (ckpt_wr_data),
    .ckpt_rd_en            (ckpt_rd_en),
    .ckpt_rd_tag           (ckpt_rd_tag),
    .ckpt_rd_data          (ckpt_rd_data),
    .ckpt_rd_parity_error  (ckpt_rd_parity_error),
    .bank_valid            (bank_valid),
    .bank_write            (bank_write),
    .bank_row              (bank_row),
    .bank_data             (bank_data),
    .bank_poison           (bank_poison),
    .bank_rd_data          (bank_rd_data),
    .bank_rd_parity_error  (bank_rd_parity_error),
    .parity_event          (parity_event),
    .parity_in_checkpoint  (parity_in_checkpoint),
    .parity_slot           (parity_slot),
    .l2_error_event        (l2_error_event),
    .protocol_event        (protocol_event),
    .protocol_code         (protocol_code),
    .stat_top_fe           (stat_top_fe),
    .stat_top              (stat_top),
    .stat_dirty            (stat_dirty),
    .stat_bottom           (stat_bottom),
    .stat_oldest_tag       (stat_oldest_tag),
    .stat_next_tag         (stat_next_tag),
    .stat_live_count       (stat_live_count)
  );

  // BIST broadcast
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic        bist_fail_valid;
  logic [4:0]  bist_fail_macro;
  logic [7:0]  bist_fail_row;
  logic [12:0] bist_run_cycles;
  logic [17:0] bist_fail_map;
  logic [7:0]  bank_bist_valid;
  logic        bist_write;
  logic [7:0]  bist_row;
  logic        bist_data;
  logic        bist_check;
  logic [15:0] bank_bist_fail;
  logic        ckpt_bist_valid;
  logic [1:0]  ckpt_bist_fail;

  rse_bist u_bist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mbist_en        (mbist_en),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .fail_macro      (bist_fail_macro),
    .fail_row        (bist_fail_row),
    .fail_valid      (bist_fail_valid),
    .fail_map        (bist_fail_map),
    .run_cycles      (bist_run_cycles),
    .bank_bist_valid (bank_bist_valid),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bank_bist_fail  (bank_bist_fail),
    .ckpt_bist_valid (ckpt_bist_valid),
    .ckpt_bist_fail  (ckpt_bist_fail)
  );

  assign mbist_done = bist_done;
  assign mbist_fail = bist_fail;

  // Banks, west to east
  rse_bank u_bank_0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0]),
    .scan_out        (scan_out[0]),
    .mbist_en        (mbist_en),
    .req_valid       (bank_valid[0]),
    .req_write       (bank_write[0]),
    .req_row         (bank_row[7:0]),
    .req_data        (bank_data[64:0]),
    .req_poison      (bank_poison[0]),
    .rd_data         (bank_rd_data[64:0]),
    .rd_parity_error (bank_rd_parity_error[0]),
    .bist_valid      (bank_bist_valid[0]),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_fail       (bank_bist_fail[1:0])
  );

  rse_bank u_bank_1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1]),
    .scan_out        (scan_out[1]),
    .mbist_en        (mbist_en),
    .req_valid       (bank_valid[1]),
    .req_write       (bank_write[1]),
    .req_row         (bank_row[15:8]),
    .req_data        (bank_data[129:65]),
    .req_poison      (bank_poison[1]),
    .rd_data         (bank_rd_data[129:65]),
    .rd_parity_error (bank_rd_parity_error[1]),
    .bist_valid      (bank_bist_valid[1]),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_fail       (bank_bist_fail[3:2])
  );

  rse_bank u_bank_2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2]),
    .scan_out        (scan_out[2]),
    .mbist_en        (mbist_en),
    .req_valid       (bank_valid[2]),
    .req_write       (bank_write[2]),
    .req_row         (bank_row[23:16]),
    .req_data        (bank_data[194:130]),
    .req_poison      (bank_poison[2]),
    .rd_data         (bank_rd_data[194:130]),
    .rd_parity_error (bank_rd_parity_error[2]),
    .bist_valid      (bank_bist_valid[2]),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_fail       (bank_bist_fail[5:4])
  );

  rse_bank u_bank_3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3]),
    .scan_out        (scan_out[3]),
    .mbist_en        (mbist_en),
    .req_valid       (bank_valid[3]),
    .req_write       (bank_write[3]),
    .req_row         (bank_row[31:24]),
    .req_data        (bank_data[259:195]),
    .req_poison      (bank_poison[3]),
    .rd_data         (bank_rd_data[259:195]),
    .rd_parity_error (bank_rd_parity_error[3]),
    .bist_valid      (bank_bist_valid[3]),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_fail       (bank_bist_fail[7:6])
  );

  rse_bank u_bank_4 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4]),
    .scan_out        (scan_out[4]),
    .mbist_en        (mbist_en),
    .req_valid       (bank_valid[4]),
    .req_write       (bank_write[4]),
    .req_row         (bank_row[39:32]),
    .req_data        (bank_data[324:260]),
    .req_poison      (bank_poison[4]),
    .rd_data         (bank_rd_data[324:260]),
    .rd_parity_error (bank_rd_parity_error[4]),
    .bist_valid      (bank_bist_valid[4]),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_fail       (bank_bist_fail[9:8])
  );

  rse_bank u_bank_5 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5]),
    .scan_out        (scan_out[5]),
    .mbist_en        (mbist_en),
    .req_valid       (bank_valid[5]),
    .req_write       (bank_write[5]),
    .req_row         (bank_row[47:40]),
    .req_data        (bank_data[389:325]),
    .req_poison      (bank_poison[5]),
    .rd_data         (bank_rd_data[389:325]),
    .rd_parity_error (bank_rd_parity_error[5]),
    .bist_valid      (bank_bist_valid[5]),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_fail       (bank_bist_fail[11:10])
  );

  rse_bank u_bank_6 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6]),
    .scan_out        (scan_out[6]),
    .mbist_en        (mbist_en),
    .req_valid       (bank_valid[6]),
    .req_write       (bank_write[6]),
    .req_row         (bank_row[55:48]),
    .req_data        (bank_data[454:390]),
    .req_poison      (bank_poison[6]),
    .rd_data         (bank_rd_data[454:390]),
    .rd_parity_error (bank_rd_parity_error[6]),
    .bist_valid      (bank_bist_valid[6]),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_fail       (bank_bist_fail[13:12])
  );

  rse_bank u_bank_7 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7]),
    .scan_out        (scan_out[7]),
    .mbist_en        (mbist_en),
    .req_valid       (bank_valid[7]),
    .req_write       (bank_write[7]),
    .req_row         (bank_row[63:56]),
    .req_data        (bank_data[519:455]),
    .req_poison      (bank_poison[7]),
    .rd_data         (bank_rd_data[519:455]),
    .rd_parity_error (bank_rd_parity_error[7]),
    .bist_valid      (bank_bist_valid[7]),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_fail       (bank_bist_fail[15:14])
  );
  // Chains beyond the banks are stitched by the flow
  assign scan_out[11:8] = scan_in[11:8];

  // Checkpoints
  rse_checkpoint_store u_checkpoint_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .wr_en           (ckpt_wr_en),
    .wr_tag          (ckpt_wr_tag),
    .wr_data         (ckpt_wr_data),
    .rd_en           (ckpt_rd_en),
    .rd_tag          (ckpt_rd_tag),
    .rd_data         (ckpt_rd_data),
    .rd_parity_error (ckpt_rd_parity_error),
    .bist_valid      (ckpt_bist_valid),
    .bist_write      (bist_write),
    .bist_row        (bist_row[4:0]),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_fail       (ckpt_bist_fail)
  );

  // Registers and the APB slave
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        core_reset_flag;
  logic        core_reset_taken;

  rse_regs u_regs (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .reg_error             (reg_error),
    .core_reset_flag       (core_reset_flag),
    .core_reset_taken      (core_reset_taken),
    .cfg_wf_size           (cfg_wf_size),
    .cfg_bsp_base          (cfg_bsp_base),
    .cfg_high_water        (cfg_high_water),
    .cfg_low_water         (cfg_low_water),
    .cfg_background_enable (cfg_background_enable),
    .cfg_poison_arm        (cfg_poison_arm),
    .poison_taken          (poison_taken),
    .parity_event          (parity_event),
    .parity_in_checkpoint  (parity_in_checkpoint),
    .parity_slot           (parity_slot),
    .l2_error_event        (l2_error_event),
    .protocol_event        (protocol_event),
    .protocol_code         (protocol_code),
    .stat_top_fe           (stat_top_fe),
    .stat_top              (stat_top),
    .stat_dirty            (stat_dirty),
    .stat_bottom           (stat_bottom),
    .stat_oldest_tag       (stat_oldest_tag),
    .stat_next_tag         (stat_next_tag),
    .stat_live_count       (stat_live_count),
    .bist_start            (bist_start),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .bist_fail_valid       (bist_fail_valid),
    .bist_fail_macro       (bist_fail_macro),
    .bist_fail_row         (bist_fail_row),
    .bist_run_cycles       (bist_run_cycles),
    .bist_fail_map         (bist_fail_map)
  );

  rse_apb u_apb (
    .pclk             (pclk),
    .presetn          (presetn),
    .test_mode        (test_mode),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .core_reset_flag  (core_reset_flag),
    .core_reset_taken (core_reset_taken)
  );

endmodule
