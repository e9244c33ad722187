// Store pointers, access arbitration and background traffic

module rse_store_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // setup
  input  logic [47:9]  cfg_bsp_base,
  input  logic [11:0]  cfg_high_water,
  input  logic [11:0]  cfg_low_water,
  input  logic         cfg_background_enable,
  input  logic         cfg_poison_arm,
  output logic         poison_taken,

  // front end
  input  logic         return_port,
  input  logic [15:0]  fast_below,
  input  logic [2:0]   order_top_count,
  input  logic         mispredict_now,
  input  logic         order_valid,
  input  logic         order_spill,
  input  logic [4:0]   order_tag,
  input  logic [15:0]  order_low,
  input  logic         retire_now,
  input  logic [4:0]   retire_tag,
  input  logic [31:0]  cancel_tags,
  input  logic [6:0]   seq_next,
  input  logic         restore_valid,
  input  logic [15:0]  restore_top_fe,
  input  logic [15:0]  hold_top_max,
  output logic         fast_taken,
  output logic [15:0]  fast_base,

  // matched spill beats
  input  logic         spill_valid,
  input  logic [15:0]  spill_base,
  input  logic [3:0]   spill_mask,
  input  logic [259:0] spill_data,
  input  logic [6:0]   spill_seq,
  input  logic [6:0]   spill_last_seq,
  input  logic         spill_trimmed,
  input  logic         spill_held,
  input  logic [15:0]  spill_low,
  input  logic [15:0]  spill_high,
  output logic         spill_pop,
  input  logic         spill_pending,
  input  logic [6:0]   spill_oldest_seq,

  // fill groups
  input  logic         fill_valid,
  input  logic [15:0]  fill_base,
  input  logic [3:0]   fill_mask,
  input  logic [19:0]  fill_tag,
  input  logic [3:0]   fill_commit,
  input  logic [3:0]   fill_last,
  input  logic [15:0]  fill_low,
  output logic         fill_grant,
  input  logic         fill_unissued,
  input  logic [6:0]   fill_unissued_seq,
  input  logic         fill_idle,
  input  logic         demand_valid,
  input  logic [15:0]  demand_position,
  output logic         repair_pending,
  output logic [6:0]   repair_seq,
  output logic [15:0]  bottom_position,

  // fill output
  input  logic         reserve_ok,
  output logic [1:0]   read_issue,
  output logic         read_pending,
  output logic         arrive_valid,
  output logic [3:0]   arrive_mask,
  output logic [19:0]  arrive_tag,
  output logic [3:0]   arrive_commit,
  output logic [3:0]   arrive_last,
  output logic [259:0] arrive_data,

  // L2 port
  input  logic         l2_space_ok,
  input  logic         l2_read_ok,
  output logic         l2_reserve,
  output logic         l2_push_valid,
  output logic         l2_push_write,
  output logic [42:0]  l2_push_addr,
  output logic [3:0]   l2_push_mask,
  output logic [255:0] l2_push_data,
  output logic [39:0]  l2_push_info,
  output logic         cancel_fills,
  output logic [1:0]   fill_epoch,
  input  logic         response_valid,
  input  logic [255:0] response_data,
  input  logic         response_error,
  input  logic         response_drop,
  input  logic [39:0]  response_info,
  output logic         response_pop,

  // banks
  output logic [7:0]   bank_valid,
  output logic [7:0]   bank_write,
  output logic [63:0]  bank_row,
  output logic [519:0] bank_data,
  output logic [7:0]   bank_poison,
  input  logic [519:0] bank_rd_data,
  input  logic [7:0]   bank_rd_parity_error,

  // reports
  output logic         parity_event,
  output logic [10:0]  parity_slot,
  output logic         l2_error_event,
  output logic [15:0]  stat_top,
  output logic [15:0]  stat_dirty,
  output logic [15:0]  stat_bottom
);

  localparam logic [1:0] DIRTY_READY  = 2'd0;
  localparam logic [1:0] DIRTY_DRAIN  = 2'd1;
  localparam logic [1:0] DIRTY_DECIDE = 2'd2;
  localparam logic [1:0] DIRTY_RELOAD = 2'd3;

  function automatic logic older(input logic [6:0] a, input logic [6:0] b);
    return 7'(a - b) >= 7'd64;
  endfunction

  // Slot of a position: p + floor(p / 63)
  // With p = 64q + r the quotient is q + floor((q + r) / 63), and with q + r = 64y + z
  // the last term is y plus one when y + z reaches 63 (y + z stays below 126).
  typedef struct packed {
    logic [16:0] sum;
    logic [10:0] rest;
  } slot_part_t;

  function automatic slot_part_t slot_start(input logic [15:0] position);
    slot_part_t part;
    part.sum  = {1'b0, position} + {7'd0, position[15:6]};
    part.rest = {1'b0, position[15:6]} + {5'd0, position[5:0]};
    return part;
  endfunction

  function automatic logic [16:0] slot_finish(input slot_part_t part);
    logic carry;
    carry = {2'b00, part.rest[10:6]} + {1'b0, part.rest[5:0]} >= 7'd63;
    return part.sum + {12'd0, part.rest[10:6]} + {16'd0, carry};
  endfunction

  function automatic logic [16:0] slot_of(input logic [15:0] position);
    return slot_finish(slot_start(position));
  endfunction

  function automatic logic [3:0] low_lanes(input logic [2:0] count);
    return 4'((5'd1 << count) - 5'd1);
  endfunction

  // Store pointers
  logic [15:0] top;
  logic [15:0] dirty;
  logic [15:0] bottom;
  logic [15:0] fill_pointer;
  logic [16:0] dirty_slot;
  logic [16:0] fill_slot;
  logic [1:0]  dirty_state;
  logic        fill_sync;
  logic        fill_sync_finish;
  slot_part_t  fill_slot_part;

  // Collection word copies
  logic [62:0] spill_word;
  logic [10:0] spill_word_group;
  logic        spill_word_valid;
  logic [62:0] fill_word;
  logic [62:0] fill_word_stored;
  logic        fill_word_load;
  logic        fill_word_from_response;
  logic [62:0] fill_word_response;
  logic [62:0] fill_word_snapshot;
  logic [10:0] fill_word_group;
  logic        fill_word_valid;
  logic        fill_word_error;
  logic [10:0] fill_issue_group;
  logic        fill_issue_valid;

  // Fill reads and their cancel
  logic [1:0]  epoch;
  logic [4:0]  fill_reads;
  logic        fill_draining;

  // Repair of top after a mispredict
  logic [15:0] repair_value;

  // Fast return fill
  // A return at the port reads the four positions below top_fe straight into
  // the request registers, so that its first four registers leave in the sixth
  // cycle. It needs no order work ahead of it. An access chosen in the same
  // cycle waits one cycle in the deferred request.
  logic        quiet;
  logic        fast_port;
  logic        fast_q;
  logic [15:0] fast_below_q;
  logic [15:0] fast_lowest_q;
  logic [16:0] fast_span;
  logic [3:0]  fast_in_store;
  logic [7:0]  fast_banks;
  logic [15:0] fast_low;
  logic        fast_extend;
  logic [15:0] extend_low;

  assign quiet     = ~spill_pending & fill_idle & ~order_valid & reserve_ok;
  assign fast_port = return_port & quiet;

  // Find which of the four positions below top_fe lie at or above bottom
  // The return's size is known only in E1, so each depth is judged here and the size picks one there.
  // A fill-buffer write held in the deferred request has already lowered bottom, but it reaches the
  // banks after this read, so its positions are judged against the bottom from before it as well.
  logic        deferred_valid;
  logic        deferred_write;
  logic [15:0] deferred_end;
  logic        fast_write_held;
  logic [16:0] fast_held_span;

  assign fast_span       = {1'b0, fast_below} - {1'b0, bottom};
  assign fast_held_span  = {1'b0, fast_below} - {1'b0, deferred_end};
  assign fast_write_held = deferred_valid & deferred_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_q        <= 1'b0;
      fast_below_q  <= 16'd0;
      fast_lowest_q <= 16'd0;
      fast_in_store <= 4'd0;
    end else begin
      fast_q        <= fast_port;
      fast_below_q  <= fast_below;
      fast_lowest_q <= fast_below - 16'd3;
      for (int k = 0; k < 4; k++)
        fast_in_store[k] <= ~fast_span[16] & (fast_span[15:0] >= 16'(k))
                          & (~fast_write_held | (~fast_held_span[16] & (fast_held_span[15:0] >= 16'(k))));
    end
  end

  // Find the four banks and the row of those past the end of the row of top_fe - 1
  logic [7:0] fast_row_below;

  assign fast_row_below = fast_below[10:3] - 8'd1;

  always_comb begin
    for (int b = 0; b < 8; b++)
      fast_banks[b] = 3'(fast_below[2:0] - 3'(b)) < 3'd4;
  end

  assign read_pending = fast_q;

  // Read pipeline from the request to the read register
  typedef struct packed {
    logic        valid;
    logic        to_wf;
    logic [15:0] base;
    logic [3:0]  lanes;
    logic [19:0] tags;
    logic [3:0]  commits;
    logic [3:0]  last;
    logic        word;
    logic [3:0]  beat;
    logic [10:0] group;
    logic [42:0] addr;
  } read_stage_t;

  read_stage_t stage [3];
  read_stage_t issue_stage;
  read_stage_t fast_stage;
  read_stage_t request_stage;

  // Access displaced by a fast read
  logic [10:0]  deferred_base;
  logic [3:0]   deferred_lanes;
  logic [259:0] deferred_data;
  logic [3:0]   deferred_poison;
  read_stage_t  deferred_stage;


  logic [42:0] base_beat;

  assign base_beat = {cfg_bsp_base, 4'b0000};

  // Lanes that this cycle's mispredict cancels
  function automatic logic [3:0] killed(input logic [19:0] tags, input logic [3:0] commits,
                                        input logic [31:0] cancel, input logic retire,
                                        input logic [4:0] retired_tag);
    logic [3:0] result;
    for (int i = 0; i < 4; i++)
      result[i] = cancel[tags[5*i +: 5]] & ~(commits[i] | (retire & (tags[5*i +: 5] == retired_tag)));
    return result;
  endfunction

  function automatic logic [3:0] committed(input logic [19:0] tags, input logic [3:0] commits,
                                           input logic retire, input logic [4:0] retired_tag);
    logic [3:0] result;
    for (int i = 0; i < 4; i++)
      result[i] = commits[i] | (retire & (tags[5*i +: 5] == retired_tag));
    return result;
  endfunction

  // Background spill beat at dirty
  logic [1:0]  spill_offset;
  logic [3:0]  spill_beat;
  logic [2:0]  spill_room_in_beat;
  logic [15:0] dirty_count;
  logic [2:0]  background_count;
  logic        background_word;
  logic [15:0] background_base;
  logic [3:0]  background_lanes;
  logic        background_run;

  assign spill_offset       = dirty_slot[1:0];
  assign spill_beat         = dirty_slot[5:2];
  assign spill_room_in_beat = ((spill_beat == 4'd15) ? 3'd3 : 3'd4) - {1'b0, spill_offset};
  assign dirty_count        = top - dirty;
  assign background_count   = (dirty_count < {13'd0, spill_room_in_beat}) ? dirty_count[2:0] : spill_room_in_beat;
  assign background_word    = (spill_beat == 4'd15) & ({1'b0, spill_offset} + background_count == 3'd3);
  assign background_base    = dirty - {14'd0, spill_offset};
  assign background_lanes   = low_lanes(background_count) << spill_offset;

  // Background fill beat below fill_pointer
  logic [16:0] fill_top_slot;
  logic [2:0]  fill_count;
  logic [15:0] fill_lowest;
  logic [10:0] fill_group;
  logic [3:0]  fill_beat;
  logic        fill_needed;
  logic        fill_fits;

  assign fill_top_slot = fill_slot - 17'd1 - {16'd0, fill_slot[5:0] == 6'd0};
  assign fill_count    = {1'b0, fill_top_slot[1:0]} + 3'd1;
  assign fill_lowest   = fill_pointer - {13'd0, fill_count};
  assign fill_group    = fill_top_slot[16:6];
  assign fill_beat     = fill_top_slot[5:2];

  assign fill_needed = (fill_pointer != 16'd0) & ~fill_sync & ~fill_sync_finish & ~fill_draining
                     & ((cfg_background_enable & ((top - fill_pointer) < {4'd0, cfg_low_water}))
                        | (demand_valid & (fill_pointer > demand_position)));
  assign fill_fits   = ({1'b0, fill_lowest} + 17'd2048 >= {1'b0, top})
                     & ({1'b0, fill_lowest} + 17'd2048 >= {1'b0, hold_top_max});

  // Decode the oldest response
  logic        response_word;
  logic        response_fill;
  logic        response_data_beat;
  logic [15:0] response_low;
  logic [2:0]  response_count;
  logic [3:0]  response_beat;
  logic [10:0] response_group;
  logic [62:0] response_slot_word;

  assign response_word      = response_info[0];
  assign response_fill      = response_info[1];
  assign response_data_beat = response_info[4];
  assign response_low       = response_info[20:5];
  assign response_count     = response_info[23:21];
  assign response_beat      = response_info[27:24];
  assign response_group     = response_info[38:28];
  assign response_slot_word = response_data[254:192];

  // Loads of the fill copy of the collection word
  logic response_load;
  logic fill_word_rewrite;

  // The L2 port checks the epoch itself
  logic [2:0] response_info_unused;

  assign response_info_unused = {response_info[39], response_info[3:2]};

  // Let spills see the unissued fills one cycle late
  // A new fill order is always younger than every spill waiting in the block, so
  // the late view can only hold a spill for one more cycle.
  logic       fill_unissued_q;
  logic [6:0] fill_unissued_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_unissued_q     <= 1'b0;
      fill_unissued_seq_q <= 7'd0;
    end else begin
      fill_unissued_q     <= fill_unissued;
      fill_unissued_seq_q <= fill_unissued_seq;
    end
  end

  // Arbitrate the store, one access a cycle
  // No spill write or fill read starts in the cycle of a mispredict, so that the
  // lanes it cancels never need to be found in front of the request registers.
  logic       fast_real;
  logic       fill_go;
  logic       spill_ready;
  logic       spill_room;
  logic       spill_go;
  logic       room_wait;
  logic       room_wait_q;
  logic       write_ready;
  logic       write_go;
  logic       response_other;
  logic       background_want;
  logic       background_go;
  logic       background_in_flight;
  logic       repair_apply;
  logic       repair_folded;
  logic       spill_head_empty;

  // Read the first group of a return from the front-end top. A pending top
  // repair is then folded into the read, because it would have set top to the
  // same restored top_fe.
  logic fast_ok;

  assign fast_ok   = (order_top_count != 3'd0) & fast_in_store[2'(order_top_count - 3'd1)];
  assign fast_real = fast_q & fast_ok & order_valid & ~order_spill;

  assign fill_go = ~deferred_valid & ~mispredict_now & fill_valid & reserve_ok;

  assign spill_head_empty = spill_valid & (spill_mask == 4'd0);

  assign spill_ready = spill_valid & (spill_mask != 4'd0) & ~spill_held & ~mispredict_now
                     & (~fill_unissued_q | older(spill_seq, fill_unissued_seq_q))
                     & (~repair_pending | older(spill_seq, repair_seq));
  assign spill_room  = {1'b0, spill_high} <= {1'b0, dirty} + 17'd2048;
  assign spill_go    = ~deferred_valid & ~fill_go & spill_ready & spill_room;
  assign room_wait   = spill_ready & ~spill_room;
  assign spill_pop   = spill_go | spill_head_empty;

  always_ff @(posedge clk) begin
    if (!rst_n)
      room_wait_q <= 1'b0;
    else
      room_wait_q <= room_wait;
  end

  // Hold a pending repair through a later mispredict's restore
  // That mispredict's cancel can remove the orders that held the repair a cycle
  // before its restore replaces the repair, and the old value must not apply in
  // between. One flop covers both cycles, so the repair decision gets no deeper.
  logic mispredict_previous;
  logic restore_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mispredict_previous <= 1'b0;
      restore_busy        <= 1'b0;
    end else begin
      mispredict_previous <= mispredict_now;
      restore_busy        <= mispredict_now | mispredict_previous;
    end
  end

  assign write_ready    = response_valid & ~response_drop & response_fill & response_data_beat
                        & ({1'b0, response_low} + 17'd2048 >= {1'b0, top})
                        & (response_low + {13'd0, response_count} == bottom);
  assign write_go       = ~deferred_valid & ~fill_go & ~spill_go & write_ready & ~repair_apply;
  assign response_other = response_valid & ~(response_fill & response_data_beat & ~response_drop);
  assign response_pop   = write_go | response_other
                        | (response_valid & ~response_drop & response_fill & response_data_beat & ~write_ready);

  assign background_run  = (cfg_background_enable & (dirty_count > {4'd0, cfg_high_water})) | room_wait_q;
  assign background_want = background_run & (top > dirty) & (dirty_state == DIRTY_READY) & l2_space_ok;
  assign background_go   = ~deferred_valid & ~fill_go & ~spill_go & ~write_go & background_want;

  assign background_in_flight = (deferred_valid & deferred_stage.valid & ~deferred_stage.to_wf)
                              | (request_stage.valid & ~request_stage.to_wf)
                              | (stage[0].valid & ~stage[0].to_wf) | (stage[1].valid & ~stage[1].to_wf)
                              | (stage[2].valid & ~stage[2].to_wf);

  // An emptied spill beat at the head holds the repair for its one cycle there,
  // because its number may belong to an order placed after the repair.
  assign repair_apply = repair_pending & ~restore_busy & ~fast_real
                      & ~(spill_pending & (spill_head_empty | older(spill_oldest_seq, repair_seq)))
                      & ~(fill_unissued & older(fill_unissued_seq, repair_seq));

  // Fold a pending top repair into a spill beat that also carries younger lanes
  // Such a beat is contiguous across the repair, so the restored top is where
  // its older lanes end, and the repair would have changed nothing. A trimmed
  // beat is never folded, because its lanes all come before the repair that
  // its cancel records.
  assign repair_folded = spill_go & repair_pending & ~spill_trimmed & ~older(spill_last_seq, repair_seq);

  assign fill_grant   = fill_go;
  assign read_issue   = {1'b0, fast_real} + {1'b0, fill_go};
  assign fast_taken   = fast_real | fast_extend;
  assign fast_base    = fast_real ? fast_low : extend_low;
  assign poison_taken = spill_go & cfg_poison_arm;

  // Describe the store access
  logic         access_valid;
  logic         access_write;
  logic [15:0]  access_base;
  logic [3:0]   access_lanes;
  logic [259:0] access_data;
  logic [3:0]   access_poison;
  logic [259:0] response_lanes;

  // Pick the write data before the grant
  // Only writes carry data, and a spill that is ready and has room always wins
  // over a background fill write, so the choice needs no grant.
  logic spill_pick;

  assign spill_pick  = spill_ready & spill_room;
  assign access_data = spill_pick ? spill_data : response_lanes;

  // Take NaT bits for a filled beat from its collection word
  always_comb begin
    logic [63:0] word;
    logic        untrusted;
    word      = {1'b0, response_word ? response_slot_word : fill_word};
    untrusted = response_error | (response_word ? 1'b0 : fill_word_error);
    for (int t = 0; t < 4; t++)
      response_lanes[65*t +: 65] = {word[{response_beat, 2'(t)}] | untrusted, response_data[64*t +: 64]};
  end

  always_comb begin
    access_valid  = fill_go | spill_go | write_go | background_go;
    access_write  = spill_go | write_go;
    access_base   = background_base;
    access_lanes  = background_lanes;
    access_poison = 4'd0;
    if (fill_go) begin
      access_base  = fill_base;
      access_lanes = 4'b1111;
    end else if (spill_go) begin
      access_base  = spill_base;
      access_lanes = spill_mask;
      if (cfg_poison_arm)
        access_poison = spill_mask & ~(spill_mask - 4'd1);
    end else if (write_go) begin
      access_base  = response_low;
      access_lanes = low_lanes(response_count);
    end
  end

  // Hold an access that a fast read displaces

  logic         chosen_valid;
  logic         chosen_write;
  logic [10:0]  chosen_base;
  logic [3:0]   chosen_lanes;
  logic [3:0]   chosen_poison;
  read_stage_t  chosen_stage;

  always_ff @(posedge clk) begin
    if (!rst_n)
      deferred_valid <= 1'b0;
    else
      deferred_valid <= fast_port & (deferred_valid | access_valid);
  end

  always_ff @(posedge clk) begin
    if (!deferred_valid) begin
      deferred_write  <= access_write;
      deferred_base   <= access_base[10:0];
      deferred_lanes  <= access_lanes;
      deferred_data   <= access_data;
      deferred_poison <= access_poison;
      deferred_stage  <= issue_stage;
      deferred_end    <= bottom;
    end
  end

  always_comb begin
    chosen_valid  = access_valid;
    chosen_write  = access_write;
    chosen_base   = access_base[10:0];
    chosen_lanes  = access_lanes;
    chosen_poison = access_poison;
    chosen_stage  = issue_stage;
    if (deferred_valid) begin
      chosen_valid  = 1'b1;
      chosen_write  = deferred_write;
      chosen_base   = deferred_base;
      chosen_lanes  = deferred_lanes;
      chosen_poison = deferred_poison;
      chosen_stage  = deferred_stage;
    end
  end

  logic [7:0]   cross_valid;
  logic [7:0]   cross_write;
  logic [63:0]  cross_row;
  logic [7:0]   cross_poison;

  rse_write_crossbar u_write_crossbar (
    .valid       (chosen_valid),
    .write       (chosen_write),
    .base        (chosen_base),
    .lanes       (chosen_lanes),
    .lane_poison (chosen_poison),
    .bank_valid  (cross_valid),
    .bank_write  (cross_write),
    .bank_row    (cross_row),
    .bank_poison (cross_poison)
  );

  // Register the store request, with nothing but wire between it and the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 8'd0;
      bank_write <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_valid[b] <= fast_port ? fast_banks[b] : cross_valid[b];
        bank_write[b] <= ~fast_port & cross_write[b];
      end
    end
  end

  // Spread each source of write data over the banks before the choice
  function automatic logic [519:0] spread(input logic [259:0] lanes, input logic [2:0] base);
    logic [519:0] banks;
    for (int b = 0; b < 8; b++) begin
      logic [1:0] lane;
      lane              = 2'(3'(b) - base);
      banks[65*b +: 65] = lanes[65*lane +: 65];
    end
    return banks;
  endfunction

  logic [519:0] spill_banks;
  logic [519:0] response_banks;
  logic [519:0] deferred_banks;

  assign spill_banks    = spread(spill_data, spill_base[2:0]);
  assign response_banks = spread(response_lanes, response_low[2:0]);
  assign deferred_banks = spread(deferred_data, deferred_base[2:0]);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++)
      if (fast_port)
        bank_row[8*b +: 8] <= (3'(b) <= fast_below[2:0]) ? fast_below[10:3] : fast_row_below;
      else
        bank_row[8*b +: 8] <= cross_row[8*b +: 8];
    if (deferred_valid)
      bank_data <= deferred_banks;
    else if (spill_pick)
      bank_data <= spill_banks;
    else
      bank_data <= response_banks;
    bank_poison <= cross_poison;
  end

  // Describe the read for the pipeline
  // Lane i holds the position below top_fe whose low bits are i. The return's
  // size up to four picks the lanes, so no 16-bit compare stands in E1.
  logic [3:0]  fast_lanes;
  logic [3:0]  fast_last;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0]  depth;
      logic [15:0] position;
      depth         = fast_below_q[1:0] - 2'(i);
      position      = (2'(i) <= fast_below_q[1:0]) ? {fast_below_q[15:2], 2'(i)} : {fast_lowest_q[15:2], 2'(i)};
      fast_lanes[i] = {1'b0, depth} < order_top_count;
      fast_last[i]  = position == order_low;
    end
    fast_low = (order_top_count == 3'd4) ? fast_lowest_q : order_low;
  end

  // Keep a fast beat open for a return in the next cycle
  // A return of three registers or fewer leaves lanes of the fast read unused, and the next return's
  // positions continue below it in the same four banks, which the fast read has already read. The next
  // return adds its lanes to the beat as it passes from the first to the second read stage, and its order
  // is taken as a fast one from there. It stays out if any of those lanes lies below bottom.
  logic        open_valid;
  logic [2:0]  open_count;
  logic [3:0]  open_in_store;
  logic [1:0]  open_top_lane;
  logic [15:0] open_lowest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid    <= 1'b0;
      open_count    <= 3'd0;
      open_in_store <= 4'd0;
      open_top_lane <= 2'd0;
      open_lowest   <= 16'd0;
    end else begin
      open_valid    <= fast_real & (order_top_count != 3'd4);
      open_count    <= order_top_count;
      open_in_store <= fast_in_store;
      open_top_lane <= fast_below_q[1:0];
      open_lowest   <= fast_lowest_q;
    end
  end

  // Add the lanes of the next return
  logic [3:0]  extend_lanes;
  logic [3:0]  extend_last;
  logic [2:0]  extend_end;
  logic        extend_whole;

  always_comb begin
    extend_lanes = 4'd0;
    extend_last  = 4'd0;
    extend_end   = open_count;
    for (int k = 1; k < 4; k++) begin
      logic [2:0] step;
      logic [1:0] lane;
      step = 3'(k) - open_count;
      lane = open_top_lane - 2'(k);
      if (3'(k) >= open_count && step < order_top_count) begin
        extend_lanes[lane] = 1'b1;
        extend_last[lane]  = (order_top_count != 3'd4) && (step == order_top_count - 3'd1);
        extend_end         = 3'(k + 1);
      end
    end
    extend_whole = extend_last != 4'd0;
    extend_low   = extend_whole ? order_low : open_lowest;
    fast_extend = open_valid & order_valid & ~order_spill & ~mispredict_now & ~restore_valid & ~repair_pending
                & (extend_lanes != 4'd0) & open_in_store[2'(extend_end - 3'd1)];
  end

  always_comb begin
    issue_stage         = '0;
    issue_stage.base    = access_base;
    issue_stage.beat    = spill_beat;
    issue_stage.group   = dirty_slot[16:6];
    issue_stage.addr    = base_beat + {28'd0, dirty_slot[16:2]};
    issue_stage.word    = background_word;
    if (fill_go) begin
      issue_stage.valid   = 1'b1;
      issue_stage.to_wf   = 1'b1;
      issue_stage.lanes   = fill_mask;
      issue_stage.tags    = fill_tag;
      issue_stage.commits = committed(fill_tag, fill_commit, retire_now, retire_tag);
      issue_stage.last    = fill_last;
    end else if (background_go) begin
      issue_stage.valid   = 1'b1;
      issue_stage.lanes   = background_lanes;
    end
  end

  always_comb begin
    fast_stage       = '0;
    fast_stage.valid = fast_real;
    fast_stage.to_wf = 1'b1;
    fast_stage.base  = fast_lowest_q;
    fast_stage.lanes = fast_lanes;
    fast_stage.tags  = {4{order_tag}};
    fast_stage.last  = fast_last;
  end

  // Advance the read pipeline, clearing cancelled lanes
  // The request stage sits beside the request registers. A fast read learns its
  // lanes in E1 and joins at the next stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_stage <= '0;
      for (int s = 0; s < 3; s++)
        stage[s] <= '0;
    end else begin
      request_stage <= fast_port ? '0 : chosen_stage;
      if (fast_q) begin
        stage[0] <= fast_stage;
      end else begin
        stage[0] <= request_stage;
        if (request_stage.to_wf) begin
          stage[0].lanes   <= request_stage.lanes & ~killed(request_stage.tags, request_stage.commits, cancel_tags, retire_now, retire_tag);
          stage[0].commits <= committed(request_stage.tags, request_stage.commits, retire_now, retire_tag);
        end
      end
      for (int s = 1; s < 3; s++) begin
        stage[s] <= stage[s-1];
        if (stage[s-1].to_wf) begin
          stage[s].lanes   <= stage[s-1].lanes & ~killed(stage[s-1].tags, stage[s-1].commits, cancel_tags, retire_now, retire_tag);
          stage[s].commits <= committed(stage[s-1].tags, stage[s-1].commits, retire_now, retire_tag);
        end
      end
      if (fast_extend) begin
        stage[1].lanes <= (stage[0].lanes & ~killed(stage[0].tags, stage[0].commits, cancel_tags, retire_now, retire_tag))
                        | extend_lanes;
        stage[1].last  <= stage[0].last | extend_last;
        for (int i = 0; i < 4; i++)
          if (extend_lanes[i]) begin
            stage[1].tags[5*i +: 5] <= order_tag;
            stage[1].commits[i]     <= 1'b0;
          end
      end
    end
  end

  // Rotate the read data
  logic [259:0] read_lanes;
  logic [3:0]   read_parity;
  read_stage_t  done;

  assign done = stage[2];

  rse_read_crossbar u_read_crossbar (
    .bank_data         (bank_rd_data),
    .bank_parity_error (bank_rd_parity_error),
    .base              (done.base[2:0]),
    .to_wf             (done.to_wf),
    .lane_data         (read_lanes),
    .lane_parity_error (read_parity)
  );

  // Deliver a fill beat
  always_comb begin
    arrive_valid  = done.valid & done.to_wf;
    arrive_mask   = done.lanes;
    arrive_tag    = done.tags;
    arrive_commit = done.commits;
    arrive_last   = done.last;
    for (int i = 0; i < 4; i++)
      arrive_data[65*i +: 65] = {read_lanes[65*i+64] | read_parity[i], read_lanes[65*i +: 64]};
  end

  // Insert NaT bits into the spill copy of the collection word
  logic         background_done;
  logic [62:0]  spill_word_updated;
  logic [255:0] background_data;

  assign background_done = done.valid & ~done.to_wf;

  always_comb begin
    spill_word_updated = spill_word;
    for (int t = 0; t < 4; t++)
      if (done.lanes[t])
        spill_word_updated[{done.beat, 2'(t)}] = read_lanes[65*t+64] | read_parity[t];
    for (int t = 0; t < 4; t++)
      background_data[64*t +: 64] = read_lanes[65*t +: 64];
    if (done.word)
      background_data[255:192] = {1'b0, spill_word_updated};
  end

  // Report the first parity error of a read
  always_comb begin
    parity_event = 1'b0;
    parity_slot  = 11'd0;
    for (int t = 3; t >= 0; t--)
      if (done.valid && done.lanes[t] && read_parity[t]) begin
        parity_event = 1'b1;
        parity_slot  = done.base[10:0] + 11'(rse_pkg::lane_step(2'(t), done.base[1:0], done.to_wf));
      end
  end

  // Choose the L2 request of this cycle
  logic        read_port_free;
  logic        reload_wanted;
  logic        reload_go;
  logic        snapshot;
  logic        word_only;
  logic        with_word;
  logic        fill_read_go;
  logic        snapshot_go;
  logic        have_word;
  logic        spill_group;
  logic        fill_reset;

  // A fill read issued beside a cancel carries the old epoch and is dropped on return.
  assign read_port_free = ~background_done & ~background_want & l2_read_ok;

  assign reload_wanted = (dirty_state == DIRTY_DECIDE)
                       & ~(spill_word_valid & (spill_word_group == dirty_slot[16:6]))
                       & (dirty_slot[5:0] != 6'd0)
                       & ~(fill_word_valid & (fill_word_group == dirty_slot[16:6]))
                       & background_run & (top > dirty);
  assign reload_go     = reload_wanted & read_port_free;

  // Take the word of the group being spilled only from the spill copy
  // Its collection slot in L2 is unwritten or left from an earlier pass, so a
  // fill that can't take the snapshot yet waits for the beats in flight.
  assign have_word     = fill_issue_valid & (fill_issue_group == fill_group);
  assign spill_group   = spill_word_valid & (spill_word_group == fill_group);
  assign snapshot      = ~have_word & spill_group
                       & (dirty_state == DIRTY_READY) & ~background_in_flight & ~background_want;
  assign with_word     = ~have_word & ~spill_group & (fill_beat == 4'd15);
  assign word_only     = ~have_word & ~spill_group & (fill_beat != 4'd15);
  assign snapshot_go   = fill_needed & fill_fits & snapshot & ~fill_reset;
  assign fill_read_go  = fill_needed & fill_fits & (have_word | ~spill_group) & read_port_free & ~reload_go;

  always_comb begin
    l2_push_valid = background_done | reload_go | fill_read_go;
    l2_push_write = background_done;
    l2_push_addr  = done.addr;
    l2_push_mask  = done.lanes | {done.word, 3'b000};
    l2_push_data  = background_data;
    l2_push_info  = '0;
    // The request buffer takes this word whether or not it is pushed
    if (!background_done && reload_wanted) begin
      l2_push_addr       = base_beat + {28'd0, dirty_slot[16:6], 4'b1111};
      l2_push_mask       = 4'b1000;
      l2_push_info[0]    = 1'b1;
      l2_push_info[38:28] = dirty_slot[16:6];
    end else if (!background_done) begin
      l2_push_info[1]     = 1'b1;
      l2_push_info[3:2]   = epoch;
      l2_push_info[38:28] = fill_group;
      if (word_only) begin
        l2_push_addr    = base_beat + {28'd0, fill_group, 4'b1111};
        l2_push_mask    = 4'b1000;
        l2_push_info[0] = 1'b1;
      end else begin
        l2_push_addr        = base_beat + {28'd0, fill_top_slot[16:2]};
        l2_push_mask        = low_lanes(fill_count) | {with_word, 3'b000};
        l2_push_info[0]     = with_word;
        l2_push_info[4]     = 1'b1;
        l2_push_info[20:5]  = fill_lowest;
        l2_push_info[23:21] = fill_count;
        l2_push_info[27:24] = fill_beat;
      end
    end
  end

  assign l2_reserve = background_go;

  // Compute the new pointers
  logic [15:0] top_next;
  logic [15:0] dirty_next;
  logic [15:0] bottom_next;
  logic        dirty_lowered;
  logic        bottom_moved;

  always_comb begin
    top_next      = top;
    dirty_next    = dirty;
    bottom_next   = bottom;
    dirty_lowered = 1'b0;
    bottom_moved  = 1'b0;
    fill_reset    = 1'b0;

    if (fast_real)
      top_next = fast_low;
    if (fast_extend)
      top_next = extend_low;
    if (fill_go)
      top_next = fill_low;

    // Drop the oldest clean registers for a spill, and cancel fills in the way
    if (spill_go) begin
      top_next = spill_high;
      if (spill_low < dirty) begin
        dirty_next    = spill_low;
        dirty_lowered = 1'b1;
      end
      if (spill_high > 16'd2048 && spill_high - 16'd2048 > bottom) begin
        bottom_next  = spill_high - 16'd2048;
        bottom_moved = 1'b1;
      end
      if (fill_pointer < bottom && {1'b0, spill_high} > {1'b0, fill_pointer} + 17'd2048)
        fill_reset = 1'b1;
    end

    if (write_go)
      bottom_next = response_low;
    if (background_go)
      dirty_next = dirty + {13'd0, background_count};

    if (repair_apply) begin
      top_next = repair_value;
      if (repair_value > 16'd2048 && repair_value - 16'd2048 > bottom_next) begin
        bottom_next  = repair_value - 16'd2048;
        bottom_moved = 1'b1;
      end
    end

    // Clamp dirty and bottom under top
    if (dirty_next > top_next) begin
      dirty_next    = top_next;
      dirty_lowered = 1'b1;
    end
    if (bottom_next > top_next) begin
      bottom_next  = top_next;
      bottom_moved = 1'b1;
    end
    if (bottom_moved)
      fill_reset = 1'b1;
  end

  assign cancel_fills = fill_reset;
  assign fill_epoch   = epoch;

  // Update the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top          <= 16'd0;
      dirty        <= 16'd0;
      bottom       <= 16'd0;
      fill_pointer <= 16'd0;
      dirty_slot   <= 17'd0;
      fill_slot    <= 17'd0;
      dirty_state  <= DIRTY_READY;
      fill_sync    <= 1'b0;
      fill_sync_finish <= 1'b0;
    end else begin
      top    <= top_next;
      dirty  <= dirty_next;
      bottom <= bottom_next;

      // Follow dirty in backing-store slots
      if (dirty_lowered)
        dirty_state <= DIRTY_DRAIN;
      else begin
        case (dirty_state)
          DIRTY_READY:
            if (background_go)
              dirty_slot <= dirty_slot + {14'd0, background_count} + {16'd0, background_word};
          DIRTY_DRAIN:
            if (!background_in_flight) begin
              dirty_slot  <= slot_of(dirty);
              dirty_state <= DIRTY_DECIDE;
            end
          DIRTY_DECIDE:
            if ((spill_word_valid && spill_word_group == dirty_slot[16:6]) || dirty_slot[5:0] == 6'd0
                || (fill_word_valid && fill_word_group == dirty_slot[16:6]))
              dirty_state <= DIRTY_READY;
            else if (reload_go)
              dirty_state <= DIRTY_RELOAD;
          default:
            if (response_pop && !response_drop && !response_fill
                && response_group == dirty_slot[16:6])
              dirty_state <= DIRTY_READY;
        endcase
      end

      // Follow the lowest fill read in backing-store slots
      // The slot of a new fill_pointer is found over two cycles to keep the
      // division out of one cycle, so fill restarts a cycle later after a cancel.
      if (fill_reset) begin
        fill_pointer     <= bottom_next;
        fill_sync        <= 1'b1;
        fill_sync_finish <= 1'b0;
      end else if (fill_sync) begin
        fill_slot_part   <= slot_start(fill_pointer);
        fill_sync        <= 1'b0;
        fill_sync_finish <= 1'b1;
      end else if (fill_sync_finish) begin
        fill_slot        <= slot_finish(fill_slot_part);
        fill_sync_finish <= 1'b0;
      end else if (fill_read_go && !word_only) begin
        fill_pointer <= fill_lowest;
        fill_slot    <= {fill_top_slot[16:2], 2'b00};
      end
    end
  end

  // Keep the collection word copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_word       <= 63'd0;
      spill_word_group <= 11'd0;
      spill_word_valid <= 1'b1;
      fill_word_group  <= 11'd0;
      fill_word_valid  <= 1'b0;
      fill_word_error  <= 1'b0;
      fill_issue_group <= 11'd0;
      fill_issue_valid <= 1'b0;
    end else begin
      // Insert the NaT bits of a background spill beat
      if (background_done) begin
        if (done.word) begin
          spill_word       <= 63'd0;
          spill_word_group <= done.group + 11'd1;
        end else begin
          spill_word <= spill_word_updated;
        end
      end

      // Take a word for dirty's group when dirty moved back
      if (dirty_state == DIRTY_DECIDE && !dirty_lowered
          && !(spill_word_valid && spill_word_group == dirty_slot[16:6])) begin
        if (dirty_slot[5:0] == 6'd0) begin
          spill_word       <= 63'd0;
          spill_word_group <= dirty_slot[16:6];
          spill_word_valid <= 1'b1;
        end else if (fill_word_valid && fill_word_group == dirty_slot[16:6]) begin
          spill_word       <= fill_word_error ? {63{1'b1}} : fill_word;
          spill_word_group <= dirty_slot[16:6];
          spill_word_valid <= 1'b1;
        end else if (reload_go) begin
          spill_word_valid <= 1'b0;
        end
      end

      // Load a reloaded spill word
      if (response_pop && !response_drop && !response_fill && dirty_state == DIRTY_RELOAD
          && response_group == dirty_slot[16:6]) begin
        spill_word       <= response_error ? {63{1'b1}} : response_slot_word;
        spill_word_group <= response_group;
        spill_word_valid <= 1'b1;
      end

      // Load the fill word from a response or from the spill copy
      if (response_load) begin
        fill_word_group <= response_group;
        fill_word_valid <= 1'b1;
        fill_word_error <= response_error;
      end else if (snapshot_go) begin
        fill_word_group <= fill_group;
        fill_word_valid <= 1'b1;
        fill_word_error <= 1'b0;
      end

      // Keep the fill copy equal to a word that background spill rewrites
      if (fill_word_rewrite)
        fill_word_error <= 1'b0;

      // Track the word that the issued reads will use
      if (fill_reset)
        fill_issue_valid <= 1'b0;
      else if (snapshot_go || (fill_read_go && (word_only || with_word))) begin
        fill_issue_group <= fill_group;
        fill_issue_valid <= 1'b1;
      end
    end
  end

  // Decide the fill word loads
  assign response_load     = response_pop & ~response_drop & response_fill & response_word;
  assign fill_word_rewrite = background_done & done.word & fill_word_valid & (fill_word_group == done.group);

  // Load the fill word's data a cycle after the decision
  // The load decision arrives late and would fan out to all 63 bits, so both
  // sources are copied every cycle and the choice is applied a cycle later.
  // fill_word shows a pending load, so its readers see the value unchanged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_word_stored        <= 63'd0;
      fill_word_load          <= 1'b0;
      fill_word_from_response <= 1'b0;
    end else begin
      fill_word_stored        <= fill_word_rewrite ? spill_word_updated : fill_word;
      fill_word_load          <= (response_load | snapshot_go) & ~fill_word_rewrite;
      fill_word_from_response <= response_load;
    end
  end

  always_ff @(posedge clk) begin
    fill_word_response <= response_slot_word;
    fill_word_snapshot <= spill_word;
  end

  always_comb begin
    fill_word = fill_word_stored;
    if (fill_word_load)
      fill_word = fill_word_from_response ? fill_word_response : fill_word_snapshot;
  end

  // Cancel outstanding fill reads
  // New fill reads wait until the cancelled ones have come back, so that an
  // epoch is never reused while a read of it is outstanding.
  logic fill_read_pushed;
  logic fill_read_returned;

  assign fill_read_pushed   = fill_read_go;
  assign fill_read_returned = response_pop & response_info[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch         <= 2'd0;
      fill_reads    <= 5'd0;
      fill_draining <= 1'b0;
    end else begin
      fill_reads <= fill_reads + 5'(fill_read_pushed) - 5'(fill_read_returned);
      if (fill_reset) begin
        epoch         <= epoch + 2'd1;
        fill_draining <= 1'b1;
      end else if (fill_reads == 5'(fill_read_returned)) begin
        fill_draining <= 1'b0;
      end
    end
  end

  // Report L2 errors on used responses
  assign l2_error_event = response_pop & ~response_drop & response_error;

  // Hold the top repair until older work is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_pending <= 1'b0;
      repair_value   <= 16'd0;
      repair_seq     <= 7'd0;
    end else if (restore_valid && !fast_real) begin
      repair_pending <= 1'b1;
      repair_value   <= restore_top_fe;
      repair_seq     <= seq_next;
    end else if (repair_apply || fast_real || repair_folded) begin
      repair_pending <= 1'b0;
    end
  end

  assign bottom_position = bottom;
  assign stat_top        = top;
  assign stat_dirty      = dirty;
  assign stat_bottom     = bottom;


endmodule
