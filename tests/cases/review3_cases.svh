// Fill beat review cases

  task automatic test_review3();
    int failed_before = cases_failed;

    return_after_cancelled_spill_beat();
    older_lanes_beside_cancelled_lanes();
    return_after_restore_every_lane();
    returns_near_position_zero();
    parity_slot_of_fill_lane();
    return_streams_of_one_size();
    retire_during_fast_read();
    if (cases_failed > failed_before)
      $display("%0d fill beat review cases failed", cases_failed - failed_before);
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


