// Centralia-RSE top-level testbench

`timescale 1ns/1ps

module rse_tb;

  import rse_model_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CORE_STATUS  = 12'h004;
  localparam logic [11:0] REG_WF_SIZE      = 12'h010;
  localparam logic [11:0] REG_BSP_BASE_LO  = 12'h014;
  localparam logic [11:0] REG_BSP_BASE_HI  = 12'h018;
  localparam logic [11:0] REG_HIGH_WATER   = 12'h01C;
  localparam logic [11:0] REG_LOW_WATER    = 12'h020;
  localparam logic [11:0] REG_CONTROL      = 12'h024;
  localparam logic [11:0] REG_ERROR_STATUS = 12'h028;
  localparam logic [11:0] REG_PARITY_INFO  = 12'h02C;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h030;
  localparam logic [11:0] REG_BIST_STATUS  = 12'h034;
  localparam logic [11:0] REG_BIST_FAIL    = 12'h038;
  localparam logic [11:0] REG_BIST_FAIL_MAP = 12'h03C;
  localparam logic [11:0] REG_TOP_FE       = 12'h040;
  localparam logic [11:0] REG_TOP          = 12'h044;
  localparam logic [11:0] REG_DIRTY        = 12'h048;
  localparam logic [11:0] REG_BOTTOM       = 12'h04C;
  localparam logic [11:0] REG_TAGS         = 12'h050;

  localparam int CORE_RESET   = 0;
  localparam int CORE_WAIT    = 1;
  localparam int CORE_SERVICE = 2;

  // Clocks, resets and ports
  real         period_ns = 1.176;
  logic        clk = 0;
  logic        pclk = 0;
  logic        rst_n = 0;
  logic        presetn = 0;
  logic        rse_ready;

  logic        wf_spill_valid = 0;
  logic        wf_spill_ready;
  logic [3:0]  wf_spill_mask = 0;
  logic [19:0] wf_spill_tag = 0;
  logic [3:0]  wf_spill_commit = 0;
  logic [259:0] wf_spill_data = 0;
  logic        wf_fill_valid;
  logic        wf_fill_ready = 0;
  logic [3:0]  wf_fill_mask;
  logic [19:0] wf_fill_tag;
  logic [3:0]  wf_fill_commit;
  logic [259:0] wf_fill_data;

  logic        l2_req_valid;
  logic        l2_req_write;
  logic [42:0] l2_req_addr;
  logic [3:0]  l2_req_mask;
  logic [255:0] l2_req_data;
  logic        l2_req_credit = 0;
  logic        l2_rsp_valid = 0;
  logic [255:0] l2_rsp_data = 0;
  logic        l2_rsp_error = 0;
  logic        l2_rsp_credit;

  logic        br_valid = 0;
  logic [1:0]  br_op = 0;
  logic [6:0]  br_sof = 0;
  logic [6:0]  br_sol = 0;
  logic [4:0]  br_tag = 0;
  logic        br_mispredict = 0;
  logic [4:0]  br_mispredict_tag = 0;
  logic        br_retire = 0;
  logic [4:0]  br_retire_tag = 0;

  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        mbist_en = 0;
  logic        mbist_done;
  logic        mbist_fail;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [11:0] scan_in = 0;
  logic [11:0] scan_out;

  rse dut (.*);

  // Bench state
  rse_model model;
  string    test_name;
  bit       trace;
  int       round_trip;
  int       seed;
  longint   cycle;
  int       core_state;
  bit       in_service;
  int       reset_request;
  bit       outputs_defined;
  longint   last_transfer_cycle;
  bit       mbist_request;
  bit       previous_done;
  longint   done_fall_cycle;
  longint   done_rise_cycle;
  bit       bogus_spill;

  // planted cells and the first macro access of a run, for the macro checks where the build binds them
  typedef struct {
    int macro;
    int row;
    int bit_index;
    int value;
    int after;
  } planted_cell_t;

  planted_cell_t planted_cells[$];
  longint   bist_active_cycle;

  // front-end commands, used once by the next cycle
  bit       cmd_event;
  int       cmd_op;
  int       cmd_sof;
  int       cmd_sol;
  int       cmd_tag;
  bit       sram_fault_active;
  bit       cmd_retire;
  int       cmd_retire_tag;
  bit       cmd_mispredict;
  int       cmd_mispredict_tag;
  longint   last_mispredict_cycle;
  longint   last_event_cycle;
  int       last_event_tag;
  int       last_event_order;
  int       event_wait;
  bit       cmd_drop;
  bit       event_dropped;
  bit       test_mode_request;
  bit       events_in_reset;

  // random front end
  bit       random_frontend;
  bit       drain_retires;
  int       event_permille;
  int       retire_permille;
  int       mispredict_permille;
  int       branch_permille;
  int       marker_permille;
  int       depth_target;
  bit       going_deeper;
  int       depth_limit;

  // working file
  typedef struct {
    bit        valid;
    bit        present[4];
    lane_t     lane[4];
    register_t data[4];
  } spill_beat_t;

  spill_beat_t spill_beat;
  bit       spill_pause;
  int       spill_gap_permille;
  int       fill_ready_permille;
  bit       fill_hold;
  int       fill_stall_permille;
  int       fill_stall_min;
  int       fill_stall_max;
  int       fill_stall_left;

  // fill channel stability
  bit         prev_fill_waiting;
  logic [3:0] prev_fill_mask;
  logic [19:0] prev_fill_tag;
  logic [3:0] prev_fill_commit;
  logic [259:0] prev_fill_data;
  bit         prev_fill_cancel[4];

  // L2 partner
  typedef struct {
    longint      due;
    logic [255:0] data;
    bit          error;
    longint      address;
    logic [3:0]  mask;
  } response_t;

  int        block_credits;
  int        response_credits;
  int        reads_outstanding;
  longint    credit_due[$];
  response_t responses[$];
  int        credit_delay;
  int        credit_jitter;
  int        response_latency;
  int        response_jitter;
  bit        credit_withhold;
  bit        response_hold;
  int        withhold_permille;
  int        withhold_min;
  int        withhold_max;
  int        withhold_left;
  bit        error_next_read;
  bit        extra_credit;
  bit        extra_credit_now;
  bit        unexpected_response;
  bit        unexpected_response_now;
  longint    last_l2_request_cycle;
  int        l2_errors_injected;

  // counters for figures
  longint spill_lanes_total;
  longint fill_lanes_total;
  longint l2_write_beats_total;
  longint l2_read_beats_total;
  longint first_fill_cycle;

  // Return latency, to the cycle in which the four highest registers of the frame, or all of a smaller one,
  // have crossed the fill port
  int worst_return_latency;

  function automatic void check_return_latency(string what, int id, bit exact = 1);
    int latency = model.return_latency(id);
    if (latency < 0) begin
      model.fail($sformatf("%s: the return's first registers never crossed the fill port", what));
      return;
    end
    $display("cycle %0d: %s: first four registers crossed after %0d cycles", cycle, what, latency);
    if (latency > RETURN_LATENCY || (exact && latency != RETURN_LATENCY))
      model.fail($sformatf("%s: return latency %0d cycles, the specification gives %0d", what, latency,
                           RETURN_LATENCY));
    if (latency > worst_return_latency)
      worst_return_latency = latency;
  endfunction
  longint spill_waiting_cycles;
  longint spill_idle_cycles;
  longint fill_idle_cycles;
  longint fill_partial_beats;
  longint event_held_cycles;
  longint response_starved_cycles;

  // APB master
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit          apb_done;
  logic [31:0] apb_response_data;
  bit          apb_response_error;
  int          apb_phase;
  int          apb_reset_cycles;

  // named cases
  string case_name;
  bit    case_open = 0;
  int    case_errors;
  int    cases_failed;

  // Clocks and watchdog
  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    round_trip = 14;
    void'($value$plusargs("round_trip=%d", round_trip));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #5.0 pclk = ~pclk;

  // Record when rst_n last fell and when the APB slave last answered
  realtime reset_fall_time;
  realtime apb_answer_time;

  always @(negedge rst_n)
    reset_fall_time = $realtime;

  always @(posedge apb_pready)
    apb_answer_time = $realtime;

  initial begin
    #400_000;
    $display("ERROR watchdog: simulation time limit reached in cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // APB master on pclk
  initial begin
    apb_phase = 0;
    apb_reset_cycles = 4;
    forever begin
      @(negedge pclk);
      if (apb_reset_cycles > 0) begin
        apb_reset_cycles--;
        presetn = 0;
        apb_psel = 0;
        apb_penable = 0;
        if (apb_phase != 0) begin
          apb_done = 1;
          apb_request = 0;
          apb_phase = 0;
        end
        continue;
      end
      presetn = 1;
      if (apb_phase == 3) begin
        apb_psel = 0;
        apb_penable = 0;
        apb_done = 1;
        apb_request = 0;
        apb_phase = 0;
      end
      if (apb_phase == 1) begin
        apb_penable = 1;
        apb_phase = 2;
      end
      else if (apb_phase == 0 && apb_request && !apb_done) begin
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_data;
        apb_phase = 1;
      end
      if (apb_phase == 2) begin
        #4.0;
        if (apb_pready === 1'b1) begin
          apb_response_data = apb_prdata;
          apb_response_error = apb_pslverr;
          apb_phase = 3;
        end
        else if (apb_pready !== 1'b0) begin
          model.fail("apb_pready is unknown during an access");
        end
      end
    end
  end

  // Cycle loop

  // Inputs change at the falling edge and everything is sampled just before the rising edge
  event cycle_done;

  initial begin
    wait (model != null);
    forever begin
      @(negedge clk);
      cycle++;
      model.now = cycle;
      drive_cycle();
      #(period_ns / 2.0 - 0.1);
      update_cycle();
      if (model.errors > 200) begin
        $display("ERROR too many errors, run stopped");
        finish_run();
      end
      ->cycle_done;
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  task automatic drive_cycle();
    mbist_en = mbist_request;
    test_mode = test_mode_request;
    rst_n = reset_request > 0 ? 1'b0 : 1'b1;
    if (reset_request > 0)
      reset_request--;
    if (!rst_n || mbist_en) begin
      if (core_state != CORE_RESET)
        reset_partners();
      core_state = CORE_RESET;
    end
    else if (core_state == CORE_RESET && rse_ready !== 1'b1) begin
      core_state = CORE_WAIT;
    end
    else if (core_state == CORE_WAIT && rse_ready === 1'b1) begin
      core_state = CORE_SERVICE;
    end
    in_service = core_state == CORE_SERVICE;
    drive_frontend();
    drive_spill();
    drive_fill_ready();
    drive_l2();
  endtask

  // The L2 and the working file are reset with rst_n, and the model with them
  function automatic void reset_partners();
    model.reset();
    spill_beat.valid = 0;
    prev_fill_waiting = 0;
    block_credits = REQUEST_CREDITS;
    response_credits = RESPONSE_CREDITS;
    reads_outstanding = 0;
    credit_due.delete();
    responses.delete();
    withhold_left = 0;
    cmd_event = 0;
    cmd_drop = 0;
    cmd_retire = 0;
    cmd_mispredict = 0;
    last_mispredict_cycle = -10;
  endfunction

  // Front end

  function automatic void drive_frontend();
    br_valid = 0;
    br_op = 0;
    br_sof = 0;
    br_sol = 0;
    br_tag = 0;
    br_retire = 0;
    br_retire_tag = 0;
    br_mispredict = 0;
    br_mispredict_tag = 0;
    event_dropped = 0;
    if (!in_service) begin
      if (events_in_reset)
        present_ignored_events();
      return;
    end
    if (random_frontend && !cmd_event && !cmd_retire && !cmd_mispredict)
      random_frontend_step();
    if (cmd_retire) begin
      br_retire = 1;
      br_retire_tag = 5'(cmd_retire_tag >= 0 ? cmd_retire_tag : model.oldest_tag());
    end
    if (cmd_mispredict) begin
      br_mispredict = 1;
      br_mispredict_tag = 5'(cmd_mispredict_tag);
      last_mispredict_cycle = cycle;
    end
    if (cmd_event && !cmd_drop && !event_allowed(cmd_op, cmd_sof, cmd_sol)) begin
      event_wait++;
      if (event_wait == 20000) begin
        model.fail($sformatf({"front end could not present an event for 20000 cycles: %0d live tags, %0d orders, ",
                              "%0d spill lanes, %0d fill lanes, spill beat waiting %0b, wf_spill_ready %b"},
                             model.live.size(), model.outstanding(), model.spill_queue.size(),
                             model.fill_queue.size(), spill_beat.valid, wf_spill_ready));
        finish_run();
      end
    end
    else if (cmd_event) begin
      event_wait = 0;
      cmd_event = 0;
      event_dropped = cmd_drop;
      cmd_drop = 0;
      br_valid = 1;
      br_op = 2'(cmd_op);
      br_sof = 7'(cmd_sof);
      br_sol = 7'(cmd_sol);
      if (cmd_tag >= 0)
        br_tag = 5'(cmd_tag);
      else if (cmd_op == OP_MARKER)
        br_tag = 5'(model.newest_tag());
      else
        br_tag = 5'(model.next_tag);
      last_event_tag = br_tag;
    end
    cmd_retire = 0;
    cmd_mispredict = 0;
    cmd_tag = -1;
    cmd_retire_tag = -1;
  endfunction

  // While rse_ready is low the block must ignore the branch/frame port, so present a call and a retire of
  // tag 0 in every cycle, and a mispredict while rst_n is low, where it would drop the call
  function automatic void present_ignored_events();
    br_valid = 1;
    br_op = 2'(OP_CALL);
    br_sof = 7'd127;
    br_sol = 7'd127;
    br_tag = 5'd0;
    br_retire = 1;
    br_mispredict = !rst_n;
  endfunction

  function automatic void random_frontend_step();
    int live_after, op, sof, sol, index, limit;
    bit retiring;
    live_after = model.live.size();
    retiring = 0;
    if (live_after > 0 && (chance(retire_permille) || live_after >= 30)) begin
      cmd_retire = 1;
      retiring = 1;
      live_after--;
    end
    if (cycle > last_mispredict_cycle + 1 && live_after > 0 && chance(mispredict_permille)) begin
      index = pick(retiring ? 1 : 0, model.live.size() - 1);
      cmd_mispredict = 1;
      cmd_mispredict_tag = model.tag_of[model.live[index]];
      return;
    end
    if (cycle <= last_mispredict_cycle + 1 || !chance(event_permille))
      return;

    // steer the depth between excursions
    if (going_deeper && model.fe.bof >= depth_target) begin
      going_deeper = 0;
      depth_target = pick(0, model.fe.bof / 2);
    end
    else if (!going_deeper && model.fe.bof <= depth_target) begin
      going_deeper = 1;
      depth_target = pick(model.fe.bof + 200, depth_limit);
    end

    if (chance(branch_permille)) begin
      op = OP_BRANCH;
    end
    else if (chance(marker_permille)) begin
      op = OP_MARKER;
    end
    else begin
      op = chance(going_deeper ? 750 : 250) ? OP_CALL : OP_RETURN;
    end
    sof = 0;
    sol = 0;
    case (op)
      OP_CALL: begin
        sof = pick(0, 127);
        sol = chance(500) ? pick(sof / 2, sof) : pick(0, sof);
        if (model.fe.bof + model.fe.sol + 127 >= 30000)
          op = OP_BRANCH;
      end
      OP_RETURN: begin
        limit = model.fe.bof < 127 ? model.fe.bof : 127;
        sol = chance(500) ? pick(limit / 2, limit) : pick(0, limit);
        sof = pick(sol, 127);
      end
      OP_MARKER: begin
        sof = pick(0, 127);
        sol = pick(0, sof);
        if (model.newest_seq < 0)
          op = OP_BRANCH;
      end
      default: ;
    endcase
    if (op != OP_MARKER && live_after >= TAGS)
      return;
    if (!model.order_fits(op, sof, sol))
      return;
    cmd_event = 1;
    cmd_op = op;
    cmd_sof = sof;
    cmd_sol = sol;
  endfunction

  // Working file

  function automatic void build_spill_beat();
    lane_t head, lane;
    int group, expected, index;
    if (spill_beat.valid || spill_pause || model.spill_queue.size() == 0)
      return;
    head = model.spill_queue[0];
    if (head.ready > cycle || model.spill_lane_blocked(head))
      return;
    if (spill_gap_permille > 0 && chance(spill_gap_permille))
      return;
    group = head.position >> 2;
    expected = head.position;
    for (int i = 0; i < LANES; i++)
      spill_beat.present[i] = 0;
    while (model.spill_queue.size() > 0) begin
      lane = model.spill_queue[0];
      if (lane.position != expected || (lane.position >> 2) != group || lane.ready > cycle ||
          model.spill_lane_blocked(lane))
        break;
      if (!model.wf_value.exists(lane.position))
        model.fail($sformatf("testbench has no value for position %0d", lane.position));
      index = lane.position & 3;
      spill_beat.present[index] = 1;
      spill_beat.lane[index] = lane;
      spill_beat.data[index] = model.wf_value[lane.position];
      void'(model.spill_queue.pop_front());
      expected++;
    end
    spill_beat.valid = 1;
  endfunction

  function automatic void drive_spill();
    wf_spill_valid = 0;
    wf_spill_mask = 0;
    wf_spill_tag = 0;
    wf_spill_commit = 0;
    wf_spill_data = 0;
    if (!in_service)
      return;
    build_spill_beat();
    if (!spill_beat.valid && bogus_spill) begin
      wf_spill_valid = 1;
      wf_spill_mask = 4'b0001;
      wf_spill_tag = 20'h3;
      wf_spill_data = {4{65'h0_0BAD_0BAD_0BAD_0BAD}};
      return;
    end
    if (!spill_beat.valid)
      return;
    wf_spill_valid = 1;
    for (int i = 0; i < LANES; i++)
      if (spill_beat.present[i]) begin
        wf_spill_mask[i] = 1;
        wf_spill_tag[5*i +: 5] = 5'(spill_beat.lane[i].tag);
        wf_spill_commit[i] = model.committed(spill_beat.lane[i].seq);
        wf_spill_data[65*i +: 65] = spill_beat.data[i];
      end
  endfunction

  function automatic void drive_fill_ready();
    if (fill_stall_left > 0) begin
      fill_stall_left--;
      wf_fill_ready = 0;
    end
    else if (fill_stall_permille > 0 && chance(fill_stall_permille)) begin
      fill_stall_left = pick(fill_stall_min, fill_stall_max);
      wf_fill_ready = 0;
    end
    else begin
      wf_fill_ready = !fill_hold && chance(fill_ready_permille);
    end
  endfunction

  // L2 partner

  function automatic void drive_l2();
    l2_req_credit = 0;
    l2_rsp_valid = 0;
    l2_rsp_data = 0;
    l2_rsp_error = 0;
    extra_credit_now = 0;
    unexpected_response_now = 0;
    if (!in_service)
      return;
    if (extra_credit && credit_due.size() == 0) begin
      l2_req_credit = 1;
      extra_credit = 0;
      extra_credit_now = 1;
    end
    if (withhold_left > 0)
      withhold_left--;
    else if (withhold_permille > 0 && chance(withhold_permille))
      withhold_left = pick(withhold_min, withhold_max);
    if (!credit_withhold && withhold_left == 0 && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      l2_req_credit = 1;
      void'(credit_due.pop_front());
    end
    if (!response_hold && withhold_left == 0 && responses.size() > 0 && responses[0].due <= cycle &&
        response_credits > 0) begin
      l2_rsp_valid = 1;
      l2_rsp_data = responses[0].data;
      l2_rsp_error = responses[0].error;
      if (responses[0].error)
        take_error_response(responses[0]);
      void'(responses.pop_front());
    end

    // Present a response with no read outstanding once the L2 is idle
    if (unexpected_response && !l2_rsp_valid && !response_hold && reads_outstanding == 0 && responses.size() == 0 &&
        response_credits > 0) begin
      l2_rsp_valid = 1;
      l2_rsp_data = {4{64'h0BAD_F00D_0BAD_F00D}};
      unexpected_response = 0;
      unexpected_response_now = 1;
    end
  endfunction

  // Registers taken from a beat marked with l2_rsp_error arrive with NaT set
  function automatic void take_error_response(response_t response);
    longint relative;
    int position;
    for (int s = 0; s < LANES; s++) begin
      if (!response.mask[s])
        continue;
      relative = ((response.address + 8 * s) - model.bsp_base) >> 3;
      if (relative % 64 == 63)
        continue;
      position = int'(relative / 64) * 63 + int'(relative % 64);
      if (model.truth.exists(position)) begin
        model.truth[position][64] = 1;
        model.l2_nat_stale[position] = 1;
      end
    end
  endfunction

  function automatic void update_l2();
    longint address, due;
    response_t response;
    if (l2_rsp_valid) begin
      response_credits--;
      if (!unexpected_response_now) begin
        reads_outstanding--;
        l2_read_beats_total++;
      end
    end
    if (l2_req_valid === 1'b1) begin
      last_l2_request_cycle = cycle;
      if (block_credits <= 0)
        model.fail("L2 request presented without a request credit");
      block_credits--;
      address = {l2_req_addr, 5'b0};
      if (l2_req_write) begin
        l2_write_beats_total++;
        for (int s = 0; s < LANES; s++)
          if (l2_req_mask[s])
            model.write_slot(address + 8 * s, l2_req_data[64*s +: 64]);
      end
      else begin
        if (reads_outstanding >= MAX_READS)
          model.fail($sformatf("L2 read issued with %0d reads outstanding", reads_outstanding));
        reads_outstanding++;
        for (int s = 0; s < LANES; s++)
          response.data[64*s +: 64] = model.read_slot((address >> 3) + s);
        response.address = address;
        response.mask = l2_req_mask;
        response.error = 0;
        if (error_next_read && address[8:5] != 4'hF && l2_req_mask != 0) begin
          response.error = 1;
          error_next_read = 0;
          l2_errors_injected++;
        end
        due = cycle + response_latency + pick(0, response_jitter);
        if (responses.size() > 0 && responses[responses.size() - 1].due > due)
          due = responses[responses.size() - 1].due;
        response.due = due;
        responses.push_back(response);
      end
      credit_due.push_back(cycle + credit_delay + pick(0, credit_jitter));
    end
    if (l2_req_credit && !extra_credit_now)
      block_credits++;
    if (l2_rsp_credit === 1'b1) begin
      response_credits++;
      if (response_credits > RESPONSE_CREDITS)
        model.fail("block returned more response credits than responses");
    end
  endfunction

  // Per-cycle checks and model update

  function automatic void check_defined();
    if ($isunknown({rse_ready, wf_spill_ready, wf_fill_valid, l2_req_valid, l2_rsp_credit, mbist_done, mbist_fail}))
      model.fail("a control output is unknown after reset");
    if (wf_fill_valid === 1'b1 && $isunknown({wf_fill_mask, wf_fill_tag, wf_fill_commit}))
      model.fail("fill beat with unknown mask, tag or commit bits");
    if (l2_req_valid === 1'b1 && $isunknown({l2_req_write, l2_req_addr, l2_req_mask}))
      model.fail("L2 request with unknown write, address or mask");
  endfunction

  function automatic void check_fill_stability();
    if (!prev_fill_waiting)
      return;
    for (int i = 0; i < LANES; i++) begin
      if (!prev_fill_mask[i])
        continue;
      if (wf_fill_valid !== 1'b1 || !wf_fill_mask[i]) begin
        if (!prev_fill_cancel[i])
          model.fail($sformatf("fill lane %0d withdrawn before it transferred", i));
      end
      else begin
        if (wf_fill_tag[5*i +: 5] !== prev_fill_tag[5*i +: 5] || wf_fill_data[65*i +: 65] !== prev_fill_data[65*i +: 65])
          model.fail($sformatf("fill lane %0d changed while waiting for ready", i));
        if (prev_fill_commit[i] && !wf_fill_commit[i])
          model.fail($sformatf("fill lane %0d commit bit fell while waiting", i));
      end
    end
    if (wf_fill_valid === 1'b1)
      for (int i = 0; i < LANES; i++)
        if (wf_fill_mask[i] && !prev_fill_mask[i])
          model.fail($sformatf("fill lane %0d added to a waiting beat", i));
  endfunction

  // Drop cancelled lanes from the expected fill stream once the working file may no longer receive them
  function automatic void close_fill_discard();
    lane_t presented[$];
    int presented_lanes[$];
    if (!model.fill_purge_due())
      return;
    if (wf_fill_valid === 1'b1) begin
      model.match_fill(wf_fill_mask, wf_fill_tag, wf_fill_commit, 0, presented, presented_lanes);
      foreach (presented[k])
        if (model.orders[presented[k].order].cancelled && !model.fill_lane_droppable(presented[k]))
          model.fail($sformatf("fill lane %0d of work cancelled in cycle %0d still presented in cycle %0d",
                               presented_lanes[k], model.orders[presented[k].order].cancelled_at, cycle));
    end
    model.purge_cancelled_fills();
  endfunction

  function automatic void trace_cycle();
    if (br_valid || br_retire || br_mispredict)
      $display("trace %0d: event %0b op %0d sof %0d sol %0d tag %0d, retire %0b tag %0d, mispredict %0b tag %0d",
               cycle, br_valid, br_op, br_sof, br_sol, br_tag, br_retire, br_retire_tag, br_mispredict,
               br_mispredict_tag);
    if (wf_spill_valid)
      $display("trace %0d: spill mask %b tags %h commit %b ready %b, first lane %0d", cycle, wf_spill_mask,
               wf_spill_tag, wf_spill_commit, wf_spill_ready, spill_beat.valid ? spill_beat.lane[0].position : -1);
    if (wf_fill_valid === 1'b1)
      $display("trace %0d: fill mask %b tags %h commit %b ready %b, next expected %0d", cycle, wf_fill_mask,
               wf_fill_tag, wf_fill_commit, wf_fill_ready,
               model.fill_queue.size() > 0 ? model.fill_queue[0].position : -1);
    if (l2_req_valid === 1'b1)
      $display("trace %0d: L2 %s address %h mask %b", cycle, l2_req_write ? "write" : "read", {l2_req_addr, 5'b0},
               l2_req_mask);
    if (l2_rsp_valid || l2_rsp_credit === 1'b1 || l2_req_credit)
      $display("trace %0d: L2 response %0b error %0b, response credit %0b, request credit %0b", cycle, l2_rsp_valid,
               l2_rsp_error, l2_rsp_credit, l2_req_credit);
  endfunction

  task automatic update_cycle();
    lane_t matched[$];
    lane_t waiting[$];
    int matched_lanes[$];
    int waiting_lanes[$];
    int mispredict_seq;
    bit fill_transfer, spill_transfer, first;
    register_t value;

    if (outputs_defined)
      check_defined();
    if (previous_done === 1'b1 && mbist_done === 1'b0)
      done_fall_cycle = cycle;
    if (previous_done !== 1'b1 && mbist_done === 1'b1)
      done_rise_cycle = cycle;
    previous_done = mbist_done;
    if (rse_ready !== 1'b1 && (wf_spill_ready === 1'b1 || wf_fill_valid === 1'b1 || l2_req_valid === 1'b1 ||
                               l2_rsp_credit === 1'b1))
      model.fail("a transfer is offered while rse_ready is low");
    if (outputs_defined && rse_ready === 1'b0 &&
        {wf_spill_ready, wf_fill_valid, l2_req_valid, l2_rsp_credit} !== 4'b0000)
      model.fail($sformatf("ports not quiet while rse_ready is low: wf_spill_ready %b wf_fill_valid %b l2_req_valid %b l2_rsp_credit %b",
                           wf_spill_ready, wf_fill_valid, l2_req_valid, l2_rsp_credit));

    if (!in_service) begin
      prev_fill_waiting = 0;
      return;
    end
    if (rse_ready !== 1'b1)
      model.fail("rse_ready fell while the block was in service");

    check_fill_stability();
    if (trace)
      trace_cycle();
    fill_transfer = wf_fill_valid === 1'b1 && wf_fill_ready;
    spill_transfer = wf_spill_valid && wf_spill_ready === 1'b1 && spill_beat.valid;
    if (wf_spill_valid && wf_spill_ready !== 1'b1)
      spill_waiting_cycles++;
    if (!wf_spill_valid)
      spill_idle_cycles++;
    if (wf_fill_valid !== 1'b1)
      fill_idle_cycles++;
    else if (wf_fill_ready && wf_fill_mask != 4'b1111)
      fill_partial_beats++;
    if (cmd_event)
      event_held_cycles++;
    if (responses.size() > 0 && responses[0].due <= cycle && !l2_rsp_valid)
      response_starved_cycles++;

    if (wf_spill_valid && wf_spill_ready === 1'b1 && !spill_beat.valid)
      bogus_spill = 0;

    // retire before mispredict before event
    if (br_retire) begin
      if (int'(br_retire_tag) == model.oldest_tag())
        model.retire();
    end

    close_fill_discard();
    if (fill_transfer)
      model.match_fill(wf_fill_mask, wf_fill_tag, wf_fill_commit, 1, matched, matched_lanes);

    mispredict_seq = -1;
    if (br_mispredict) begin
      if (trace) begin
        string live_tags = "";
        foreach (model.live[i])
          live_tags = {live_tags, $sformatf(" %0d", model.tag_of[model.live[i]])};
        $display("trace %0d: live tags before the mispredict:%s", cycle, live_tags);
        if (model.fill_queue.size() > 0)
          $display("trace %0d: next fill position %0d tag %0d order %0d committed %0b, %0d fill lanes expected", cycle,
                   model.fill_queue[0].position, model.fill_queue[0].tag, model.fill_queue[0].order,
                   model.committed(model.fill_queue[0].seq), model.fill_queue.size());
      end
      mispredict_seq = model.mispredict(int'(br_mispredict_tag));
    end

    // Match a waiting beat after the mispredict, so that the lanes it cancels may be withdrawn
    if (wf_fill_valid === 1'b1 && !fill_transfer)
      model.match_fill(wf_fill_mask, wf_fill_tag, wf_fill_commit, 0, waiting, waiting_lanes);

    // fill lanes that survive the discard rule
    foreach (matched[k]) begin
      if (model.orders[matched[k].order].cancelled)
        continue;
      model.fill_received(matched[k], wf_fill_data[65*matched_lanes[k] +: 65]);
      fill_lanes_total++;
      last_transfer_cycle = cycle;
      if (first_fill_cycle < 0)
        first_fill_cycle = cycle;
    end

    // spill lanes written into the store
    if (spill_transfer) begin
      first = 1;
      for (int i = 0; i < LANES; i++) begin
        if (!spill_beat.present[i] || model.orders[spill_beat.lane[i].order].cancelled)
          continue;
        value = spill_beat.data[i];
        if (sram_fault_active && spill_beat.lane[i].position % 2048 == 621)
          value[64] = 1;
        if (first && model.poison_armed) begin
          value[64] = 1;
          model.poison_armed = 0;
          model.poisoned.push_back(spill_beat.lane[i].position);
        end
        first = 0;
        model.spill_written(spill_beat.lane[i], value);
        spill_lanes_total++;
        last_transfer_cycle = cycle;
      end
      spill_beat.valid = 0;
    end
    else if (spill_beat.valid && mispredict_seq >= 0) begin
      spill_beat.valid = 0;
      for (int i = 0; i < LANES; i++) begin
        if (spill_beat.present[i] && model.orders[spill_beat.lane[i].order].cancelled)
          spill_beat.present[i] = 0;
        if (spill_beat.present[i])
          spill_beat.valid = 1;
      end
    end

    // event, unless a mispredict came in the same cycle or the block must drop it
    if (br_valid && !br_mispredict && !event_dropped) begin
      last_event_order = model.apply_event(int'(br_op), int'(br_sof), int'(br_sol));
      last_event_cycle = cycle;
    end

    update_l2();
    model.prune_orders();

    // remember a beat left waiting
    prev_fill_waiting = wf_fill_valid === 1'b1 && !wf_fill_ready;
    prev_fill_mask = wf_fill_mask;
    prev_fill_tag = wf_fill_tag;
    prev_fill_commit = wf_fill_commit;
    prev_fill_data = wf_fill_data;
    for (int i = 0; i < LANES; i++)
      prev_fill_cancel[i] = 0;
    foreach (waiting[k])
      prev_fill_cancel[waiting_lanes[k]] = model.fill_lane_droppable(waiting[k]);
  endtask

  // Front-end helpers

  // An event command waits in the engine until the front end may present it
  function automatic bit event_allowed(int op, int sof, int sol);
    if (cycle <= last_mispredict_cycle + 1 || cmd_mispredict)
      return 0;
    if (op != OP_MARKER && model.live.size() >= TAGS)
      return 0;
    if (!model.order_fits(op, sof, sol))
      return 0;
    return 1;
  endfunction

  task automatic present_event(int op, int sof, int sol);
    cmd_op = op;
    cmd_sof = sof;
    cmd_sol = sol;
    cmd_event = 1;
    wait (!cmd_event);
    step();
  endtask

  task automatic call(int sof, int sol);
    present_event(OP_CALL, sof, sol);
  endtask

  task automatic return_to(int sof, int sol);
    present_event(OP_RETURN, sof, sol);
  endtask

  task automatic branch();
    present_event(OP_BRANCH, 0, 0);
  endtask

  task automatic frame_marker(int sof, int sol);
    present_event(OP_MARKER, sof, sol);
  endtask

  // Present an event that the block must drop whole, so the model leaves it out
  task automatic present_dropped(int op, int sof, int sol);
    cmd_drop = 1;
    present_event(op, sof, sol);
  endtask

  task automatic retire_one();
    cmd_retire = 1;
    step();
  endtask

  task automatic retire_all();
    while (model.live.size() > 0)
      retire_one();
  endtask

  task automatic mispredict(int tag);
    cmd_mispredict = 1;
    cmd_mispredict_tag = tag;
    step();
  endtask

  function automatic bit work_pending();
    return model.outstanding() > 0 || model.spill_queue.size() > 0 || spill_beat.valid ||
           model.fill_queue.size() > 0;
  endfunction

  // APB helpers

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_done = 0;
    apb_request = 1;
    wait_apb_done();
    step();
    read_data = apb_response_data;
    error = apb_response_error;
  endtask

  // An access that never completes ends the run, because every later step waits for it
  task automatic wait_apb_done();
    int guard = 0;
    while (!apb_done && guard < 20000) begin
      step();
      guard++;
    end
    if (!apb_done) begin
      model.fail($sformatf("APB access to %h did not complete", apb_request_address));
      finish_run();
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error)
      model.fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_access(1, address, data, ignored, error);
    if (error)
      model.fail($sformatf("APB write of %h ended with pslverr", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      model.fail($sformatf("%s reads %h, expected %h (mask %h)", what, data, expected, mask));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address, string what);
    logic [31:0] data;
    bit error;
    apb_access(write, address, 32'h0000_00C5, data, error);
    if (error !== 1'b1)
      model.fail($sformatf("%s completed without pslverr", what));
  endtask

  // Setup values that the model follows
  task automatic set_wf_size(int size);
    apb_write(REG_WF_SIZE, 32'(size));
    model.wf_size = size;
  endtask

  task automatic set_bsp_base(longint base);
    apb_write(REG_BSP_BASE_LO, base[31:0]);
    apb_write(REG_BSP_BASE_HI, 32'(base[47:32]));
    model.bsp_base = base;
  endtask

  // Multi-cycle services, run by one process so that their code exists once

  localparam int SERVICE_DRAIN   = 1;
  localparam int SERVICE_SETTLE  = 2;
  localparam int SERVICE_QUIET   = 3;
  localparam int SERVICE_RESET   = 4;
  localparam int SERVICE_CALLS   = 5;
  localparam int SERVICE_RETURNS = 6;
  localparam int SERVICE_UNWIND  = 7;

  int service;
  int service_arguments[3];

  task automatic request_service(int kind, int first = 0, int second = 0, int third = 0);
    service_arguments[0] = first;
    service_arguments[1] = second;
    service_arguments[2] = third;
    service = kind;
    wait (service == 0);
  endtask

  task automatic drain(int limit = 30000);
    request_service(SERVICE_DRAIN, limit);
  endtask

  task automatic settle_l2();
    request_service(SERVICE_SETTLE);
  endtask

  task automatic check_quiet(int errors_expected = 0);
    request_service(SERVICE_QUIET, errors_expected);
  endtask

  task automatic core_reset(int cycles);
    request_service(SERVICE_RESET, cycles);
  endtask

  task automatic call_chain(int count, int sof = 124, int sol = 4);
    request_service(SERVICE_CALLS, count, sof, sol);
  endtask

  task automatic return_chain(int count, int sof = 124, int sol = 64);
    request_service(SERVICE_RETURNS, count, sof, sol);
  endtask

  task automatic unwind_to(int position, int sol = 100);
    request_service(SERVICE_UNWIND, position, sol);
  endtask

  task automatic drain_now(int limit);
    int count = 0;
    int retired = 0;
    bit held = fill_hold;
    fill_hold = 0;
    while (work_pending() && count < limit) begin
      // Retire the oldest tag when nothing moves, because a live checkpoint may hold a spill and the orders behind it
      if (drain_retires && cycle - last_transfer_cycle > 64 && model.live.size() > 0 && !cmd_retire) begin
        cmd_retire = 1;
        retired++;
      end
      step();
      count++;
    end
    if (retired > 0)
      $display("cycle %0d: drain retired %0d tags to release held work", cycle, retired);
    if (work_pending()) begin
      model.fail($sformatf("work still outstanding after %0d cycles: %0d orders, %0d spill lanes, %0d fill lanes",
                           limit, model.outstanding(), model.spill_queue.size(), model.fill_queue.size()));
      if (model.fill_queue.size() > 0)
        $display("cycle %0d: next fill position %0d, tag %0d", cycle, model.fill_queue[0].position,
                 model.fill_queue[0].tag);
      if (spill_beat.valid)
        $display("cycle %0d: spill beat waiting at the port, wf_spill_ready %b", cycle, wf_spill_ready);
      else if (model.spill_queue.size() > 0)
        $display("cycle %0d: next spill position %0d, tag %0d, %s", cycle, model.spill_queue[0].position,
                 model.spill_queue[0].tag, model.spill_lane_blocked(model.spill_queue[0]) ?
                 "waiting for an older fill of that position" : "free to send");
      // End here, because every later check would wait for the same work.
      $display("cycle %0d: model top_fe %0d bof %0d, next tag %0d, %0d live tags", cycle, model.fe.top_fe, model.fe.bof,
               model.next_tag, model.live.size());
      dump_store_state();
      finish_run();
    end
    fill_hold = held;
  endtask

  task automatic settle_now();
    int count = 0;
    while ((cycle - last_l2_request_cycle < 100 || reads_outstanding > 0 || responses.size() > 0) &&
           count < 30000) begin
      step();
      count++;
    end
    if (count >= 30000) begin
      model.fail("L2 traffic did not settle");
      finish_run();
    end
  endtask

  // Core reset, with the rse_ready timing checked
  task automatic core_reset_now(int cycles);
    longint fall, rise;
    int guard = 0;
    reset_request = cycles;
    step();
    fall = cycle;
    while (reset_request > 0) begin
      step();
      if (rse_ready === 1'b1 && cycle > fall + 3)
        model.fail("rse_ready still high more than three cycles after rst_n fell");
    end
    rise = cycle + 1;
    while (!in_service && guard < 200) begin
      step();
      guard++;
    end
    if (!in_service)
      model.fail("rse_ready did not rise after reset");
    else if (cycle > rise + 4)
      model.fail($sformatf("rse_ready rose %0d cycles after rst_n", cycle - rise));
    outputs_defined = 1;
    wait_core_status();
  endtask

  // Core-domain registers answer once the APB side sees the core domain out of reset
  task automatic wait_core_status();
    logic [31:0] status;
    longint ready = cycle;
    int reads = 0;
    do begin
      apb_read(REG_CORE_STATUS, status);
      reads++;
    end while (status[0] !== 1'b1 && reads < 20);
    if (status[0] !== 1'b1)
      model.fail("CORE_STATUS did not show the core domain out of reset");
    else
      $display("cycle %0d: CORE_STATUS shows the core domain out of reset %0d cycles after rse_ready", cycle,
               cycle - ready);
  endtask

  // Spill a chain of calls; the default sizes push four registers into the store each
  task automatic call_chain_now(int count, int sof, int sol);
    for (int n = 0; n < count; n++) begin
      if (model.live.size() > 8)
        cmd_retire = 1;
      call(sof, sol);
    end
  endtask

  task automatic return_chain_now(int count, int sof, int sol);
    for (int n = 0; n < count; n++) begin
      if (model.fe.bof < sol)
        break;
      if (model.live.size() > 8)
        cmd_retire = 1;
      return_to(sof, sol);
    end
  endtask

  // Return all the way down to a position, with every fill checked
  task automatic unwind_now(int position, int sol);
    int guard = 0;
    while (model.fe.bof > position && guard < 2000) begin
      int size = model.fe.bof - position < sol ? model.fe.bof - position : sol;
      if (model.live.size() > 8)
        cmd_retire = 1;
      return_to(124, size);
      guard++;
    end
    drain_now(30000);
  endtask

  task automatic dump_store_state();
    logic [31:0] value[5];
    apb_read(REG_TOP_FE, value[0]);
    apb_read(REG_TOP, value[1]);
    apb_read(REG_DIRTY, value[2]);
    apb_read(REG_BOTTOM, value[3]);
    apb_read(REG_TAGS, value[4]);
    $display("cycle %0d: block top_fe %0d top %0d dirty %0d bottom %0d, tags %h", cycle, value[0][15:0],
             value[1][15:0], value[2][15:0], value[3][15:0], value[4]);
  endtask

  // Check the store state and the backing store once traffic has stopped
  task automatic check_quiet_now(int errors_expected);
    logic [31:0] control, top_fe, top, dirty, bottom, tags, status;
    drain_now(30000);
    apb_read(REG_CONTROL, control);
    apb_write(REG_CONTROL, 0);
    settle_now();

    // Retire tags until spill writes that live checkpoints hold inside the block are done
    apb_read(REG_TOP, top);
    while (drain_retires && int'(top[15:0]) != model.fe.top_fe && model.live.size() > 0) begin
      cmd_retire = 1;
      repeat (64) step();
      apb_read(REG_TOP, top);
    end
    if (int'(top[15:0]) != model.fe.top_fe)
      settle_now();

    apb_read(REG_TOP_FE, top_fe);
    apb_read(REG_TOP, top);
    apb_read(REG_DIRTY, dirty);
    apb_read(REG_BOTTOM, bottom);
    apb_read(REG_TAGS, tags);
    apb_read(REG_ERROR_STATUS, status);
    $display("cycle %0d: top_fe %0d top %0d dirty %0d bottom %0d, tags %h, error status %h",
             cycle, top_fe[15:0], top[15:0], dirty[15:0], bottom[15:0], tags, status);
    if (int'(top_fe[15:0]) != model.fe.top_fe)
      model.fail($sformatf("TOP_FE reads %0d, expected %0d", top_fe[15:0], model.fe.top_fe));
    if (int'(top[15:0]) != model.fe.top_fe)
      model.fail($sformatf("TOP reads %0d once all work is done, expected %0d", top[15:0], model.fe.top_fe));
    if (dirty[15:0] > top[15:0] || bottom[15:0] > dirty[15:0] || int'(top[15:0]) - int'(bottom[15:0]) > STORE_REGS)
      model.fail($sformatf("store state out of order: top %0d dirty %0d bottom %0d", top[15:0], dirty[15:0], bottom[15:0]));
    if (int'(tags[12:8]) != model.next_tag || int'(tags[21:16]) != model.live.size() ||
        (model.live.size() > 0 && int'(tags[4:0]) != model.oldest_tag()))
      model.fail($sformatf("TAGS reads %h, expected oldest %0d next %0d live %0d", tags, model.oldest_tag(),
                           model.next_tag, model.live.size()));
    if (errors_expected == 0 && status[2:0] != 0)
      model.fail($sformatf("ERROR_STATUS reads %h after legal traffic", status));
    model.check_backing_store(int'(dirty[15:0]));
    apb_write(REG_CONTROL, control & 32'h1);
  endtask

  initial begin
    service = 0;
    forever begin
      wait (service != 0);
      case (service)
        SERVICE_DRAIN:   drain_now(service_arguments[0]);
        SERVICE_SETTLE:  settle_now();
        SERVICE_QUIET:   check_quiet_now(service_arguments[0]);
        SERVICE_RESET:   core_reset_now(service_arguments[0]);
        SERVICE_CALLS:   call_chain_now(service_arguments[0], service_arguments[1], service_arguments[2]);
        SERVICE_RETURNS: return_chain_now(service_arguments[0], service_arguments[1], service_arguments[2]);
        SERVICE_UNWIND:  unwind_now(service_arguments[0], service_arguments[1]);
        default:         ;
      endcase
      service = 0;
    end
  end

  // Named cases
  task automatic case_begin(string name);
    case_name = name;
    case_open = 1;
    case_errors = model.errors;
    $display("cycle %0d: case %s", cycle, name);
  endtask

  task automatic case_end();
    case_open = 0;
    if (model.errors == case_errors) begin
      $display("CASE %s PASS", case_name);
    end
    else begin
      $display("CASE %s FAIL (%0d errors)", case_name, model.errors - case_errors);
      cases_failed++;
    end
  endtask

  function automatic void finish_run();
    if (case_open) begin
      $display("CASE %s FAIL (%0d errors, run stopped)", case_name, model.errors - case_errors);
      case_open = 0;
    end
    $display("cycle %0d: %0d registers spilled, %0d filled, %0d L2 writes, %0d L2 reads, %0d errors",
             cycle, spill_lanes_total, fill_lanes_total, l2_write_beats_total, l2_read_beats_total, model.errors);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Default partner behaviour
  task automatic default_partners();
    random_frontend = 0;
    drain_retires = 0;
    event_permille = 600;
    retire_permille = 300;
    mispredict_permille = 10;
    branch_permille = 200;
    marker_permille = 120;
    depth_target = 2000;
    going_deeper = 1;
    depth_limit = 12000;
    spill_pause = 0;
    spill_gap_permille = 0;
    fill_ready_permille = 1000;
    fill_hold = 0;
    fill_stall_permille = 0;
    fill_stall_min = 0;
    fill_stall_max = 0;
    credit_delay = 3;
    credit_jitter = 0;
    response_latency = round_trip;
    response_jitter = 0;
    credit_withhold = 0;
    response_hold = 0;
    withhold_permille = 0;
    withhold_min = 0;
    withhold_max = 0;
    error_next_read = 0;
    unexpected_response = 0;
    model.spill_delay = 0;
    model.nat_permille = 150;
    model.modify_permille = 500;
  endtask

  `include "tb/rse_tests.svh"
  `include "tb/rse_acceptance.svh"
  `include "tests/cases/sweep_faults.svh"
  `include "tests/cases/survivor_cases.svh"
  `include "tests/cases/latency_cases.svh"
  `include "tests/cases/review3_cases.svh"
  `include "tests/cases/later_review_cases.svh"
  `include "tests/cases/fail_map_cases.svh"

  // Run
  initial begin
    model = new();
    cycle = 0;
    core_state = CORE_RESET;
    in_service = 0;
    reset_request = 12;
    outputs_defined = 0;
    last_transfer_cycle = 0;
    mbist_request = 0;
    previous_done = 0;
    done_fall_cycle = -1;
    done_rise_cycle = -1;
    bist_active_cycle = -1;
    bogus_spill = 0;
    cmd_event = 0;
    cmd_drop = 0;
    event_dropped = 0;
    test_mode_request = 0;
    events_in_reset = 0;
    extra_credit = 0;
    extra_credit_now = 0;
    unexpected_response = 0;
    unexpected_response_now = 0;
    cmd_retire = 0;
    cmd_mispredict = 0;
    cmd_tag = -1;
    cmd_retire_tag = -1;
    last_mispredict_cycle = -10;
    last_event_cycle = -1;
    last_event_order = -1;
    worst_return_latency = -1;
    event_wait = 0;
    spill_beat.valid = 0;
    prev_fill_waiting = 0;
    fill_stall_left = 0;
    block_credits = REQUEST_CREDITS;
    response_credits = RESPONSE_CREDITS;
    reads_outstanding = 0;
    withhold_left = 0;
    last_l2_request_cycle = 0;
    l2_errors_injected = 0;
    spill_lanes_total = 0;
    fill_lanes_total = 0;
    l2_write_beats_total = 0;
    l2_read_beats_total = 0;
    first_fill_cycle = -1;
    spill_waiting_cycles = 0;
    spill_idle_cycles = 0;
    fill_idle_cycles = 0;
    fill_partial_beats = 0;
    event_held_cycles = 0;
    response_starved_cycles = 0;
    apb_request = 0;
    apb_done = 0;
    apb_response_data = 0;
    apb_response_error = 0;
    cases_failed = 0;
    seed_random(seed);
    default_partners();
    $display("test %s, seed %0d, clk period %0.3f ns, L2 round trip %0d cycles", test_name, seed, period_ns, round_trip);

    // leave the power-on reset
    core_reset(12);
    $display("cycle %0d: block ready", cycle);

    if (!(test_name inside {"workload", "latency", "bist", "backpressure", "registers", "core_reset", "apb_reset",
                            "parity", "random", "review", "review2", "bist_macros", "bist_fault",
                            "latency_banks", "sweep_faults", "survivors", "review3", "later_review",
                            "port_faults", "checkpoint_upset"})) begin
      model.fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1;
  end

  // One process per run
  bit started = 0;

  initial begin wait (started); if (test_name == "workload")     begin test_workload();     finish_run(); end end
  initial begin wait (started); if (test_name == "latency")      begin test_latency();      finish_run(); end end
  initial begin wait (started); if (test_name == "bist")         begin test_bist();         finish_run(); end end
  initial begin wait (started); if (test_name == "backpressure") begin test_backpressure(); finish_run(); end end
  initial begin wait (started); if (test_name == "registers")    begin test_registers();    finish_run(); end end
  initial begin wait (started); if (test_name == "core_reset")   begin test_core_reset();   finish_run(); end end
  initial begin wait (started); if (test_name == "apb_reset")    begin test_apb_reset();    finish_run(); end end
  initial begin wait (started); if (test_name == "parity")       begin test_parity();       finish_run(); end end
  initial begin wait (started); if (test_name == "random")       begin test_random();       finish_run(); end end
  initial begin wait (started); if (test_name == "review")       begin test_review();       finish_run(); end end
  initial begin wait (started); if (test_name == "review2")      begin test_review2();      finish_run(); end end
  initial begin wait (started); if (test_name == "bist_macros")  begin test_bist_macros();  finish_run(); end end
  initial begin wait (started); if (test_name == "bist_fault")   begin test_bist_fault();   finish_run(); end end
  initial begin wait (started); if (test_name == "latency_banks") begin test_latency_banks(); finish_run(); end end
  initial begin wait (started); if (test_name == "sweep_faults") begin test_sweep_faults(); finish_run(); end end
  initial begin wait (started); if (test_name == "survivors")    begin test_survivors();    finish_run(); end end
  initial begin wait (started); if (test_name == "review3")      begin test_review3();      finish_run(); end end
  initial begin wait (started); if (test_name == "later_review") begin test_later_review(); finish_run(); end end
  initial begin wait (started); if (test_name == "port_faults")  begin test_port_faults();  finish_run(); end end
  initial begin wait (started); if (test_name == "checkpoint_upset") begin test_checkpoint_upset(); finish_run(); end end

endmodule
