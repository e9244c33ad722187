// Protocol model cases

  // Shared steps

  task automatic retire_to_tag(int tag);
    retire_all();
    while (model.next_tag != tag) begin
      branch();
      retire_one();
    end
  endtask

  task automatic expect_top(int expected, string what);
    logic [31:0] value;
    apb_read(REG_TOP, value);
    $display("cycle %0d: TOP %0d %s", cycle, value[15:0], what);
    if (int'(value[15:0]) != expected)
      model.fail($sformatf("TOP reads %0d %s, expected %0d", value[15:0], what, expected));
  endtask

  function automatic bit fill_pending(int position);
    return model.pending_fills.exists(position) && model.pending_fills[position].size() > 0;
  endfunction

  // A return fills [b, t) and the next call spills from b at once
  task automatic spill_waits_for_earlier_fill();
    int low, high, spill_order, limit;
    bit unfilled[int];
    longint filled_at, presented_at;

    case_begin("spill_waits_for_earlier_fill");
    fresh_start();
    call_chain(40);
    drain();
    retire_all();

    // Order the fill with the working file not ready, then the overlapping spill
    fill_hold = 1;
    return_to(124, 20);
    low = model.orders[model.next_order - 1].lo;
    high = model.orders[model.next_order - 1].hi;
    call(124, 20);
    spill_order = model.next_order - 1;
    if (model.orders[spill_order].kind != KIND_SPILL || model.orders[spill_order].lo != low)
      model.fail($sformatf("the call does not spill from position %0d", low));
    $display("cycle %0d: fill of [%0d, %0d) held, spill of [%0d, %0d) ordered", cycle, low, high,
             model.orders[spill_order].lo, model.orders[spill_order].hi);

    // Watch the spill channel against the fills that the previous cycle left open
    filled_at = -1;
    presented_at = -1;
    limit = 0;
    while ((model.orders[spill_order].remaining > 0 || spill_beat.valid) && limit < 400) begin
      for (int p = low; p < high; p++)
        unfilled[p] = fill_pending(p);
      if (limit == 12)
        fill_hold = 0;
      step();
      limit++;
      if (filled_at < 0 && !fill_pending(low))
        filled_at = cycle;
      if (wf_spill_valid)
        for (int i = 0; i < LANES; i++) begin
          int position;
          if (!wf_spill_mask[i])
            continue;
          position = spill_beat.lane[i].position;
          if (presented_at < 0 && position == low)
            presented_at = cycle;
          if (unfilled.exists(position) && unfilled[position])
            model.fail($sformatf("spill of position %0d presented before its earlier fill transferred", position));
        end
    end
    $display("cycle %0d: fill of position %0d transferred in cycle %0d, its spill presented in cycle %0d", cycle,
             low, filled_at, presented_at);
    if (filled_at < 0 || presented_at <= filled_at)
      model.fail("the spill of the lowest position did not follow its fill");
    drain();
    retire_all();
    check_quiet();
    return_to(124, 40);
    drain();
    retire_all();
    check_quiet();
    case_end();
  endtask

  // A mispredict cancels a completed spill of a younger call, with and without older work pending
  task automatic top_repaired_after_cancelled_spill();
    int tag, low;

    case_begin("top_repaired_after_cancelled_spill");
    fresh_start();
    call_chain(30);
    drain();
    retire_to_tag(30);

    // Complete a spill of tag 0 behind branch 30, then mispredict 30
    branch();
    tag = last_event_tag;
    branch();
    call(124, 24);
    $display("cycle %0d: call with tag %0d spills [%0d, %0d) behind branch %0d", cycle, last_event_tag,
             model.orders[model.next_order - 1].lo, model.orders[model.next_order - 1].hi, tag);
    drain();
    expect_top(model.fe.top_fe, "after the spill completed");
    mispredict(tag);
    idle(6);
    expect_top(model.fe.top_fe, "after the mispredict");
    return_to(124, 30);
    drain();
    check_quiet();
    unwind_to(20, 40);
    check_quiet();

    // Hold an older spill at the working file across the mispredict
    fresh_start();
    call_chain(30);
    drain();
    retire_all();
    spill_pause = 1;
    call(124, 16);
    low = model.orders[model.next_order - 1].lo;
    branch();
    tag = last_event_tag;
    call(124, 16);
    $display("cycle %0d: older spill from %0d held, call with tag %0d behind branch %0d", cycle, low, last_event_tag,
             tag);
    idle(8);
    mispredict(tag);
    idle(8);
    expect_top(low, "while the older spill is held");
    spill_pause = 0;
    drain();
    check_quiet();
    unwind_to(20, 40);
    check_quiet();
    case_end();
  endtask

  // A repair that takes top below bottom cancels the background-fill reads still out
  task automatic late_fill_responses_dropped();
    int tag, last_call, restored, top, dirty, bottom;

    case_begin("late_fill_responses_dropped");
    fresh_start();
    apb_write(REG_HIGH_WATER, 0);
    apb_write(REG_LOW_WATER, 0);
    for (int n = 0; n < 4; n++)
      call(127, 127);
    drain();
    retire_all();

    // Spill more than the store holds behind a branch
    branch();
    tag = last_event_tag;
    restored = model.fe.top_fe;
    while (model.fe.top_fe < restored + STORE_REGS + 200) begin
      call(127, 127);
      last_call = last_event_tag;
    end
    drain();
    read_store_state(top, dirty, bottom);
    if (bottom <= restored)
      model.fail($sformatf("bottom %0d did not pass the branch's top_fe %0d", bottom, restored));

    // Stop background spill, which takes every L2 request slot while it runs
    apb_write(REG_HIGH_WATER, 4095);

    // Free room by cancelling the last call, and let background fill read into it with responses held
    response_hold = 1;
    mispredict(last_call);
    apb_write(REG_LOW_WATER, 4095);
    idle(40);
    $display("cycle %0d: %0d background-fill reads outstanding at L2", cycle, reads_outstanding);
    if (reads_outstanding == 0)
      model.fail("no background-fill read was outstanding before the mispredict");

    // Lower top below bottom, then change the registers that the working file holds again
    mispredict(tag);
    idle(8);
    read_store_state(top, dirty, bottom);
    if (top != restored || bottom > top)
      model.fail($sformatf("after the repair top %0d bottom %0d, expected top %0d and bottom at or below it", top, bottom,
                           restored));
    for (int p = restored; p < model.fe.bof + model.fe.sof; p++)
      model.wf_value[p] = model.fresh_register();

    // Spill over the positions of the held reads before their responses come back
    for (int n = 0; n < 3; n++)
      call(127, 127);
    drain();
    retire_all();

    // Release the late responses, see the credits come back and background fill go on below top
    response_hold = 0;
    idle(100);
    apb_write(REG_LOW_WATER, 0);
    settle_l2();
    $display("cycle %0d: %0d response credits and %0d request credits at the L2", cycle, response_credits,
             block_credits);
    if (response_credits != RESPONSE_CREDITS || block_credits != REQUEST_CREDITS)
      model.fail("credits of the dropped responses did not all return");
    read_store_state(top, dirty, bottom);
    if (bottom >= restored)
      model.fail("background fill did not resume after the dropped responses");
    apb_write(REG_LOW_WATER, 256);

    // Fill everything back
    check_quiet();
    unwind_to(0, 127);
    check_quiet();
    case_end();
  endtask

  // Flip the NaT bits of a group in the working file after the fill took its collection word
  task automatic nat_follows_refilled_group();
    int group, pick_sof, low, top, dirty, bottom, flipped;
    frontend_t next;
    int kind, lo, hi;

    case_begin("nat_follows_refilled_group");
    fresh_start();
    model.nat_permille = 500;
    model.modify_permille = 0;
    apb_write(REG_HIGH_WATER, 4095);
    apb_write(REG_LOW_WATER, 0);

    // Fill the store so that bottom lands in the middle of a group
    while (model.fe.top_fe < STORE_REGS + 400)
      call(127, 127);
    pick_sof = 0;
    for (int sof = 8; sof < 128; sof++) begin
      model.evaluate(model.fe, OP_CALL, sof, 127, next, kind, lo, hi);
      if ((next.top_fe - STORE_REGS) % 63 == 30)
        pick_sof = sof;
    end
    if (pick_sof == 0)
      model.fail("no callee frame puts bottom in the middle of a group");
    call(pick_sof, 127);
    drain();
    retire_all();
    read_store_state(top, dirty, bottom);
    group = bottom / 63;
    if (dirty / 63 != group)
      model.fail($sformatf("dirty %0d and bottom %0d are not in one group", dirty, bottom));

    // Make room and let background fill read one beat into the group being spilled
    while (model.fe.top_fe > top - 8)
      return_to(127, 127);
    drain();
    retire_all();
    read_store_state(top, dirty, bottom);
    apb_write(REG_LOW_WATER, 32'(top - bottom + 1));
    idle(60);
    apb_write(REG_LOW_WATER, 0);
    settle_l2();
    read_store_state(top, dirty, bottom);
    low = bottom;
    if (low / 63 != group)
      model.fail($sformatf("background fill left group %0d, bottom %0d", group, low));

    // Return down to the lowest register in the store and flip the group's NaT bits there
    unwind_to(low, 127);
    retire_all();
    flipped = 0;
    for (int p = low; p < 63 * (group + 1); p++)
      if (model.wf_value.exists(p)) begin
        model.wf_value[p][64] = ~model.wf_value[p][64];
        flipped++;
      end
    $display("cycle %0d: NaT flipped on %0d registers of group %0d from position %0d", cycle, flipped, group, low);

    // Spill them, write them to L2 and push the lowest out of the store with bottom left in the group
    apb_write(REG_HIGH_WATER, 0);
    while (model.fe.top_fe + 127 < low + STORE_REGS + 12)
      call(127, 127);
    pick_sof = 0;
    for (int sof = 127; sof > 0; sof--) begin
      model.evaluate(model.fe, OP_CALL, sof, 127, next, kind, lo, hi);
      if (next.top_fe - STORE_REGS > low + 4 && next.top_fe - STORE_REGS < 63 * (group + 1) - 4)
        pick_sof = sof;
    end
    if (pick_sof == 0)
      model.fail("no callee frame leaves bottom inside the group");
    call(pick_sof, 127);
    drain();
    retire_all();
    settle_l2();
    read_store_state(top, dirty, bottom);
    if (bottom <= low || bottom / 63 != group)
      model.fail($sformatf("bottom %0d is not above position %0d in group %0d", bottom, low, group));

    // Fill them again from L2
    unwind_to(low > 40 ? low - 40 : 0, 127);
    retire_all();
    check_quiet();
    case_end();
  endtask

  // A demand fill waits while an older return's checkpoint exposes its slot
  task automatic demand_fill_held_by_older_checkpoint();
    int first_tag, checkpoint_top, returns_left, quiet_cycles, waiting;
    longint address, relative, earlier;

    case_begin("demand_fill_held_by_older_checkpoint");
    fresh_start();
    apb_write(REG_HIGH_WATER, 0);
    apb_write(REG_LOW_WATER, 0);
    while (model.fe.bof < 19 * 127)
      call(127, 127);
    drain();
    retire_all();
    settle_l2();

    // Present the first return with the store full, then 17 more
    return_to(127, 127);
    first_tag = last_event_tag;
    checkpoint_top = model.checkpoint[model.live[0]].top_fe;
    $display("cycle %0d: return with tag %0d checkpoints top_fe %0d", cycle, first_tag, checkpoint_top);
    returns_left = 17;
    quiet_cycles = 0;
    earlier = fill_lanes_total;
    while (quiet_cycles < 150) begin
      if (returns_left > 0 && !cmd_event) begin
        cmd_op = OP_RETURN;
        cmd_sof = 127;
        cmd_sol = 127;
        cmd_event = 1;
        returns_left--;
      end
      step();
      quiet_cycles = (returns_left == 0 && fill_lanes_total == earlier) ? quiet_cycles + 1 : 0;
      earlier = fill_lanes_total;

      // Check every L2 read against the checkpoint's reach
      if (l2_req_valid === 1'b1 && !l2_req_write) begin
        address = {l2_req_addr, 5'b0};
        for (int s = 0; s < LANES; s++) begin
          if (!l2_req_mask[s])
            continue;
          relative = ((address + 8 * s) - model.bsp_base) >> 3;
          if (relative % 64 == 63)
            continue;
          if (int'(relative / 64) * 63 + int'(relative % 64) + STORE_REGS < checkpoint_top)
            model.fail($sformatf("L2 read of position %0d while top_fe %0d is live",
                                 int'(relative / 64) * 63 + int'(relative % 64), checkpoint_top));
        end
      end
    end
    waiting = model.fill_queue.size() > 0 ? model.fill_queue[0].position : -1;
    $display("cycle %0d: fill waits at position %0d with %0d lanes ordered", cycle, waiting, model.fill_queue.size());
    if (waiting < 0 || waiting + STORE_REGS >= checkpoint_top)
      model.fail("no demand fill was left waiting below the checkpoint's reach");

    // Mispredict the first return and read everything back
    mispredict(first_tag);
    drain(2000);
    check_quiet();
    unwind_to(model.fe.bof > 2400 ? model.fe.bof - 2400 : 0, 127);
    check_quiet();
    case_end();
  endtask

  // A fill beat that enters the output register just after a mispredict or a retire
  task automatic fill_lane_gated_at_port();
    int latency, branch_tag, return_tag, young_tag, limit;
    longint presented, mispredict_cycle;

    case_begin("fill_lane_gated_at_port");
    fresh_start();
    call_chain(80);
    drain();
    retire_all();

    // Measure the return latency to place the mispredict
    first_fill_cycle = -1;
    return_to(124, 8);
    presented = last_event_cycle;
    drain();
    latency = int'(first_fill_cycle - presented);
    $display("cycle %0d: first fill beat %0d cycles after the return", cycle, latency);
    if (latency < 3)
      model.fail("return latency too short to place the mispredict");

    // Cancelled lanes of tag 0 behind branch 31
    for (int delay = latency - 3; delay <= latency + 1; delay++) begin
      if (delay < 1)
        continue;
      retire_to_tag(31);
      branch();
      branch_tag = last_event_tag;
      return_to(124, 8);
      return_tag = last_event_tag;
      idle(delay - 1);
      mispredict(branch_tag);
      mispredict_cycle = cycle;
      $display("cycle %0d: branch %0d mispredicted %0d cycles after return %0d", cycle, branch_tag, delay, return_tag);
      for (int n = 0; n < 12; n++) begin
        step();
        if (cycle - mispredict_cycle >= DISCARD_CYCLES && wf_fill_valid === 1'b1 && wf_fill_ready)
          for (int i = 0; i < LANES; i++)
            if (wf_fill_mask[i] && int'(wf_fill_tag[5*i +: 5]) == return_tag && !wf_fill_commit[i])
              model.fail($sformatf("lane %0d of cancelled tag %0d transferred %0d cycles after the mispredict",
                                   i, return_tag, cycle - mispredict_cycle));
      end
      drain(200);
    end

    // Lanes of tag 31 retired in the cycle before a mispredict of tag 0
    for (int delay = latency - 2; delay <= latency + 1; delay++) begin
      if (delay < 3)
        continue;
      retire_to_tag(31);
      return_to(124, 8);
      return_tag = last_event_tag;
      branch();
      young_tag = last_event_tag;
      idle(delay - 3);
      retire_one();
      mispredict(young_tag);
      $display("cycle %0d: return %0d retired and branch %0d mispredicted %0d cycles after the return", cycle,
               return_tag, young_tag, delay);
      limit = 0;
      while (model.fill_queue.size() > 0 && limit < 100) begin
        step();
        limit++;
      end
      if (model.fill_queue.size() > 0) begin
        model.fail($sformatf("lanes of retired tag %0d not delivered after a mispredict of tag %0d %0d cycles later",
                             return_tag, young_tag, delay));
        break;
      end
    end

    // Leave a lost fill behind through a core reset, because every later drain would wait for it
    if (model.fill_queue.size() > 0) begin
      fresh_start();
    end
    else begin
      drain(200);
      retire_all();
      check_quiet();
    end
    case_end();
  endtask

