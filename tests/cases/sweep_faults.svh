// Random sweep and mutant cases

  // Shared steps

  // Spill a chain of calls into the store, leaving bof on a group boundary and top_fe four below it
  task automatic stack_of_calls(int count);
    fresh_start();
    call_chain(count);
    drain();
    retire_all();
    if (model.fe.bof % 4 != 0 || model.fe.top_fe != model.fe.bof - 4)
      model.fail($sformatf("call chain left bof %0d and top_fe %0d", model.fe.bof, model.fe.top_fe));
  endtask

  task automatic expect_bottom(int expected, string what);
    logic [31:0] value;
    apb_read(REG_BOTTOM, value);
    $display("cycle %0d: BOTTOM %0d %s", cycle, value[15:0], what);
    if (int'(value[15:0]) != expected)
      model.fail($sformatf("BOTTOM reads %0d %s, expected %0d", value[15:0], what, expected));
  endtask

  // A later mispredict cancels the demand fill that held a repair
  // Return F waits for L2 behind branch T2 and ahead of branch T1. A mispredict of T1 leaves a repair to F's
  // bottom pending, and a mispredict of T2 then cancels F. That repair must never apply, because it would
  // clamp bottom to a position whose slot holds another register.
  task automatic stale_repair_after_later_cancel();
    int top, dirty, bottom, older_tag, younger_tag, guard;

    case_begin("stale_repair_after_later_cancel");
    fresh_start();
    apb_write(REG_HIGH_WATER, 0);
    apb_write(REG_LOW_WATER, 0);
    while (model.fe.bof < 19 * 127)
      call(127, 127);
    drain();
    retire_all();
    settle_l2();

    // Return until the next frame reaches below bottom
    read_store_state(top, dirty, bottom);
    while (model.fe.bof - 127 >= bottom)
      return_to(127, 127);
    drain();
    retire_all();
    settle_l2();

    // Hold the demand fill at L2 between the two branches
    response_hold = 1;
    branch();
    older_tag = last_event_tag;
    return_to(127, 127);
    branch();
    younger_tag = last_event_tag;
    guard = 0;
    while (reads_outstanding == 0 && guard < 200) begin
      step();
      guard++;
    end
    idle(20);
    if (reads_outstanding == 0 || model.fill_queue.size() == 0)
      model.fail("the return did not wait for L2");
    read_store_state(top, dirty, bottom);
    $display("cycle %0d: return fill waits at position %0d, %0d reads held at L2", cycle,
             model.fill_queue[0].position, reads_outstanding);

    // The repair of the first mispredict stays pending behind the held fill
    mispredict(younger_tag);
    idle(8);
    expect_top(top, "while the older fill waits");
    mispredict(older_tag);
    idle(8);
    expect_top(model.fe.top_fe, "after the older mispredict");
    expect_bottom(bottom, "after the older mispredict");

    // Let background spill and the held responses go, then read everything back
    response_hold = 0;
    settle_l2();
    check_quiet();
    unwind_to(model.fe.bof > 2400 ? model.fe.bof - 2400 : 0, 127);
    check_quiet();
    case_end();
  endtask

  // A spill beat carries the last lanes of an order before a pending repair and the only lane of one after it
  task automatic spill_beat_across_repair();
    int low, tag;

    case_begin("spill_beat_across_repair");
    stack_of_calls(40);

    // Hold the older spill [bof - 4, bof + 3) at the working file
    spill_pause = 1;
    call(127, 4);
    low = model.orders[model.next_order - 1].lo;
    branch();
    tag = last_event_tag;
    call(124, 4);
    idle(4);
    mispredict(tag);
    idle(2);

    // After the restore a call spills the one position that completes the older spill's last group
    call(124, 4);
    if (model.orders[model.next_order - 1].lo != low + 7 || model.orders[model.next_order - 1].hi != low + 8)
      model.fail($sformatf("the call after the mispredict spills [%0d, %0d), expected [%0d, %0d)",
                           model.orders[model.next_order - 1].lo, model.orders[model.next_order - 1].hi, low + 7,
                           low + 8));
    idle(8);
    expect_top(low, "while the older spill is held");
    spill_pause = 0;
    drain();
    expect_top(model.fe.top_fe, "after the beat across the repair");
    retire_all();
    check_quiet();
    unwind_to(20, 40);
    check_quiet();
    case_end();
  endtask

  // A return after a pending repair shares no beat with an older return
  // The older spill is held at the working file, so the repair stays pending until the older fill is served.
  // The last beat of that spill carries older lanes only, and the repair must outlast it. Eight passes put
  // the spill's sequence number on every value modulo 8.
  task automatic fill_after_repair_kept_apart();
    int older_tag, newer_tag, branch_tag, older_low, newer_low;
    int shared_beats, guard;

    case_begin("fill_after_repair_kept_apart");
    for (int pass = 0; pass < 8; pass++) begin
      stack_of_calls(40 + pass);

      // Older spill [bof - 4, bof + 3), then a return that fills [bof - 2, bof + 3) behind it
      spill_pause = 1;
      call(127, 4);
      return_to(127, 6);
      older_tag = last_event_tag;
      older_low = model.orders[model.next_order - 1].lo;
      branch();
      branch_tag = last_event_tag;
      idle(2);
      mispredict(branch_tag);
      idle(2);

      // A return after the mispredict continues the older fill in the same group
      return_to(127, 6);
      newer_tag = last_event_tag;
      newer_low = model.orders[model.next_order - 1].lo;
      if (model.orders[model.next_order - 1].hi != older_low || older_low % 4 == 0)
        model.fail($sformatf("pass %0d: fills [%0d, %0d) and from %0d do not meet inside a group", pass, newer_low,
                             older_low, older_low));
      idle(4);

      // Release the spill and watch every fill beat
      spill_pause = 0;
      shared_beats = 0;
      guard = 0;
      while (work_pending() && guard < 3000) begin
        bit older_lane, newer_lane;
        step();
        guard++;
        if (wf_fill_valid !== 1'b1 || !wf_fill_ready)
          continue;
        older_lane = 0;
        newer_lane = 0;
        for (int i = 0; i < LANES; i++) begin
          if (!wf_fill_mask[i])
            continue;
          older_lane |= int'(wf_fill_tag[5*i +: 5]) == older_tag;
          newer_lane |= int'(wf_fill_tag[5*i +: 5]) == newer_tag;
        end
        if (older_lane && newer_lane)
          shared_beats++;
      end
      $display("cycle %0d: pass %0d, fill beats shared by returns %0d and %0d across the repair: %0d", cycle, pass,
               older_tag, newer_tag, shared_beats);
      if (shared_beats != 0)
        model.fail($sformatf("return %0d after the mispredict shared a fill beat with return %0d before it",
                             newer_tag, older_tag));
      drain();
      retire_all();
      check_quiet();
    end
    case_end();
  endtask


  // A fill enters the group that background spill is writing as the spill stops
  // With no register clean the store fills up with dirty and bottom in one group, whose collection slot in
  // L2 is still unwritten. Branch X and the return after it keep top_fe at the full store live, so
  // background fill waits. Background spill then writes part of that group, X and the return retire at its
  // first L2 write, and a return presented a swept number of cycles later ends the spill early, which leaves
  // a gap before its last beat. The fill must take the group's word from the spill copy, never from L2.
  task automatic fill_into_group_being_spilled();
    frontend_t next;
    int kind, lo, hi, pick_sof, group, top, dirty, bottom, count, guard;
    longint reads_before;

    case_begin("fill_into_group_being_spilled");
    for (int delay = 0; delay < 16; delay++) begin
      fresh_start();
      model.nat_permille = 500;
      model.modify_permille = 0;
      apb_write(REG_HIGH_WATER, 4095);
      apb_write(REG_LOW_WATER, 0);

      // Fill the store so that bottom lands eight registers into a group
      while (model.fe.top_fe < STORE_REGS + 400)
        call(127, 127);
      pick_sof = 0;
      for (int sof = 8; sof < 128; sof++) begin
        model.evaluate(model.fe, OP_CALL, sof, 127, next, kind, lo, hi);
        if ((next.top_fe - STORE_REGS) % 63 == 8)
          pick_sof = sof;
      end
      if (pick_sof == 0)
        model.fail("no callee frame puts bottom eight registers into a group");
      call(pick_sof, 127);
      drain();
      retire_all();
      read_store_state(top, dirty, bottom);
      group = bottom / 63;
      if (dirty / 63 != group)
        model.fail($sformatf("dirty %0d and bottom %0d are not in one group", dirty, bottom));

      // Make room behind branch X with background fill held by its checkpoint
      branch();
      while (model.fe.top_fe > top - 8)
        return_to(127, 127);
      drain();
      settle_l2();
      reads_before = l2_read_beats_total;
      apb_write(REG_LOW_WATER, 4095);
      idle(20);
      if (reads_outstanding != 0 || l2_read_beats_total != reads_before)
        model.fail("background fill read L2 while a checkpoint held it");
      read_store_state(top, dirty, bottom);

      // Spill part of the group, release the fill at its first L2 write, and end the spill with a return
      count = 63 * (group + 1) - dirty - 8;
      if (count > 48)
        count = 48;
      apb_start(1, REG_HIGH_WATER, 32'(top - dirty - count));
      guard = 0;
      while (!(l2_req_valid === 1'b1 && l2_req_write) && guard < 2000) begin
        step();
        guard++;
      end
      retire_one();
      retire_one();
      idle(delay % 8);
      return_to(127, delay < 8 ? 8 : 12);
      $display("cycle %0d: background spill of %0d registers from %0d in group %0d, return %0d cycles after the release",
               cycle, count, dirty, group, delay % 8);
      apb_wait();
      idle(200);
      apb_write(REG_LOW_WATER, 0);
      apb_write(REG_HIGH_WATER, 0);
      drain();
      retire_all();
      settle_l2();

      // Read back every register of the group through the working file
      unwind_to(bottom > 200 ? bottom - 200 : 0, 127);
      check_quiet();
    end
    model.nat_permille = 150;
    model.modify_permille = 500;
    case_end();
  endtask

  // Sweep fault cases
  task automatic test_sweep_faults();
    stale_repair_after_later_cancel();
    spill_beat_across_repair();
    fill_into_group_being_spilled();
    fill_after_repair_kept_apart();
  endtask
