// Spill order pop count

module spill_pop_order (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept_next,
  input  logic         wf_spill_valid,
  input  logic [3:0]   wf_spill_mask,
  input  logic [19:0]  wf_spill_tag,
  input  logic [3:0]   wf_spill_commit,
  input  logic [259:0] wf_spill_data,
  input  logic         push,
  input  logic [4:0]   push_tag,
  input  logic         push_commit,
  input  logic [15:0]  push_low,
  input  logic [15:0]  push_high,
  input  logic [6:0]   push_seq,
  input  logic         retire_now,
  input  logic [4:0]   retire_tag,
  input  logic [31:0]  retire_onehot,
  input  logic [31:0]  cancel_tags,
  input  logic         cancel_any,
  input  logic [31:0]  live_tags,
  input  logic [4:0]   oldest_tag,
  input  logic [511:0] checkpoint_tops,
  input  logic         head_pop
);

  logic [3:0]  window_valid;
  logic [15:0] window_low [4];
  logic [15:0] window_high [4];
  logic [4:0]  window_tag [4];
  logic [3:0]  window_commit;
  logic [6:0]  window_seq [4];
  logic [2:0]  pop_count;
  logic        progress_write;
  logic [15:0] progress_value;
  logic [3:0]  count;
  logic        head_valid;

  rse_spill_orders u_orders (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .push           (push),
    .push_tag       (push_tag),
    .push_commit    (push_commit),
    .push_low       (push_low),
    .push_high      (push_high),
    .push_seq       (push_seq),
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
    .count          (count)
  );

  rse_spill_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .accept_next     (accept_next),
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

  // Limit the orders to what the front end places
  // A spill order ends above its start and below position 32,768, the front end
  // places none in the cycle of a mispredict or beyond eight, and the store pops
  // only a valid head.
  always_comb begin
    if (!started)
      assume (!rst_n);
    if (push) begin
      assume (push_low < push_high);
      assume (push_high <= 16'h8000);
      assume (!cancel_any);
      assume (count < 4'd8);
    end
    if (head_pop)
      assume (head_valid);
  end

  // Every queued order ends above its start
  always_comb
    if (started && rst_n) begin
      assert (u_orders.count <= 4'd8);
      for (int e = 0; e < 8; e++)
        if (4'(e) < u_orders.count)
          assert (u_orders.low[e] < u_orders.high[e]);
    end

  // The mutant sees order 1 complete while order 0 is not
  always_comb
    if (started && rst_n)
      assert (!(u_input.lane_ok != 4'd0 && u_input.completed[1] && !u_input.completed[0]));

endmodule
