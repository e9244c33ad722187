// Checkpoint reads after a core reset

module checkpoint_read_written (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic [7:0]  cfg_wf_size,
  input  logic        br_valid,
  input  logic [1:0]  br_op,
  input  logic [6:0]  br_sof,
  input  logic [6:0]  br_sol,
  input  logic [4:0]  br_tag,
  input  logic        br_mispredict,
  input  logic [4:0]  br_mispredict_tag,
  input  logic        br_retire,
  input  logic [4:0]  br_retire_tag,
  input  logic [3:0]  spill_order_count,
  input  logic [4:0]  fill_order_count,
  input  logic [89:0] ckpt_rd_data,
  input  logic        ckpt_rd_parity_error
);

  logic        ckpt_wr_en;
  logic [4:0]  ckpt_wr_tag;
  logic        ckpt_rd_en;
  logic [4:0]  ckpt_rd_tag;
  logic [31:0] live_tags;

  rse_frontend u_frontend (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .accept               (accept),
    .cfg_wf_size          (cfg_wf_size),
    .br_valid             (br_valid),
    .br_op                (br_op),
    .br_sof               (br_sof),
    .br_sol               (br_sol),
    .br_tag               (br_tag),
    .br_mispredict        (br_mispredict),
    .br_mispredict_tag    (br_mispredict_tag),
    .br_retire            (br_retire),
    .br_retire_tag        (br_retire_tag),
    .spill_order_count    (spill_order_count),
    .fill_order_count     (fill_order_count),
    .order_valid          (),
    .order_spill          (),
    .order_tag            (),
    .order_commit         (),
    .order_low            (),
    .order_high           (),
    .order_seq            (),
    .return_present       (),
    .return_port          (),
    .fast_below           (),
    .mispredict_now       (),
    .return_low           (),
    .return_high          (),
    .retire_now           (),
    .retire_tag           (),
    .retire_onehot        (),
    .cancel_tags          (),
    .cancel_candidates    (),
    .cancel_any           (),
    .port_candidates      (),
    .port_mispredict      (),
    .live_tags            (live_tags),
    .oldest_tag           (),
    .seq_next             (),
    .restore_valid        (),
    .restore_top_fe       (),
    .checkpoint_tops      (),
    .hold_top_max         (),
    .ckpt_wr_en           (ckpt_wr_en),
    .ckpt_wr_tag          (ckpt_wr_tag),
    .ckpt_wr_data         (),
    .ckpt_rd_en           (ckpt_rd_en),
    .ckpt_rd_tag          (ckpt_rd_tag),
    .ckpt_rd_data         (ckpt_rd_data),
    .ckpt_rd_parity_error (ckpt_rd_parity_error),
    .ckpt_parity_event    (),
    .ckpt_parity_tag      (),
    .protocol_event       (),
    .protocol_code        (),
    .stat_top_fe          (),
    .stat_live_count      (),
    .stat_next_tag        ()
  );

  // Start from a reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // Follow the entries written since the last core reset
  logic [31:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n)
      written <= 32'd0;
    else if (ckpt_wr_en)
      written[ckpt_wr_tag] <= 1'b1;
  end

  // A read names a live tag, and every live tag was written
  always_comb
    if (started && rst_n) begin
      assert ((live_tags & ~written) == 32'd0);
      if (ckpt_rd_en) begin
        assert (live_tags[ckpt_rd_tag]);
        assert (written[ckpt_rd_tag]);
      end
    end

endmodule

// Library clock gate for the proof
// The proof copies only the RTL, so it takes this stand-in for the cell model.
// The enable is latched while CLK is low, which is the form that the
// declockgate step of the script turns into register enables.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
