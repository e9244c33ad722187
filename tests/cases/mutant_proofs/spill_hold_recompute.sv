// Spill hold bits against their recomputation

module spill_hold_recompute (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   cfg_wf_size,
  input  logic         br_valid,
  input  logic [1:0]   br_op,
  input  logic [6:0]   br_sof,
  input  logic [6:0]   br_sol,
  input  logic [4:0]   br_tag,
  input  logic         br_mispredict,
  input  logic [4:0]   br_mispredict_tag,
  input  logic         br_retire,
  input  logic [4:0]   br_retire_tag,
  input  logic [4:0]   fill_order_count,
  input  logic         wf_spill_valid,
  input  logic [3:0]   wf_spill_mask,
  input  logic [19:0]  wf_spill_tag,
  input  logic [3:0]   wf_spill_commit,
  input  logic [259:0] wf_spill_data,
  input  logic         head_pop
);

  // Front end
  logic         order_valid;
  logic         order_spill;
  logic [4:0]   order_tag;
  logic         order_commit;
  logic [15:0]  order_low;
  logic [15:0]  order_high;
  logic [6:0]   order_seq;
  logic         retire_now;
  logic [4:0]   retire_tag;
  logic [31:0]  retire_onehot;
  logic [31:0]  cancel_tags;
  logic         cancel_any;
  logic [31:0]  live_tags;
  logic [4:0]   oldest_tag;
  logic [511:0] checkpoint_tops;
  logic         ckpt_wr_en;
  logic [4:0]   ckpt_wr_tag;
  logic [89:0]  ckpt_wr_data;
  logic         ckpt_rd_en;
  logic [4:0]   ckpt_rd_tag;
  logic [89:0]  ckpt_rd_data;
  logic [3:0]   spill_order_count;

  rse_frontend u_frontend (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .accept               (1'b1),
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
    .order_valid          (order_valid),
    .order_spill          (order_spill),
    .order_tag            (order_tag),
    .order_commit         (order_commit),
    .order_low            (order_low),
    .order_high           (order_high),
    .order_seq            (order_seq),
    .return_present       (),
    .return_port          (),
    .fast_below           (),
    .mispredict_now       (),
    .return_low           (),
    .return_high          (),
    .retire_now           (retire_now),
    .retire_tag           (retire_tag),
    .retire_onehot        (retire_onehot),
    .cancel_tags          (cancel_tags),
    .cancel_candidates    (),
    .cancel_any           (cancel_any),
    .port_candidates      (),
    .port_mispredict      (),
    .live_tags            (live_tags),
    .oldest_tag           (oldest_tag),
    .seq_next             (),
    .restore_valid        (),
    .restore_top_fe       (),
    .checkpoint_tops      (checkpoint_tops),
    .hold_top_max         (),
    .ckpt_wr_en           (ckpt_wr_en),
    .ckpt_wr_tag          (ckpt_wr_tag),
    .ckpt_wr_data         (ckpt_wr_data),
    .ckpt_rd_en           (ckpt_rd_en),
    .ckpt_rd_tag          (ckpt_rd_tag),
    .ckpt_rd_data         (ckpt_rd_data),
    .ckpt_rd_parity_error (1'b0),
    .ckpt_parity_event    (),
    .ckpt_parity_tag      (),
    .protocol_event       (),
    .protocol_code        (),
    .stat_top_fe          (),
    .stat_next_tag        (),
    .stat_live_count      ()
  );

  // Checkpoint store
  // Only the 77 bits that a restore reads are kept. A read never meets a write, because no event is
  // accepted in the cycle of a mispredict.
  logic [76:0] checkpoint [32];
  logic [76:0] checkpoint_read;

  always_ff @(posedge clk) begin
    if (ckpt_wr_en)
      checkpoint[ckpt_wr_tag] <= ckpt_wr_data[76:0];
    if (ckpt_rd_en)
      checkpoint_read <= checkpoint[ckpt_rd_tag];
  end

  assign ckpt_rd_data = {13'd0, checkpoint_read};

  // Spill orders and spill input
  logic [3:0]  window_valid;
  logic [15:0] window_low [4];
  logic [15:0] window_high [4];
  logic [4:0]  window_tag [4];
  logic [3:0]  window_commit;
  logic [6:0]  window_seq [4];
  logic [2:0]  pop_count;
  logic        progress_write;
  logic [15:0] progress_value;
  logic        head_valid;

  rse_spill_orders u_orders (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .push           (order_valid & order_spill),
    .push_tag       (order_tag),
    .push_commit    (order_commit),
    .push_low       (order_low),
    .push_high      (order_high),
    .push_seq       (order_seq),
    .retire_now     (retire_now),
    .retire_tag     (retire_tag),
    .cancel_tags    (cancel_tags),
    .cancel_any     (cancel_any),
    .window_valid   (window_valid),
    .window_low     (window_low),
    .window_high    (window_high),
    .window_tag     (window_tag),
    .window_commit  (window_commit),
    .window_seq     (window_seq),
    .pop_count      (pop_count),
    .progress_write (progress_write),
    .progress_value (progress_value),
    .count          (spill_order_count)
  );

  rse_spill_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .accept_next     (1'b1),
    .wf_spill_valid  (wf_spill_valid),
    .wf_spill_ready  (),
    .wf_spill_mask   (wf_spill_mask),
    .wf_spill_tag    (wf_spill_tag),
    .wf_spill_commit (wf_spill_commit),
    .wf_spill_data   (wf_spill_data),
    .retire_now      (retire_now),
    .retire_tag      (retire_tag),
    .retire_onehot   (retire_onehot),
    .cancel_tags     (cancel_tags),
    .live_tags       (live_tags),
    .oldest_tag      (oldest_tag),
    .checkpoint_tops (checkpoint_tops),
    .window_valid    (window_valid),
    .window_low      (window_low),
    .window_high     (window_high),
    .window_tag      (window_tag),
    .window_commit   (window_commit),
    .window_seq      (window_seq),
    .pop_count       (pop_count),
    .progress_write  (progress_write),
    .progress_value  (progress_value),
    .protocol_error  (),
    .head_valid      (head_valid),
    .head_base       (),
    .head_mask       (),
    .head_data       (),
    .head_seq        (),
    .head_last_seq   (),
    .head_trimmed    (),
    .head_held       (),
    .head_low        (),
    .head_high       (),
    .head_pop        (head_pop),
    .fifo_busy       ()
  );

  // Start from a reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // Keep the partners to the interface
  // The working-file size is at least 128, no return goes below position 0, every position stays below
  // 32,768, and no event comes in the cycle of a mispredict or the cycle after it. Lanes are otherwise
  // free, because the block drops every lane that matches no order.
  logic mispredict_before;

  always_ff @(posedge clk)
    mispredict_before <= br_mispredict;

  always_comb begin
    if (!started)
      assume (!rst_n);
    assume (cfg_wf_size[7]);
    assume (br_sol <= br_sof);
    assume (fill_order_count <= 5'd16);
    assume (u_frontend.bof < 16'h7E00);
    if (u_frontend.event_valid && u_frontend.event_op == 2'd2)
      assume (u_frontend.event_sol <= u_frontend.bof);
    if (br_valid)
      assume (!br_mispredict && !mispredict_before);
    if (head_pop)
      assume (head_valid);
  end

  // Set a lane's commit bit only once its event has retired
  // The working file may raise the bit from the cycle of the retire on. In the cycle after it the retire
  // is in the front end's early decision, then in retire_now, and from then on in the order's commit bit.
  // Without this rule a committed lane above an uncommitted one lets the head keep a hold bit that the
  // recomputation drops, at step 12.
  always_comb
    for (int i = 0; i < 4; i++)
      if (u_input.input_valid && u_input.input_mask[i] && u_input.input_commit[i] && u_input.lane_ok[i])
        assume (window_commit[u_input.lane_owner[i]]
                || (u_frontend.early_retire && u_input.input_tag[i] == u_frontend.oldest_after));

  // Recompute the hold bits wherever the mutant would
  // With no beat entered in the cycle before, hold_index names the free tail entry, whose hold bits a new
  // beat replaces before anything reads them, or the head of a full buffer. The head's stored hold bits
  // must then equal what the compares give now, unless the head leaves or has no lane left, because the
  // store pops an empty head without looking at its hold.
  logic [1:0] head;

  assign head = u_input.fifo_head[1:0];

  always_comb
    if (started && rst_n && !u_input.hold_valid) begin
      if (!u_input.fifo_full)
        assert (u_input.hold_index == u_input.tail_index);
      else begin
        assert (u_input.hold_index == head);
        assert (!u_input.fifo_fresh[head]);
        if (!head_pop && u_input.mask_next[head] != 4'd0)
          assert (u_input.hold_vector == u_input.hold_next[head]);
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
