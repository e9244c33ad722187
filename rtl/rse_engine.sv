// Stack engine and datapath

module rse_engine #(
  parameter int BUFFER_DEPTH       = 4,
  parameter int L2_REQUEST_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,
  input  logic         accept_next,

  // setup
  input  logic [7:0]   cfg_wf_size,
  input  logic [47:9]  cfg_bsp_base,
  input  logic [11:0]  cfg_high_water,
  input  logic [11:0]  cfg_low_water,
  input  logic         cfg_background_enable,
  input  logic         cfg_poison_arm,
  output logic         poison_taken,

  // working-file port
  input  logic         wf_spill_valid,
  output logic         wf_spill_ready,
  input  logic [3:0]   wf_spill_mask,
  input  logic [19:0]  wf_spill_tag,
  input  logic [3:0]   wf_spill_commit,
  input  logic [259:0] wf_spill_data,
  output logic         wf_fill_valid,
  input  logic         wf_fill_ready,
  output logic [3:0]   wf_fill_mask,
  output logic [19:0]  wf_fill_tag,
  output logic [3:0]   wf_fill_commit,
  output logic [259:0] wf_fill_data,

  // L2 channel
  output logic         l2_req_valid,
  output logic         l2_req_write,
  output logic [42:0]  l2_req_addr,
  output logic [3:0]   l2_req_mask,
  output logic [255:0] l2_req_data,
  input  logic         l2_req_credit,
  input  logic         l2_rsp_valid,
  input  logic [255:0] l2_rsp_data,
  input  logic         l2_rsp_error,
  output logic         l2_rsp_credit,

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

  // checkpoint store
  output logic         ckpt_wr_en,
  output logic [4:0]   ckpt_wr_tag,
  output logic [89:0]  ckpt_wr_data,
  output logic         ckpt_rd_en,
  output logic [4:0]   ckpt_rd_tag,
  input  logic [89:0]  ckpt_rd_data,
  input  logic         ckpt_rd_parity_error,

  // store banks
  output logic [7:0]   bank_valid,
  output logic [7:0]   bank_write,
  output logic [63:0]  bank_row,
  output logic [519:0] bank_data,
  output logic [7:0]   bank_poison,
  input  logic [519:0] bank_rd_data,
  input  logic [7:0]   bank_rd_parity_error,

  // errors and status
  output logic         parity_event,
  output logic         parity_in_checkpoint,
  output logic [10:0]  parity_slot,
  output logic         l2_error_event,
  output logic         protocol_event,
  output logic [3:0]   protocol_code,
  output logic [15:0]  stat_top_fe,
  output logic [15:0]  stat_top,
  output logic [15:0]  stat_dirty,
  output logic [15:0]  stat_bottom,
  output logic [4:0]   stat_oldest_tag,
  output logic [4:0]   stat_next_tag,
  output logic [5:0]   stat_live_count
);

  // Take setup values into local registers
  // The register block sits at the west end, so its outputs reach the engine
  // through long wires. A setup value then takes effect one cycle later.
  logic [7:0]   wf_size;
  logic [47:9]  bsp_base;
  logic [11:0]  high_water;
  logic [11:0]  low_water;
  logic         background_enable;

  always_ff @(posedge clk) begin
    wf_size           <= cfg_wf_size;
    bsp_base          <= cfg_bsp_base;
    high_water        <= cfg_high_water;
    low_water         <= cfg_low_water;
    background_enable <= cfg_background_enable;
  end

  // Front end
  logic         order_valid;
  logic         order_spill;
  logic [4:0]   order_tag;
  logic         order_commit;
  logic [15:0]  order_low;
  logic [15:0]  order_high;
  logic [6:0]   order_seq;
  logic         return_present;
  logic         return_port;
  logic [15:0]  fast_below;
  logic [2:0]   order_top_count;
  logic         mispredict_now;
  logic [15:0]  return_low;
  logic [15:0]  return_high;
  logic         retire_now;
  logic [4:0]   retire_tag;
  logic [31:0]  retire_onehot;
  logic [31:0]  cancel_tags;
  logic [31:0]  cancel_candidates;
  logic         cancel_any;
  logic [31:0]  port_candidates;
  logic         port_mispredict;
  logic [31:0]  live_tags;
  logic [4:0]   oldest_tag;
  logic [6:0]   seq_next;
  logic         restore_valid;
  logic [15:0]  restore_top_fe;
  logic [511:0] checkpoint_tops;
  logic [15:0]  hold_top_max;
  logic         ckpt_parity_event;
  logic [4:0]   ckpt_parity_tag;
  logic         frontend_error;
  logic [3:0]   frontend_code;
  logic [3:0]   spill_order_count;
  logic [4:0]   fill_order_count;

  rse_frontend u_frontend (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .accept               (accept),
    .cfg_wf_size          (wf_size),
    .br_valid             (br_valid),
    .br_op                (br_op),
    .br_sof               (br_sof),
    .br_sol               (br_sol),
    .br_tag               (br_tag),
    .br_mispredict        (br_mispredict),
    .br_mispredict_tag    (br_mispredict_tag),
    .br_retire            (br_retire),
    .br_retire_tag        (br_retire_tag),
    .spill_order_count    (spill_order_count),
    .fill_order_count     (fill_order_count),
    .order_valid          (order_valid),
    .order_spill          (order_spill),
    .order_tag            (order_tag),
    .order_commit         (order_commit),
    .order_low            (order_low),
    .order_high           (order_high),
    .order_seq            (order_seq),
    .return_present       (return_present),
    .return_port          (return_port),
    .fast_below           (fast_below),
    .order_top_count      (order_top_count),
    .mispredict_now       (mispredict_now),
    .return_low           (return_low),
    .return_high          (return_high),
    .retire_now           (retire_now),
    .retire_tag           (retire_tag),
    .retire_onehot        (retire_onehot),
    .cancel_tags          (cancel_tags),
    .cancel_candidates    (cancel_candidates),
    .cancel_any           (cancel_any),
    .port_candidates      (port_candidates),
    .port_mispredict      (port_mispredict),
    .live_tags            (live_tags),
    .oldest_tag           (oldest_tag),
    .seq_next             (seq_next),
    .restore_valid        (restore_valid),
    .restore_top_fe       (restore_top_fe),
    .checkpoint_tops      (checkpoint_tops),
    .hold_top_max         (hold_top_max),
    .ckpt_wr_en           (ckpt_wr_en),
    .ckpt_wr_tag          (ckpt_wr_tag),
    .ckpt_wr_data         (ckpt_wr_data),
    .ckpt_rd_en           (ckpt_rd_en),
    .ckpt_rd_tag          (ckpt_rd_tag),
    .ckpt_rd_data         (ckpt_rd_data),
    .ckpt_rd_parity_error (ckpt_rd_parity_error),
    .ckpt_parity_event    (ckpt_parity_event),
    .ckpt_parity_tag      (ckpt_parity_tag),
    .protocol_event       (frontend_error),
    .protocol_code        (frontend_code),
    .stat_top_fe          (stat_top_fe),
    .stat_next_tag        (stat_next_tag),
    .stat_live_count      (stat_live_count)
  );

  assign stat_oldest_tag = oldest_tag;

  // Spill orders
  logic [3:0]  spill_window_valid;
  logic [15:0] spill_window_low  [4];
  logic [15:0] spill_window_high [4];
  logic [4:0]  spill_window_tag  [4];
  logic [3:0]  spill_window_commit;
  logic [6:0]  spill_window_seq  [4];
  logic [2:0]  spill_pop_count;
  logic        spill_progress_write;
  logic [15:0] spill_progress_value;

  rse_spill_orders u_spill_orders (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (order_valid & order_spill),
    .push_tag       (order_tag),
    .push_commit    (order_commit),
    .push_low       (order_low),
    .push_high      (order_high),
    .push_seq       (order_seq),
    .retire_now     (retire_now),
    .retire_tag     (retire_tag),
    .cancel_tags    (cancel_tags),
    .cancel_any     (cancel_any),
    .window_valid   (spill_window_valid),
    .window_low     (spill_window_low),
    .window_high    (spill_window_high),
    .window_tag     (spill_window_tag),
    .window_commit  (spill_window_commit),
    .window_seq     (spill_window_seq),
    .pop_count      (spill_pop_count),
    .progress_write (spill_progress_write),
    .progress_value (spill_progress_value),
    .count          (spill_order_count)
  );

  // Spill input
  logic         spill_error;
  logic         spill_valid;
  logic [15:0]  spill_base;
  logic [3:0]   spill_mask;
  logic [259:0] spill_data;
  logic [6:0]   spill_seq;
  logic [6:0]   spill_last_seq;
  logic         spill_trimmed;
  logic         spill_held;
  logic [15:0]  spill_low;
  logic [15:0]  spill_high;
  logic         spill_pop;
  logic         spill_busy;

  rse_spill_input u_spill_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .accept_next     (accept_next),
    .wf_spill_valid  (wf_spill_valid),
    .wf_spill_ready  (wf_spill_ready),
    .wf_spill_mask   (wf_spill_mask),
    .wf_spill_tag    (wf_spill_tag),
    .wf_spill_commit (wf_spill_commit),
    .wf_spill_data   (wf_spill_data),
    .retire_now      (retire_now),
    .retire_tag      (retire_tag),
    .retire_onehot   (retire_onehot),
    .cancel_tags     (cancel_tags),
    .live_tags       (live_tags),
    .oldest_tag      (oldest_tag),
    .checkpoint_tops (checkpoint_tops),
    .window_valid    (spill_window_valid),
    .window_low      (spill_window_low),
    .window_high     (spill_window_high),
    .window_tag      (spill_window_tag),
    .window_commit   (spill_window_commit),
    .window_seq      (spill_window_seq),
    .pop_count       (spill_pop_count),
    .progress_write  (spill_progress_write),
    .progress_value  (spill_progress_value),
    .protocol_error  (spill_error),
    .head_valid      (spill_valid),
    .head_base       (spill_base),
    .head_mask       (spill_mask),
    .head_data       (spill_data),
    .head_seq        (spill_seq),
    .head_last_seq   (spill_last_seq),
    .head_trimmed    (spill_trimmed),
    .head_held       (spill_held),
    .head_low        (spill_low),
    .head_high       (spill_high),
    .head_pop        (spill_pop),
    .fifo_busy       (spill_busy)
  );

  logic       spill_pending;
  logic       spill_head_empty;
  logic [6:0] spill_oldest_seq;

  // A head whose lanes a mispredict has cleared keeps the number of a cancelled
  // order, which the restored counter gives out again, so it orders nothing.
  assign spill_pending    = (spill_order_count != 4'd0) | spill_busy;
  assign spill_head_empty = spill_valid & (spill_mask == 4'd0);
  assign spill_oldest_seq = spill_valid ? spill_seq : spill_window_seq[0];

  // Fill orders
  logic        fast_taken;
  logic [15:0] fast_base;
  logic [15:0] bottom_position;
  logic        repair_pending;
  logic [6:0]  repair_seq;
  logic        fill_valid;
  logic [15:0] fill_base;
  logic [3:0]  fill_mask;
  logic [19:0] fill_tag;
  logic [3:0]  fill_commit;
  logic [3:0]  fill_last;
  logic [15:0] fill_low;
  logic        fill_grant;
  logic        fill_unissued;
  logic [6:0]  fill_unissued_seq;
  logic        fill_idle;
  logic        demand_valid;
  logic [15:0] demand_position;
  logic [2:0]  deliver_count;

  rse_fill_orders u_fill_orders (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (order_valid & ~order_spill),
    .push_tag        (order_tag),
    .push_commit     (order_commit),
    .push_low        (order_low),
    .push_high       (order_high),
    .push_seq        (order_seq),
    .push_fast       (fast_taken),
    .fast_base       (fast_base),
    .early_valid     (return_present),
    .restore_now     (restore_valid),
    .early_low       (return_low),
    .early_high      (return_high),
    .retire_now      (retire_now),
    .retire_tag      (retire_tag),
    .cancel_tags     (cancel_tags),
    .cancel_candidates (cancel_candidates),
    .cancel_any      (cancel_any),
    .bottom          (bottom_position),
    .spill_pending   (spill_pending),
    .spill_head_empty (spill_head_empty),
    .spill_seq       (spill_oldest_seq),
    .repair_pending  (repair_pending),
    .repair_seq      (repair_seq),
    .issue_valid     (fill_valid),
    .issue_base      (fill_base),
    .issue_mask      (fill_mask),
    .issue_tag       (fill_tag),
    .issue_commit    (fill_commit),
    .issue_last      (fill_last),
    .issue_low       (fill_low),
    .issue_grant     (fill_grant),
    .unissued        (fill_unissued),
    .unissued_seq    (fill_unissued_seq),
    .idle            (fill_idle),
    .demand_valid    (demand_valid),
    .demand_position (demand_position),
    .deliver_count   (deliver_count),
    .count           (fill_order_count)
  );

  // Fill output
  logic         reserve_ok;
  logic [1:0]   read_issue;
  logic         read_pending;
  logic         arrive_valid;
  logic [3:0]   arrive_mask;
  logic [19:0]  arrive_tag;
  logic [3:0]   arrive_commit;
  logic [3:0]   arrive_last;
  logic [259:0] arrive_data;

  rse_fill_output u_fill_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .accept         (accept),
    .arrive_valid   (arrive_valid),
    .arrive_mask    (arrive_mask),
    .arrive_tag     (arrive_tag),
    .arrive_commit  (arrive_commit),
    .arrive_last    (arrive_last),
    .arrive_data    (arrive_data),
    .retire_now     (retire_now),
    .retire_tag     (retire_tag),
    .cancel_tags    (cancel_tags),
    .port_candidates (port_candidates),
    .port_mispredict (port_mispredict),
    .issue          (read_issue),
    .pending        (read_pending),
    .reserve_ok     (reserve_ok),
    .wf_fill_valid  (wf_fill_valid),
    .wf_fill_ready  (wf_fill_ready),
    .wf_fill_mask   (wf_fill_mask),
    .wf_fill_tag    (wf_fill_tag),
    .wf_fill_commit (wf_fill_commit),
    .wf_fill_data   (wf_fill_data),
    .deliver_count  (deliver_count)
  );

  // L2 port
  logic         l2_space_ok;
  logic         l2_read_ok;
  logic         l2_reserve;
  logic         l2_push_valid;
  logic         l2_push_write;
  logic [42:0]  l2_push_addr;
  logic [3:0]   l2_push_mask;
  logic [255:0] l2_push_data;
  logic [39:0]  l2_push_info;
  logic         cancel_fills;
  logic [1:0]   fill_epoch;
  logic         response_valid;
  logic [255:0] response_data;
  logic         response_error;
  logic         response_drop;
  logic [39:0]  response_info;
  logic         response_pop;
  logic         l2_error;
  logic [3:0]   l2_code;

  rse_l2_port #(
    .BUFFER_DEPTH       (BUFFER_DEPTH),
    .L2_REQUEST_CREDITS (L2_REQUEST_CREDITS),
    .INFO_BITS          (40)
  ) u_l2_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .accept         (accept),
    .accept_next    (accept_next),
    .l2_req_valid   (l2_req_valid),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_mask    (l2_req_mask),
    .l2_req_data    (l2_req_data),
    .l2_req_credit  (l2_req_credit),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_data    (l2_rsp_data),
    .l2_rsp_error   (l2_rsp_error),
    .l2_rsp_credit  (l2_rsp_credit),
    .reserve        (l2_reserve),
    .push_valid     (l2_push_valid),
    .push_write     (l2_push_write),
    .push_addr      (l2_push_addr),
    .push_mask      (l2_push_mask),
    .push_data      (l2_push_data),
    .push_info      (l2_push_info),
    .space_ok       (l2_space_ok),
    .read_ok        (l2_read_ok),
    .cancel_fills   (cancel_fills),
    .fill_epoch     (fill_epoch),
    .head_valid     (response_valid),
    .head_data      (response_data),
    .head_error     (response_error),
    .head_drop      (response_drop),
    .head_info      (response_info),
    .head_pop       (response_pop),
    .protocol_event (l2_error),
    .protocol_code  (l2_code)
  );

  // Store control
  logic        store_parity_event;
  logic [10:0] store_parity_slot;

  rse_store_control u_store_control (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .cfg_bsp_base          (bsp_base),
    .cfg_high_water        (high_water),
    .cfg_low_water         (low_water),
    .cfg_background_enable (background_enable),
    .cfg_poison_arm        (cfg_poison_arm),
    .poison_taken          (poison_taken),
    .return_port           (return_port),
    .fast_below            (fast_below),
    .order_top_count       (order_top_count),
    .mispredict_now        (mispredict_now),
    .order_valid           (order_valid),
    .order_spill           (order_spill),
    .order_tag             (order_tag),
    .order_low             (order_low),
    .retire_now            (retire_now),
    .retire_tag            (retire_tag),
    .cancel_tags           (cancel_tags),
    .seq_next              (seq_next),
    .restore_valid         (restore_valid),
    .restore_top_fe        (restore_top_fe),
    .hold_top_max          (hold_top_max),
    .fast_taken            (fast_taken),
    .fast_base             (fast_base),
    .spill_valid           (spill_valid),
    .spill_base            (spill_base),
    .spill_mask            (spill_mask),
    .spill_data            (spill_data),
    .spill_seq             (spill_seq),
    .spill_last_seq        (spill_last_seq),
    .spill_trimmed         (spill_trimmed),
    .spill_held            (spill_held),
    .spill_low             (spill_low),
    .spill_high            (spill_high),
    .spill_pop             (spill_pop),
    .spill_pending         (spill_pending),
    .spill_oldest_seq      (spill_oldest_seq),
    .fill_valid            (fill_valid),
    .fill_base             (fill_base),
    .fill_mask             (fill_mask),
    .fill_tag              (fill_tag),
    .fill_commit           (fill_commit),
    .fill_last             (fill_last),
    .fill_low              (fill_low),
    .fill_grant            (fill_grant),
    .fill_unissued         (fill_unissued),
    .fill_unissued_seq     (fill_unissued_seq),
    .fill_idle             (fill_idle),
    .demand_valid          (demand_valid),
    .demand_position       (demand_position),
    .repair_pending        (repair_pending),
    .repair_seq            (repair_seq),
    .bottom_position       (bottom_position),
    .reserve_ok            (reserve_ok),
    .read_issue            (read_issue),
    .read_pending          (read_pending),
    .arrive_valid          (arrive_valid),
    .arrive_mask           (arrive_mask),
    .arrive_tag            (arrive_tag),
    .arrive_commit         (arrive_commit),
    .arrive_last           (arrive_last),
    .arrive_data           (arrive_data),
    .l2_space_ok           (l2_space_ok),
    .l2_read_ok            (l2_read_ok),
    .l2_reserve            (l2_reserve),
    .l2_push_valid         (l2_push_valid),
    .l2_push_write         (l2_push_write),
    .l2_push_addr          (l2_push_addr),
    .l2_push_mask          (l2_push_mask),
    .l2_push_data          (l2_push_data),
    .l2_push_info          (l2_push_info),
    .cancel_fills          (cancel_fills),
    .fill_epoch            (fill_epoch),
    .response_valid        (response_valid),
    .response_data         (response_data),
    .response_error        (response_error),
    .response_drop         (response_drop),
    .response_info         (response_info),
    .response_pop          (response_pop),
    .bank_valid            (bank_valid),
    .bank_write            (bank_write),
    .bank_row              (bank_row),
    .bank_data             (bank_data),
    .bank_poison           (bank_poison),
    .bank_rd_data          (bank_rd_data),
    .bank_rd_parity_error  (bank_rd_parity_error),
    .parity_event          (store_parity_event),
    .parity_slot           (store_parity_slot),
    .l2_error_event        (l2_error_event),
    .stat_top              (stat_top),
    .stat_dirty            (stat_dirty),
    .stat_bottom           (stat_bottom)
  );

  // Merge protocol errors, lowest code first
  always_comb begin
    protocol_event = spill_error | frontend_error | l2_error;
    if (spill_error)
      protocol_code = 4'd1;
    else if (frontend_error)
      protocol_code = frontend_code;
    else
      protocol_code = l2_code;
  end

  // Merge parity errors
  // A checkpoint error that meets a store error waits one cycle.
  logic       ckpt_waiting;
  logic [4:0] ckpt_waiting_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ckpt_waiting     <= 1'b0;
      ckpt_waiting_tag <= 5'd0;
    end else if (ckpt_parity_event) begin
      ckpt_waiting     <= store_parity_event | ckpt_waiting;
      ckpt_waiting_tag <= ckpt_parity_tag;
    end else if (!store_parity_event) begin
      ckpt_waiting <= 1'b0;
    end
  end

  always_comb begin
    parity_event         = 1'b1;
    parity_in_checkpoint = 1'b0;
    parity_slot          = store_parity_slot;
    if (store_parity_event) begin
      parity_slot = store_parity_slot;
    end else if (ckpt_waiting) begin
      parity_in_checkpoint = 1'b1;
      parity_slot          = {6'd0, ckpt_waiting_tag};
    end else if (ckpt_parity_event) begin
      parity_in_checkpoint = 1'b1;
      parity_slot          = {6'd0, ckpt_parity_tag};
    end else begin
      parity_event = 1'b0;
    end
  end

endmodule
