// Front end, tags and checkpoints

module rse_frontend
  import rse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,
  input  logic [7:0]   cfg_wf_size,

  // branch/frame port
  input  logic         br_valid,
  input  logic [1:0]   br_op,
  input  logic [6:0]   br_sof,
  input  logic [6:0]   br_sol,
  input  logic [4:0]   br_tag,
  input  logic         br_mispredict,
  input  logic [4:0]   br_mispredict_tag,
  input  logic         br_retire,
  input  logic [4:0]   br_retire_tag,

  // orders outstanding in each queue
  input  logic [3:0]   spill_order_count,
  input  logic [4:0]   fill_order_count,

  // new order, in the cycle of its event
  output logic         order_valid,
  output logic         order_spill,
  output logic [4:0]   order_tag,
  output logic         order_commit,
  output logic [15:0]  order_low,
  output logic [15:0]  order_high,
  output logic [6:0]   order_seq,
  output logic         return_present,
  output logic         return_port,
  output logic [15:0]  fast_below,
  output logic [2:0]   order_top_count,
  output logic         mispredict_now,
  output logic [15:0]  return_low,
  output logic [15:0]  return_high,

  // tag events
  output logic         retire_now,
  output logic [4:0]   retire_tag,
  output logic [31:0]  retire_onehot,
  output logic [31:0]  cancel_tags,
  output logic [31:0]  cancel_candidates,
  output logic         cancel_any,
  output logic [31:0]  port_candidates,
  output logic         port_mispredict,
  output logic [31:0]  live_tags,
  output logic [4:0]   oldest_tag,
  output logic [6:0]   seq_next,

  // restored state for the top repair
  output logic         restore_valid,
  output logic [15:0]  restore_top_fe,

  // checkpoint tops for the hold rules
  output logic [511:0] checkpoint_tops,
  output logic [15:0]  hold_top_max,

  // checkpoint store
  output logic         ckpt_wr_en,
  output logic [4:0]   ckpt_wr_tag,
  output logic [89:0]  ckpt_wr_data,
  output logic         ckpt_rd_en,
  output logic [4:0]   ckpt_rd_tag,
  input  logic [89:0]  ckpt_rd_data,
  input  logic         ckpt_rd_parity_error,

  // errors and status
  output logic         ckpt_parity_event,
  output logic [4:0]   ckpt_parity_tag,
  output logic         protocol_event,
  output logic [3:0]   protocol_code,
  output logic [15:0]  stat_top_fe,
  output logic [4:0]   stat_next_tag,
  output logic [5:0]   stat_live_count
);

  // Branch port registers
  // Nothing but the accept gate stands between a pin and its register, so the
  // port's timing does not depend on where the front end is placed.
  logic        branch_valid;
  logic [1:0]  branch_op;
  logic [6:0]  branch_sof;
  logic [6:0]  branch_sol;
  logic [4:0]  branch_tag;
  logic        branch_mispredict;
  logic [4:0]  branch_mispredict_tag;
  logic        branch_retire;
  logic [4:0]  branch_retire_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_valid          <= 1'b0;
      branch_op             <= 2'd0;
      branch_sof            <= 7'd0;
      branch_sol            <= 7'd0;
      branch_tag            <= 5'd0;
      branch_mispredict     <= 1'b0;
      branch_mispredict_tag <= 5'd0;
      branch_retire         <= 1'b0;
      branch_retire_tag     <= 5'd0;
    end else begin
      branch_valid          <= br_valid & accept;
      branch_op             <= br_op;
      branch_sof            <= br_sof;
      branch_sol            <= br_sol;
      branch_tag            <= br_tag;
      branch_mispredict     <= br_mispredict & accept;
      branch_mispredict_tag <= br_mispredict_tag;
      branch_retire         <= br_retire & accept;
      branch_retire_tag     <= br_retire_tag;
    end
  end

  // Event registers
  logic        event_valid;
  logic [1:0]  event_op;
  logic [6:0]  event_sof;
  logic [6:0]  event_sol;
  logic [4:0]  event_tag;
  logic        mispredict_valid;
  logic [4:0]  mispredict_tag;
  logic        retire_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid      <= 1'b0;
      event_op         <= 2'd0;
      event_sof        <= 7'd0;
      event_sol        <= 7'd0;
      event_tag        <= 5'd0;
      mispredict_valid <= 1'b0;
      mispredict_tag   <= 5'd0;
      retire_valid     <= 1'b0;
    end else begin
      event_valid      <= branch_valid;
      event_op         <= branch_op;
      event_sof        <= branch_sof;
      event_sol        <= branch_sol;
      event_tag        <= branch_tag;
      mispredict_valid <= branch_mispredict;
      mispredict_tag   <= branch_mispredict_tag;
      retire_valid     <= branch_retire;
    end
  end

  // Tag state
  logic [4:0]  oldest;
  logic [4:0]  next_tag;
  logic [5:0]  live_count;
  logic [31:0] live_vector;

  // Retire and mispredict decisions of the events in the event registers
  // They are taken one cycle early from the branch port registers, on the tag
  // state that the registers take next, so that the cancel vector leaves a flop.
  logic        retire_ok;
  logic        mispredict_ok;
  logic [4:0]  mispredict_age;

  // Apply the retire first
  logic [4:0]  oldest_after;
  logic [5:0]  live_after;
  logic [31:0] live_after_vector;

  assign oldest_after      = oldest + {4'd0, retire_ok};
  assign live_after        = live_count - {5'd0, retire_ok};
  assign retire_onehot     = retire_ok ? (32'd1 << oldest) : 32'd0;
  assign live_after_vector = live_vector & ~retire_onehot;
  assign cancel_any        = mispredict_ok;

  // Front-end state
  logic [15:0] top_fe_below;

  // offset is bof - top_fe. It stays below 256, so the spill and fill tests
  // work on short sums beside the 16-bit pointer adders.
  logic [15:0] bof;
  logic [6:0]  sof;
  logic [6:0]  sol;
  logic [15:0] top_fe;
  logic [9:0]  offset;

  // Drop events while a mispredict restores the state
  logic restoring;
  logic event_live;
  logic allocating;
  logic [4:0] expected_tag;

  assign event_live   = event_valid & ~mispredict_ok & ~restoring;
  assign allocating   = event_op != OP_FRAME;
  assign expected_tag = allocating ? next_tag : next_tag - 5'd1;

  // Compute the event's new state
  logic        calling;
  logic        returning;
  logic [9:0]  frame_need;
  logic [9:0]  wf_size;
  logic        spill;
  logic        fill;
  logic [15:0] bof_new;
  logic [6:0]  sof_new;
  logic [6:0]  sol_new;
  logic [15:0] spill_end;
  logic [15:0] top_fe_new;
  logic [9:0]  offset_new;

  assign calling    = event_op == OP_CALL;
  assign returning  = event_op == OP_RETURN;
  assign wf_size    = {2'd0, cfg_wf_size};
  assign frame_need = offset + (calling ? {3'd0, sol} : 10'd0) + {3'd0, event_sof};
  assign spill      = (calling | (event_op == OP_FRAME)) & (frame_need > wf_size);
  assign fill       = returning & (offset < {3'd0, event_sol});
  assign spill_end  = top_fe + {6'd0, frame_need} - {8'd0, cfg_wf_size};

  always_comb begin
    bof_new    = bof;
    sof_new    = event_sof;
    sol_new    = event_sol;
    offset_new = offset;
    case (event_op)
      OP_BRANCH: begin
        sof_new = sof;
        sol_new = sol;
      end
      OP_CALL: begin
        bof_new    = bof + {9'd0, sol};
        offset_new = offset + {3'd0, sol};
      end
      OP_RETURN: begin
        bof_new    = bof - {9'd0, event_sol};
        offset_new = fill ? 10'd0 : offset - {3'd0, event_sol};
      end
      default: ;
    endcase
    if (spill)
      offset_new = wf_size - {3'd0, event_sof};
  end

  assign top_fe_new = spill ? spill_end : (fill ? bof_new : top_fe);

  // Check the event
  logic tag_error;
  logic tags_full;
  logic queue_full;
  logic accepted;

  assign tag_error  = event_live & (event_tag != expected_tag);
  assign tags_full  = event_live & allocating & (live_after == 6'd32);
  assign queue_full = event_live & ((spill & (spill_order_count >= 4'd8)) | (fill & (fill_order_count >= 5'd16)));
  assign accepted   = event_live & ~tags_full & ~queue_full;

  // Describe the new order
  logic [6:0] seq;

  assign order_valid    = accepted & (spill | fill);
  assign order_spill    = spill;
  assign order_tag      = expected_tag;
  assign order_commit   = ~allocating & (live_after == 6'd0);
  assign order_low      = spill ? top_fe : bof_new;
  assign order_high     = spill ? spill_end : top_fe;
  assign order_seq      = seq;
  assign seq_next       = seq;
  assign return_present = event_valid & (event_op == OP_RETURN);
  assign return_low     = bof_new;
  assign return_high    = top_fe;
  assign return_port    = branch_valid & (branch_op == OP_RETURN);

  // Count the return's registers up to four
  // A fill takes sol - offset registers, which both come from registers, so the
  // fast read learns its lanes without the 16-bit pointers.
  logic [6:0] fill_size;

  assign fill_size       = event_sol - offset[6:0];
  assign order_top_count = (fill_size >= 7'd4) ? 3'd4 : fill_size[2:0];

  // Write the checkpoint
  // The entry also keeps the position below top_fe for a return right after a
  // restore, and the sequence counter, so that a mispredict takes back the
  // numbers of the orders that it cancels. The counter is written three
  // times, because a restore takes the entry as read even after a parity
  // error, and a wrong number could order a fill and a spill the wrong way.
  assign ckpt_wr_en   = accepted & allocating;
  assign ckpt_wr_tag  = next_tag;
  assign ckpt_wr_data = {13'd0, seq, seq, seq, top_fe_below, sol, sof, offset, top_fe};

  // Read the checkpoint of a mispredict
  logic [12:0] ckpt_spare_unused;
  logic [6:0]  seq_restored;

  assign ckpt_rd_en        = mispredict_ok;
  assign ckpt_rd_tag       = mispredict_tag;
  assign ckpt_spare_unused = ckpt_rd_data[89:77];

  // Vote over the three copies of the counter
  assign seq_restored = (ckpt_rd_data[62:56] & ckpt_rd_data[69:63]) |
                        (ckpt_rd_data[62:56] & ckpt_rd_data[76:70]) |
                        (ckpt_rd_data[69:63] & ckpt_rd_data[76:70]);

  // Compute the next tag state
  logic [31:0] allocate_onehot;
  logic        allocate;
  logic [31:0] live_next;
  logic [5:0]  count_next;
  logic [4:0]  next_tag_next;

  assign allocate        = accepted & allocating;
  assign allocate_onehot = allocate ? (32'd1 << next_tag) : 32'd0;
  assign live_next       = (live_after_vector & ~cancel_tags) | allocate_onehot;
  assign count_next      = mispredict_ok ? {1'b0, mispredict_age} : live_after + {5'd0, allocate};
  assign next_tag_next   = mispredict_ok ? mispredict_tag : next_tag + {4'd0, allocate};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest      <= 5'd0;
      next_tag    <= 5'd0;
      live_count  <= 6'd0;
      live_vector <= 32'd0;
      seq         <= 7'd0;
    end else begin
      oldest      <= oldest_after;
      next_tag    <= next_tag_next;
      live_count  <= count_next;
      live_vector <= live_next;
      if (restoring)
        seq <= seq_restored;
      else if (order_valid)
        seq <= seq + 7'd1;
    end
  end

  // Decide the retire and mispredict a cycle ahead
  // A retire is applied before a mispredict of the same cycle, and ages are
  // taken from the oldest tag before that retire, which orders every tag that
  // stays live the same way.
  logic        early_retire;
  logic [31:0] early_retire_onehot;
  logic        early_mispredict;
  logic        early_wraps;
  logic [4:0]  early_age;
  logic [31:0] early_cancel;

  assign early_retire        = branch_retire & (count_next != 6'd0) & (branch_retire_tag == oldest_after);
  assign early_retire_onehot = early_retire ? (32'd1 << oldest_after) : 32'd0;
  assign early_mispredict    = branch_mispredict & live_next[branch_mispredict_tag]
                             & ~(early_retire & (branch_mispredict_tag == oldest_after));
  assign early_wraps         = branch_mispredict_tag < oldest_after;
  assign early_age           = branch_mispredict_tag - oldest_after - {4'd0, early_retire};

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      logic at_or_above;
      logic below_oldest;
      logic younger;
      at_or_above     = 5'(t) >= branch_mispredict_tag;
      below_oldest    = 5'(t) < oldest_after;
      younger         = early_wraps ? (at_or_above & below_oldest) : (at_or_above | below_oldest);
      early_cancel[t] = live_next[t] & ~early_retire_onehot[t] & younger;
    end
  end

  // The candidates leave the check of the mispredicted tag out of their path.
  // The fill output port has its own copy, so that its gating sees a flop with
  // a small load.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_ok         <= 1'b0;
      mispredict_ok     <= 1'b0;
      mispredict_age    <= 5'd0;
      cancel_candidates <= 32'd0;
      port_candidates   <= 32'd0;
      port_mispredict   <= 1'b0;
    end else begin
      retire_ok         <= early_retire;
      mispredict_ok     <= early_mispredict;
      mispredict_age    <= early_age;
      cancel_candidates <= early_cancel;
      port_candidates   <= early_cancel;
      port_mispredict   <= early_mispredict;
    end
  end

  assign cancel_tags = cancel_candidates & {32{mispredict_ok}};

  // Keep the live checkpoint tops in flops
  // Each top has its own clock gate, which opens on a checkpoint write of its
  // tag and during reset.
  logic [31:0][15:0] tops;

  for (genvar t = 0; t < 32; t++) begin : g_top
    logic top_enable;
    logic top_clk;

    assign top_enable = ~rst_n | (ckpt_wr_en & (next_tag == 5'(t)));

    rse_clock_gate u_top_gate (
      .clk         (clk),
      .enable      (top_enable),
      .test_enable (scan_en),
      .gclk        (top_clk)
    );

    always_ff @(posedge top_clk) begin
      if (!rst_n)
        tops[t] <= 16'd0;
      else
        tops[t] <= top_fe;
    end
  end

  always_comb begin
    for (int t = 0; t < 32; t++)
      checkpoint_tops[16*t +: 16] = tops[t];
  end

  // Track the mispredict through E2 and E3
  logic        restore_read;
  logic [4:0]  restore_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_read  <= 1'b0;
      restore_tag   <= 5'd0;
      restore_valid <= 1'b0;
    end else begin
      restore_read  <= mispredict_ok;
      restore_tag   <= mispredict_tag;
      restore_valid <= restore_read;
    end
  end

  assign restoring = restore_read;

  // Update the front-end state
  // Its clock gate opens on a restore, on an accepted event and during reset.
  logic state_enable;
  logic state_clk;

  assign state_enable = ~rst_n | restore_read | accepted;

  rse_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      bof    <= 16'd0;
      sof    <= 7'd0;
      sol    <= 7'd0;
      top_fe <= 16'd0;
      offset <= 10'd0;
    end else if (restore_read) begin
      top_fe <= ckpt_rd_data[15:0];
      bof    <= ckpt_rd_data[15:0] + {6'd0, ckpt_rd_data[25:16]};
      offset <= ckpt_rd_data[25:16];
      sof    <= ckpt_rd_data[32:26];
      sol    <= ckpt_rd_data[39:33];
    end else begin
      bof    <= bof_new;
      sof    <= sof_new;
      sol    <= sol_new;
      offset <= offset_new;
      top_fe <= top_fe_new;
    end
  end

  // Keep the first fill position of the next return ready
  // Each candidate is decremented before the choice, which comes late.
  logic [15:0] below_restored;
  logic [15:0] below_spill;
  logic [15:0] below_fill;
  logic [15:0] below_kept;

  assign below_restored = ckpt_rd_data[15:0] - 16'd1;
  assign below_spill    = top_fe + {6'd0, frame_need} - {8'd0, cfg_wf_size} - 16'd1;
  assign below_fill     = bof - {9'd0, event_sol} - 16'd1;
  assign below_kept     = top_fe - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      top_fe_below <= 16'hFFFF;
    else if (restore_read)
      top_fe_below <= below_restored;
    else if (accepted && spill)
      top_fe_below <= below_spill;
    else if (accepted && fill)
      top_fe_below <= below_fill;
    else
      top_fe_below <= below_kept;
  end

  // Take it from the checkpoint while the state is restored
  assign fast_below     = restore_read ? ckpt_rd_data[55:40] : top_fe_below;
  assign mispredict_now = mispredict_valid;

  assign restore_top_fe = top_fe;

  // Report a checkpoint parity error with its tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ckpt_parity_event <= 1'b0;
      ckpt_parity_tag   <= 5'd0;
    end else begin
      ckpt_parity_event <= restore_read & ckpt_rd_parity_error;
      ckpt_parity_tag   <= restore_tag;
    end
  end

  // Bound the live checkpoint tops for the background fill hold
  // The maximum is a tree of three register stages. The front-end tops of
  // this cycle and the last four join it to cover checkpoints written in that
  // time, so the bound can only be too high, and then a fill waits longer.
  function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [15:0] quarter_max [8];
  logic [15:0] half_max [2];
  logic [15:0] tree_max;
  logic [15:0] top_fe_delay [3];
  logic [15:0] recent_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 8; g++)
        quarter_max[g] <= 16'd0;
      half_max[0] <= 16'd0;
      half_max[1] <= 16'd0;
      tree_max    <= 16'd0;
      recent_max  <= 16'd0;
      for (int d = 0; d < 3; d++)
        top_fe_delay[d] <= 16'd0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        logic [15:0] live_top [4];
        for (int i = 0; i < 4; i++)
          live_top[i] = live_vector[4*g+i] ? tops[4*g+i] : 16'd0;
        quarter_max[g] <= larger(larger(live_top[0], live_top[1]), larger(live_top[2], live_top[3]));
      end
      for (int h = 0; h < 2; h++)
        half_max[h] <= larger(larger(quarter_max[4*h], quarter_max[4*h+1]),
                              larger(quarter_max[4*h+2], quarter_max[4*h+3]));
      tree_max   <= larger(half_max[0], half_max[1]);
      recent_max <= larger(larger(top_fe, top_fe_delay[0]), larger(top_fe_delay[1], top_fe_delay[2]));
      top_fe_delay[0] <= top_fe;
      for (int d = 1; d < 3; d++)
        top_fe_delay[d] <= top_fe_delay[d-1];
    end
  end

  assign hold_top_max = larger(larger(tree_max, recent_max), top_fe);

  // Report protocol errors, lowest code first
  logic retire_error;
  logic mispredict_error;

  assign retire_error     = retire_valid & ~retire_ok;
  assign mispredict_error = mispredict_valid & ~mispredict_ok;

  always_comb begin
    protocol_event = 1'b1;
    protocol_code  = 4'd0;
    if (queue_full)
      protocol_code = 4'd2;
    else if (retire_error)
      protocol_code = 4'd3;
    else if (mispredict_error)
      protocol_code = 4'd4;
    else if (tag_error | tags_full)
      protocol_code = 4'd5;
    else
      protocol_event = 1'b0;
  end

  // Share tag state
  assign retire_now      = retire_ok;
  assign retire_tag      = oldest;
  assign live_tags       = live_vector;
  assign oldest_tag      = oldest;
  assign stat_top_fe     = top_fe;
  assign stat_next_tag   = next_tag;
  assign stat_live_count = live_count;

endmodule
