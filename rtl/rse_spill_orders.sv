// Spill order queue

module rse_spill_orders (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // new spill order
  input  logic        push,
  input  logic [4:0]  push_tag,
  input  logic        push_commit,
  input  logic [15:0] push_low,
  input  logic [15:0] push_high,
  input  logic [6:0]  push_seq,

  // tag events
  input  logic        retire_now,
  input  logic [4:0]  retire_tag,
  input  logic [31:0] cancel_tags,
  input  logic        cancel_any,

  // oldest four orders; entry 0 gives its next expected position
  output logic [3:0]  window_valid,
  output logic [15:0] window_low [4],
  output logic [15:0] window_high [4],
  output logic [4:0]  window_tag [4],
  output logic [3:0]  window_commit,
  output logic [6:0]  window_seq [4],

  // received lanes
  input  logic [2:0]  pop_count,
  input  logic        progress_write,
  input  logic [15:0] progress_value,

  output logic [3:0]  count
);

  // Orders stay in program order from entry 0, so the lane match reads them
  // straight from registers and completed orders shift out.
  logic [15:0] low    [8];
  logic [15:0] high   [8];
  logic [4:0]  tag    [8];
  logic        commit [8];
  logic [6:0]  seq    [8];

  // Read the window
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      window_valid[j]  = 4'(j) < count;
      window_low[j]    = low[j];
      window_high[j]   = high[j];
      window_tag[j]    = tag[j];
      window_commit[j] = commit[j] | (retire_now & (tag[j] == retire_tag));
      window_seq[j]    = seq[j];
    end
  end

  // Find the cancelled suffix
  logic [3:0] survivors;

  always_comb begin
    survivors = 4'd0;
    for (int e = 0; e < 8; e++)
      if (4'(e) < count && !(cancel_tags[tag[e]] && !commit[e]))
        survivors = survivors + 4'd1;
  end

  // Count the orders left after this cycle
  // Lanes of a cancelled order may complete it in the cycle of the cancel.
  logic [3:0] kept;
  logic [3:0] remaining;

  assign kept      = cancel_any ? ((4'(pop_count) > survivors) ? 4'(pop_count) : survivors) : count;
  assign remaining = kept - 4'(pop_count);

  // Shift out completed orders and append the new one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      for (int e = 0; e < 8; e++) begin
        low[e]    <= 16'd0;
        high[e]   <= 16'd0;
        tag[e]    <= 5'd0;
        commit[e] <= 1'b0;
        seq[e]    <= 7'd0;
      end
    end else begin
      for (int e = 0; e < 8; e++) begin
        logic [3:0] from;
        from = 4'(e) + 4'(pop_count);
        if (from < 4'd8) begin
          low[e]    <= low[from[2:0]];
          high[e]   <= high[from[2:0]];
          tag[e]    <= tag[from[2:0]];
          commit[e] <= commit[from[2:0]] | (retire_now & (tag[from[2:0]] == retire_tag));
          seq[e]    <= seq[from[2:0]];
        end
        if (push && !cancel_any && 4'(e) == remaining) begin
          low[e]    <= push_low;
          high[e]   <= push_high;
          tag[e]    <= push_tag;
          commit[e] <= push_commit;
          seq[e]    <= push_seq;
        end
      end

      if (progress_write)
        low[0] <= progress_value;

      count <= remaining + {3'd0, push & ~cancel_any};
    end
  end

endmodule
