// Working-file fill output

module rse_fill_output #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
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
  input  logic [31:0]  port_cancel,
  input  logic         port_retire,
  input  logic [4:0]   port_retire_tag,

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

  // Output register
  logic         out_valid;
  logic [3:0]   out_mask;
  logic [19:0]  out_tag;
  logic [3:0]   out_commit;
  logic [3:0]   out_last;
  logic [259:0] out_data;

  // Clear lanes that a mispredict of the last cycle discards
  // The port registers see the mispredict at the same edge as the working file,
  // so the beat presented in the next cycle is gated here and not in the register.
  // The gating uses the lane vector that the front end registers from the pins.
  logic [3:0] out_mask_live;
  logic [3:0] out_commit_live;
  logic       transfer;

  assign out_mask_live   = survivors(out_mask, out_tag, out_commit, port_cancel);
  assign out_commit_live = retired(out_tag, out_commit, port_retire, port_retire_tag);
  assign wf_fill_valid   = accept & out_valid & (out_mask_live != 4'd0);
  assign wf_fill_mask    = out_mask_live;
  assign wf_fill_tag     = out_tag;
  assign wf_fill_commit  = out_commit_live;
  assign wf_fill_data    = out_data;
  assign transfer        = wf_fill_valid & wf_fill_ready;

  // Count orders whose last register leaves
  logic [3:0] delivered_last;

  assign delivered_last = transfer ? (out_last & out_mask_live) : 4'd0;
  assign deliver_count  = 3'(delivered_last[0]) + 3'(delivered_last[1])
                        + 3'(delivered_last[2]) + 3'(delivered_last[3]);

  // Queue behind the output register
  logic [3:0]    queue_mask   [DEPTH];
  logic [19:0]   queue_tag    [DEPTH];
  logic [3:0]    queue_commit [DEPTH];
  logic [3:0]    queue_last   [DEPTH];
  logic [259:0]  queue_data   [DEPTH];
  logic [IW-1:0] queue_head;
  logic [IW-1:0] queue_tail;
  logic [PW-1:0] queue_count;
  logic          queue_empty;
  logic [IW-1:0] head_index;

  assign queue_empty = queue_count == '0;
  assign head_index  = queue_head;

  // Decide the moves of this cycle
  logic [3:0] arrive_mask_live;
  logic       out_free;
  logic       take_queue;
  logic       take_arrival;
  logic       push;
  logic       drop_arrival;

  assign arrive_mask_live = survivors(arrive_mask, arrive_tag, arrive_commit, cancel_tags);
  assign out_free         = ~out_valid | transfer | (out_mask_live == 4'd0);
  assign take_queue       = out_free & ~queue_empty;
  assign drop_arrival     = arrive_valid & (arrive_mask_live == 4'd0);
  assign take_arrival     = out_free & queue_empty & arrive_valid & ~drop_arrival;
  assign push             = arrive_valid & ~drop_arrival & ~take_arrival;

  // Update the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_mask   <= 4'd0;
      out_tag    <= 20'd0;
      out_commit <= 4'd0;
      out_last   <= 4'd0;
    end else if (take_queue) begin
      out_mask   <= survivors(queue_mask[head_index], queue_tag[head_index], queue_commit[head_index], cancel_tags);
      out_valid  <= survivors(queue_mask[head_index], queue_tag[head_index], queue_commit[head_index], cancel_tags) != 4'd0;
      out_tag    <= queue_tag[head_index];
      out_commit <= retired(queue_tag[head_index], queue_commit[head_index], retire_now, retire_tag);
      out_last   <= queue_last[head_index];
    end else if (take_arrival) begin
      out_valid  <= 1'b1;
      out_mask   <= arrive_mask_live;
      out_tag    <= arrive_tag;
      out_commit <= retired(arrive_tag, arrive_commit, retire_now, retire_tag);
      out_last   <= arrive_last;
    end else if (out_free) begin
      out_valid <= 1'b0;
    end else begin
      out_mask   <= out_mask_live;
      out_commit <= out_commit_live;
    end
  end

  always_ff @(posedge clk) begin
    if (take_queue)
      out_data <= queue_data[head_index];
    else if (take_arrival)
      out_data <= arrive_data;
  end

  // Update the queue
  // The tail entry is written in every cycle that it is free and counted only when pushed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        queue_mask[e]   <= 4'd0;
        queue_tag[e]    <= 20'd0;
        queue_commit[e] <= 4'd0;
        queue_last[e]   <= 4'd0;
      end
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        queue_mask[e]   <= survivors(queue_mask[e], queue_tag[e], queue_commit[e], cancel_tags);
        queue_commit[e] <= retired(queue_tag[e], queue_commit[e], retire_now, retire_tag);
      end
      if (take_queue)
        queue_head <= wrap(queue_head);
      if (queue_count != PW'(DEPTH)) begin
        queue_mask[queue_tail]   <= arrive_mask_live;
        queue_tag[queue_tail]    <= arrive_tag;
        queue_commit[queue_tail] <= retired(arrive_tag, arrive_commit, retire_now, retire_tag);
        queue_last[queue_tail]   <= arrive_last;
      end
      if (push)
        queue_tail <= wrap(queue_tail);
      queue_count <= queue_count + PW'(push) - PW'(take_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_count != PW'(DEPTH))
      queue_data[queue_tail] <= arrive_data;
  end

  // Reserve queue space before a read issues
  // A macro read can't be held, so every beat in flight owns a queue entry
  // until it reaches the output register.
  logic [PW-1:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved <= '0;
    else
      reserved <= reserved + PW'(issue) - PW'(take_queue) - PW'(take_arrival) - PW'(drop_arrival);
  end

  // A fast read taken at the port is counted from its E1 cycle on
  assign reserve_ok = (reserved + PW'(pending)) < PW'(DEPTH);

endmodule
