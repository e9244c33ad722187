// Working-file fill output

module rse_fill_output #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,

  // beat from the read crossbar
  input  logic         arrive_valid,
  input  logic [3:0]   arrive_mask,
  input  logic [19:0]  arrive_tag,
  input  logic [3:0]   arrive_commit,
  input  logic [3:0]   arrive_last,
  input  logic [259:0] arrive_data,

  // tag events
  input  logic         retire_now,
  input  logic [4:0]   retire_tag,
  input  logic [31:0]  cancel_tags,
  input  logic [31:0]  port_candidates,
  input  logic         port_mispredict,

  // reservation for reads in flight
  input  logic [1:0]   issue,
  input  logic         pending,
  output logic         reserve_ok,

  // working-file fill channel
  output logic         wf_fill_valid,
  input  logic         wf_fill_ready,
  output logic [3:0]   wf_fill_mask,
  output logic [19:0]  wf_fill_tag,
  output logic [3:0]   wf_fill_commit,
  output logic [259:0] wf_fill_data,

  // fill orders completed at the port
  output logic [2:0]   deliver_count
);

  localparam int PW = $clog2(DEPTH + 1);
  localparam int IW = $clog2(DEPTH);
  localparam int RW = $clog2(2 * DEPTH + 4);

  function automatic logic [IW-1:0] wrap(input logic [IW-1:0] index);
    return (index == IW'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [3:0] survivors(input logic [3:0] mask, input logic [19:0] tags,
                                           input logic [3:0] commits, input logic [31:0] cancel);
    logic [3:0] result;
    for (int i = 0; i < 4; i++)
      result[i] = mask[i] & ~(cancel[tags[5*i +: 5]] & ~commits[i]);
    return result;
  endfunction

  function automatic logic [3:0] retired(input logic [19:0] tags, input logic [3:0] commits,
                                         input logic retire, input logic [4:0] retired_tag);
    logic [3:0] result;
    for (int i = 0; i < 4; i++)
      result[i] = commits[i] | (retire & (tags[5*i +: 5] == retired_tag));
    return result;
  endfunction

  // Output pair
  // The port shows one of two output registers. A beat is loaded only into a
  // register that is already free, so wf_fill_ready reaches the pointer and the
  // valid flags but no data enable.
  logic         pair_valid  [2];
  logic [3:0]   pair_mask   [2];
  logic [19:0]  pair_tag    [2];
  logic [3:0]   pair_commit [2];
  logic [3:0]   pair_last   [2];
  logic [259:0] pair_data   [2];
  logic         shown;
  logic [3:0]   shown_lane;

  // Clear lanes that this cycle's mispredict discards
  // The cancel vector is registered from the pins at the same edge as the
  // working file sees the mispredict, so the beat on the port loses them now.
  logic [3:0] live_mask   [2];
  logic [3:0] live_commit [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 4; i++)
        live_mask[k][i] = pair_mask[k][i]
                        & ~(port_mispredict & port_candidates[pair_tag[k][5*i +: 5]] & ~pair_commit[k][i]);
      live_commit[k] = retired(pair_tag[k], pair_commit[k], retire_now, retire_tag);
    end
  end

  // Drive the port
  logic [3:0] shown_mask;
  logic       shown_empty;
  logic       transfer;

  assign shown_mask     = shown ? live_mask[1] : live_mask[0];
  assign shown_empty    = shown_mask == 4'd0;
  assign wf_fill_valid  = accept & (shown ? pair_valid[1] : pair_valid[0]) & ~shown_empty;
  assign wf_fill_mask   = shown_mask;
  assign wf_fill_tag    = shown ? pair_tag[1] : pair_tag[0];
  assign wf_fill_commit = shown ? live_commit[1] : live_commit[0];

  // Each lane of data has its own copy of the pointer
  always_comb begin
    for (int i = 0; i < 4; i++)
      wf_fill_data[65*i +: 65] = shown_lane[i] ? pair_data[1][65*i +: 65] : pair_data[0][65*i +: 65];
  end

  assign transfer = wf_fill_valid & wf_fill_ready;

  // Count orders whose last register leaves
  logic [3:0] delivered_last;

  assign delivered_last = transfer ? ((shown ? pair_last[1] : pair_last[0]) & shown_mask) : 4'd0;
  assign deliver_count  = 3'(delivered_last[0]) + 3'(delivered_last[1])
                        + 3'(delivered_last[2]) + 3'(delivered_last[3]);

  // Queue behind the output pair
  logic [DEPTH-1:0][3:0]   queue_mask;
  logic [DEPTH-1:0][19:0]  queue_tag;
  logic [DEPTH-1:0][3:0]   queue_commit;
  logic [DEPTH-1:0][3:0]   queue_last;
  logic [DEPTH-1:0][259:0] queue_data;
  logic [IW-1:0] queue_head;
  logic [IW-1:0] queue_tail;
  logic [PW-1:0] queue_count;
  logic          queue_empty;
  logic          queue_full;

  assign queue_empty = queue_count == '0;
  assign queue_full  = queue_count == PW'(DEPTH);

  // Decide the moves of this cycle
  // Every choice but the release of the shown register depends on flops only.
  logic       shown_valid;
  logic       shown_done;
  logic       target;
  logic       room;
  logic [3:0] arrive_mask_live;
  logic       take_queue;
  logic       take_arrival;
  logic       drop_arrival;
  logic       push;

  assign shown_valid      = shown ? pair_valid[1] : pair_valid[0];
  assign shown_done       = shown_valid & (transfer | shown_empty);
  assign target           = shown_valid ? ~shown : shown;
  assign room             = ~(target ? pair_valid[1] : pair_valid[0]);
  assign arrive_mask_live = survivors(arrive_mask, arrive_tag, arrive_commit, cancel_tags);
  assign take_queue       = room & ~queue_empty;
  assign drop_arrival     = arrive_valid & (arrive_mask_live == 4'd0);
  assign take_arrival     = room & queue_empty & arrive_valid & ~drop_arrival;
  assign push             = arrive_valid & ~drop_arrival & ~take_arrival;

  // Update the output pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown      <= 1'b0;
      shown_lane <= 4'd0;
      for (int k = 0; k < 2; k++) begin
        pair_valid[k]  <= 1'b0;
        pair_mask[k]   <= 4'd0;
        pair_tag[k]    <= 20'd0;
        pair_commit[k] <= 4'd0;
        pair_last[k]   <= 4'd0;
      end
    end else begin
      shown      <= shown ^ shown_done;
      shown_lane <= {4{shown ^ shown_done}};
      for (int k = 0; k < 2; k++) begin
        if (take_queue && target == 1'(k)) begin
          pair_mask[k]   <= survivors(queue_mask[queue_head], queue_tag[queue_head], queue_commit[queue_head], cancel_tags);
          pair_valid[k]  <= survivors(queue_mask[queue_head], queue_tag[queue_head], queue_commit[queue_head], cancel_tags) != 4'd0;
          pair_tag[k]    <= queue_tag[queue_head];
          pair_commit[k] <= retired(queue_tag[queue_head], queue_commit[queue_head], retire_now, retire_tag);
          pair_last[k]   <= queue_last[queue_head];
        end else if (take_arrival && target == 1'(k)) begin
          pair_valid[k]  <= 1'b1;
          pair_mask[k]   <= arrive_mask_live;
          pair_tag[k]    <= arrive_tag;
          pair_commit[k] <= retired(arrive_tag, arrive_commit, retire_now, retire_tag);
          pair_last[k]   <= arrive_last;
        end else begin
          if (shown_done && shown == 1'(k))
            pair_valid[k] <= 1'b0;
          pair_mask[k]   <= live_mask[k];
          pair_commit[k] <= live_commit[k];
        end
      end
    end
  end

  // Write a free register every cycle, from the queue head or the arrival
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      if (!pair_valid[k])
        pair_data[k] <= queue_empty ? arrive_data : queue_data[queue_head];
  end

  // Update the queue
  // The tail entry is written in every cycle that it is free and counted only when pushed.
  logic tail_free;

  assign tail_free = ~queue_full | take_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        queue_mask[e]   <= 4'd0;
        queue_commit[e] <= 4'd0;
      end
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        queue_mask[e]   <= survivors(queue_mask[e], queue_tag[e], queue_commit[e], cancel_tags);
        queue_commit[e] <= retired(queue_tag[e], queue_commit[e], retire_now, retire_tag);
      end
      if (take_queue)
        queue_head <= wrap(queue_head);
      if (tail_free) begin
        queue_mask[queue_tail]   <= arrive_mask_live;
        queue_commit[queue_tail] <= retired(arrive_tag, arrive_commit, retire_now, retire_tag);
      end
      if (push)
        queue_tail <= wrap(queue_tail);
      queue_count <= queue_count + PW'(push) - PW'(take_queue);
    end
  end

  // Decode the entry written at the tail
  logic [DEPTH-1:0] tail_load;

  always_comb begin
    for (int e = 0; e < DEPTH; e++)
      tail_load[e] = tail_free & (queue_tail == IW'(e));
  end

  // Gate each entry at its write
  // The tag gate also opens in reset, so the reset still clears tag and last.
  logic [DEPTH-1:0] data_clk;
  logic [DEPTH-1:0] tag_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    rse_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (tail_load[e]),
      .test_enable (scan_en),
      .gclk        (data_clk[e])
    );

    rse_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (!rst_n | tail_load[e]),
      .test_enable (scan_en),
      .gclk        (tag_clk[e])
    );

    always_ff @(posedge tag_clk[e]) begin
      if (!rst_n) begin
        queue_tag[e]  <= 20'd0;
        queue_last[e] <= 4'd0;
      end else begin
        queue_tag[e]  <= arrive_tag;
        queue_last[e] <= arrive_last;
      end
    end

    always_ff @(posedge data_clk[e])
      queue_data[e] <= arrive_data;
  end

  // Reserve space before a read issues
  // A macro read can't be held, so every beat in flight owns a place in the
  // queue or the pair until it reaches the port. The pair is counted from its
  // flags, so a beat leaving the port frees its place one cycle later.
  logic [RW-1:0] reserved;
  logic [RW-1:0] pair_count;

  assign pair_count = RW'(pair_valid[0]) + RW'(pair_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved <= '0;
    else
      reserved <= reserved + RW'(issue) - RW'(take_queue) - RW'(take_arrival) - RW'(drop_arrival);
  end

  // A fast read taken at the port is counted from its E1 cycle on
  assign reserve_ok = (reserved + pair_count + RW'(pending)) < RW'(DEPTH + 2);

endmodule
