// L2 channel port

module rse_l2_port
  import rse_pkg::*;
#(
  parameter int BUFFER_DEPTH       = 4,
  parameter int L2_REQUEST_CREDITS = 8,
  parameter int INFO_BITS          = 40
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 accept,
  input  logic                 accept_next,

  // L2 channel
  output logic                 l2_req_valid,
  output logic                 l2_req_write,
  output logic [42:0]          l2_req_addr,
  output logic [3:0]           l2_req_mask,
  output logic [255:0]         l2_req_data,
  input  logic                 l2_req_credit,
  input  logic                 l2_rsp_valid,
  input  logic [255:0]         l2_rsp_data,
  input  logic                 l2_rsp_error,
  output logic                 l2_rsp_credit,

  // requests from the engine, one a cycle
  input  logic                 reserve,
  input  logic                 push_valid,
  input  logic                 push_write,
  input  logic [42:0]          push_addr,
  input  logic [3:0]           push_mask,
  input  logic [255:0]         push_data,
  input  logic [INFO_BITS-1:0] push_info,
  output logic                 space_ok,
  output logic                 read_ok,

  // responses that a cancel has overtaken
  input  logic                 cancel_fills,
  input  logic [1:0]           fill_epoch,

  // oldest response
  output logic                 head_valid,
  output logic [255:0]         head_data,
  output logic                 head_error,
  output logic                 head_drop,
  output logic [INFO_BITS-1:0] head_info,
  input  logic                 head_pop,

  output logic                 protocol_event,
  output logic [3:0]           protocol_code
);

  localparam int BW = $clog2(BUFFER_DEPTH + 2) + 1;
  localparam int IW = $clog2(BUFFER_DEPTH);
  localparam int CW = $clog2(L2_REQUEST_CREDITS + 1);

  // Request buffer
  // It holds one beat more than BUFFER_DEPTH. A background spill beat is
  // reserved when its store read starts, and the read takes one cycle longer
  // than the buffer depth covers at one beat a cycle, because the store
  // request is registered in front of the banks.
  localparam int REQUEST_DEPTH = BUFFER_DEPTH + 1;
  localparam int RW = $clog2(REQUEST_DEPTH);

  logic [REQUEST_DEPTH-1:0]         queue_write;
  logic [REQUEST_DEPTH-1:0][42:0]   queue_addr;
  logic [REQUEST_DEPTH-1:0][3:0]    queue_mask;
  logic [REQUEST_DEPTH-1:0][255:0]  queue_data;
  logic [BW-1:0] queue_count;
  logic [RW-1:0] queue_head;
  logic [RW-1:0] queue_tail;
  logic [BW-1:0] reserved;
  logic [CW-1:0] credits;
  logic          credit_in;
  logic          send;
  logic          read_push;

  assign read_push = push_valid & ~push_write;

  // Count a request leaving this cycle as free room
  // Reserving from issue to send would take one cycle more than the buffer
  // depth allows at one beat a cycle.
  logic          head_read;
  logic          read_room;

  assign head_read = ~queue_write[queue_head];
  assign send      = accept & accept_next & (queue_count != '0) & (credits != '0)
                   & (~head_read | read_room);
  assign space_ok = (reserved - BW'(send)) < BW'(REQUEST_DEPTH);

  function automatic logic [IW-1:0] wrap(input logic [IW-1:0] index);
    return (index == IW'(BUFFER_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [RW-1:0] wrap_request(input logic [RW-1:0] index);
    return (index == RW'(REQUEST_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      reserved    <= '0;
    end else begin
      if (push_valid)
        queue_tail <= wrap_request(queue_tail);
      if (send)
        queue_head <= wrap_request(queue_head);
      queue_count <= queue_count + BW'(push_valid) - BW'(send);
      reserved    <= reserved + BW'(reserve) + BW'(read_push) - BW'(send);
    end
  end

  // Write the tail entry in every cycle that it is free, and count it only when pushed
  // A full buffer frees its tail entry in a cycle that sends the head.
  logic queue_full;

  assign queue_full = queue_count == BW'(REQUEST_DEPTH);

  logic                     queue_free;
  logic [REQUEST_DEPTH-1:0] queue_load;

  assign queue_free = !queue_full || send;

  // Decode the tail entry
  always_comb begin
    for (int e = 0; e < REQUEST_DEPTH; e++)
      queue_load[e] = queue_free && (queue_tail == RW'(e));
  end

  // Clock each entry on its own gate
  for (genvar e = 0; e < REQUEST_DEPTH; e++) begin : g_queue
    logic entry_clk;

    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_write[e] <= push_write;
      queue_addr[e]  <= push_addr;
      queue_mask[e]  <= push_mask;
      queue_data[e]  <= push_write ? push_data : {{(256-INFO_BITS){1'b0}}, push_info};
    end
  end

  // Request credits
  logic credit_overflow;

  logic credit_accepted;

  assign credit_overflow = credit_in & ~send & (credits == CW'(L2_REQUEST_CREDITS));
  assign credit_accepted = credit_in & ~credit_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= CW'(L2_REQUEST_CREDITS);
      credit_in <= 1'b0;
    end else begin
      credit_in <= l2_req_credit & accept;
      credits   <= credits - CW'(send) + CW'(credit_accepted);
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      l2_req_write <= 1'b0;
      l2_req_mask  <= 4'd0;
    end else begin
      l2_req_valid <= send;
      if (send) begin
        l2_req_write <= queue_write[queue_head];
        l2_req_mask  <= queue_mask[queue_head];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      l2_req_addr <= queue_addr[queue_head];
    if (send && !head_read)
      l2_req_data <= queue_data[queue_head];
  end

  // Outstanding reads, in request order
  // A read counts from its request to the cycle after its response, and the
  // response of this cycle already frees its place, so that 16 places cover
  // an L2 round trip of 14 cycles at one read a cycle.
  logic [L2_MAX_READS-1:0][INFO_BITS-1:0] track_info;
  logic [4:0]           track_head;
  logic [4:0]           track_tail;
  logic [4:0]           track_count;
  logic                 track_pop;
  logic                 track_push;

  assign track_count = track_tail - track_head;
  assign read_room   = (track_count - 5'(track_pop)) < 5'(L2_MAX_READS);
  assign track_push  = send & head_read;
  assign read_ok     = space_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_head <= 5'd0;
      track_tail <= 5'd0;
    end else begin
      if (track_push)
        track_tail <= track_tail + 5'd1;
      if (track_pop)
        track_head <= track_head + 5'd1;
    end
  end

  logic [L2_MAX_READS-1:0] track_load;

  // Decode the tail entry
  always_comb begin
    for (int e = 0; e < L2_MAX_READS; e++)
      track_load[e] = track_push && (track_tail[3:0] == 4'(e));
  end

  // Clock each entry on its own gate
  for (genvar e = 0; e < L2_MAX_READS; e++) begin : g_track
    logic entry_clk;

    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (track_load[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      track_info[e] <= queue_data[queue_head][INFO_BITS-1:0];
    end
  end

  // Response register
  logic         response_valid;
  logic [255:0] response_data;
  logic         response_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response_valid <= l2_rsp_valid & accept;
      response_error <= l2_rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= l2_rsp_data;
  end

  // Check the response against credits and reads
  // Each read carries the fill epoch of its issue, and a read issued before the
  // last cancel is dropped, with its credit returned as usual. The epoch moves
  // at the edge after a cancel, so an entry of the old epoch is dropped by the
  // compare at once and by its own flag from the cycle after.
  logic [BW-1:0]        held_credits;
  logic                 no_credit;
  logic                 no_read;
  logic                 stale;
  logic                 store_response;
  logic [INFO_BITS-1:0] response_info;

  assign response_info  = track_info[track_head[3:0]];
  assign no_credit      = response_valid & (held_credits == '0);
  assign no_read        = response_valid & ~no_credit & (track_count == 5'd0);
  assign track_pop      = response_valid & ~no_credit & ~no_read;
  assign stale          = response_info[1] & (response_info[3:2] != fill_epoch);
  assign store_response = response_valid & ~no_credit;

  // Give a response with no read empty information
  // The tracking head belongs to an earlier read, which the engine would
  // count a second time when it pops the entry.
  logic [INFO_BITS-1:0] stored_info;

  assign stored_info = no_read ? '0 : response_info;

  // Fill buffer
  logic [BUFFER_DEPTH-1:0][255:0]         buffer_data;
  logic [BUFFER_DEPTH-1:0]                buffer_error;
  logic [BUFFER_DEPTH-1:0]                buffer_drop;
  logic [BUFFER_DEPTH-1:0][INFO_BITS-1:0] buffer_info;
  logic [IW-1:0]        buffer_head;
  logic [IW-1:0]        buffer_tail;
  logic [BW-1:0]        buffer_count;
  logic [BUFFER_DEPTH-1:0] data_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
      data_head    <= BUFFER_DEPTH'(1);
    end else begin
      if (store_response)
        buffer_tail <= wrap(buffer_tail);
      if (head_pop) begin
        buffer_head <= wrap(buffer_head);
        data_head   <= {data_head[BUFFER_DEPTH-2:0], data_head[BUFFER_DEPTH-1]};
      end
      buffer_count <= buffer_count + BW'(store_response) - BW'(head_pop);
    end
  end

  logic cancel_late;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cancel_late <= 1'b0;
    else
      cancel_late <= cancel_fills;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < BUFFER_DEPTH; e++)
        buffer_drop[e] <= 1'b1;
    end else begin
      if (cancel_late)
        for (int e = 0; e < BUFFER_DEPTH; e++)
          if (buffer_info[e][1])
            buffer_drop[e] <= 1'b1;
      if (store_response)
        buffer_drop[buffer_tail] <= no_read | stale;
    end
  end

  logic [BUFFER_DEPTH-1:0] buffer_load;
  logic [BUFFER_DEPTH-1:0] buffer_flags_load;

  // Decode the tail entry
  always_comb begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      buffer_load[e]       = store_response && (buffer_tail == IW'(e));
      buffer_flags_load[e] = !rst_n || buffer_load[e];
    end
  end

  // Clock each entry on its own gates
  // The flag gate also opens during reset, so that the synchronous reset
  // still acts. The data has no reset and keeps a gate of its own, to stay
  // as it was through a reset.
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
    logic data_clk;
    logic flags_clk;

    rse_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (buffer_load[e]),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    rse_clock_gate u_flags_gate (
      .clk         (clk),
      .enable      (buffer_flags_load[e]),
      .test_enable (scan_en),
      .gclk        (flags_clk)
    );

    always_ff @(posedge data_clk) begin
      buffer_data[e] <= response_data;
    end

    always_ff @(posedge flags_clk) begin
      if (!rst_n) begin
        buffer_error[e] <= 1'b0;
        buffer_info[e]  <= '0;
      end else begin
        buffer_error[e] <= response_error;
        buffer_info[e]  <= stored_info;
      end
    end
  end

  // Read the data of the head entry with a one-hot pointer
  always_comb begin
    head_data = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++)
      if (data_head[e])
        head_data = head_data | buffer_data[e];
  end

  // Keep the head entry's flags and information in their own register
  // The engine decodes them in front of its store arbitration, so they come
  // from flops and not through the head pointer's multiplexer. The register
  // takes the entry that is head after this cycle's pop and write.
  logic [IW-1:0]        second;
  logic                 refill_from_response;
  logic                 next_valid;
  logic                 next_error;
  logic                 next_drop;
  logic [INFO_BITS-1:0] next_info;

  assign second               = wrap(buffer_head);
  assign refill_from_response = store_response & ((buffer_count == '0) | ((buffer_count == BW'(1)) & head_pop));

  always_comb begin
    next_valid = (buffer_count + BW'(store_response) - BW'(head_pop)) != '0;
    if (refill_from_response) begin
      next_error = response_error;
      next_drop  = no_read | stale;
      next_info  = stored_info;
    end else if (head_pop) begin
      next_error = buffer_error[second];
      next_drop  = buffer_drop[second] | (cancel_late & buffer_info[second][1]);
      next_info  = buffer_info[second];
    end else begin
      next_error = buffer_error[buffer_head];
      next_drop  = buffer_drop[buffer_head] | (cancel_late & buffer_info[buffer_head][1]);
      next_info  = buffer_info[buffer_head];
    end
  end

  logic head_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_error <= 1'b0;
      head_flag  <= 1'b1;
      head_info  <= '0;
    end else begin
      head_valid <= next_valid;
      head_error <= next_error;
      head_flag  <= next_drop;
      head_info  <= next_info;
    end
  end

  assign head_drop = head_flag | (head_info[1] & (head_info[3:2] != fill_epoch));

  // Response credits held by the L2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_credits  <= BW'(BUFFER_DEPTH);
      l2_rsp_credit <= 1'b0;
    end else begin
      l2_rsp_credit <= head_pop & accept_next;
      held_credits  <= held_credits - BW'(store_response) + BW'(l2_rsp_credit);
    end
  end

  // Report protocol errors
  always_comb begin
    protocol_event = 1'b1;
    protocol_code  = 4'd0;
    if (no_credit | no_read)
      protocol_code = 4'd6;
    else if (credit_overflow)
      protocol_code = 4'd7;
    else
      protocol_event = 1'b0;
  end

endmodule
