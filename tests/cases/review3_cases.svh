// Fill beat review cases

  task automatic test_review3();
    int failed_before = cases_failed;

    return_near_bottom();
    return_joins_beat_at_restore();
    fast_beat_before_continuing_return();
    return_after_cancelled_spill_beat();
    older_lanes_beside_cancelled_lanes();
    return_after_restore_every_lane();
    returns_near_position_zero();
    parity_slot_of_fill_lane();
    return_streams_of_one_size();
    retire_during_fast_read();
    shared_beat_cancelled();
    if (cases_failed > failed_before)
      $display("%0d fill beat review cases failed", cases_failed - failed_before);
  endtask

  // Shared steps

  // Count the transferred fill beats that carry lanes of both tags
  task automatic count_shared_beats(int first_tag, int second_tag, output int shared);
    int guard = 0;
    shared = 0;
    while (work_pending() && guard < 3000) begin
      bit first_lane, second_lane;
      step();
      guard++;
      if (wf_fill_valid !== 1'b1 || !wf_fill_ready)
        continue;
      first_lane = 0;
      second_lane = 0;
      for (int i = 0; i < LANES; i++) begin
        if (!wf_fill_mask[i])
          continue;
        first_lane |= int'(wf_fill_tag[5*i +: 5]) == first_tag;
        second_lane |= int'(wf_fill_tag[5*i +: 5]) == second_tag;
      end
      if (first_lane && second_lane)
        shared++;
    end
  endtask

  // A small return whose frame is in the store while top_fe - 4 lies below bottom
  // Background fill is off, so bottom stays where the full store left it, and the last returns reach it.
  task automatic return_near_bottom();
    int top, dirty, bottom, kept_bottom;

    case_begin("return_near_bottom");
    fresh_start();
    apb_write(REG_HIGH_WATER, 0);
    apb_write(REG_LOW_WATER, 0);
    call_chain(540);
    drain();
    retire_all();
    settle_l2();
    read_store_state(top, dirty, bottom);
    kept_bottom = bottom;
    unwind_to(bottom + 12, 100);
    retire_all();
    idle(12);
    if (model.fe.top_fe != bottom + 12)
      model.fail($sformatf("top_fe is %0d, not bottom + 12 (%0d)", model.fe.top_fe, bottom + 12));

    // Frames at bottom + 7, bottom + 3, bottom + 1 and bottom
    isolated_return(5, $sformatf("bottom %0d, return to bottom + 7", bottom));
    isolated_return(4, $sformatf("bottom %0d, return to bottom + 3", bottom));
    isolated_return(2, $sformatf("bottom %0d, return to bottom + 1", bottom));
    isolated_return(1, $sformatf("bottom %0d, return to bottom", bottom));
    read_store_state(top, dirty, bottom);
    if (bottom != kept_bottom)
      model.fail($sformatf("bottom moved from %0d to %0d during the returns", kept_bottom, bottom));

    apb_write(REG_LOW_WATER, 256);
    check_quiet();
    unwind_to(model.fe.bof > 600 ? model.fe.bof - 600 : 0, 100);
    check_quiet();
    case_end();
  endtask

  // A return two cycles after a mispredict meets the open last beat of an older return
  // The return after the mispredict is in E1 in the cycle of the restore, before the top repair is recorded.
  task automatic return_joins_beat_at_restore();
    int offset, older_tag, newer_tag, branch_tag, shared;
    logic [31:0] value;

    case_begin("return_joins_beat_at_restore");
    fresh_start();
    call_chain(120);
    drain();
    retire_all();
    for (int size = 10; size <= 17; size++)
      for (int delay = 0; delay < 2; delay++) begin
        idle(12);
        offset = model.fe.bof - model.fe.top_fe;
        return_to(124, offset + size);
        older_tag = last_event_tag;
        idle(delay);
        branch();
        branch_tag = last_event_tag;
        mispredict(branch_tag);
        return_to(124, 3);
        newer_tag = last_event_tag;
        count_shared_beats(older_tag, newer_tag, shared);
        drain();
        retire_all();
        idle(8);
        apb_read(REG_TOP, value);
        $display("cycle %0d: return of %0d, branch %0d cycles later, return of 3: %0d shared beats, TOP %0d, top_fe %0d",
                 cycle, size, delay + 1, shared, value[15:0], model.fe.top_fe);
        if (shared != 0)
          model.fail($sformatf("return %0d after the mispredict shared a fill beat with return %0d before it",
                               newer_tag, older_tag));
        if (int'(value[15:0]) != model.fe.top_fe)
          model.fail($sformatf("TOP reads %0d once all work is done, expected %0d", value[15:0], model.fe.top_fe));
      end
    check_quiet();
    case_end();
  endtask

  // Two returns in consecutive cycles whose positions continue fill four registers together
  // The first one takes the fast read, whose beat is fixed in E1 while the second return is still in E0.
  task automatic fast_beat_before_continuing_return();
    int offset, first_tag, second_tag, beats, guard;

    case_begin("fast_beat_before_continuing_return");
    fresh_start();
    call_chain(40);
    drain();
    retire_all();
    for (int size = 1; size <= 3; size++) begin
      idle(12);
      offset = model.fe.bof - model.fe.top_fe;
      return_to(124, offset + size);
      first_tag = last_event_tag;
      return_to(124, 4 - size);
      second_tag = last_event_tag;

      // Count the beats that carry either return
      beats = 0;
      guard = 0;
      while (work_pending() && guard < 200) begin
        bit ours;
        step();
        guard++;
        if (wf_fill_valid !== 1'b1 || !wf_fill_ready)
          continue;
        ours = 0;
        for (int i = 0; i < LANES; i++)
          if (wf_fill_mask[i] && int'(wf_fill_tag[5*i +: 5]) inside {first_tag, second_tag})
            ours = 1;
        if (ours)
          beats++;
      end
      $display("cycle %0d: returns of %0d and %0d registers in consecutive cycles took %0d fill beats", cycle, size,
               4 - size, beats);
      if (beats != 1)
        model.fail($sformatf("returns of %0d and %0d registers whose positions continue took %0d fill beats, not one",
                             size, 4 - size, beats));
      drain();
      retire_all();
    end
    check_quiet();
    case_end();
  endtask

  // A return two cycles after a mispredict whose spill beat crossed the port just before it
  task automatic return_after_cancelled_spill_beat();
    int branch_tag, offset, id;

    case_begin("return_after_cancelled_spill_beat");
    fresh_start();
    call_chain(40);
    drain();
    retire_all();
    for (int lead = 0; lead < 4; lead++) begin
      idle(12);
      spill_pause = 1;
      branch();
      branch_tag = last_event_tag;
      call(124, 4);
      idle(2);

      // Release the beat, then mispredict as it crosses or a few cycles after
      spill_pause = 0;
      idle(lead);
      mispredict(branch_tag);
      if (lead == 0 && !(wf_spill_valid && wf_spill_ready === 1'b1))
        model.fail("the cancelled spill beat did not cross in the mispredict's cycle");
      offset = model.fe.bof - model.fe.top_fe;
      return_to(124, offset + 8);
      id = last_event_order;
      drain();
      retire_all();
      idle(12);
      check_return_latency($sformatf("spill beat presented %0d cycles before the mispredict, return two cycles after it",
                                     lead), id);
    end
    check_quiet();
    case_end();
  endtask

  // A spill beat with lanes of an older call and of a cancelled call still counts as spill work
  // The return after the mispredict fills the older call's registers, so it must wait for their write.
  task automatic older_lanes_beside_cancelled_lanes();
    int branch_tag, offset, low;

    case_begin("older_lanes_beside_cancelled_lanes");
    for (int lead = 0; lead < 3; lead++) begin
      stack_of_calls(30);
      spill_pause = 1;
      call(122, 4);
      low = model.orders[last_event_order].lo;
      branch();
      branch_tag = last_event_tag;
      call(124, 4);
      idle(3);
      spill_pause = 0;
      idle(lead);
      mispredict(branch_tag);
      offset = model.fe.bof - model.fe.top_fe;
      return_to(124, offset + 6);
      if (model.orders[last_event_order].lo != low - 4 || model.orders[last_event_order].hi != low + 2)
        model.fail($sformatf("the return fills [%0d, %0d), expected [%0d, %0d)", model.orders[last_event_order].lo,
                             model.orders[last_event_order].hi, low - 4, low + 2));
      drain();
      retire_all();
      check_quiet();
    end
    case_end();
  endtask

  // Returns two cycles after a mispredict, from every bank and with every size up to five
  // A wrong-path return or call moves top_fe first, so the fast read takes both positions from the checkpoint.
  task automatic return_after_restore_every_lane();
    bit covered [8][6];
    int left, residue, size, guard, offset, id, branch_tag;

    case_begin("return_after_restore_every_lane");
    fresh_start();
    call_chain(80);
    drain();
    retire_all();
    foreach (covered[r, n])
      covered[r][n] = 0;
    left = 40;
    guard = 0;
    while (left > 0 && guard < 120) begin
      residue = (model.fe.top_fe - 1) % 8;
      size = 0;
      for (int n = 5; n >= 1; n--)
        if (!covered[residue][n])
          size = n;
      if (size == 0)
        for (int n = 5; n >= 1; n--)
          for (int k = 1; k <= 5; k++)
            if (!covered[(residue + 8 - n) % 8][k])
              size = n;
      if (size == 0)
        size = 1;
      if (!covered[residue][size])
        left--;
      covered[residue][size] = 1;

      // Move top_fe on the wrong path, then restore it
      idle(12);
      branch();
      branch_tag = last_event_tag;
      offset = model.fe.bof - model.fe.top_fe;
      if (guard % 2 == 0)
        return_to(124, offset + 6);
      else
        call(124, 4);
      idle(12);
      mispredict(branch_tag);
      offset = model.fe.bof - model.fe.top_fe;
      return_to(124, offset + size);
      id = last_event_order;
      drain();
      retire_all();
      idle(12);
      check_return_latency($sformatf("return after a restore, top register in bank %0d, lane %0d, %0d registers",
                                     residue, residue % 4, size), id);
      guard++;
    end
    if (left > 0)
      model.fail($sformatf("%0d pairs of bank and frame size were not reached", left));
    check_quiet();
    case_end();
  endtask

  // Fast reads whose four positions reach below position 0
  task automatic returns_near_position_zero();
    int sizes [4][4] = '{'{1, 1, 1, 1}, '{2, 2, 0, 0}, '{3, 1, 0, 0}, '{1, 3, 0, 0}};

    case_begin("returns_near_position_zero");
    foreach (sizes[k]) begin
      fresh_start();
      call_chain(3);
      drain();
      retire_all();
      idle(12);
      if (model.fe.top_fe != 4)
        model.fail($sformatf("top_fe is %0d, not 4", model.fe.top_fe));
      foreach (sizes[k][n])
        if (sizes[k][n] > 0)
          isolated_return(sizes[k][n], $sformatf("return near position 0, top_fe %0d", model.fe.top_fe));
      check_quiet();
    end
    fresh_start();
    call_chain(4);
    drain();
    retire_all();
    idle(12);
    isolated_return(7, "return of 7 from top_fe 8");
    isolated_return(1, "return of 1 from top_fe 1");
    check_quiet();
    case_end();
  endtask

  // A poisoned register at every lane of a fast beat and of an unaligned order beat
  task automatic parity_slot_of_fill_lane();
    int distances [5] = '{0, 1, 2, 3, 5};
    int position, distance;

    case_begin("parity_slot_of_fill_lane");
    for (int residue = 0; residue < 4; residue++)
      foreach (distances[d]) begin
        distance = distances[d];
        fresh_start();
        call_chain(10);
        drain();
        retire_all();

        // Start a spill of eight registers at a position with the chosen low bits, with poison armed
        call(120 + residue, 4);
        drain();
        apb_write(REG_CONTROL, 3);
        model.poison_armed = 1;
        call(124 + residue, 4);
        drain();
        retire_all();
        position = model.poisoned.size() > 0 ? model.poisoned[0] : -1;
        if (position % 4 != residue || model.fe.top_fe != position + 8)
          model.fail($sformatf("poison at position %0d with top_fe %0d, expected low bits %0d and top_fe 8 above",
                               position, model.fe.top_fe, residue));

        // Return to just above it, then read it at the chosen distance below top_fe
        idle(12);
        if (distance < 7)
          isolated_return(7 - distance, "return above the poisoned register");
        isolated_return(distance + 1, $sformatf("return over poison at position %0d, %0d below the top register",
                                                position, distance));
        apb_expect(REG_ERROR_STATUS, 32'h0000_0101, 32'h0000_FF03,
                   $sformatf("ERROR_STATUS after poison at position %0d", position));
        apb_expect(REG_PARITY_INFO, 32'h8000_0000 | 32'(position & 32'h7FF), 32'h8001_07FF,
                   $sformatf("PARITY_INFO after poison at position %0d, %0d below the top register", position,
                             distance));
        apb_write(REG_ERROR_STATUS, 1);
        check_quiet();
      end
    case_end();
  endtask

  // Streams of returns of one size each, from 1 to 7 registers
  // Each stream moves min(size, 4) registers a cycle, whatever the alignment of its beats. The first stream
  // crosses the end of the circular store.
  task automatic return_streams_of_one_size();
    longint count0, cycle0;
    real rate, expected;

    case_begin("return_streams_of_one_size");
    fresh_start();
    apb_write(REG_HIGH_WATER, 4095);
    call_chain(560);
    drain();
    retire_all();
    return_to(124, model.fe.bof - model.fe.top_fe);
    for (int size = 1; size <= 7; size++) begin
      idle(20);
      for (int n = 0; n < 48; n++) begin
        if (n == 20) begin
          count0 = fill_lanes_total;
          cycle0 = cycle;
        end
        if (n == 44)
          rate = real'(fill_lanes_total - count0) / real'(cycle - cycle0);
        if (model.live.size() > 8)
          cmd_retire = 1;
        return_to(124, size);
      end
      drain();
      retire_all();
      expected = size < 4 ? real'(size) : 4.0;
      $display("cycle %0d: stream of returns of %0d registers: %0.3f registers a cycle", cycle, size, rate);
      if (rate < expected - 0.05)
        model.fail($sformatf("stream of returns of %0d registers moved %0.3f registers a cycle, expected %0.1f", size,
                             rate, expected));
    end
    apb_write(REG_HIGH_WATER, 512);
    check_quiet();
    case_end();
  endtask

  // The return's own tag retires while its fast read is in flight
  task automatic retire_during_fast_read();
    int offset;

    case_begin("retire_during_fast_read");
    fresh_start();
    call_chain(40);
    drain();
    retire_all();
    for (int delay = 0; delay < 7; delay++) begin
      idle(12);
      offset = model.fe.bof - model.fe.top_fe;
      return_to(124, offset + 6 + delay % 3);
      idle(delay);
      retire_one();
      drain();
    end
    check_quiet();
    case_end();
  endtask

  // A beat shared by an older return and a younger one that a mispredict cancels
  // The working file holds ready low, so the younger return joins the older one's last beat in the order
  // queue, and the fast read leaves the older one a last beat of one to three lanes. A pass without the
  // mispredict shows the shared beat, and the mispredict then comes while the beat waits at each stage.
  task automatic shared_beat_cancelled();
    int sizes [4] = '{9, 10, 11, 13};
    int offset, older_tag, newer_tag, branch_tag, shared;

    case_begin("shared_beat_cancelled");
    fresh_start();
    call_chain(100);
    drain();
    retire_all();
    foreach (sizes[k])
      for (int delay = -1; delay < 12; delay += 2) begin
        idle(12);
        fill_hold = 1;
        offset = model.fe.bof - model.fe.top_fe;
        return_to(124, offset + sizes[k]);
        older_tag = last_event_tag;
        branch();
        branch_tag = last_event_tag;
        return_to(124, 5);
        newer_tag = last_event_tag;
        if (delay < 0) begin
          idle(4);
          fill_hold = 0;
          count_shared_beats(older_tag, newer_tag, shared);
          if (shared == 0)
            model.fail($sformatf("returns of %0d and 5 registers shared no beat", sizes[k]));
        end
        else begin
          idle(delay);
          fill_hold = delay >= 6;
          mispredict(branch_tag);
          idle(4);
          fill_hold = 0;
        end
        drain();
        retire_all();
      end
    check_quiet();
    case_end();
  endtask
