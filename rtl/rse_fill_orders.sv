// Fill order queue and group iterator

module rse_fill_orders (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // new fill order
  input  logic        push,
  input  logic [4:0]  push_tag,
  input  logic        push_commit,
  input  logic [15:0] push_low,
  input  logic [15:0] push_high,
  input  logic [6:0]  push_seq,
  input  logic        push_fast,
  input  logic [15:0] fast_base,

  // return in E1, known before it is accepted
  input  logic        early_valid,
  input  logic        restore_now,
  input  logic [15:0] early_low,
  input  logic [15:0] early_high,

  // tag events
  input  logic        retire_now,
  input  logic [4:0]  retire_tag,
  input  logic [31:0] cancel_tags,
  input  logic [31:0] cancel_candidates,
  input  logic        cancel_any,

  // program order and store state
  input  logic [15:0] bottom,
  input  logic        spill_pending,
  input  logic        spill_head_empty,
  input  logic [6:0]  spill_seq,
  input  logic        repair_pending,
  input  logic [6:0]  repair_seq,

  // next group to read
  output logic        issue_valid,
  output logic [15:0] issue_base,
  output logic [3:0]  issue_mask,
  output logic [19:0] issue_tag,
  output logic [3:0]  issue_commit,
  output logic [3:0]  issue_last,
  output logic [15:0] issue_low,
  input  logic        issue_grant,

  // orders not yet read
  output logic        unissued,
  output logic [6:0]  unissued_seq,
  output logic        idle,
  output logic        demand_valid,
  output logic [15:0] demand_position,

  // orders fully delivered at the port
  input  logic [2:0]  deliver_count,
  output logic [4:0]  count
);

  localparam int DEPTH = 16;

  function automatic logic older(input logic [6:0] a, input logic [6:0] b);
    return 7'(a - b) >= 7'd64;
  endfunction

  typedef struct packed {
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] highest;
    logic [4:0]  tag;
    logic        commit;
    logic [6:0]  seq;
    logic        after_mispredict;
  } order_t;

  // Orders stay in place, and the pointers have one bit more than the index
  order_t [DEPTH-1:0] entry;
  logic [4:0]  head;
  logic [4:0]  issue_pointer;
  logic [4:0]  tail;
  logic [15:0] cursor_highest;
  logic        cursor_valid;
  logic        mispredict_seen;

  assign count = tail - head;

  // Registered group
  logic        group_valid;
  logic [15:0] group_base;
  logic [3:0]  group_mask;
  logic [4:0]  group_tag [4];
  logic [3:0]  group_commit;
  logic [3:0]  group_last;
  logic [15:0] group_low;
  logic [6:0]  group_seq;

  // Window registers
  // The four orders at the iterator have registers of their own, so that the
  // lane search starts from flops and not from a read of the queue.
  order_t      window [4];
  logic [4:0]  pending;
  logic [3:0]  window_valid;
  logic [15:0] window_low  [4];
  logic [15:0] window_high [4];
  logic [15:0] window_highest;
  logic [4:0]  window_tag  [4];
  logic [3:0]  window_commit;
  logic [6:0]  window_seq  [4];

  assign pending = tail - issue_pointer;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      window_valid[j]  = 5'(j) < pending;
      window_low[j]    = window[j].low;
      window_high[j]   = window[j].high;
      window_tag[j]    = window[j].tag;
      window_commit[j] = window[j].commit;
      window_seq[j]    = window[j].seq;
    end
    window_highest = window[0].highest;
  end

  // Find the next beat and its lanes
  // A beat holds the four positions from the highest one still to read down,
  // each in the lane of its low two bits. Each order keeps its highest
  // position, and the cursor the highest one still to read, so that no
  // decrement stands in front of the lane search. Offsets count down from that
  // position, and every compare is made on them.
  logic [15:0] last_position;
  logic [15:0] position_below [5];
  logic [15:0] base;
  logic        eligible;
  logic [3:0]  included;
  logic [3:0]  lane_ok;
  logic [1:0]  lane_owner [4];
  logic [3:0]  lane_last;
  logic [2:0]  taken;
  logic [15:0] new_cursor;
  logic [15:0] new_highest;
  logic [3:0]  completed;
  logic [2:0]  pops;
  logic        continuing;

  assign last_position = cursor_valid ? cursor_highest : window_highest;

  // Step down from the highest position with one decrement of its group
  logic [13:0] group_below;

  assign group_below = last_position[15:2] - 14'd1;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [1:0] low_bits;
      low_bits = last_position[1:0] - 2'(k);
      position_below[k] = (3'(k) > {1'b0, last_position[1:0]}) ? {group_below, low_bits}
                                                               : {last_position[15:2], low_bits};
    end
  end

  assign base = position_below[3];

  // Wait while an emptied spill beat is at the head. Its number may have been
  // given out again, and it leaves in the same cycle.
  assign eligible = window_valid[0]
                  & (~spill_pending | (~spill_head_empty & older(window_seq[0], spill_seq)))
                  & (~repair_pending | older(window_seq[0], repair_seq));

  // Measure each order and bottom from the highest position
  logic [15:0] order_depth [4];
  logic [4:0]  order_reaches [4];
  logic [16:0] bottom_depth;
  logic [3:0]  bottom_reaches;

  always_comb begin
    bottom_depth = {1'b0, last_position} - {1'b0, bottom};
    for (int m = 0; m < 4; m++)
      bottom_reaches[m] = ~bottom_depth[16] & (bottom_depth[15:0] >= 16'(m));
    for (int j = 0; j < 4; j++) begin
      order_depth[j] = last_position - window_low[j];
      for (int m = 0; m < 5; m++)
        order_reaches[j][m] = order_depth[j] >= 16'(m);
    end
  end

  // Pack later orders that continue in the same beat
  // An order after a pending top repair stays out, because the repair must
  // come between it and the older orders even when a restored top_fe makes
  // the positions continue.
  logic [3:1] joins;

  always_comb begin
    for (int j = 1; j < 4; j++)
      joins[j] = window_valid[j] & (window_high[j] == window_low[j-1]) & ~order_reaches[j-1][3]
               & ~window[j].after_mispredict & (~repair_pending | older(window_seq[j], repair_seq));
  end

  assign included[0] = eligible;
  assign included[1] = included[0] & joins[1];
  assign included[2] = included[1] & joins[2];
  assign included[3] = included[2] & joins[3];

  // Give each offset its order
  logic [3:0] offset_ok;
  logic [1:0] offset_owner [4];
  logic [3:0] offset_last;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic found;
      found           = 1'b0;
      offset_owner[m] = 2'd0;
      for (int j = 3; j >= 0; j--)
        if (included[j] && order_reaches[j][m]) begin
          found           = 1'b1;
          offset_owner[m] = 2'(j);
        end
      offset_ok[m]   = found & bottom_reaches[m];
      offset_last[m] = offset_ok[m] & ~order_reaches[offset_owner[m]][m+1];
    end
  end

  // Move the offsets to their lanes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] offset;
      offset        = last_position[1:0] - 2'(i);
      lane_ok[i]    = offset_ok[offset];
      lane_owner[i] = offset_owner[offset];
      lane_last[i]  = offset_last[offset];
    end
  end

  // Count the lanes taken, which always run down from the highest position
  always_comb begin
    taken = 3'd0;
    for (int m = 0; m < 4; m++)
      if (offset_ok[m])
        taken = 3'(m + 1);
  end

  assign new_cursor  = position_below[(taken == 3'd0) ? 3'd0 : taken - 3'd1];
  assign new_highest = position_below[taken];

  // Complete the orders whose lowest position is taken
  always_comb begin
    pops = 3'd0;
    for (int j = 0; j < 4; j++) begin
      completed[j] = included[j] & ~order_reaches[j][taken];
      if (completed[j] && pops == 3'(j))
        pops = pops + 3'd1;
    end
    continuing = (pops < 3'd4) && included[pops[1:0]] && !completed[pops[1:0]];
  end

  // Load a new group when the registered one issues
  logic load;

  assign load = ~group_valid | issue_grant;

  // Extend an open beat with the return now in E1
  // The beat would otherwise end short of four lanes and the next one would
  // read the same banks again. The extension is kept only if the return is
  // accepted as a fill. A return in the cycle that records a restore comes
  // after the mispredict, and the repair that keeps it apart is not yet
  // pending, so it never extends a beat there.
  logic [1:0]  last_included;
  logic        open_group;
  logic [3:0]  early_offsets;
  logic [3:0]  early_ends;
  logic [3:0]  early_lanes;
  logic [3:0]  early_last;
  logic [2:0]  early_taken;
  logic [15:0] early_cursor;
  logic [15:0] early_highest;
  logic        early_done;
  logic        extend;

  always_comb begin
    last_included = 2'd0;
    for (int j = 0; j < 4; j++)
      if (included[j])
        last_included = 2'(j);
  end

  assign open_group = (lane_ok != 4'd0) && (5'(last_included) + 5'd1 == pending) && (pending < 5'd4)
                    && !order_reaches[last_included][3] && !repair_pending && !restore_now && !mispredict_seen
                    && early_valid && (early_high == window_low[last_included]);

  logic [16:0] early_depth;

  assign early_depth = {1'b0, last_position} - {1'b0, early_low};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      early_offsets[m] = open_group & ~order_reaches[last_included][m] & ~early_depth[16]
                       & (early_depth[15:0] >= 16'(m)) & bottom_reaches[m];
      early_ends[m]    = early_offsets[m] & (early_depth[15:0] == 16'(m));
    end
    for (int i = 0; i < 4; i++) begin
      logic [1:0] offset;
      offset         = last_position[1:0] - 2'(i);
      early_lanes[i] = early_offsets[offset];
      early_last[i]  = early_ends[offset];
    end
    early_taken = taken;
    for (int m = 0; m < 4; m++)
      if (early_offsets[m])
        early_taken = 3'(m + 1);
  end

  assign early_cursor  = position_below[(early_taken == 3'd0) ? 3'd0 : early_taken - 3'd1];
  assign early_highest = position_below[early_taken];
  assign early_done    = early_ends != 4'd0;
  assign extend        = load & (early_lanes != 4'd0) & push & ~push_fast;

  // Ask for a demand fill when the first order reaches below bottom
  // The request is registered, because it only starts an L2 read. It is
  // dropped in the cycle of a cancel, which may have removed its order.
  logic [15:0] first_needed;
  logic        demand_seen;

  assign first_needed = order_reaches[0][3] ? base : window_low[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_seen     <= 1'b0;
      demand_position <= 16'd0;
    end else begin
      demand_seen     <= eligible & (first_needed < bottom);
      demand_position <= first_needed;
    end
  end

  assign demand_valid = demand_seen & ~cancel_any;

  // Drop cancelled lanes from the new group
  logic [3:0] found_mask;
  logic [3:0] found_commit;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [4:0] owner_tag;
      logic       owner_commit;
      owner_tag       = window_tag[lane_owner[i]];
      owner_commit    = window_commit[lane_owner[i]] | (retire_now & (owner_tag == retire_tag));
      found_commit[i] = owner_commit;
      found_mask[i]   = lane_ok[i] & ~(cancel_tags[owner_tag] & ~owner_commit);
    end
  end

  // Count the cancelled orders in place
  // They form a suffix of the queue, so the new tail is the old one less their
  // number. The count reads the cancel candidates before the mispredict masks
  // them, because only a cancel uses it.
  logic [4:0] cancelled_count;
  logic [4:0] survivors;
  logic [4:0] new_tail;

  always_comb begin
    cancelled_count = 5'd0;
    for (int e = 0; e < DEPTH; e++) begin
      logic [3:0] offset;
      offset = 4'(e) - head[3:0];
      if (5'(offset) < count && cancel_candidates[entry[e].tag] && !entry[e].commit)
        cancelled_count = cancelled_count + 5'd1;
    end
  end

  assign survivors = count - cancelled_count;
  assign new_tail  = cancel_any ? tail - cancelled_count : tail + 5'(push);

  // Advance the iterator
  // A cancel cuts a suffix of the queue, and the iterator restarts at the new
  // tail if it would stand in that suffix. No order is pushed in the cycle of a
  // cancel, so the test is made for every number of orders that can complete
  // and the count only picks one.
  logic [4:0]  issue_pointer_next;
  logic [15:0] cursor_next;
  logic        cursor_valid_next;
  logic [4:0]  beyond_survivors;
  logic        restart;

  always_comb begin
    for (int k = 0; k < 5; k++)
      beyond_survivors[k] = (issue_pointer - head) + 5'(k) >= survivors;
  end

  assign restart = cancel_any & ((load && lane_ok != 4'd0) ? beyond_survivors[pops] : beyond_survivors[0]);

  always_comb begin
    issue_pointer_next = issue_pointer;
    cursor_next        = cursor_highest;
    cursor_valid_next  = cursor_valid;
    if (push && push_fast) begin
      if (push_low >= fast_base) begin
        issue_pointer_next = tail + 5'd1;
        cursor_valid_next  = 1'b0;
      end else begin
        issue_pointer_next = tail;
        cursor_next        = fast_base - 16'd1;
        cursor_valid_next  = 1'b1;
      end
    end else if (extend) begin
      issue_pointer_next = early_done ? tail + 5'd1 : tail;
      cursor_next        = early_highest;
      cursor_valid_next  = ~early_done;
    end else if (load && lane_ok != 4'd0) begin
      issue_pointer_next = issue_pointer + 5'(pops);
      cursor_next        = new_highest;
      cursor_valid_next  = continuing;
    end
    if (restart) begin
      issue_pointer_next = new_tail;
      cursor_valid_next  = 1'b0;
    end
  end

  // Describe the new order
  order_t pushed;

  assign pushed.low     = push_low;
  assign pushed.high    = push_high;
  assign pushed.highest = push_high - 16'd1;
  assign pushed.tag     = push_tag;
  assign pushed.commit  = push_commit;
  assign pushed.seq     = push_seq;

  // Mark an order that follows a mispredict
  // Such an order never shares a beat with the orders before it. A later
  // mispredict replaces a pending top repair, so the repair alone can't keep
  // every pair of orders apart. No order is pushed in the cycle of a cancel.
  always_ff @(posedge clk) begin
    if (!rst_n)
      mispredict_seen <= 1'b0;
    else if (cancel_any)
      mispredict_seen <= 1'b1;
    else if (push)
      mispredict_seen <= 1'b0;
  end

  assign pushed.after_mispredict = mispredict_seen;

  // Move the window with the iterator
  // Each possible advance is prepared from the window and the four orders
  // behind it before the advance is known, so the late advance drives only the
  // last multiplexers. A slot that lands on the tail takes the order being
  // pushed, and so does the first slot when the iterator jumps to the tail.
  order_t     behind [4];
  order_t     shifted [5][4];
  logic [3:0] at_tail [5];
  order_t     window_next [4];
  logic       jump;
  logic [2:0] advance;
  logic [3:0] take_push;

  always_comb begin
    for (int m = 0; m < 4; m++)
      behind[m] = entry[4'(issue_pointer[3:0] + 4'(4 + m))];
    for (int a = 0; a < 5; a++)
      for (int j = 0; j < 4; j++) begin
        shifted[a][j]        = (a + j < 4) ? window[a + j] : behind[a + j - 4];
        shifted[a][j].commit = shifted[a][j].commit | (retire_now & (shifted[a][j].tag == retire_tag));
        at_tail[a][j]        = 5'(a + j) == pending;
      end
  end

  assign jump    = (push & push_fast) | extend;
  assign advance = (load && lane_ok != 4'd0) ? pops : 3'd0;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      take_push[j]   = jump | (push & at_tail[advance][j]);
      window_next[j] = take_push[j] ? pushed : shifted[advance][j];
    end
  end

  // Update the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head           <= 5'd0;
      issue_pointer  <= 5'd0;
      tail           <= 5'd0;
      cursor_highest <= 16'd0;
      cursor_valid   <= 1'b0;
      for (int j = 0; j < 4; j++)
        window[j] <= '0;
    end else begin
      head           <= head + 5'(deliver_count);
      issue_pointer  <= issue_pointer_next;
      cursor_highest <= cursor_next;
      cursor_valid   <= cursor_valid_next;
      window         <= window_next;

      if (cancel_any)
        tail <= new_tail;
      else if (push)
        tail <= tail + 5'd1;
    end
  end

  // Write the pushed order into its entry
  // Each entry has a clock gate, which opens on a push at its index and during
  // reset. The commit bit stays on the free clock, because a retire can set it
  // in any cycle.
  logic entry_push;

  assign entry_push = push & ~cancel_any;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_write;
    logic entry_enable;
    logic entry_clk;

    assign entry_write  = entry_push & (tail[3:0] == 4'(e));
    assign entry_enable = ~rst_n | entry_write;

    rse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry[e].low              <= 16'd0;
        entry[e].high             <= 16'd0;
        entry[e].highest          <= 16'd0;
        entry[e].tag              <= 5'd0;
        entry[e].seq              <= 7'd0;
        entry[e].after_mispredict <= 1'b0;
      end else begin
        entry[e].low              <= pushed.low;
        entry[e].high             <= pushed.high;
        entry[e].highest          <= pushed.highest;
        entry[e].tag              <= pushed.tag;
        entry[e].seq              <= pushed.seq;
        entry[e].after_mispredict <= pushed.after_mispredict;
      end
    end

    // Write the commit bit on a push or a retire
    always_ff @(posedge clk) begin
      if (!rst_n)
        entry[e].commit <= 1'b0;
      else if (entry_write)
        entry[e].commit <= pushed.commit;
      else if (retire_now && entry[e].tag == retire_tag)
        entry[e].commit <= 1'b1;
    end
  end

  // Cancel lanes of the registered group
  logic [3:0] group_killed;

  always_comb begin
    for (int i = 0; i < 4; i++)
      group_killed[i] = cancel_tags[group_tag[i]] & ~group_commit[i];
  end

  // Register the group
  // Base, low end, sequence, tags and last flags change only on a load, so
  // they sit behind a clock gate that opens on a load and during reset.
  logic group_enable;
  logic group_clk;

  assign group_enable = ~rst_n | load;

  rse_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      group_base <= 16'd0;
      group_last <= 4'd0;
      group_low  <= 16'd0;
      group_seq  <= 7'd0;
      for (int i = 0; i < 4; i++)
        group_tag[i] <= 5'd0;
    end else begin
      group_base <= base;
      group_last <= lane_last & found_mask;
      group_low  <= new_cursor;
      group_seq  <= window_seq[0];
      for (int i = 0; i < 4; i++)
        group_tag[i] <= window_tag[lane_owner[i]];
      if (extend) begin
        group_last <= (lane_last & found_mask) | early_last;
        group_low  <= early_cursor;
        for (int i = 0; i < 4; i++)
          if (early_lanes[i])
            group_tag[i] <= push_tag;
      end
    end
  end

  // Register the lane flags
  // They stay on the free clock, because a cancel or a retire changes them
  // between loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid  <= 1'b0;
      group_mask   <= 4'd0;
      group_commit <= 4'd0;
    end else if (load) begin
      group_valid  <= found_mask != 4'd0;
      group_mask   <= found_mask;
      group_commit <= found_commit;
      if (extend) begin
        group_mask <= found_mask | early_lanes;
        for (int i = 0; i < 4; i++)
          if (early_lanes[i])
            group_commit[i] <= push_commit;
      end
    end else begin
      group_valid  <= |(group_mask & ~group_killed);
      group_mask   <= group_mask & ~group_killed;
      for (int i = 0; i < 4; i++)
        group_commit[i] <= group_commit[i] | (retire_now & (group_tag[i] == retire_tag));
    end
  end

  assign issue_valid  = group_valid;
  assign issue_base   = group_base;
  assign issue_mask   = group_mask;
  assign issue_commit = group_commit;
  assign issue_last   = group_last;
  assign issue_low    = group_low;

  always_comb begin
    for (int i = 0; i < 4; i++)
      issue_tag[5*i +: 5] = group_tag[i];
  end

  assign unissued     = group_valid | (issue_pointer != tail);
  assign unissued_seq = group_valid ? group_seq : window_seq[0];
  assign idle         = ~group_valid & (issue_pointer == tail);

endmodule
