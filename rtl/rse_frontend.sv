// Front end, tags and checkpoints

module rse_frontend
  import rse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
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

  // orders outstanding in both queues
  input  logic [4:0]   order_count,

  // new order, in the cycle of its event
  output logic         order_valid,
  output logic         order_spill,
  output logic [4:0]   order_tag,
  output logic         order_commit,
  output logic [15:0]  order_low,
  output logic [15:0]  order_high,
  output logic [5:0]   order_seq,
  output logic         return_present,
  output logic [15:0]  top_fe_below,
  output logic [15:0]  return_low,
  output logic [15:0]  return_high,

  // tag events
  output logic         retire_now,
  output logic [4:0]   retire_tag,
  output logic [31:0]  retire_onehot,
  output logic [31:0]  cancel_tags,
  output logic [31:0]  live_tags,
  output logic [4:0]   oldest_tag,
  output logic [5:0]   seq_next,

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

  // Port registers
  logic        event_valid;
  logic [1:0]  event_op;
  logic [6:0]  event_sof;
  logic [6:0]  event_sol;
  logic [4:0]  event_tag;
  logic        mispredict_valid;
  logic [4:0]  mispredict_tag;
  logic        retire_valid;
  logic [4:0]  retire_tag_q;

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
      retire_tag_q     <= 5'd0;
    end else begin
      event_valid      <= br_valid & accept;
      event_op         <= br_op;
      event_sof        <= br_sof;
      event_sol        <= br_sol;
      event_tag        <= br_tag;
      mispredict_valid <= br_mispredict & accept;
      mispredict_tag   <= br_mispredict_tag;
      retire_valid     <= br_retire & accept;
      retire_tag_q     <= br_retire_tag;
    end
  end

  // Tag state
  logic [4:0]  oldest;
  logic [4:0]  next_tag;
  logic [5:0]  live_count;
  logic [31:0] live_vector;

  // Apply the retire first
  logic        retire_ok;
  logic [4:0]  oldest_after;
  logic [5:0]  live_after;
  logic [31:0] live_after_vector;

  assign retire_ok         = retire_valid & (live_count != 6'd0) & (retire_tag_q == oldest);
  assign oldest_after      = oldest + {4'd0, retire_ok};
  assign live_after        = live_count - {5'd0, retire_ok};
  assign retire_onehot     = retire_ok ? (32'd1 << oldest) : 32'd0;
  assign live_after_vector = live_vector & ~retire_onehot;

  // Then the mispredict
  logic [4:0] mispredict_age;
  logic       mispredict_ok;

  assign mispredict_age = mispredict_tag - oldest_after;
  assign mispredict_ok  = mispredict_valid & ({1'b0, mispredict_age} < live_after);

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      logic [4:0] age;
      age = 5'(t) - oldest_after;
      cancel_tags[t] = mispredict_ok & live_after_vector[t] & (age >= mispredict_age);
    end
  end

  // Front-end state
  logic [15:0] bof;
  logic [6:0]  sof;
  logic [6:0]  sol;
  logic [15:0] top_fe;

  // Drop events while a mispredict restores the state
  logic restoring;
  logic event_live;
  logic allocating;
  logic [4:0] expected_tag;

  assign event_live   = event_valid & ~mispredict_ok & ~restoring;
  assign allocating   = event_op != OP_FRAME;
  assign expected_tag = allocating ? next_tag : next_tag - 5'd1;

  // Compute the event's new state
  logic [15:0] bof_new;
  logic [6:0]  sof_new;
  logic [6:0]  sol_new;
  logic [15:0] frame_end;
  logic [15:0] spill_end;
  logic        spill;
  logic        fill;
  logic [15:0] top_fe_new;

  always_comb begin
    bof_new = bof;
    sof_new = event_sof;
    sol_new = event_sol;
    case (event_op)
      OP_BRANCH: begin
        sof_new = sof;
        sol_new = sol;
      end
      OP_CALL:   bof_new = bof + {9'd0, sol};
      OP_RETURN: bof_new = bof - {9'd0, event_sol};
      default:   bof_new = bof;
    endcase
  end

  assign frame_end  = bof_new + {9'd0, sof_new};
  assign spill_end  = frame_end - {8'd0, cfg_wf_size};
  assign spill      = ((event_op == OP_CALL) | (event_op == OP_FRAME)) & (frame_end > top_fe + {8'd0, cfg_wf_size});
  assign fill       = (event_op == OP_RETURN) & (bof_new < top_fe);
  assign top_fe_new = spill ? spill_end : (fill ? bof_new : top_fe);

  // Check the event
  logic tag_error;
  logic tags_full;
  logic queue_full;
  logic accepted;

  assign tag_error  = event_live & (event_tag != expected_tag);
  assign tags_full  = event_live & allocating & (live_after == 6'd32);
  assign queue_full = event_live & (spill | fill) & (order_count >= 5'd8);
  assign accepted   = event_live & ~tags_full & ~queue_full;

  // Describe the new order
  logic [5:0] seq;

  assign order_valid    = accepted & (spill | fill);
  assign order_spill    = spill;
  assign order_tag      = expected_tag;
  assign order_commit   = ~allocating & (live_after == 6'd0);
  assign order_low      = spill ? top_fe : bof_new;
  assign order_high     = spill ? spill_end : top_fe;
  assign order_seq      = seq;
  assign seq_next       = seq;
  assign return_present = event_valid & (event_op == OP_RETURN);
  assign return_low     = bof - {9'd0, event_sol};
  assign return_high    = top_fe;

  // Write the checkpoint
  logic [9:0] frame_offset;

  assign frame_offset = 10'(bof - top_fe);
  assign ckpt_wr_en   = accepted & allocating;
  assign ckpt_wr_tag  = next_tag;
  assign ckpt_wr_data = {50'd0, sol, sof, frame_offset, top_fe};

  // Read the checkpoint of a mispredict
  logic [49:0] ckpt_spare_unused;

  assign ckpt_rd_en        = mispredict_ok;
  assign ckpt_rd_tag       = mispredict_tag;
  assign ckpt_spare_unused = ckpt_rd_data[89:40];

  // Update tags
  logic [31:0] allocate_onehot;

  assign allocate_onehot = (accepted & allocating) ? (32'd1 << next_tag) : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest      <= 5'd0;
      next_tag    <= 5'd0;
      live_count  <= 6'd0;
      live_vector <= 32'd0;
      seq         <= 6'd0;
    end else begin
      oldest <= oldest_after;
      if (mispredict_ok) begin
        next_tag    <= mispredict_tag;
        live_count  <= {1'b0, mispredict_age};
        live_vector <= live_after_vector & ~cancel_tags;
      end else begin
        next_tag    <= next_tag + {4'd0, accepted & allocating};
        live_count  <= live_after + {5'd0, accepted & allocating};
        live_vector <= live_after_vector | allocate_onehot;
      end
      if (order_valid)
        seq <= seq + 6'd1;
    end
  end

  // Keep the live checkpoint tops in flops
  logic [15:0] tops [32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 32; t++)
        tops[t] <= 16'd0;
    end else if (ckpt_wr_en) begin
      tops[next_tag] <= top_fe;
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
  logic [15:0] top_fe_next;

  always_comb begin
    top_fe_next = top_fe;
    if (restore_read)
      top_fe_next = ckpt_rd_data[15:0];
    else if (accepted)
      top_fe_next = top_fe_new;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bof    <= 16'd0;
      sof    <= 7'd0;
      sol    <= 7'd0;
      top_fe <= 16'd0;
    end else if (restore_read) begin
      top_fe <= top_fe_next;
      bof    <= ckpt_rd_data[15:0] + {6'd0, ckpt_rd_data[25:16]};
      sof    <= ckpt_rd_data[32:26];
      sol    <= ckpt_rd_data[39:33];
    end else if (accepted) begin
      bof    <= bof_new;
      sof    <= sof_new;
      sol    <= sol_new;
      top_fe <= top_fe_next;
    end
  end

  // Keep the first fill position of the next return ready
  always_ff @(posedge clk) begin
    if (!rst_n)
      top_fe_below <= 16'hFFFF;
    else
      top_fe_below <= top_fe_next - 16'd1;
  end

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
  // The maximum takes two cycles, so the three latest front-end tops join it
  // to cover checkpoints written in that time.
  logic [15:0] quarter_max [8];
  logic [15:0] tree_max;
  logic [15:0] top_fe_delay [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 8; g++)
        quarter_max[g] <= 16'd0;
      tree_max        <= 16'd0;
      top_fe_delay[0] <= 16'd0;
      top_fe_delay[1] <= 16'd0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        logic [15:0] best;
        best = 16'd0;
        for (int i = 0; i < 4; i++)
          if (live_vector[4*g+i] && tops[4*g+i] > best)
            best = tops[4*g+i];
        quarter_max[g] <= best;
      end
      begin
        logic [15:0] best;
        best = 16'd0;
        for (int g = 0; g < 8; g++)
          if (quarter_max[g] > best)
            best = quarter_max[g];
        tree_max <= best;
      end
      top_fe_delay[0] <= top_fe;
      top_fe_delay[1] <= top_fe_delay[0];
    end
  end

  always_comb begin
    hold_top_max = tree_max;
    if (top_fe > hold_top_max)
      hold_top_max = top_fe;
    if (top_fe_delay[0] > hold_top_max)
      hold_top_max = top_fe_delay[0];
    if (top_fe_delay[1] > hold_top_max)
      hold_top_max = top_fe_delay[1];
  end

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
