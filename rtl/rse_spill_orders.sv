// Spill order queue

module rse_spill_orders (
  input  logic        clk,
  input  logic        rst_n,

  // new spill order
  input  logic        push,
  input  logic [4:0]  push_tag,
  input  logic        push_commit,
  input  logic [15:0] push_low,
  input  logic [15:0] push_high,
  input  logic [5:0]  push_seq,

  // tag events
  input  logic        retire_now,
  input  logic [4:0]  retire_tag,
  input  logic [31:0] cancel_tags,

  // oldest four orders; entry 0 gives its next expected position
  output logic [3:0]  window_valid,
  output logic [15:0] window_low [4],
  output logic [15:0] window_high [4],
  output logic [4:0]  window_tag [4],
  output logic [3:0]  window_commit,
  output logic [5:0]  window_seq [4],

  // received lanes
  input  logic [2:0]  pop_count,
  input  logic        progress_write,
  input  logic [15:0] progress_value,

  output logic [3:0]  count
);

  logic [15:0] low    [8];
  logic [15:0] high   [8];
  logic [4:0]  tag    [8];
  logic        commit [8];
  logic [5:0]  seq    [8];
  logic [3:0]  head;
  logic [3:0]  tail;

  assign count = tail - head;

  // Read the window
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] index;
      index = head[2:0] + 3'(j);
      window_valid[j]  = 4'(j) < count;
      window_low[j]    = low[index];
      window_high[j]   = high[index];
      window_tag[j]    = tag[index];
      window_commit[j] = commit[index] | (retire_now & (tag[index] == retire_tag));
      window_seq[j]    = seq[index];
    end
  end

  // Find the cancelled suffix
  logic [3:0] survivors;

  always_comb begin
    survivors = 4'd0;
    for (int j = 0; j < 8; j++) begin
      logic [2:0] index;
      index = head[2:0] + 3'(j);
      if (4'(j) < count && !(cancel_tags[tag[index]] && !commit[index]))
        survivors = survivors + 4'd1;
    end
  end

  // Update the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      for (int e = 0; e < 8; e++) begin
        low[e]    <= 16'd0;
        high[e]   <= 16'd0;
        tag[e]    <= 5'd0;
        commit[e] <= 1'b0;
        seq[e]    <= 6'd0;
      end
    end else begin
      for (int e = 0; e < 8; e++)
        if (retire_now && tag[e] == retire_tag)
          commit[e] <= 1'b1;

      if (progress_write)
        low[head[2:0] + pop_count] <= progress_value;

      head <= head + {1'b0, pop_count};

      if (|cancel_tags) begin
        tail <= head + survivors;
      end else if (push) begin
        low[tail[2:0]]    <= push_low;
        high[tail[2:0]]   <= push_high;
        tag[tail[2:0]]    <= push_tag;
        commit[tail[2:0]] <= push_commit;
        seq[tail[2:0]]    <= push_seq;
        tail              <= tail + 4'd1;
      end
    end
  end

endmodule
