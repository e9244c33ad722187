// Working-file spill input

module rse_spill_input #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept_next,

  // working-file spill channel
  input  logic         wf_spill_valid,
  output logic         wf_spill_ready,
  input  logic [3:0]   wf_spill_mask,
  input  logic [19:0]  wf_spill_tag,
  input  logic [3:0]   wf_spill_commit,
  input  logic [259:0] wf_spill_data,

  // tag events and checkpoint tops
  input  logic         retire_now,
  input  logic [4:0]   retire_tag,
  input  logic [31:0]  retire_onehot,
  input  logic [31:0]  cancel_tags,
  input  logic [31:0]  live_tags,
  input  logic [4:0]   oldest_tag,
  input  logic [511:0] checkpoint_tops,

  // spill orders
  input  logic [3:0]   window_valid,
  input  logic [15:0]  window_low [4],
  input  logic [15:0]  window_high [4],
  input  logic [4:0]   window_tag [4],
  input  logic [3:0]   window_commit,
  input  logic [6:0]   window_seq [4],
  output logic [2:0]   pop_count,
  output logic         progress_write,
  output logic [15:0]  progress_value,
  output logic         protocol_error,

  // oldest matched beat
  output logic         head_valid,
  output logic [15:0]  head_base,
  output logic [3:0]   head_mask,
  output logic [259:0] head_data,
  output logic [6:0]   head_seq,
  output logic [6:0]   head_last_seq,
  output logic         head_trimmed,
  output logic         head_held,
  output logic [15:0]  head_low,
  output logic [15:0]  head_high,
  input  logic         head_pop,

  output logic         fifo_busy
);

  localparam int PW = $clog2(DEPTH) + 1;

  // Input register
  logic         ready;
  logic         transfer;
  logic         input_valid;
  logic [3:0]   input_mask;
  logic [4:0]   input_tag [4];
  logic [3:0]   input_commit;
  logic [259:0] input_data;

  assign transfer       = wf_spill_valid & ready;
  assign wf_spill_ready = ready;

  // Capture every cycle and keep only the valid flag behind the handshake
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= transfer;
  end

  always_ff @(posedge clk) begin
    input_mask   <= wf_spill_mask;
    input_commit <= wf_spill_commit;
    input_data   <= wf_spill_data;
    for (int i = 0; i < 4; i++)
      input_tag[i] <= wf_spill_tag[5*i +: 5];
  end

  // Apply this cycle's retire and mispredict
  // Lanes that the mispredict cancels still match their orders, which the order
  // queue cuts in the same cycle, and are cleared on the way into the buffer.
  logic [3:0] lane_commit;
  logic [3:0] lane_live;
  logic [3:0] lane_cancel;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_commit[i] = input_commit[i] | (retire_now & (input_tag[i] == retire_tag));
      lane_live[i]   = input_valid & input_mask[i];
      lane_cancel[i] = cancel_tags[input_tag[i]] & ~lane_commit[i];
    end
  end

  // Compare the window with the positions of the beat's group
  // The compares depend on the order registers alone, so they run beside the
  // lane match, and the match only picks among their results.
  logic [15:0] expected;
  logic [13:0] group;
  logic [15:0] position [5];
  logic [3:0]  chained;
  logic [4:0]  below_high [4];
  logic [4:0]  at_high [4];

  assign expected = window_low[0];
  assign group    = expected[15:2];

  assign chained[0] = window_valid[0];
  assign chained[1] = chained[0] & window_valid[1] & (window_low[1] == window_high[0]);
  assign chained[2] = chained[1] & window_valid[2] & (window_low[2] == window_high[1]);
  assign chained[3] = chained[2] & window_valid[3] & (window_low[3] == window_high[2]);

  always_comb begin
    for (int p = 0; p < 4; p++)
      position[p] = {group, 2'(p)};
    position[4] = {group + 14'd1, 2'b00};
    for (int j = 0; j < 4; j++)
      for (int p = 0; p < 5; p++) begin
        below_high[j][p] = position[p] < window_high[j];
        at_high[j][p]    = position[p] == window_high[j];
      end
  end

  // Match lanes to the oldest spill orders
  logic [3:0] lane_ok;
  logic [1:0] lane_owner [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic found;
      found         = 1'b0;
      lane_owner[i] = 2'd0;
      for (int j = 3; j >= 0; j--)
        if (chained[j] && below_high[j][i]) begin
          found         = 1'b1;
          lane_owner[i] = 2'(j);
        end
      lane_ok[i] = lane_live[i] & found & (2'(i) >= expected[1:0])
                 & (input_tag[i] == window_tag[lane_owner[i]]);
    end
  end

  assign protocol_error = |(lane_live & ~lane_ok & ~lane_cancel);

  // Advance the expected position
  logic [1:0]  highest_lane;
  logic [1:0]  lowest_lane;
  logic [3:0]  completed;

  always_comb begin
    highest_lane = 2'd0;
    lowest_lane  = 2'd3;
    for (int i = 0; i < 4; i++)
      if (lane_ok[i])
        highest_lane = 2'(i);
    for (int i = 3; i >= 0; i--)
      if (lane_ok[i])
        lowest_lane = 2'(i);
  end

  // An order is complete when its end is at or below the position after the highest lane
  always_comb begin
    for (int j = 0; j < 4; j++)
      completed[j] = chained[j] & ~below_high[j][3'(highest_lane) + 3'd1];
    pop_count = 3'd0;
    if (lane_ok != 4'd0)
      for (int j = 0; j < 4; j++)
        if (completed[j] && pop_count == 3'(j))
          pop_count = pop_count + 3'd1;
    progress_write = (lane_ok != 4'd0) && (pop_count < 3'd4) && chained[pop_count[1:0]]
                   && ((pop_count == 3'd0) || !at_high[pop_count[1:0] - 2'd1][3'(highest_lane) + 3'd1]);
    progress_value = position[3'(highest_lane) + 3'd1];
  end

  // Matched beat FIFO
  logic [DEPTH-1:0][13:0]     fifo_group;
  logic [DEPTH-1:0][3:0]      fifo_mask;
  logic [DEPTH-1:0][3:0][4:0] fifo_tag;
  logic [DEPTH-1:0][3:0]      fifo_commit;
  logic [DEPTH-1:0][259:0]    fifo_data;
  logic [DEPTH-1:0][6:0]      fifo_seq;
  logic [DEPTH-1:0][6:0]      fifo_last;
  logic [DEPTH-1:0][31:0]     fifo_hold;
  logic [DEPTH-1:0] fifo_fresh;
  logic [DEPTH-1:0] fifo_trimmed;
  logic [PW-1:0] fifo_head;
  logic [PW-1:0] fifo_tail;
  logic [PW-1:0] fifo_count;
  logic          fifo_full;
  logic          push;
  logic [PW-1:0] count_next;
  logic [PW-2:0] tail_index;

  assign fifo_count = fifo_tail - fifo_head;
  assign fifo_full  = fifo_count == PW'(DEPTH);
  assign tail_index = fifo_tail[PW-2:0];
  assign push       = lane_ok != 4'd0;
  assign count_next = fifo_count + PW'(push) - PW'(head_pop);

  // Find older checkpoints that hold the newest beat, one cycle after it arrives
  // The 32 top compares run on the buffer entry, so the match above stays short.
  // The beat can't leave before its hold is known.
  logic          hold_valid;
  logic [PW-2:0] hold_index;
  logic [31:0]   hold_vector;

  always_comb begin
    logic [13:0] beat_group;
    logic [31:0] above;
    logic [31:0] equal;
    logic [31:0] older_than_oldest;
    logic [15:0] top [32];
    beat_group = fifo_group[hold_index];
    for (int t = 0; t < 32; t++) begin
      top[t]               = checkpoint_tops[16*t +: 16];
      above[t]             = top[t][15:2] > beat_group;
      equal[t]             = top[t][15:2] == beat_group;
      older_than_oldest[t] = 5'(t) >= oldest_tag;
    end
    hold_vector = 32'd0;
    for (int i = 0; i < 4; i++) begin
      logic [4:0] owner_tag;
      logic       wraps;
      owner_tag = fifo_tag[hold_index][i];
      wraps     = owner_tag < oldest_tag;
      for (int t = 0; t < 32; t++) begin
        logic in_window;
        logic up_to_owner;
        up_to_owner = 5'(t) <= owner_tag;
        in_window   = wraps ? (older_than_oldest[t] | up_to_owner) : (older_than_oldest[t] & up_to_owner);
        if (fifo_mask[hold_index][i] && !fifo_commit[hold_index][i] && in_window
            && (above[t] || (equal[t] && top[t][1:0] > 2'(i))))
          hold_vector[t] = 1'b1;
      end
    end
    hold_vector = hold_vector & live_tags & ~retire_onehot & ~cancel_tags;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_index <= '0;
    end else begin
      hold_valid <= push;
      hold_index <= tail_index;
    end
  end

  // Compute the next state of every entry
  // A beat whose youngest lanes a cancel has cleared is marked trimmed, because
  // its youngest-lane number then belongs to a cancelled order, and the restore
  // gives that number out again.
  logic [DEPTH-1:0][3:0]  mask_next;
  logic [DEPTH-1:0][3:0]  commit_next;
  logic [DEPTH-1:0][31:0] hold_next;
  logic [DEPTH-1:0][13:0] group_next;
  logic [DEPTH-1:0][6:0]  seq_next;
  logic [DEPTH-1:0][6:0]  last_next;
  logic [DEPTH-1:0] fresh_next;
  logic [DEPTH-1:0] trimmed_next;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int i = 0; i < 4; i++) begin
        logic committed;
        committed         = fifo_commit[e][i] | (retire_now & (fifo_tag[e][i] == retire_tag));
        commit_next[e][i] = committed;
        mask_next[e][i]   = fifo_mask[e][i] & ~(cancel_tags[fifo_tag[e][i]] & ~committed);
      end
      hold_next[e]    = fifo_hold[e] & ~retire_onehot & ~cancel_tags;
      fresh_next[e]   = fifo_fresh[e];
      trimmed_next[e] = fifo_trimmed[e] | (mask_next[e] != fifo_mask[e]);
      group_next[e]   = fifo_group[e];
      seq_next[e]     = fifo_seq[e];
      last_next[e]    = fifo_last[e];
    end
    if (hold_valid) begin
      hold_next[hold_index]  = hold_vector;
      fresh_next[hold_index] = 1'b0;
    end
    if (!fifo_full) begin
      mask_next[tail_index]    = lane_ok & ~lane_cancel;
      group_next[tail_index]   = group;
      seq_next[tail_index]     = window_seq[lane_owner[lowest_lane]];
      last_next[tail_index]    = window_seq[lane_owner[highest_lane]];
      trimmed_next[tail_index] = (lane_ok & lane_cancel) != 4'd0;
      for (int i = 0; i < 4; i++)
        commit_next[tail_index][i] = lane_commit[i] | window_commit[lane_owner[i]];
    end
    if (push)
      fresh_next[tail_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head    <= '0;
      fifo_tail    <= '0;
      fifo_fresh   <= '0;
      fifo_trimmed <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        fifo_mask[e]   <= 4'd0;
        fifo_commit[e] <= 4'd0;
        fifo_hold[e]   <= 32'd0;
      end
    end else begin
      fifo_mask    <= mask_next;
      fifo_commit  <= commit_next;
      fifo_hold    <= hold_next;
      fifo_fresh   <= fresh_next;
      fifo_trimmed <= trimmed_next;
      if (head_pop)
        fifo_head <= fifo_head + 1'b1;
      if (push)
        fifo_tail <= fifo_tail + 1'b1;
    end
  end

  // Write the tail entry in every cycle that it is free
  // Each entry has its own clock gate on the tail decode. The tags keep their
  // synchronous reset, so their gate also opens while rst_n is low.
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] tag_enable;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] tag_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_write[e] = !fifo_full && (tail_index == (PW-1)'(e));
    assign tag_enable[e]  = !rst_n || entry_write[e];

    rse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    rse_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_enable[e]),
      .test_enable (scan_en),
      .gclk        (tag_clk[e])
    );

    // Load the beat
    always_ff @(posedge entry_clk[e]) begin
      fifo_group[e] <= group;
      fifo_seq[e]   <= window_seq[lane_owner[lowest_lane]];
      fifo_last[e]  <= window_seq[lane_owner[highest_lane]];
      fifo_data[e]  <= input_data;
    end

    // Load the lane tags
    always_ff @(posedge tag_clk[e]) begin
      for (int i = 0; i < 4; i++)
        if (!rst_n)
          fifo_tag[e][i] <= 5'd0;
        else
          fifo_tag[e][i] <= input_tag[i];
    end
  end

  // Keep room for every beat that can still arrive
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= accept_next & ((count_next + PW'(ready) + PW'(1)) <= PW'(DEPTH));
  end

  // Present the head
  // Everything but the data comes from a register that takes the entry that is
  // head after this cycle, because the store arbitration starts from it. Both
  // candidates are read from flops, and the pop only picks one.
  logic [PW-2:0] head_index;
  logic [PW-2:0] second_index;
  logic [15:0]   entry_low  [DEPTH];
  logic [15:0]   entry_high [DEPTH];

  assign head_index   = fifo_head[PW-2:0];
  assign second_index = head_index + (PW-1)'(1);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [1:0] top_lane;
      logic [1:0] bottom_lane;
      top_lane    = 2'd0;
      bottom_lane = 2'd3;
      for (int i = 0; i < 4; i++)
        if (mask_next[e][i])
          top_lane = 2'(i);
      for (int i = 3; i >= 0; i--)
        if (mask_next[e][i])
          bottom_lane = 2'(i);
      entry_low[e]  = {group_next[e], bottom_lane};
      entry_high[e] = {group_next[e], top_lane} + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      head_base     <= 16'd0;
      head_mask     <= 4'd0;
      head_seq      <= 7'd0;
      head_last_seq <= 7'd0;
      head_trimmed  <= 1'b0;
      head_held     <= 1'b0;
      head_low      <= 16'd0;
      head_high     <= 16'd0;
    end else if (head_pop) begin
      head_valid    <= count_next != '0;
      head_base     <= {group_next[second_index], 2'b00};
      head_mask     <= mask_next[second_index];
      head_seq      <= seq_next[second_index];
      head_last_seq <= last_next[second_index];
      head_trimmed  <= trimmed_next[second_index];
      head_held     <= (|hold_next[second_index]) | fresh_next[second_index];
      head_low      <= entry_low[second_index];
      head_high     <= entry_high[second_index];
    end else begin
      head_valid    <= count_next != '0;
      head_base     <= {group_next[head_index], 2'b00};
      head_mask     <= mask_next[head_index];
      head_seq      <= seq_next[head_index];
      head_last_seq <= last_next[head_index];
      head_trimmed  <= trimmed_next[head_index];
      head_held     <= (|hold_next[head_index]) | fresh_next[head_index];
      head_low      <= entry_low[head_index];
      head_high     <= entry_high[head_index];
    end
  end

  assign head_data = fifo_data[head_index];

  // Count only entries with lanes left as spill work
  // A beat whose lanes a mispredict clears after it entered stays a cycle
  // before it is popped. It holds no work, so a return must not wait for it.
  logic work_next;
  logic work_valid;

  always_comb begin
    work_next = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      logic [PW-2:0] distance;
      logic          occupied;
      distance  = (PW-1)'(e) - head_index;
      occupied  = (PW'(distance) < fifo_count) & ~(head_pop & ((PW-1)'(e) == head_index));
      occupied  = occupied | (push & ((PW-1)'(e) == tail_index));
      work_next = work_next | (occupied & (mask_next[e] != 4'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      work_valid <= 1'b0;
    else
      work_valid <= work_next;
  end

  assign fifo_busy = work_valid | input_valid;

endmodule
