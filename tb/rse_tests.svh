// Centralia-RSE testbench runs

  // Shared steps

  task automatic fresh_start();
    default_partners();
    core_reset(8);
  endtask

  task automatic apb_start(bit write, logic [11:0] address, logic [31:0] data);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_done = 0;
    apb_request = 1;
  endtask

  task automatic apb_wait();
    int guard = 0;
    while (!apb_done && guard < 5000) begin
      step();
      guard++;
    end
  endtask

  task automatic read_store_state(output int top, output int dirty, output int bottom);
    logic [31:0] value;
    apb_read(REG_TOP, value);
    top = int'(value[15:0]);
    apb_read(REG_DIRTY, value);
    dirty = int'(value[15:0]);
    apb_read(REG_BOTTOM, value);
    bottom = int'(value[15:0]);
    $display("cycle %0d: top %0d dirty %0d bottom %0d", cycle, top, dirty, bottom);
  endtask

  // 1. Sustained workload

  task automatic test_workload();
    longint count0, count1, cycle0, cycle1, start, waiting0, idle0, held0;
    real figure;
    start = cycle;
    model.nat_permille = 100;

    $display("cycle %0d: filling the store with background spill off", cycle);
    apb_write(REG_HIGH_WATER, 4095);
    call_chain(500);
    drain();

    $display("cycle %0d: background spill with the working-file port idle", cycle);
    apb_write(REG_HIGH_WATER, 0);
    idle(100);
    count0 = l2_write_beats_total;
    cycle0 = cycle;
    idle(300);
    count1 = l2_write_beats_total;
    cycle1 = cycle;
    figure = real'(count1 - count0) / real'(cycle1 - cycle0);
    $display("FIGURE l2_write_beats_per_cycle %0.3f", figure);
    settle_l2();

    // Background spill stays off while the store absorbs the stream, because it would share the store's one
    // group access a cycle with the working-file port.
    $display("cycle %0d: call stream spilling four registers an event", cycle);
    apb_write(REG_HIGH_WATER, 4095);
    for (int n = 0; n < 500; n++) begin
      if (n == 50) begin
        count0 = spill_lanes_total;
        cycle0 = cycle;
        waiting0 = spill_waiting_cycles;
        idle0 = spill_idle_cycles;
        held0 = event_held_cycles;
      end
      if (n == 450) begin
        count1 = spill_lanes_total;
        cycle1 = cycle;
        $display("cycle %0d: spill window of %0d cycles: %0d with a beat waiting for ready, %0d with no beat, %0d with an event held",
                 cycle, cycle1 - cycle0, spill_waiting_cycles - waiting0, spill_idle_cycles - idle0,
                 event_held_cycles - held0);
      end
      if (model.live.size() > 8)
        cmd_retire = 1;
      call(124, 4);
    end
    figure = real'(count1 - count0) / real'(cycle1 - cycle0);
    $display("FIGURE wf_spill_regs_per_cycle %0.3f", figure);
    drain();
    retire_all();

    $display("cycle %0d: call stream with background spill at the reset water mark", cycle);
    apb_write(REG_HIGH_WATER, 512);
    call_chain(700);
    drain();
    retire_all();
    settle_l2();

    $display("cycle %0d: return stream of mixed frame sizes", cycle);
    for (int n = 0; n < 300; n++) begin
      int size = pick(2, 12);
      if (n == 50) begin
        count0 = fill_lanes_total;
        cycle0 = cycle;
        idle0 = fill_idle_cycles;
        held0 = event_held_cycles;
        waiting0 = fill_partial_beats;
      end
      if (n == 250) begin
        count1 = fill_lanes_total;
        cycle1 = cycle;
        $display("cycle %0d: fill window of %0d cycles: %0d with no fill beat, %0d beats not full, %0d with an event held",
                 cycle, cycle1 - cycle0, fill_idle_cycles - idle0, fill_partial_beats - waiting0,
                 event_held_cycles - held0);
      end
      if (model.live.size() > 8)
        cmd_retire = 1;
      return_to(pick(size, 127), size);
    end
    figure = real'(count1 - count0) / real'(cycle1 - cycle0);
    $display("FIGURE wf_fill_regs_per_cycle %0.3f", figure);
    drain();
    retire_all();
    idle(50);

    $display("cycle %0d: background fill with the working-file port idle", cycle);
    apb_write(REG_LOW_WATER, 4095);
    idle(100);
    count0 = l2_read_beats_total;
    cycle0 = cycle;
    waiting0 = response_starved_cycles;
    idle0 = reads_outstanding;
    idle(300);
    count1 = l2_read_beats_total;
    cycle1 = cycle;
    $display("cycle %0d: fill window: %0d cycles with a response due but no response credit",
             cycle, response_starved_cycles - waiting0);
    figure = real'(count1 - count0) / real'(cycle1 - cycle0);
    $display("FIGURE l2_read_beats_per_cycle %0.3f", figure);
    apb_write(REG_LOW_WATER, 256);

    check_quiet();
    unwind_to(model.fe.bof > 2200 ? model.fe.bof - 2000 : 0);
    check_quiet();
    $display("FIGURE cycles %0d", cycle - start);

    // Measure the return latency on the same cases as the latency run, so that this run's figure is the worst
    $display("cycle %0d: return latency cases", cycle);
    return_latency_cases();
  endtask

  // 2. Return and mispredict latency

  // Present a return that fills exactly size registers, with nothing else in the block, and measure it
  task automatic isolated_return(int size, string what);
    int offset, id;
    offset = model.fe.bof - model.fe.top_fe;
    if (offset + size > 124) begin
      model.fail($sformatf("%s: no return of 124 or fewer locals fills %0d registers", what, size));
      return;
    end
    return_to(124, offset + size);
    id = last_event_order;
    drain();
    retire_all();
    idle(12);
    if (id < 0 || model.orders[id].hi - model.orders[id].lo != size)
      model.fail($sformatf("%s: the return did not order a fill of %0d registers", what, size));
    check_return_latency($sformatf("%s, top_fe %0d, %0d registers", what, model.orders[id].hi, size), id);
  endtask

  // Bring top_fe down to a position with returns of five registers or fewer
  task automatic walk_to(int position);
    int guard = 0;
    while (model.fe.top_fe > position && guard < 400) begin
      int size = model.fe.top_fe - position;
      isolated_return(size > 5 ? 5 : size, "return on the way down");
      guard++;
    end
    if (model.fe.top_fe != position)
      model.fail($sformatf("top_fe is %0d, not %0d", model.fe.top_fe, position));
  endtask

  // Returns of 1 to 5 registers with the top register in every bank and at every place in a group
  task automatic return_latency_sweep();
    bit covered [8][6];
    int left, residue, size, guard;
    foreach (covered[r, n])
      covered[r][n] = 0;
    left = 40;
    guard = 0;
    while (left > 0 && guard < 200) begin
      residue = (model.fe.top_fe - 1) % 8;
      size = 0;
      for (int n = 5; n >= 1; n--)
        if (!covered[residue][n])
          size = n;
      // Step towards a bank that still has sizes to cover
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
      isolated_return(size, $sformatf("top register in bank %0d, lane %0d", residue, residue % 4));
      guard++;
    end
    if (left > 0)
      model.fail($sformatf("%0d pairs of bank and frame size were not reached", left));
  endtask

  // Present a return in the cycle after the last lane of a stream of returns crosses the fill port
  task automatic return_after_fill_stream();
    int offset, id, guard;
    for (int n = 0; n < 6; n++) begin
      offset = model.fe.bof - model.fe.top_fe;
      return_to(124, offset + 3 + n);
    end
    guard = 0;
    while (model.fill_queue.size() > 0 && guard < 1000) begin
      step();
      guard++;
    end
    return_to(124, 7);
    id = last_event_order;
    if (last_event_cycle != last_transfer_cycle + 1)
      model.fail($sformatf("the return came in cycle %0d, the stream ended in cycle %0d", last_event_cycle,
                           last_transfer_cycle));
    drain();
    retire_all();
    idle(12);
    check_return_latency("return in the cycle after a fill stream", id);
  endtask

  // Every return latency case, ending with the figure
  task automatic return_latency_cases();
    unwind_to(0);
    retire_all();
    apb_write(REG_HIGH_WATER, 4095);
    call_chain(80);
    drain();
    retire_all();
    idle(20);
    return_inside_group();

    // Cross the end of the circular store with one frame, and then cover every bank
    call_chain(480);
    drain();
    retire_all();
    idle(20);
    walk_to(STORE_REGS + 3);
    isolated_return(5, "frame across the end of the store");
    return_latency_sweep();
    return_after_fill_stream();
    apb_write(REG_HIGH_WATER, 512);
    check_quiet();
    $display("FIGURE return_latency_cycles %0d", worst_return_latency);
  endtask

  task automatic test_latency();
    longint presented, mispredict_cycle;
    int latency, cancel_delay, restore_delay, branch_tag, figure;

    return_latency_cases();
    return_after_spill();

    // A mispredict cancels queued fill beats and the next return uses the restored state
    branch();
    branch_tag = last_event_tag;
    fill_hold = 1;
    return_to(124, 24);
    idle(12);
    if (wf_fill_valid !== 1'b1)
      model.fail("no fill beat is waiting before the mispredict");
    mispredict(branch_tag);
    mispredict_cycle = cycle;
    step();
    cancel_delay = (wf_fill_valid === 1'b1 && wf_fill_mask != 0) ? 2 : 1;
    fill_hold = 0;
    first_fill_cycle = -1;
    cmd_event = 1;
    cmd_op = OP_RETURN;
    cmd_sof = 124;
    cmd_sol = 16;
    step();
    if (last_event_cycle != mispredict_cycle + 2)
      model.fail("the return was not presented two cycles after the mispredict");

    // Every lane presented before the new return's first beat was cancelled
    if (cancel_delay == 2 && wf_fill_valid === 1'b1 && wf_fill_mask != 0)
      cancel_delay = 3;
    drain();

    // The return takes the front-end state two cycles after it is presented, four before its first beat
    restore_delay = int'(first_fill_cycle - mispredict_cycle) - (RETURN_LATENCY - 2);
    $display("cycle %0d: mispredict in cycle %0d, cancelled beats gone after %0d, restored state in use after %0d",
             cycle, mispredict_cycle, cancel_delay, restore_delay);
    figure = cancel_delay > restore_delay ? cancel_delay : restore_delay;
    $display("FIGURE mispredict_latency_cycles %0d", figure);
    if (figure > 5)
      model.fail($sformatf("mispredict latency %0d cycles exceeds 5", figure));
    retire_all();
    check_quiet();

    // Show how the first return after a mispredict depends on its distance from it
    for (int gap = 3; gap <= 7; gap++) begin
      branch();
      branch_tag = last_event_tag;
      fill_hold = 1;
      return_to(124, 12);
      idle(12);
      mispredict(branch_tag);
      mispredict_cycle = cycle;
      fill_hold = 0;
      idle(gap - 1);
      first_fill_cycle = -1;
      return_to(124, 8);
      drain();
      $display("cycle %0d: return %0d cycles after a mispredict: first beat after %0d cycles, first four registers after %0d",
               cycle, gap, first_fill_cycle - last_event_cycle, model.return_latency(last_event_order));
      retire_all();
      idle(20);
    end
    check_quiet();

    // A return soon after an event that orders no work still reads the group below top_fe at once
    for (int kind = 0; kind < 3; kind++)
      for (int gap = 0; gap < 4; gap++) begin
        for (int n = 0; n < 3; n++)
          call(124, 4);
        drain();
        retire_all();
        idle(10);
        case (kind)
          0: branch();
          1: frame_marker(120, 4);
          default: call(100, 4);
        endcase
        idle(gap);
        return_to(124, 12);
        drain();
        check_return_latency($sformatf("return %0d cycles after event kind %0d, which orders no work", gap + 1, kind),
                             last_event_order);
        retire_all();
        idle(10);
      end
    check_quiet();
  endtask

  // 3. Memory BIST

  task automatic test_bist();
    logic [31:0] status, map;
    logic [17:0] expected;
    longint enabled, started, guard;
    int run_cycles;

    $display("cycle %0d: start without mbist_en is ignored", cycle);
    apb_write(REG_BIST_CONTROL, 1);
    idle(40);
    apb_expect(REG_BIST_STATUS, 0, 32'h7, "BIST_STATUS after a start without mbist_en");
    expect_fail_map(0, "before any run");
    if (mbist_done !== 1'b0)
      model.fail("mbist_done rose without mbist_en");

    $display("cycle %0d: entering BIST mode", cycle);
    mbist_request = 1;
    step();
    enabled = cycle;
    while (rse_ready === 1'b1 && cycle < enabled + 10)
      step();
    if (cycle > enabled + 3)
      model.fail($sformatf("rse_ready fell %0d cycles after mbist_en rose", cycle - enabled));

    apb_write(REG_BIST_CONTROL, 1);
    started = cycle;
    apb_expect(REG_BIST_STATUS, 1, 32'h1, "BIST_STATUS busy during a run");
    apb_write(REG_WF_SIZE, 32'hC3);
    apb_expect(REG_WF_SIZE, 32'hC3, 32'hFF, "WF_SIZE written during BIST");
    apb_write(REG_BIST_CONTROL, 1);
    read_fail_map(1, "first run", map);
    if (map != 0)
      model.fail($sformatf("BIST_FAIL_MAP reads %h during the first run, expected 0", map));
    guard = 0;
    while (mbist_done !== 1'b1 && guard < 9000) begin
      step();
      guard++;
    end
    if (mbist_done !== 1'b1)
      model.fail("BIST run did not end");
    $display("cycle %0d: first run ended %0d cycles after its start was written", cycle, cycle - started);
    if (cycle - started > 6500)
      model.fail("first BIST run took longer than 6500 cycles, or a start during the run was taken");
    if (mbist_fail !== 1'b0)
      model.fail("mbist_fail is set after the first run");
    apb_read(REG_BIST_STATUS, status);
    if (status[2:0] != 3'b010)
      model.fail($sformatf("BIST_STATUS reads %h after a passing run", status));
    apb_expect(REG_BIST_FAIL, 0, 32'h8000_0000, "BIST_FAIL valid after a passing run");
    expect_fail_map(0, "after the first run");

    $display("cycle %0d: second run measured at mbist_done", cycle);
    done_fall_cycle = -1;
    done_rise_cycle = -1;
    apb_write(REG_BIST_CONTROL, 1);
    guard = 0;
    while (done_rise_cycle < 0 && guard < 9000) begin
      step();
      guard++;
    end
    if (done_fall_cycle < 0 || done_rise_cycle < 0) begin
      model.fail("second BIST run not seen on mbist_done");
    end
    else begin
      run_cycles = int'(done_rise_cycle - done_fall_cycle);
      apb_read(REG_BIST_STATUS, status);
      $display("cycle %0d: BIST_STATUS %h, run of %0d cycles at the port, %0d in the register",
               cycle, status, run_cycles, status[28:16]);
      $display("FIGURE bist_cycles %0d", run_cycles);
      if (run_cycles > 6500)
        model.fail($sformatf("BIST run of %0d cycles exceeds 6500", run_cycles));
      if (status[2:0] != 3'b010 || mbist_fail !== 1'b0)
        model.fail("second BIST run did not pass");
      if (int'(status[28:16]) < run_cycles - 8 || int'(status[28:16]) > run_cycles + 8)
        model.fail("BIST_STATUS cycle count disagrees with the run seen at mbist_done");
    end
    expect_fail_map(0, "after the second run");

    // Find the cell that the SRAM model fails from here on
    if ($test$plusargs("sram_fault")) begin
      $display("cycle %0d: third run over a cell that reads back inverted", cycle);
      apb_write(REG_BIST_CONTROL, 1);
      guard = 0;
      while (mbist_done === 1'b1 && guard < 100) begin
        step();
        guard++;
      end
      while (mbist_done !== 1'b1 && guard < 9000) begin
        step();
        guard++;
      end
      if (mbist_fail !== 1'b1)
        model.fail("mbist_fail is low after a run over a failing cell");
      apb_expect(REG_BIST_STATUS, 32'h6, 32'h7, "BIST_STATUS after a run over a failing cell");
      apb_expect(REG_BIST_FAIL, 32'h8000_0000 | (32'd77 << 8) | 32'd11, 32'h8000_FF1F,
                 "BIST_FAIL names bank 5's high macro, row 77");
      expect_fail_map(18'd1 << 11, "after the run over the inverted cell");
      sram_fault_active = 1;

      // Read the map of a fourth run before its second group
      // Macro 11 is compared only in the second group, which begins 2,560 cycles after the start, so a map
      // that is not 0 before then was left by the third run.
      $display("cycle %0d: fourth run, map read before the second group", cycle);
      start_run(started);
      read_fail_map(1, "early in the fourth run", map);
      $display("cycle %0d: BIST_FAIL_MAP %h, %0d cycles after the start was written", cycle, map, cycle - started);
      if (map != 0)
        model.fail($sformatf("BIST_FAIL_MAP reads %h early in the fourth run, expected 0", map));
      if (cycle - started >= 2560)
        model.fail($sformatf("BIST_FAIL_MAP was read %0d cycles after the start, too late to show the clear",
                             cycle - started));

      // Expect macro 17 from the register file model in the last compare of this run
      expected = 18'd1 << 11;
      if ($test$plusargs("regfile_fault")) begin
        $display("cycle %0d: the register file model fails macro 17 in the last compare of the run", cycle);
        expected |= 18'd1 << 17;
      end
      poll_run(expected, "fourth run", map);
      expect_fail_map(expected, "after the fourth run");
      apb_expect(REG_BIST_STATUS, 32'h6, 32'h7, "BIST_STATUS after the fourth run");
      apb_expect(REG_BIST_FAIL, 32'h8000_0000 | (32'd77 << 8) | 32'd11, 32'h8000_FF1F,
                 "BIST_FAIL after the fourth run names macro 11, row 77");
    end

    test_fail_map();

    $display("cycle %0d: leaving BIST mode through a core reset", cycle);
    mbist_request = 0;
    core_reset(10);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      model.fail("mbist_done or mbist_fail still set after the core reset");
    expect_fail_map(0, "after leaving BIST mode");
    apb_expect(REG_WF_SIZE, 32'h80, 32'hFF, "WF_SIZE after the core reset");
    call_chain(80);
    drain();
    retire_all();
    unwind_to(40, 30);
    check_quiet();

    // Return a register stored in the failing row: parity sets its NaT bit
    if (sram_fault_active) begin
      $display("cycle %0d: register of slot 621 returned from the failing row", cycle);
      call_chain(175);
      drain();
      retire_all();
      unwind_to(560, 30);
      drain();
      apb_expect(REG_ERROR_STATUS, 32'h0000_0001, 32'h0000_0001, "ERROR_STATUS after reads of the failing row");
      apb_expect(REG_PARITY_INFO, 32'h8000_0000 | 32'd621, 32'h8001_07FF, "PARITY_INFO names slot 621");
    end
  endtask

  // 4. Back-pressure on every channel

  task automatic test_backpressure();
    drain_retires = 1;
    apb_write(REG_HIGH_WATER, 64);
    apb_write(REG_LOW_WATER, 1024);
    response_latency = round_trip + 16;
    response_jitter = 50;
    credit_delay = 4;
    credit_jitter = 30;
    withhold_permille = 4;
    withhold_min = 50;
    withhold_max = 400;
    fill_ready_permille = 700;
    fill_stall_permille = 4;
    fill_stall_min = 100;
    fill_stall_max = 700;
    random_frontend = 1;
    mispredict_permille = 6;
    idle(4000);

    $display("cycle %0d: request credits withheld", cycle);
    credit_withhold = 1;
    idle(1500);
    credit_withhold = 0;
    $display("cycle %0d: responses held, fill ready low", cycle);
    response_hold = 1;
    fill_hold = 1;
    idle(1500);
    response_hold = 0;
    fill_hold = 0;
    idle(2500);
    random_frontend = 0;
    withhold_permille = 0;
    fill_stall_permille = 0;
    retire_all();
    check_quiet();
  endtask

  // 5. Registers

  task automatic test_registers();
    $display("cycle %0d: reset values", cycle);
    apb_expect(REG_ID, 32'h5253_4501, 32'hFFFF_FFFF, "ID");
    apb_expect(REG_CORE_STATUS, 1, 1, "CORE_STATUS");
    apb_expect(REG_WF_SIZE, 32'h80, 32'hFF, "WF_SIZE");
    apb_expect(REG_BSP_BASE_LO, 0, 32'hFFFF_FFFF, "BSP_BASE_LO");
    apb_expect(REG_BSP_BASE_HI, 0, 32'hFFFF, "BSP_BASE_HI");
    apb_expect(REG_HIGH_WATER, 512, 32'hFFF, "HIGH_WATER");
    apb_expect(REG_LOW_WATER, 256, 32'hFFF, "LOW_WATER");
    apb_expect(REG_CONTROL, 1, 32'h3, "CONTROL");
    apb_expect(REG_ERROR_STATUS, 0, 32'h000F_FF07, "ERROR_STATUS");
    apb_expect(REG_PARITY_INFO, 0, 32'h8000_0000, "PARITY_INFO");
    apb_expect(REG_BIST_STATUS, 0, 32'h7, "BIST_STATUS");
    apb_expect(REG_BIST_FAIL, 0, 32'h8000_0000, "BIST_FAIL");
    expect_fail_map(0, "reset value");
    apb_expect(REG_TOP_FE, 0, 32'hFFFF, "TOP_FE");
    apb_expect(REG_TOP, 0, 32'hFFFF, "TOP");
    apb_expect(REG_DIRTY, 0, 32'hFFFF, "DIRTY");
    apb_expect(REG_BOTTOM, 0, 32'hFFFF, "BOTTOM");
    apb_expect(REG_TAGS, 0, 32'h003F_1F00, "TAGS");

    $display("cycle %0d: read and write", cycle);
    apb_write(REG_WF_SIZE, 32'h05);
    apb_expect(REG_WF_SIZE, 32'h85, 32'hFF, "WF_SIZE after writing 0x05");
    apb_write(REG_WF_SIZE, 32'h7F);
    apb_expect(REG_WF_SIZE, 32'hFF, 32'hFF, "WF_SIZE after writing 0x7F");
    apb_write(REG_WF_SIZE, 32'hC4);
    apb_expect(REG_WF_SIZE, 32'hC4, 32'hFF, "WF_SIZE after writing 0xC4");
    apb_write(REG_BSP_BASE_LO, 32'hFFFF_FFFF);
    apb_expect(REG_BSP_BASE_LO, 32'hFFFF_FE00, 32'hFFFF_FFFF, "BSP_BASE_LO after writing ones");
    apb_write(REG_BSP_BASE_LO, 32'hA5A5_A5A5);
    apb_expect(REG_BSP_BASE_LO, 32'hA5A5_A400, 32'hFFFF_FFFF, "BSP_BASE_LO after writing A5A5A5A5");
    apb_write(REG_BSP_BASE_HI, 32'hFFFF_5AC3);
    apb_expect(REG_BSP_BASE_HI, 32'h5AC3, 32'hFFFF, "BSP_BASE_HI");
    apb_write(REG_HIGH_WATER, 32'hABC);
    apb_expect(REG_HIGH_WATER, 32'hABC, 32'hFFF, "HIGH_WATER");
    apb_write(REG_LOW_WATER, 32'h543);
    apb_expect(REG_LOW_WATER, 32'h543, 32'hFFF, "LOW_WATER");
    apb_write(REG_CONTROL, 0);
    apb_expect(REG_CONTROL, 0, 32'h3, "CONTROL after writing 0");
    apb_write(REG_CONTROL, 1);
    apb_expect(REG_CONTROL, 1, 32'h3, "CONTROL after writing 1");
    apb_write(REG_BSP_BASE_LO, 0);
    apb_write(REG_BSP_BASE_HI, 0);
    apb_write(REG_HIGH_WATER, 512);
    apb_write(REG_LOW_WATER, 256);
    apb_write(REG_WF_SIZE, 32'h80);

    $display("cycle %0d: sticky protocol errors and RW1C", cycle);
    cmd_retire = 1;
    cmd_retire_tag = 5;
    step();
    idle(10);
    apb_expect(REG_ERROR_STATUS, 32'h0003_0004, 32'h000F_0007, "ERROR_STATUS after a retire of a tag that is not live");
    mispredict(9);
    idle(10);
    apb_expect(REG_ERROR_STATUS, 32'h0003_0004, 32'h000F_0007, "ERROR_STATUS keeps the first code");
    apb_write(REG_ERROR_STATUS, 0);
    apb_expect(REG_ERROR_STATUS, 32'h0003_0004, 32'h000F_0007, "ERROR_STATUS after writing 0");
    apb_write(REG_ERROR_STATUS, 32'h4);
    apb_expect(REG_ERROR_STATUS, 0, 32'h0000_0007, "ERROR_STATUS after clearing bit 2");
    mispredict(9);
    idle(10);
    apb_expect(REG_ERROR_STATUS, 32'h0004_0004, 32'h000F_0007, "ERROR_STATUS after a mispredict of a tag that is not live");
    apb_write(REG_ERROR_STATUS, 32'h7);
    apb_expect(REG_TAGS, 0, 32'h003F_1F00, "TAGS after ignored retire and mispredicts");
    bogus_spill = 1;
    idle(30);
    if (bogus_spill)
      model.fail("a spill lane with no order was not taken");
    apb_expect(REG_ERROR_STATUS, 32'h0001_0004, 32'h000F_0007, "ERROR_STATUS after a spill lane with no order");
    apb_write(REG_ERROR_STATUS, 32'h7);
    apb_expect(REG_ERROR_STATUS, 0, 32'h0000_0007, "ERROR_STATUS cleared");

    // Write the read-only map, which completes without pslverr and changes nothing
    $display("cycle %0d: writes of BIST_FAIL_MAP", cycle);
    apb_write(REG_BIST_FAIL_MAP, 32'hFFFF_FFFF);
    expect_fail_map(0, "after writing ones");
    apb_write(REG_BIST_FAIL_MAP, 32'h0003_FFFF);
    expect_fail_map(0, "after writing 0003FFFF");

    $display("cycle %0d: unmapped addresses", cycle);
    apb_expect_error(0, 12'h008, "read of 0x008");
    apb_expect_error(1, 12'h00C, "write of 0x00C");
    apb_expect_error(0, 12'h07C, "read of 0x07C");
    apb_expect_error(1, 12'h07C, "write of 0x07C");
    apb_expect_error(0, 12'h054, "read of 0x054");
    apb_expect_error(1, 12'h400, "write of 0x400");
    apb_expect_error(0, 12'hFFC, "read of 0xFFC");
    apb_expect(REG_WF_SIZE, 32'h80, 32'hFF, "WF_SIZE after unmapped writes");

    $display("cycle %0d: traffic with the restored setup", cycle);
    call_chain(60);
    drain();
    retire_all();
    unwind_to(20, 40);
    check_quiet();

    order_queue_overflow();

    $display("cycle %0d: wrong tag and a credit too many", cycle);
    cmd_tag = (model.next_tag + 3) % TAGS;
    branch();
    idle(10);
    apb_expect(REG_ERROR_STATUS, 32'h0005_0004, 32'h000F_0007, "ERROR_STATUS after a branch with a wrong tag");
    apb_expect(REG_TAGS, {10'd0, 6'(model.live.size()), 3'd0, 5'(model.next_tag), 8'd0}, 32'h003F_1F00,
               "TAGS after a branch with a wrong tag");
    apb_write(REG_ERROR_STATUS, 32'h7);
    retire_all();
    settle_l2();
    extra_credit = 1;
    idle(10);
    apb_expect(REG_ERROR_STATUS, 32'h0007_0004, 32'h000F_0007, "ERROR_STATUS after a credit with no request");
    apb_write(REG_ERROR_STATUS, 32'h7);
    call_chain(20);
    drain();
    retire_all();
    unwind_to(20, 40);
    check_quiet();

    // Cases of the faults seen at the ports
    test_port_faults();
  endtask

  // Fill an order queue with held work, then present events that would overflow it
  task automatic expect_overflow_dropped(int op, int sof, int sol, string what);
    int top_fe = model.fe.top_fe;
    if (model.order_kind(op, sof, sol) == KIND_NONE)
      model.fail($sformatf("%s would order no work", what));
    present_dropped(op, sof, sol);
    idle(10);
    apb_expect(REG_ERROR_STATUS, 32'h0002_0004, 32'h000F_0007, {"ERROR_STATUS after ", what});
    apb_expect(REG_TOP_FE, 32'(top_fe), 32'hFFFF, {"TOP_FE after ", what});
    expect_tags(what);
    apb_write(REG_ERROR_STATUS, 32'h7);
  endtask

  // An order of the other kind still has room
  task automatic expect_order_taken(int op, int sof, int sol, string what);
    if (model.order_kind(op, sof, sol) == KIND_NONE)
      model.fail($sformatf("%s would order no work", what));
    present_event(op, sof, sol);
    idle(10);
    apb_expect(REG_ERROR_STATUS, 0, 32'h0000_0004, {"ERROR_STATUS after ", what});
    apb_expect(REG_TOP_FE, 32'(model.fe.top_fe), 32'hFFFF, {"TOP_FE after ", what});
    expect_tags(what);
  endtask

  task automatic expect_tags(string what);
    apb_expect(REG_TAGS, {10'd0, 6'(model.live.size()), 3'd0, 5'(model.next_tag), 3'd0, 5'(model.oldest_tag())},
               model.live.size() > 0 ? 32'h003F_1F1F : 32'h003F_1F00, {"TAGS after ", what});
  endtask

  task automatic order_queue_overflow();
    string spills, fills;
    spills = $sformatf("%0d spills wait", MAX_SPILL_ORDERS);
    fills = $sformatf("%0d fills wait", MAX_FILL_ORDERS);

    // Hold every spill order that the limit allows
    $display("cycle %0d: %0d spill orders held at the working file", cycle, MAX_SPILL_ORDERS);
    call_chain(40);
    drain();
    retire_all();
    spill_pause = 1;
    while (model.outstanding(KIND_SPILL) < MAX_SPILL_ORDERS) begin
      if (model.live.size() > 8)
        cmd_retire = 1;
      call(124, 4);
    end
    branch();
    expect_overflow_dropped(OP_CALL, 124, 4, {"a call while ", spills});
    expect_overflow_dropped(OP_MARKER, 127, 20, {"a frame marker while ", spills});
    expect_order_taken(OP_RETURN, 124, 40, {"a return while ", spills});
    spill_pause = 0;
    drain();
    retire_all();

    // Hold every fill order that the limit allows
    $display("cycle %0d: %0d fill orders held at the working file", cycle, MAX_FILL_ORDERS);
    fill_hold = 1;
    while (model.outstanding(KIND_FILL) < MAX_FILL_ORDERS) begin
      if (model.live.size() > 8)
        cmd_retire = 1;
      return_to(124, 8);
    end
    idle(40);
    expect_overflow_dropped(OP_RETURN, 124, 8, {"a return while ", fills});
    expect_order_taken(OP_CALL, 124, 127, {"a call while ", fills});
    fill_hold = 0;
    drain();
    retire_all();
    check_quiet();
    unwind_to(20, 40);
    check_quiet();
  endtask

  // 6. Core reset alone in mid-traffic

  // Every register after a core reset: setup values at reset, no error, and the store state of the model
  task automatic expect_registers_after_core_reset();
    logic [31:0] tags;
    apb_expect(REG_ID, 32'h5253_4501, 32'hFFFF_FFFF, "ID after the core reset");
    apb_expect(REG_CORE_STATUS, 1, 32'hFFFF_FFFF, "CORE_STATUS after the core reset");
    apb_expect(REG_WF_SIZE, 32'h80, 32'hFFFF_FFFF, "WF_SIZE after the core reset");
    apb_expect(REG_BSP_BASE_LO, 0, 32'hFFFF_FFFF, "BSP_BASE_LO after the core reset");
    apb_expect(REG_BSP_BASE_HI, 0, 32'hFFFF_FFFF, "BSP_BASE_HI after the core reset");
    apb_expect(REG_HIGH_WATER, 512, 32'hFFFF_FFFF, "HIGH_WATER after the core reset");
    apb_expect(REG_LOW_WATER, 256, 32'hFFFF_FFFF, "LOW_WATER after the core reset");
    apb_expect(REG_CONTROL, 1, 32'hFFFF_FFFF, "CONTROL after the core reset");
    apb_expect(REG_ERROR_STATUS, 0, 32'hFFFF_FFFF, "ERROR_STATUS after the core reset");
    apb_expect(REG_PARITY_INFO, 0, 32'hFFFF_FFFF, "PARITY_INFO after the core reset");
    apb_expect(REG_BIST_STATUS, 0, 32'hFFFF_FFFF, "BIST_STATUS after the core reset");
    apb_expect(REG_BIST_FAIL, 0, 32'hFFFF_FFFF, "BIST_FAIL after the core reset");
    expect_fail_map(0, "after the core reset");
    apb_expect(REG_TOP_FE, 32'(model.fe.top_fe), 32'hFFFF_FFFF, "TOP_FE after the core reset");
    apb_expect(REG_TOP, 32'(model.fe.top_fe), 32'hFFFF_FFFF, "TOP after the core reset");
    apb_expect(REG_DIRTY, 0, 32'hFFFF_FFFF, "DIRTY after the core reset");
    apb_expect(REG_BOTTOM, 0, 32'hFFFF_FFFF, "BOTTOM after the core reset");
    tags = {10'd0, 6'(model.live.size()), 3'd0, 5'(model.next_tag), 3'd0, 5'(model.live.size() > 0 ? model.oldest_tag() : 0)};
    apb_expect(REG_TAGS, tags, 32'hFFFF_FFFF, "TAGS after the core reset");
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      model.fail($sformatf("mbist_done %b and mbist_fail %b after the core reset", mbist_done, mbist_fail));
  endtask

  // Wait until spill, fill, background and checkpoint work are all in flight
  task automatic wait_for_work_in_flight();
    int guard = 0;
    while (!(wf_fill_valid === 1'b1 && (spill_beat.valid || model.spill_queue.size() > 0) && reads_outstanding > 0 &&
             model.live.size() > 0) && guard < 5000) begin
      step();
      guard++;
    end
    $display("cycle %0d: in flight before the reset: fill beat %b, %0d spill lanes, %0d fill lanes, %0d L2 reads, %0d L2 credits due, %0d live tags, %0d orders",
             cycle, wf_fill_valid, model.spill_queue.size() + (spill_beat.valid ? 1 : 0), model.fill_queue.size(),
             reads_outstanding, credit_due.size(), model.live.size(), model.outstanding());
    if (guard >= 5000)
      model.fail("spill, fill, background and checkpoint work were never in flight together");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    longint fall, rise, first, spill_event, spill_first, return_cycle;
    int guard;
    bit error;
    int latency;
    drain_retires = 1;

    // Measure the return latency of a frame on die before the reset
    call(120, 60);
    call(120, 60);
    retire_all();
    drain();
    idle(20);
    return_to(120, 60);
    return_cycle = last_event_cycle;
    drain();
    retire_all();
    latency = model.return_latency(last_event_order);
    $display("cycle %0d: return before the reset: first four registers %0d cycles later", cycle, latency);

    // Leave every setup and status register away from its reset value
    set_wf_size(8'hA0);
    set_bsp_base(64'h0000_7654_3210_0000);
    apb_write(REG_HIGH_WATER, 100);
    apb_write(REG_LOW_WATER, 2000);
    fill_ready_permille = 800;
    random_frontend = 1;
    guard = 0;
    while (model.fe.top_fe < STORE_REGS + 600 && guard < 20000) begin
      step();
      guard++;
    end
    extra_credit = 1;
    error_next_read = 1;
    guard = 0;
    while ((extra_credit || error_next_read) && guard < 20000) begin
      step();
      guard++;
    end
    idle(20);
    apb_read(REG_ERROR_STATUS, value);
    $display("cycle %0d: ERROR_STATUS %h before the reset", cycle, value);
    if (value[2] !== 1'b1 || value[1] !== (l2_errors_injected > 0))
      model.fail($sformatf("ERROR_STATUS reads %h before the reset, expected the protocol bit and %0d L2 errors", value,
                           l2_errors_injected));

    $display("cycle %0d: core reset in mid-traffic", cycle);
    wait_for_work_in_flight();
    events_in_reset = 1;
    reset_request = 400;
    step();
    fall = cycle;
    random_frontend = 0;
    guard = 0;
    while (rse_ready !== 1'b0 && guard < 10) begin
      step();
      guard++;
    end
    $display("cycle %0d: rse_ready low %0d cycles after rst_n fell", cycle, cycle - fall);
    if (cycle > fall + 3)
      model.fail($sformatf("rse_ready fell %0d cycles after rst_n", cycle - fall));
    idle(10);
    apb_expect_error(0, REG_WF_SIZE, "read of WF_SIZE during the core reset");
    apb_expect_error(1, REG_HIGH_WATER, "write of HIGH_WATER during the core reset");
    apb_expect(REG_ID, 32'h5253_4501, 32'hFFFF_FFFF, "ID during the core reset");
    apb_expect(REG_CORE_STATUS, 0, 1, "CORE_STATUS during the core reset");
    if (reset_request == 0)
      model.fail("core reset ended before the APB accesses");

    // Start an APB write as rst_n rises, and present a call in the first cycle the block accepts
    cmd_event = 1;
    cmd_op = OP_CALL;
    cmd_sof = 120;
    cmd_sol = 60;
    while (reset_request > 0)
      step();
    apb_start(1, REG_LOW_WATER, 77);
    rise = cycle + 1;
    guard = 0;
    while (!in_service && guard < 100) begin
      step();
      guard++;
    end
    first = cycle;
    events_in_reset = 0;
    $display("cycle %0d: block ready %0d cycles after rst_n rose, first event in cycle %0d", cycle, first - rise,
             last_event_cycle);
    if (first > rise + 4)
      model.fail("rse_ready rose late after the core reset");
    if (last_event_cycle != first)
      model.fail("the first event was not presented in the first cycle with rse_ready high");

    // The first APB access after the reset completes with pslverr and changes nothing, or is served
    apb_wait();
    error = apb_response_error;
    apb_read(REG_LOW_WATER, value);
    $display("cycle %0d: LOW_WATER written as rst_n rose ended with pslverr %0b, reads %0d", cycle, error, value[11:0]);
    if (value[11:0] != (error ? 12'd256 : 12'd77))
      model.fail($sformatf("LOW_WATER reads %0d after a write with pslverr %0b", value[11:0], error));
    apb_write(REG_LOW_WATER, 256);

    // Every register before any order, with the first call's tag live
    expect_registers_after_core_reset();

    // A spill from the cycle after its call and a return of the same registers behind it
    call(120, 60);
    spill_event = last_event_cycle;
    return_to(120, 60);
    spill_first = -1;
    guard = 0;
    while (spill_first < 0 && guard < 100) begin
      if (wf_spill_valid && wf_spill_ready === 1'b1)
        spill_first = cycle;
      step();
      guard++;
    end
    $display("cycle %0d: call in cycle %0d, its first spill beat taken in cycle %0d", cycle, spill_event, spill_first);
    if (spill_first != spill_event + 1 && spill_first != spill_event + 2)
      model.fail("the first spill beat after the reset was not presented in the cycle after its event");
    drain();

    // Return latency from a store that the reset emptied
    fill_ready_permille = 1000;
    call(120, 60);
    retire_all();
    drain();
    idle(20);
    return_to(120, 60);
    return_cycle = last_event_cycle;
    drain();
    $display("cycle %0d: return after the reset: first four registers %0d cycles later", cycle,
             model.return_latency(last_event_order));
    if (model.return_latency(last_event_order) != latency)
      model.fail($sformatf("return latency %0d after the reset, %0d before it", model.return_latency(last_event_order),
                           latency));
    retire_all();
    check_quiet();

    random_frontend = 1;
    idle(3000);
    random_frontend = 0;
    check_quiet();

    scan_test_resets();
    apb_read_across_short_core_reset();
    apb_write_across_second_core_reset();
    apb_status_across_second_core_reset();
  endtask

  // In test_mode both resets bypass their synchronizers, and only the output register delays rse_ready
  task automatic scan_test_resets();
    longint fell, rose;
    int guard;

    $display("cycle %0d: test_mode with both resets high", cycle);
    retire_all();
    drain();
    set_wf_size(8'hB3);

    // Stop background work first, because in test_mode the store reads return write data
    apb_write(REG_CONTROL, 0);
    settle_l2();
    test_mode_request = 1;
    idle(20);
    apb_expect(REG_CORE_STATUS, 1, 1, "CORE_STATUS in test_mode");
    apb_expect(REG_WF_SIZE, 32'hB3, 32'hFF, "WF_SIZE in test_mode");

    $display("cycle %0d: core reset in test_mode", cycle);
    reset_request = 6;
    step();
    fell = cycle;
    guard = 0;
    while (rse_ready === 1'b1 && guard < 10) begin
      step();
      guard++;
    end
    $display("cycle %0d: rse_ready low %0d cycles after rst_n fell in test_mode", cycle, cycle - fell);
    if (cycle > fell + 1)
      model.fail($sformatf("rse_ready fell %0d cycles after rst_n in test_mode, the reset must follow its pin", cycle - fell));
    while (reset_request > 0)
      step();
    rose = cycle + 1;
    guard = 0;
    while (rse_ready !== 1'b1 && guard < 10) begin
      step();
      guard++;
    end
    $display("cycle %0d: rse_ready high %0d cycles after rst_n rose in test_mode", cycle, cycle - rose);
    if (cycle > rose + 1)
      model.fail($sformatf("rse_ready rose %0d cycles after rst_n in test_mode, the reset must follow its pin", cycle - rose));
    while (!in_service)
      step();
    wait_core_status();
    apb_expect(REG_WF_SIZE, 32'h80, 32'hFF, "WF_SIZE after a core reset in test_mode");

    $display("cycle %0d: APB reset in test_mode", cycle);
    apb_reset_cycles = 2;
    idle(30);
    apb_start(0, REG_ID, 0);
    apb_wait();
    if (apb_response_error || apb_response_data != 32'h5253_4501)
      model.fail("ID read right after an APB reset in test_mode failed");
    apb_expect(REG_CORE_STATUS, 1, 1, "CORE_STATUS after an APB reset in test_mode");

    $display("cycle %0d: back to functional use", cycle);
    test_mode_request = 0;
    core_reset(8);
    call_chain(60);
    drain();
    retire_all();
    unwind_to(20, 40);
    check_quiet();
  endtask

  // Read BIST_STATUS with a core reset of four cycles placed at each cycle after the request is launched
  // From about 15 cycles on, rst_n falls some 16 ns after the core's acknowledge, while the APB side is still
  // synchronizing it and the request is still high when the reset ends.
  task automatic apb_read_across_short_core_reset();
    logic [31:0] value;
    int served = 0;
    int refused = 0;

    case_begin("apb_read_across_short_core_reset");
    for (int delay = 0; delay < 24; delay++) begin
      apb_start(0, REG_BIST_STATUS, 0);
      wait (apb_penable === 1'b1);
      @(posedge pclk);
      repeat (delay) step();
      reset_request = 4;
      apb_wait();
      if (!apb_done) begin
        model.fail($sformatf("read of BIST_STATUS with a core reset %0d cycles after launch did not complete", delay));
        break;
      end
      $display("cycle %0d: read of BIST_STATUS, core reset %0d cycles after launch: pslverr %0b, data %h", cycle,
               delay, apb_response_error, apb_response_data);
      if (apb_response_error)
        refused++;
      else
        served++;
      if (!apb_response_error && apb_response_data !== 32'd0)
        model.fail($sformatf("BIST_STATUS read across a core reset gave %h without pslverr", apb_response_data));

      // Serve the next access once CORE_STATUS is set
      while (!in_service)
        step();
      wait_core_status();
      apb_write(REG_HIGH_WATER, 32'(delay + 1));
      apb_expect(REG_HIGH_WATER, 32'(delay + 1), 32'hFFF, "HIGH_WATER written after the core reset");
    end
    $display("cycle %0d: %0d reads served and %0d refused across a core reset", cycle, served, refused);
    case_end();
  endtask

  // Write HIGH_WATER back to back while a second core reset of four cycles follows a first one
  // The second rst_n falls 16 to 63 cycles after the first, in steps of one cycle from the same pclk phase.
  // This spans the end of the first reset's handshake, where the core has cleared its reset flag and the APB
  // slave still holds its taken flag. Writes start 20 cycles after the first rst_n, once the slave refuses
  // them at once. A write that waited for the core domain and ended with pslverr must leave HIGH_WATER at
  // 512, and one started after the second rst_n fell that completed must be performed.
  task automatic apb_write_across_second_core_reset();
    logic [31:0] value, written;
    longint first_fall, second_fall, started;
    int writes, waiting, guard;
    bit busy, answered, stop, refused;
    int refusals = 0;
    int completions = 0;

    case_begin("apb_write_across_second_core_reset");
    for (int delay = 16; delay < 64; delay++) begin
      @(posedge pclk);
      step();
      reset_request = 4;
      first_fall = cycle + 1;
      second_fall = -1;

      // Issue the second reset on time and each write as soon as the one before has ended
      writes = 0;
      busy = 0;
      stop = 0;
      guard = 0;
      while (!stop && guard < 1000) begin
        step();
        guard++;
        if (cycle + 1 == first_fall + delay) begin
          reset_request = 4;
          second_fall = cycle + 1;
        end
        if (busy && !answered && apb_psel === 1'b1 && apb_penable === 1'b1) begin
          if (apb_pready === 1'b1)
            answered = 1;
          else
            waiting++;
        end

        // Stop at a write that reached the core domain and was refused, or at one served after the second reset
        if (busy && apb_done) begin
          busy = 0;
          writes++;
          refused = apb_response_error;
          if (second_fall >= 0 && refused && waiting * period_ns > 10.0)
            stop = 1;
          if (second_fall >= 0 && started >= second_fall && !refused)
            stop = 1;
        end
        if (!busy && !stop && cycle >= first_fall + 20) begin
          written = 32'h800 | (32'(delay) << 5) | 32'(writes % 32);
          apb_start(1, REG_HIGH_WATER, written);
          started = cycle;
          waiting = 0;
          answered = 0;
          busy = 1;
        end
      end
      if (!stop) begin
        model.fail($sformatf("writes of HIGH_WATER with a second core reset %0d cycles after the first did not end", delay));
        break;
      end

      // Read HIGH_WATER once CORE_STATUS is set
      wait_core_domain();
      apb_read(REG_HIGH_WATER, value);
      $display("cycle %0d: second rst_n %0d cycles after the first, write %0d of %0d: pslverr %0b after %0d waiting cycles, HIGH_WATER reads %0d",
               cycle, delay, writes, written[11:0], refused, waiting, value[11:0]);
      if (refused) begin
        refusals++;
        if (value[11:0] != 12'd512)
          model.fail($sformatf("HIGH_WATER reads %0d after a write of %0d that ended with pslverr, expected 512 (second rst_n %0d cycles after the first)",
                               value[11:0], written[11:0], delay));
      end
      else begin
        completions++;
        if (value[11:0] != written[11:0])
          model.fail($sformatf("HIGH_WATER reads %0d after a write of %0d that completed after the second core reset (second rst_n %0d cycles after the first)",
                               value[11:0], written[11:0], delay));
      end
    end
    $display("cycle %0d: %0d placements ended on a write refused after waiting, %0d on a write served", cycle,
             refusals, completions);
    case_end();
  endtask

  // Poll CORE_STATUS while a second core reset of four cycles follows a first one
  // The second rst_n falls 16 to 63 cycles after the first, as in apb_write_across_second_core_reset. The core
  // domain enters reset at most 3 clk cycles after rst_n falls, and CORE_STATUS[0] must read 0 from three pclk
  // cycles (30 ns) after that. A read returns the value at the pclk edge that raises apb_pready, so every read
  // answered 3 clk cycles plus 30 ns after the second rst_n fell, or later, must read 0 until one reads 1.
  // HIGH_WATER must then read 512 and take a write without pslverr, and CORE_STATUS must still read 1.
  // Back-to-back reads are answered at every fourth pclk edge, so the first reset is moved against them by the
  // delay modulo 4 pclk cycles, and four placements in a row read at each pclk phase.
  task automatic apb_status_across_second_core_reset();
    logic [31:0] value, written, ignored;
    longint first_fall, second_fall;
    realtime bound, seen;
    realtime earliest = 1.0e9;
    realtime latest = 0.0;
    int zeros, guard;
    bit busy, stop, refused;

    case_begin("apb_status_across_second_core_reset");
    for (int delay = 16; delay < 64; delay++) begin
      // Start the reads, then the first reset 0 to 3 pclk cycles later
      @(posedge pclk);
      apb_start(0, REG_CORE_STATUS, 0);
      repeat (delay % 4)
        @(posedge pclk);
      step();
      reset_request = 4;
      first_fall = cycle + 1;
      second_fall = first_fall + delay;

      // Issue the second reset on time and read CORE_STATUS back to back
      bound = 0.0;
      zeros = 0;
      busy = 1;
      stop = 0;
      guard = 0;
      while (!stop && guard < 1000) begin
        step();
        guard++;
        if (cycle + 1 == second_fall)
          reset_request = 4;
        if (cycle == second_fall)
          bound = reset_fall_time + 3.0 * period_ns + 30.0;
        if (busy && apb_done) begin
          busy = 0;
          if (cycle > second_fall && apb_answer_time >= bound) begin
            if (apb_response_data[0] === 1'b1) begin
              stop = 1;
              seen = apb_answer_time - reset_fall_time;
            end
            else if (apb_response_data[0] === 1'b0)
              zeros++;
            else
              model.fail($sformatf("CORE_STATUS reads %h after the second core reset", apb_response_data));
          end
        end
        if (!busy && !stop) begin
          apb_start(0, REG_CORE_STATUS, 0);
          busy = 1;
        end
      end
      if (!stop) begin
        model.fail($sformatf("CORE_STATUS did not read 1 after a second core reset %0d cycles after the first", delay));
        break;
      end
      $display("cycle %0d: second rst_n %0d cycles after the first: CORE_STATUS read 0 %0d times from the bound, then 1 at %0.1f ns after rst_n fell",
               cycle, delay, zeros, seen);
      if (seen < earliest)
        earliest = seen;
      if (seen > latest)
        latest = seen;

      // Read and write HIGH_WATER at once
      apb_access(0, REG_HIGH_WATER, 0, value, refused);
      if (refused) begin
        model.fail($sformatf("HIGH_WATER read ended with pslverr after CORE_STATUS read 1 (second rst_n %0d cycles after the first)",
                             delay));
        wait_core_domain();
        continue;
      end
      if (value[11:0] != 12'd512)
        model.fail($sformatf("HIGH_WATER reads %0d after the second core reset, expected 512 (second rst_n %0d cycles after the first)",
                             value[11:0], delay));
      written = 32'h400 | 32'(delay);
      apb_access(1, REG_HIGH_WATER, written, ignored, refused);
      if (refused)
        model.fail($sformatf("HIGH_WATER write ended with pslverr after CORE_STATUS read 1 (second rst_n %0d cycles after the first)",
                             delay));
      apb_access(0, REG_HIGH_WATER, 0, value, refused);
      if (refused || value[11:0] != written[11:0])
        model.fail($sformatf("HIGH_WATER read back %0d with pslverr %0b after a write of %0d (second rst_n %0d cycles after the first)",
                             value[11:0], refused, written[11:0], delay));
      apb_expect(REG_CORE_STATUS, 32'd1, 32'd1, "CORE_STATUS after HIGH_WATER was written");
    end
    $display("cycle %0d: CORE_STATUS read 1 for good from %0.1f to %0.1f ns after the second rst_n fell", cycle,
             earliest, latest);
    case_end();
  endtask

  // 7. APB reset alone in mid-access

  // Registers that traffic leaves alone, read before and after each APB reset
  localparam int KEPT_REGISTERS = 11;
  localparam logic [11:0] KEPT_ADDRESS [KEPT_REGISTERS] = '{REG_ID, REG_CORE_STATUS, REG_WF_SIZE, REG_BSP_BASE_LO,
      REG_BSP_BASE_HI, REG_LOW_WATER, REG_CONTROL, REG_PARITY_INFO, REG_BIST_STATUS, REG_BIST_FAIL,
      REG_BIST_FAIL_MAP};

  task automatic read_kept_registers(output logic [31:0] value [KEPT_REGISTERS]);
    for (int r = 0; r < KEPT_REGISTERS; r++)
      apb_read(KEPT_ADDRESS[r], value[r]);
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] kept [KEPT_REGISTERS];
    logic [31:0] status;
    longint base = 64'h0000_1234_5678_9A00;

    drain_retires = 1;
    set_wf_size(8'hB0);
    set_bsp_base(base);
    apb_write(REG_HIGH_WATER, 32'h345);
    apb_write(REG_LOW_WATER, 32'h0AB);
    random_frontend = 1;
    idle(1500);

    // Leave a protocol error logged, which no APB reset may clear
    extra_credit = 1;
    while (extra_credit)
      step();
    idle(20);
    read_kept_registers(kept);
    apb_read(REG_ERROR_STATUS, status);
    if (status[2] !== 1'b1)
      model.fail($sformatf("ERROR_STATUS reads %h, expected the protocol error", status));

    for (int round = 0; round < 3; round++) begin
      logic [31:0] old_value, new_value;
      logic [31:0] after [KEPT_REGISTERS];
      old_value = 32'h345;
      new_value = round == 1 ? 32'h1C7 : 32'h2AA;
      $display("cycle %0d: APB reset during the %s phase of a write", cycle, round == 2 ? "setup" : "access");
      apb_start(1, REG_HIGH_WATER, new_value);
      while (apb_phase != (round == 2 ? 1 : 2))
        step();
      apb_reset_cycles = 3;
      while (!apb_done)
        step();
      apb_start(0, REG_HIGH_WATER, 0);
      apb_wait();
      value = apb_response_data;
      if (!apb_done || apb_response_error) begin
        model.fail($sformatf("first access after the APB reset was not served (pslverr %0b)", apb_response_error));
        apb_read(REG_HIGH_WATER, value);
      end
      $display("cycle %0d: HIGH_WATER reads %h after the aborted write of %h", cycle, value[11:0], new_value[11:0]);
      if (value[11:0] != old_value[11:0] && value[11:0] != new_value[11:0])
        model.fail($sformatf("HIGH_WATER reads %h, neither the old %h nor the new value %h", value[11:0],
                             old_value[11:0], new_value[11:0]));
      if (value[11:0] != 12'h345)
        apb_write(REG_HIGH_WATER, 32'h345);

      // Compare every register that traffic leaves alone
      read_kept_registers(after);
      for (int r = 0; r < KEPT_REGISTERS; r++)
        if (after[r] !== kept[r])
          model.fail($sformatf("register %h reads %h after the APB reset, %h before it", KEPT_ADDRESS[r], after[r],
                               kept[r]));
      apb_expect(REG_ERROR_STATUS, status, 32'h000F_0007, "ERROR_STATUS after the APB reset");
      idle(500);
    end

    // The first access after an APB reset during a read goes to the core domain
    $display("cycle %0d: APB reset during a read", cycle);
    apb_start(0, REG_TOP, 0);
    while (apb_phase != 2)
      step();
    apb_reset_cycles = 2;
    while (!apb_done)
      step();
    apb_start(0, REG_WF_SIZE, 0);
    apb_wait();
    if (apb_response_error || apb_response_data != 32'hB0)
      model.fail($sformatf("WF_SIZE read right after the APB reset gave %h with pslverr %0b", apb_response_data,
                           apb_response_error));
    apb_expect(REG_ID, 32'h5253_4501, 32'hFFFF_FFFF, "ID after the APB reset");
    idle(1000);
    random_frontend = 0;
    apb_write(REG_ERROR_STATUS, 32'h7);
    check_quiet();
  endtask

  // 8. Parity and L2 response errors

  task automatic test_parity();
    logic [31:0] value;
    int position;

    $display("cycle %0d: poisoned register returned to the working file", cycle);
    call_chain(10);
    drain();
    retire_all();
    apb_write(REG_CONTROL, 3);
    model.poison_armed = 1;
    apb_expect(REG_CONTROL, 3, 3, "CONTROL while poison is armed");
    call(124, 4);
    drain();
    position = model.poisoned.size() > 0 ? model.poisoned[0] : -1;
    $display("cycle %0d: poison written at position %0d", cycle, position);
    apb_expect(REG_CONTROL, 1, 3, "CONTROL after the poisoned write");
    apb_expect(REG_ERROR_STATUS, 0, 32'h7, "ERROR_STATUS before the poisoned register is read");
    return_to(124, 8);
    drain();
    apb_expect(REG_ERROR_STATUS, 32'h0000_0101, 32'h0000_FF03, "ERROR_STATUS after one parity error");
    apb_expect(REG_PARITY_INFO, 32'h8000_0000 | 32'(position & 32'h7FF), 32'h8001_07FF, "PARITY_INFO");
    apb_write(REG_ERROR_STATUS, 1);
    apb_expect(REG_ERROR_STATUS, 0, 32'h0000_FF03, "ERROR_STATUS after clearing the parity error");
    apb_expect(REG_PARITY_INFO, 0, 32'h8000_0000, "PARITY_INFO after clearing the parity error");
    retire_all();
    unwind_to(0, 40);
    check_quiet();

    $display("cycle %0d: poisoned register written to L2 by background spill", cycle);
    fresh_start();
    model.nat_permille = 0;
    call_chain(10);
    drain();
    retire_all();
    apb_write(REG_CONTROL, 3);
    model.poison_armed = 1;
    call(124, 4);
    call_chain(12);
    drain();
    retire_all();
    position = model.poisoned.size() > 0 ? model.poisoned[0] : -1;
    apb_write(REG_HIGH_WATER, 0);
    settle_l2();
    apb_expect(REG_ERROR_STATUS, 32'h0000_0001, 32'h0000_0003, "ERROR_STATUS after background spill read the poison");
    apb_expect(REG_PARITY_INFO, 32'h8000_0000 | 32'(position & 32'h7FF), 32'h8001_07FF, "PARITY_INFO after background spill");
    apb_write(REG_ERROR_STATUS, 1);
    check_quiet();
    unwind_to(0, 40);
    check_quiet(1);

    $display("cycle %0d: L2 response error on a data beat", cycle);
    fresh_start();
    apb_write(REG_HIGH_WATER, 0);
    for (int n = 0; n < 42; n++) begin
      if (model.live.size() > 8)
        cmd_retire = 1;
      call(127, 64);
    end
    drain();
    retire_all();
    settle_l2();
    error_next_read = 1;
    unwind_to(64, 64);
    if (l2_errors_injected == 0)
      model.fail("no L2 read took the injected response error");
    apb_expect(REG_ERROR_STATUS, 32'h2, 32'h3, "ERROR_STATUS after an L2 response error");
    apb_write(REG_ERROR_STATUS, 2);
    apb_expect(REG_ERROR_STATUS, 0, 32'h3, "ERROR_STATUS after clearing the L2 error");
    check_quiet();
  endtask

  // 9 and 10. Random traffic

  task automatic random_setup();
    longint base;
    int size, high, low;
    size = pick(128, 255);
    base = {16'(random32()), random32() & 32'hFFFF_FE00};
    high = pick(0, 1500);
    low = pick(0, 1200);
    $display("cycle %0d: WF_SIZE %0d, BSP_BASE %h, HIGH_WATER %0d, LOW_WATER %0d", cycle, size, base, high, low);
    set_wf_size(size);
    set_bsp_base(base);
    apb_write(REG_HIGH_WATER, 32'(high));
    apb_write(REG_LOW_WATER, 32'(low));
    fill_ready_permille = pick(500, 1000);
    response_latency = pick(round_trip, round_trip + 26);
    response_jitter = pick(0, 20);
    credit_delay = pick(1, 8);
    credit_jitter = pick(0, 6);
    spill_gap_permille = pick(0, 200);
    model.spill_delay = pick(0, 2);
    mispredict_permille = 12;
    retire_permille = pick(150, 400);
    event_permille = pick(500, 900);
    depth_limit = pick(3000, 12000);
  endtask

  task automatic test_random();
    random_setup();
    drain_retires = 1;
    for (int segment = 0; segment < 3; segment++) begin
      $display("cycle %0d: random segment %0d", cycle, segment);
      random_frontend = 1;
      idle(10000);
      random_frontend = 0;
      check_quiet();
    end
    $display("cycle %0d: %0d orders cancelled by mispredicts", cycle, model.cancelled_orders);
  endtask

  // 11. Review cases, first set

  task automatic test_review();
    int tag, top, dirty, bottom, start_errors;

    // R1: a branch during a spill checkpoints the front-end top
    case_begin("R1_mid_spill_checkpoint");
    fresh_start();
    call(120, 8);
    call(120, 8);
    drain();
    model.spill_delay = 3;
    frame_marker(127, 8);
    branch();
    tag = last_event_tag;
    call(120, 8);
    model.spill_delay = 0;
    drain();
    mispredict(tag);
    drain();
    check_quiet();
    return_to(120, 8);
    drain();
    check_quiet();
    case_end();

    // R2: a younger mispredict leaves an older return's queued beats alone
    case_begin("R2_older_fill_survives");
    fresh_start();
    call_chain(60);
    drain();
    retire_all();
    begin
      longint earlier = fill_lanes_total;
      return_to(124, 20);
      while (fill_lanes_total == earlier)
        step();
      fill_hold = 1;
    end
    branch();
    tag = last_event_tag;
    idle(3);
    mispredict(tag);
    idle(10);
    fill_hold = 0;
    drain(300);
    retire_all();
    check_quiet();
    case_end();

    // R3: a spill is not held by checkpoints younger than its own call
    case_begin("R3_spill_not_held_by_successors");
    fresh_start();
    call_chain(25);
    drain();
    retire_all();
    frame_marker(124, 8);
    model.spill_delay = 2;
    call(124, 8);
    branch();
    branch();
    model.spill_delay = 0;
    drain(200);
    if (model.live.size() != 3)
      model.fail("the branches were not left live");
    retire_all();
    check_quiet();
    case_end();

    // R4: beats held at the port are cancelled on both channels
    case_begin("R4_held_beats_cancelled");
    fresh_start();
    call_chain(40);
    drain();
    retire_all();
    branch();
    return_to(124, 20);
    tag = last_event_tag;
    drain();
    call(124, 20);
    idle(20);
    mispredict(tag);
    idle(5);
    branch();
    tag = last_event_tag;
    fill_hold = 1;
    return_to(124, 20);
    idle(15);
    mispredict(tag);
    idle(5);
    fill_hold = 0;
    retire_all();
    drain();
    check_quiet();
    unwind_to(20, 30);
    check_quiet();
    case_end();

    // R6: background fill into the group being spilled takes the spill's collection word
    case_begin("R6_collection_word_of_spilled_group");
    fresh_start();
    model.nat_permille = 500;
    apb_write(REG_HIGH_WATER, 4095);
    call_chain(1154);
    drain();
    retire_all();
    read_store_state(top, dirty, bottom);
    if (dirty % 63 == 0 || bottom > dirty || dirty - bottom > 4)
      $display("cycle %0d: note: dirty %0d and bottom %0d are not in the middle of one group", cycle, dirty, bottom);
    return_chain(19, 124, 100);
    drain();
    retire_all();
    idle(400);
    read_store_state(top, dirty, bottom);
    unwind_to(dirty > 300 ? dirty - 300 : 0, 60);
    check_quiet();
    case_end();

    // R9: registers that return to the working file become dirty again
    case_begin("R9_dirty_clamp_with_store_full");
    fresh_start();
    apb_write(REG_HIGH_WATER, 0);
    call_chain(600);
    drain();
    retire_all();
    settle_l2();
    model.modify_permille = 1000;
    return_chain(1, 124, 104);
    drain();
    retire_all();
    model.modify_permille = 500;
    apb_write(REG_HIGH_WATER, 4095);
    call_chain(600);
    drain();
    retire_all();
    unwind_to(2000, 100);
    check_quiet();
    case_end();

    // R10: nothing crosses before rse_ready, and both credit counts start from their parameters
    case_begin("R10_ready_and_credits");
    fresh_start();
    apb_write(REG_HIGH_WATER, 0);
    credit_withhold = 1;
    begin
      longint earlier = l2_write_beats_total + l2_read_beats_total;
      call_chain(100);
      idle(300);
      if (block_credits != 0)
        model.fail($sformatf("block stopped with %0d request credits unused", block_credits));
      $display("cycle %0d: %0d requests made without a returned credit", cycle,
               l2_write_beats_total - earlier);
    end
    credit_withhold = 0;
    call_chain(600);
    drain();
    retire_all();
    settle_l2();
    apb_write(REG_LOW_WATER, 2000);
    response_hold = 1;
    return_chain(12, 124, 127);
    idle(200);
    $display("cycle %0d: %0d responses held back", cycle, responses.size());
    response_hold = 0;
    drain();
    retire_all();
    unwind_to(0, 120);
    check_quiet();
    case_end();

    // R11: a setup value changes whole under running events
    case_begin("R11_setup_values_cross_whole");
    fresh_start();
    set_wf_size(8'hAA);
    call(127, 40);
    call(120, 0);
    for (int round = 0; round < 2; round++) begin
      int count = 0;
      apb_start(1, REG_WF_SIZE, round == 0 ? 32'hD5 : 32'hAA);
      while (!apb_done || count < 40) begin
        frame_marker(count % 2 == 0 ? 110 : 120, 0);
        if (apb_done)
          count++;
      end
      model.wf_size = round == 0 ? 8'hD5 : 8'hAA;
      drain();
      check_quiet();
    end
    call_chain(40, 127, 20);
    drain();
    retire_all();
    unwind_to(10, 30);
    check_quiet();
    case_end();

    // R12: background fill waits for a live checkpoint that exposes the slots again
    case_begin("R12_background_fill_held_by_checkpoint");
    fresh_start();
    apb_write(REG_HIGH_WATER, 0);
    call_chain(650);
    drain();
    retire_all();
    settle_l2();
    apb_write(REG_LOW_WATER, 4095);
    branch();
    tag = last_event_tag;
    return_chain(3, 124, 100);
    drain();
    idle(400);
    mispredict(tag);
    drain();
    idle(100);
    check_quiet();
    unwind_to(model.fe.bof - 600, 100);
    check_quiet();
    case_end();

    if (cases_failed > 0)
      $display("%0d review cases failed", cases_failed);
  endtask

  // 12. Review cases, second set

  task automatic test_review2();
    int tag, oldest;

    // Retired work is older than every live tag, whatever its tag value
    case_begin("retired_work_older_than_live_tags");
    fresh_start();
    call_chain(60);
    drain();
    retire_all();
    fill_hold = 1;
    return_to(124, 24);
    idle(10);
    retire_all();
    for (int n = 0; n < TAGS; n++)
      branch();
    oldest = model.oldest_tag();
    mispredict(oldest);
    idle(5);
    fill_hold = 0;
    drain(200);
    model.spill_delay = 30;
    call(124, 40);
    retire_all();
    for (int n = 0; n < TAGS; n++)
      branch();
    model.spill_delay = 0;
    mispredict(model.oldest_tag());
    drain(300);
    check_quiet();
    unwind_to(20, 40);
    check_quiet();
    case_end();

    // NaT bits survive when dirty moves back into a group already in L2
    case_begin("nat_kept_when_dirty_moves_back");
    fresh_start();
    model.nat_permille = 500;
    apb_write(REG_HIGH_WATER, 0);
    call_chain(102);
    drain();
    retire_all();
    settle_l2();
    model.modify_permille = 1000;
    return_chain(1, 124, 70);
    drain();
    model.modify_permille = 500;
    retire_all();
    call_chain(30);
    drain();
    retire_all();
    settle_l2();
    check_quiet();
    case_end();

    // A background fill in flight never overwrites newer spilled registers
    case_begin("background_fill_in_flight_overtaken");
    fresh_start();
    apb_write(REG_HIGH_WATER, 0);
    call_chain(650);
    drain();
    retire_all();
    settle_l2();
    return_chain(15, 124, 100);
    drain();
    retire_all();
    response_hold = 1;
    apb_write(REG_LOW_WATER, 1024);
    idle(100);
    $display("cycle %0d: %0d background-fill reads held at L2", cycle, responses.size());
    call_chain(420);
    drain();
    retire_all();
    response_hold = 0;
    idle(200);
    check_quiet();
    unwind_to(model.fe.bof > 2400 ? model.fe.bof - 2300 : 0, 100);
    check_quiet();
    case_end();

    // A mispredicted call or return cancels its own transfer
    case_begin("mispredict_cancels_own_transfer");
    fresh_start();
    call_chain(60);
    drain();
    retire_all();
    model.spill_delay = 10;
    frame_marker(124, 8);
    call(124, 8);
    tag = last_event_tag;
    step();
    mispredict(tag);
    for (int n = 0; n < MAX_SPILL_ORDERS; n++)
      call(124, 4);
    model.spill_delay = 0;
    drain(300);
    retire_all();
    fill_hold = 1;
    return_to(124, 20);
    tag = last_event_tag;
    idle(12);
    mispredict(tag);
    idle(5);
    fill_hold = 0;
    drain(300);
    check_quiet();
    unwind_to(20, 40);
    check_quiet();
    case_end();

    // A return stream meets background spill for the store
    case_begin("fill_meets_background_spill");
    fresh_start();
    apb_write(REG_HIGH_WATER, 4095);
    call_chain(500);
    drain();
    apb_write(REG_HIGH_WATER, 0);
    settle_l2();
    apb_write(REG_HIGH_WATER, 4095);
    call_chain(500);
    drain();
    apb_write(REG_HIGH_WATER, 512);
    call_chain(700);
    drain();
    retire_all();
    idle(300);
    for (int n = 0; n < 120; n++) begin
      int size = pick(2, 12);
      if (model.live.size() > 8)
        cmd_retire = 1;
      return_to(pick(size, 127), size);
    end
    drain();
    retire_all();
    check_quiet();
    unwind_to(model.fe.bof - 400, 50);
    check_quiet();
    case_end();

    // Completed wrong-path transfers are undone by the mispredict
    case_begin("mispredict_after_wrong_path_transfers");
    fresh_start();
    call_chain(60);
    drain();
    retire_all();
    branch();
    tag = last_event_tag;
    call(124, 16);
    call(124, 16);
    drain();
    return_to(124, 40);
    return_to(124, 20);
    drain();
    call(124, 30);
    drain();
    mispredict(tag);
    drain();
    check_quiet();
    unwind_to(20, 40);
    check_quiet();
    case_end();

    // A frame marker carries the newest tag and writes no checkpoint
    case_begin("frame_marker_tag_and_no_checkpoint");
    fresh_start();
    call_chain(60);
    drain();
    retire_all();
    call(120, 8);
    tag = last_event_tag;
    frame_marker(127, 16);
    frame_marker(127, 12);
    drain();
    mispredict(tag);
    drain();
    check_quiet();
    model.spill_delay = 20;
    frame_marker(100, 20);
    call(100, 24);
    cmd_retire = 1;
    frame_marker(127, 24);
    retire_all();
    for (int n = 0; n < TAGS; n++)
      branch();
    model.spill_delay = 0;
    mispredict(model.oldest_tag());
    drain(300);
    check_quiet();
    unwind_to(20, 40);
    check_quiet();
    case_end();

    // Lanes of up to four spill orders share one beat, at every group of a 64-register block
    case_begin("spill_orders_share_a_beat");
    fresh_start();
    call_chain(60);
    drain();
    retire_all();
    call(124, 1);
    while (model.fe.top_fe % 64 != 0) begin
      if (model.live.size() > 8)
        cmd_retire = 1;
      call(124, 1);
    end
    drain();
    begin
      int sizes[$] = '{1, 1, 1, 1,  1, 2, 1,  1, 1, 2,  1, 3,  2, 1, 1,  2, 2,  3, 1,  4,  1, 1, 1, 1};
      int index = 1;
      for (int group = 0; group < 16; group++) begin
        int filled = 0;
        spill_pause = 1;
        while (filled < 4) begin
          filled += model.fe.sol;
          if (model.live.size() > 8)
            cmd_retire = 1;
          call(124, sizes[index % sizes.size()]);
          index++;
        end
        idle(2);
        spill_pause = 0;
        idle(4);
      end
    end
    drain();
    retire_all();
    check_quiet();
    unwind_to(20, 40);
    check_quiet();
    case_end();

    // A mispredict after a tag comes round again leaves the committed lanes of its first use alone
    case_begin("committed_lanes_kept_across_tag_reuse");
    fresh_start();
    apb_write(REG_HIGH_WATER, 4095);
    call_chain(530);
    drain();
    retire_all();
    credit_withhold = 1;
    idle(200);
    for (int n = 0; n < 12; n++)
      call(124, 4);
    idle(30);
    $display("cycle %0d: %0d spill lanes wait for room, wf_spill_ready %b", cycle, model.spill_queue.size(),
             wf_spill_ready);
    retire_all();
    for (int n = 0; n < TAGS - 1; n++)
      branch();
    retire_one();
    branch();
    mispredict(model.tag_of[model.live[0]]);
    idle(20);
    credit_withhold = 0;
    drain();
    retire_all();
    check_quiet();
    unwind_to(model.fe.bof > 1500 ? model.fe.bof - 1500 : 0, 100);
    check_quiet();
    case_end();

    collection_word_reload(0);
    collection_word_reload(1);

    // A retire of an older tag leaves a held spill uncommitted, so a mispredict still cancels it
    case_begin("held_spill_cancelled_after_older_retire");
    fresh_start();
    call_chain(60);
    drain();
    retire_all();
    // Twenty locals fill the spill buffer, so that every entry holds a held beat
    for (int attempt = 0; attempt < 6; attempt++) begin
      int wait_cycles = 4 + 16 * (attempt % 3);
      int locals = attempt < 3 ? 12 : 20;
      branch();
      branch();
      tag = last_event_tag;
      return_to(124, locals);
      drain();
      call(124, 4);
      idle(wait_cycles);
      retire_one();
      idle(4);
      mispredict(tag);
      drain();
      retire_all();
      check_quiet();
      return_chain(2, 124, 12);
      drain();
      retire_all();
      call_chain(4);
      drain();
      retire_all();
    end
    unwind_to(20, 40);
    check_quiet();
    case_end();

    // Background fill takes back registers that a background beat cleaned for a spill into the full store
    case_begin("store_full_spill_meets_background_fill");
    for (int episode = 0; episode < 4; episode++) begin
      fresh_start();
      model.nat_permille = 1000;
      apb_write(REG_HIGH_WATER, 4095);
      apb_write(REG_LOW_WATER, 4095);
      call_chain(520);
      drain();
      retire_all();
      // Retire at once, because a live return holds both the next spill and the background fill
      for (int n = 0; n < 3; n++) begin
        call(124, 8);
        call(124, 4);
        retire_all();
        idle(episode);
        return_to(124, 8);
        retire_all();
        idle(8);
      end
      drain();
      $display("cycle %0d: %0d L2 writes and %0d L2 reads so far", cycle, l2_write_beats_total, l2_read_beats_total);
      unwind_to(model.fe.bof > 2300 ? model.fe.bof - 2300 : 0, 120);
    end
    apb_write(REG_LOW_WATER, 256);
    check_quiet();
    case_end();

    // Cases from the protocol models' counterexamples
    spill_waits_for_earlier_fill();
    top_repaired_after_cancelled_spill();
    late_fill_responses_dropped();
    nat_follows_refilled_group();
    demand_fill_held_by_older_checkpoint();
    fill_lane_gated_at_port();

    // Cases of the random sweep's faults and of surviving mutants
    test_sweep_faults();
    test_survivors();
    test_later_review();

    // Cases of the review of the fill beat shape
    test_review3();

    if (cases_failed > 0)
      $display("%0d review cases failed", cases_failed);
  endtask

  // Dirty moves back into a group while background-fill reads of that group are still out at L2
  task automatic collection_word_reload(bit saturate);
    int top, dirty, bottom, target;
    case_begin(saturate ? "collection_word_reload_with_reads_full" : "collection_word_reload_beside_fill_reads");
    fresh_start();
    model.nat_permille = 500;
    apb_write(REG_HIGH_WATER, 0);
    call_chain(600);
    drain();
    retire_all();
    settle_l2();
    apb_write(REG_LOW_WATER, 0);
    read_store_state(top, dirty, bottom);

    // Lower top to the group above bottom
    target = (bottom / 63 + 1) * 63 + 20;
    while (model.fe.top_fe > target + 8) begin
      if (model.live.size() > 8)
        cmd_retire = 1;
      return_to(124, 8);
    end
    drain();
    retire_all();
    idle(20);

    // Hold a background fill at L2
    response_hold = 1;
    read_store_state(top, dirty, bottom);
    apb_write(REG_LOW_WATER, 32'(top - bottom + (saturate ? 300 : 6)));
    idle(40);
    apb_write(REG_LOW_WATER, 0);
    $display("cycle %0d: %0d background-fill reads held at L2", cycle, responses.size());

    // Move dirty back into that group
    while (model.fe.top_fe > bottom + 12) begin
      if (model.live.size() > 8)
        cmd_retire = 1;
      return_to(124, 4);
    end
    drain();
    retire_all();
    for (int n = 0; n < 6; n++)
      call(124, 4);
    idle(60);
    response_hold = 0;
    drain();
    retire_all();
    call_chain(40);
    drain();
    retire_all();
    settle_l2();
    check_quiet();
    unwind_to(model.fe.bof > 300 ? model.fe.bof - 300 : 0, 60);
    check_quiet();
    case_end();
  endtask

  // 13. Cases of the faults seen at the ports

  task automatic test_port_faults();
    unexpected_responses_leave_no_trace();
    fast_return_behind_fill_write();
    write_across_short_core_reset();
    write_late_across_short_core_reset();
    access_after_short_core_reset();
    spill_for_room_past_64_orders();
    spill_for_room_behind_later_repair();
    program_order_past_64_orders();
    if (cases_failed > 0)
      $display("%0d port fault cases failed", cases_failed);
  endtask

  // Wait for every ordered transfer, and report work that is left after a number of cycles
  task automatic wait_for_work(int limit, string what, output bit done);
    longint start = cycle;
    while (work_pending() && cycle - start < limit)
      step();
    done = !work_pending();
    if (!done) begin
      model.fail($sformatf("%s: work still outstanding after %0d cycles, %0d orders, %0d spill lanes, %0d fill lanes",
                           what, limit, model.outstanding(), model.spill_queue.size(), model.fill_queue.size()));
      dump_store_state();
    end
  endtask

  // Return down to a position in returns of up to 100 registers, with no more fill orders than the limit
  task automatic unwind_within(int position, int limit, string what, output bit done);
    longint start = cycle;
    while (model.fe.bof > position && cycle - start < limit) begin
      int size = model.fe.bof - position < 100 ? model.fe.bof - position : 100;
      if (model.outstanding(KIND_FILL) >= MAX_FILL_ORDERS) begin
        step();
        continue;
      end
      if (model.live.size() > 8)
        cmd_retire = 1;
      return_to(124, size);
    end
    wait_for_work(limit, what, done);
  endtask

  // L2 responses with no read outstanding are dropped, and demand fills still read L2 after each one
  task automatic unexpected_responses_leave_no_trace();
    int top, dirty, bottom;
    logic [31:0] status;
    bit done;

    case_begin("unexpected_responses_leave_no_trace");
    fresh_start();
    for (int round = 0; round < 3; round++) begin
      // Fill the store, so that spills move bottom and cancel the fill reads
      call_chain((3040 - model.fe.top_fe) / 4);
      drain();
      retire_all();
      settle_l2();
      idle(20);
      if (block_credits != REQUEST_CREDITS || response_credits != RESPONSE_CREDITS || reads_outstanding != 0)
        model.fail($sformatf("L2 not at rest before the response: %0d request and %0d response credits, %0d reads",
                             block_credits, response_credits, reads_outstanding));

      // Present one response with no read outstanding
      unexpected_response = 1;
      while (unexpected_response)
        step();
      idle(20);
      apb_read(REG_ERROR_STATUS, status);
      $display("cycle %0d: response %0d with no read outstanding, ERROR_STATUS %h", cycle, round + 1, status);
      if (status[2] !== 1'b1 || status[19:16] != 4'd6)
        model.fail($sformatf("ERROR_STATUS reads %h after a response with no read, expected protocol error 6", status));
      if (response_credits != RESPONSE_CREDITS)
        model.fail($sformatf("%0d of %0d response credits back after a response with no read", response_credits,
                             RESPONSE_CREDITS));
      apb_write(REG_ERROR_STATUS, 32'h7);

      // Return to 300 below bottom, which only a demand fill can serve
      read_store_state(top, dirty, bottom);
      unwind_within(bottom > 300 ? bottom - 300 : 0, 4000,
                    $sformatf("return to %0d after response %0d with no read", bottom - 300, round + 1), done);
      if (!done)
        break;
      retire_all();
    end
    if (done) begin
      check_quiet();
      unwind_to(20, 60);
      check_quiet();
    end
    case_end();
  endtask

  // A background-fill write that a fast return read displaces still reaches the store before a read of its slots
  // The store is full and slot 220 holds position 2,268, while L2 holds position 220. With top and bottom at
  // 221, a response of positions 217 to 220 is released a swept number of cycles before two returns, one of
  // which fills position 220 from the store.
  task automatic fast_return_behind_fill_write();
    longint beat_address;
    longint release_cycle;
    bit done;

    case_begin("fast_return_behind_fill_write");
    for (int offset = 0; offset <= 5; offset++) begin
      fresh_start();
      call_chain(580);
      drain();
      retire_all();
      settle_l2();

      // Bring top and bottom to 221 with background fill off
      apb_write(REG_LOW_WATER, 0);
      unwind_within(221, 8000, "return to 221", done);
      if (!done)
        break;
      retire_all();
      settle_l2();
      idle(20);

      // Hold the background-fill reads below 221 at L2, and release the words ahead of positions 217 to 220
      beat_address = position_address(model.bsp_base, 217);
      response_hold = 1;
      apb_write(REG_LOW_WATER, 4);
      idle(60);
      apb_write(REG_LOW_WATER, 0);
      while (responses.size() > 0 && responses[0].address != beat_address) begin
        response_hold = 0;
        step();
        response_hold = 1;
        idle(10);
      end
      if (responses.size() == 0) begin
        model.fail("no background-fill read of positions 217 to 220 was held at L2");
        response_hold = 0;
        break;
      end
      idle(20);

      // Release the beat and present the two returns around its write
      response_hold = 0;
      step();
      response_hold = 1;
      release_cycle = cycle;
      if (offset > 0)
        idle(offset);
      return_to(124, 0);
      return_to(124, 1);
      $display("cycle %0d: beat of 217 to 220 released in cycle %0d, returns in cycles %0d and %0d", cycle,
               release_cycle, last_event_cycle - 1, last_event_cycle);
      response_hold = 0;
      wait_for_work(2000, "fill of position 220", done);
      if (!done)
        break;
      retire_all();
    end
    response_hold = 0;
    if (done) begin
      settle_l2();
      check_quiet();
    end
    case_end();
  endtask

  // Wait for the core domain after a reset, as software does
  task automatic wait_core_domain();
    int guard = 0;
    while (!in_service && guard < 200) begin
      step();
      guard++;
    end
    wait_core_status();
  endtask

  // A write that meets a short core reset ends with pslverr and changes nothing, or is performed
  // rst_n falls 0 to 8 cycles after the setup phase and stays low for 4 or 12 cycles. The write is performed
  // either before the reset, which then sets the register back to 512, or after it.
  task automatic write_across_short_core_reset();
    logic [31:0] value, written;
    bit error;
    int refused, placements;

    case_begin("write_across_short_core_reset");
    fresh_start();
    refused = 0;
    placements = 0;
    for (int width = 0; width < 2; width++) begin
      int low_cycles = width == 0 ? 4 : 12;
      for (int phase = 0; phase < 3; phase++)
        for (int delay = 0; delay <= 8; delay++) begin
          written = 32'h100 + 32'(placements);
          idle(1 + 3 * phase);
          apb_start(1, REG_HIGH_WATER, written);
          while (apb_psel !== 1'b1)
            step();
          idle(delay);
          reset_request = low_cycles;
          apb_wait();
          error = apb_response_error;
          wait_core_domain();
          apb_read(REG_HIGH_WATER, value);
          if (error)
            refused++;
          if (trace)
            $display("cycle %0d: write of %0d, rst_n low %0d cycles from %0d cycles after setup: pslverr %0b, reads %0d",
                     cycle, written[11:0], low_cycles, delay, error, value[11:0]);
          if (error && value[11:0] != 12'd512)
            model.fail($sformatf("HIGH_WATER reads %0d after a write of %0d that ended with pslverr, expected 512 (rst_n low %0d cycles from %0d cycles after the setup phase)",
                                 value[11:0], written[11:0], low_cycles, delay));
          if (!error && value[11:0] != 12'd512 && value[11:0] != written[11:0])
            model.fail($sformatf("HIGH_WATER reads %0d after a write of %0d that completed, expected 512 or the written value (rst_n low %0d cycles from %0d cycles after the setup phase)",
                                 value[11:0], written[11:0], low_cycles, delay));
          placements++;
        end
    end
    $display("cycle %0d: %0d writes across a short core reset, %0d ended with pslverr", cycle, placements, refused);
    call_chain(20);
    drain();
    retire_all();
    unwind_to(20, 40);
    check_quiet();
    case_end();
  endtask

  // A write that meets a short core reset late in its access, or after it, is checked by its outcome
  // rst_n falls 10 to 24 cycles after the setup phase, or 0 to 2 cycles after the access has completed. A write
  // that completed normally was performed, so HIGH_WATER reads 512 when the reset came after it and the
  // written value otherwise. The reset came after it for sure when rst_n fell after the completion or when
  // the access completed before rst_n rose, so then it must read 512.
  task automatic write_late_across_short_core_reset();
    logic [31:0] value, written;
    longint fall, rise, completed;
    bit error, after_reset;
    int refused, kept, cleared, placements;
    string place;

    case_begin("write_late_across_short_core_reset");
    fresh_start();
    refused = 0;
    kept = 0;
    cleared = 0;
    placements = 0;
    for (int width = 0; width < 2; width++) begin
      int low_cycles = width == 0 ? 4 : 12;
      for (int phase = 0; phase < 3; phase++)
        for (int delay = 10; delay <= 27; delay++) begin
          bit after_completion = delay > 24;
          written = 32'h200 + 32'(placements);
          idle(1 + 3 * phase);
          apb_start(1, REG_HIGH_WATER, written);
          while (apb_psel !== 1'b1)
            step();

          // Place the reset in the access or after its completion
          completed = -1;
          if (after_completion) begin
            while (!apb_done) begin
              step();
              if (completed < 0 && apb_phase == 3)
                completed = cycle;
            end
            idle(delay - 25);
          end
          else begin
            idle(delay);
          end
          reset_request = low_cycles;
          fall = cycle + 1;
          rise = fall + low_cycles;
          while (!apb_done) begin
            step();
            if (completed < 0 && apb_phase == 3)
              completed = cycle;
          end
          error = apb_response_error;

          // Wait for the reset itself before CORE_STATUS, which still reads 1 while rst_n is yet to fall
          while (reset_request > 0)
            step();
          wait_core_domain();
          apb_read(REG_HIGH_WATER, value);

          // Check the outcome
          after_reset = !error && completed >= rise;
          if (error)
            refused++;
          else if (value[11:0] == written[11:0])
            kept++;
          else
            cleared++;
          place = after_completion ? $sformatf("%0d cycles after the access completed", delay - 25)
                                   : $sformatf("%0d cycles after the setup phase", delay);
          if (trace)
            $display("cycle %0d: write of %0d, rst_n low %0d cycles from %s, completed %0d cycles after the fall: pslverr %0b, reads %0d",
                     cycle, written[11:0], low_cycles, place, completed - fall, error, value[11:0]);
          if (error && value[11:0] != 12'd512)
            model.fail($sformatf("HIGH_WATER reads %0d after a write of %0d that ended with pslverr, expected 512 (rst_n low %0d cycles from %s)",
                                 value[11:0], written[11:0], low_cycles, place));
          if (!error && !after_reset && value[11:0] != 12'd512)
            model.fail($sformatf("HIGH_WATER reads %0d after a write of %0d that completed %0d cycles from the fall of rst_n, before the reset ended, expected 512 (rst_n low %0d cycles from %s)",
                                 value[11:0], written[11:0], completed - fall, low_cycles, place));
          if (after_reset && value[11:0] != 12'd512 && value[11:0] != written[11:0])
            model.fail($sformatf("HIGH_WATER reads %0d after a write of %0d that completed after the core reset, expected 512 or the written value (rst_n low %0d cycles from %s)",
                                 value[11:0], written[11:0], low_cycles, place));
          placements++;
        end
    end
    $display("cycle %0d: %0d writes with a short core reset late or after them: %0d ended with pslverr, %0d completed and left their value, %0d completed and left 512",
             cycle, placements, refused, kept, cleared);
    call_chain(20);
    drain();
    retire_all();
    unwind_to(20, 40);
    check_quiet();
    case_end();
  endtask

  // An access in the first cycle after a short core reset ends with pslverr and changes nothing, or is served
  task automatic access_after_short_core_reset();
    logic [31:0] value, written;
    bit error;
    int refused, placements;

    case_begin("access_after_short_core_reset");
    fresh_start();
    refused = 0;
    placements = 0;
    for (int width = 0; width < 2; width++) begin
      int low_cycles = width == 0 ? 4 : 12;
      for (int phase = 0; phase < 9; phase++) begin
        written = 32'h080 + 32'(placements);
        idle(1 + phase);
        reset_request = low_cycles;
        while (reset_request > 0)
          step();
        apb_start(1, REG_LOW_WATER, written);
        apb_wait();
        error = apb_response_error;
        wait_core_domain();
        apb_read(REG_LOW_WATER, value);
        if (error)
          refused++;
        if (value[11:0] != (error ? 12'd256 : written[11:0]))
          model.fail($sformatf("LOW_WATER reads %0d after a write of %0d in the first cycle after a %0d-cycle core reset, pslverr %0b",
                               value[11:0], written[11:0], low_cycles, error));
        placements++;
      end
    end
    $display("cycle %0d: %0d writes in the first cycle after a short core reset, %0d ended with pslverr", cycle,
             placements, refused);
    call_chain(20);
    drain();
    retire_all();
    unwind_to(20, 40);
    check_quiet();
    case_end();
  endtask

  // Fills wait for older spills of their positions however many orders are placed meanwhile
  // A spill of 960 to 967 crosses the port and is held in the block by an older checkpoint. Rounds of
  // calls and returns behind a branch that is then mispredicted place about 16 orders each, and every
  // return fills positions whose spills wait at the port behind the held spill.
  task automatic program_order_past_64_orders();
    int branch_tag, orders_before, rounds;
    bit done;

    case_begin("program_order_past_64_orders");
    fresh_start();
    call_chain(276);
    drain();
    while (model.fe.bof > 1000)
      return_to(124, model.fe.bof - 1000 < 100 ? model.fe.bof - 1000 : 100);
    drain();
    retire_all();
    idle(20);

    // Hold the spill of 960 to 967 behind the branch's checkpoint
    branch();
    return_to(124, 40);
    call(96, 8);
    idle(40);
    $display("cycle %0d: top_fe %0d, spill of 960 to 967 held, %0d orders placed", cycle, model.fe.top_fe,
             model.next_order);
    orders_before = model.next_order;

    rounds = 0;
    for (int round = 0; round < 10 && model.errors == case_errors; round++) begin
      branch();
      branch_tag = last_event_tag;
      for (int n = 0; n < MAX_SPILL_ORDERS && model.order_fits(OP_CALL, 96, 5 + n % 4); n++)
        call(96, 5 + n % 4);
      while (model.fe.bof >= 124 && model.order_fits(OP_RETURN, 124, 124))
        return_to(124, 124);
      idle(30);
      mispredict(branch_tag);
      idle(10);
      rounds++;
      $display("cycle %0d: round %0d ends with %0d orders placed after the held spill", cycle, rounds,
               model.next_order - orders_before);
    end

    // Release the held spill and check every position
    if (model.errors == case_errors) begin
      retire_all();
      wait_for_work(4000, "work after the rounds", done);
      if (done) begin
        check_quiet();
        unwind_to(20, 100);
        check_quiet();
      end
    end
    case_end();
  endtask

  // A committed spill that waits for room keeps its place ahead of top repairs and fills placed after it
  // The L2 holds its request credits, so that no register is clean. Rounds of returns behind a branch that is
  // then mispredicted each leave a top repair pending, and a return after the last mispredict orders a fill.
  task automatic spill_for_room_past_64_orders();
    int branch_tag, orders_before, rounds, top, dirty, bottom;
    bit done;

    case_begin("spill_for_room_past_64_orders");
    fresh_start();
    apb_write(REG_HIGH_WATER, 4095);
    call_chain(530);
    drain();
    retire_all();

    // Spill into the full store with every request credit held at L2
    credit_withhold = 1;
    idle(200);
    for (int n = 0; n < 12; n++) begin
      orders_before = model.next_order;
      call(124, 4);
      idle(20);
      read_store_state(top, dirty, bottom);
      if (top < model.fe.top_fe)
        break;
    end
    retire_all();
    if (top == model.fe.top_fe)
      model.fail("no spill waits for room with the request credits held");
    $display("cycle %0d: spill of %0d to %0d waits for room, wf_spill_ready %b", cycle, top, model.fe.top_fe - 1,
             wf_spill_ready);

    rounds = 0;
    while (model.next_order - orders_before < 100 && rounds < 20 && model.errors == case_errors) begin
      branch();
      branch_tag = last_event_tag;
      for (int n = 0; n < 8 && model.fe.bof >= 124; n++)
        return_to(124, 124);
      idle(10);
      mispredict(branch_tag);
      idle(10);
      rounds++;
    end
    return_to(124, 20);
    $display("cycle %0d: %0d rounds, %0d orders placed after the spill, request credits back", cycle, rounds,
             model.next_order - orders_before);
    credit_withhold = 0;
    wait_for_work(4000, "spill, top repair and fill after the credits came back", done);
    if (done) begin
      retire_all();
      apb_write(REG_HIGH_WATER, 512);
      check_quiet();
      unwind_to(model.fe.bof > 2300 ? model.fe.bof - 2300 : 0, 100);
      check_quiet();
    end
    credit_withhold = 0;
    case_end();
  endtask

  // Place rounds of returns behind a branch that is then mispredicted, until a number of orders is placed
  task automatic cancelled_rounds(int orders_until);
    int branch_tag;
    while (model.next_order < orders_until && model.errors == case_errors) begin
      branch();
      branch_tag = last_event_tag;
      for (int n = 0; n < 8 && model.next_order < orders_until && model.fe.bof >= 124; n++)
        return_to(124, 124);
      idle(10);
      mispredict(branch_tag);
      idle(10);
    end
  endtask

  // A committed spill that waits for room is written once background spill makes room
  // The spill waits with the request credits held at L2. A return 40 orders after it waits for it, and
  // cancelled rounds of returns bring the last top repair 72 orders after the spill and 32 after the return.
  // The block hangs if the spill takes the repair as older, because the repair waits for the older return.
  task automatic spill_for_room_behind_later_repair();
    int spill_order, fill_order, top, dirty, bottom, spill_low, spill_high;
    logic [31:0] top_fe;
    longint quiet_since;
    bit done;

    case_begin("spill_for_room_behind_later_repair");
    fresh_start();
    apb_write(REG_HIGH_WATER, 4095);
    call_chain(530);
    drain();
    retire_all();

    // Spill into the full store with every request credit held at L2
    credit_withhold = 1;
    idle(200);
    for (int n = 0; n < 12; n++) begin
      call(124, 4);
      idle(20);
      read_store_state(top, dirty, bottom);
      if (top < model.fe.top_fe)
        break;
    end
    retire_all();
    spill_order = -1;
    foreach (model.orders[id])
      if (model.orders[id].kind == KIND_SPILL && !model.orders[id].cancelled && model.orders[id].lo <= top &&
          top < model.orders[id].hi) begin
        spill_order = id;
        spill_low = model.orders[id].lo;
        spill_high = model.orders[id].hi - 1;
      end
    if (top == model.fe.top_fe || spill_order < 0) begin
      model.fail("no spill waits for room with the request credits held");
      credit_withhold = 0;
      case_end();
      return;
    end
    $display("cycle %0d: spill of %0d to %0d (order %0d) waits for room", cycle, spill_low, spill_high, spill_order);

    // Place the return that waits for the spill, then the rounds that end with the last top repair
    cancelled_rounds(spill_order + 40);
    return_to(124, 124);
    fill_order = last_event_order;
    cancelled_rounds(spill_order + 72);
    $display("cycle %0d: return (order %0d) and top repair (next order %0d) wait behind the spill", cycle,
             fill_order, model.next_order);

    // Release the credits, retire every tag, and let background spill run at 512 and then at 0
    credit_withhold = 0;
    retire_all();
    quiet_since = cycle;
    for (int attempt = 0; attempt < 2 && work_pending(); attempt++) begin
      longint start = cycle;
      apb_write(REG_HIGH_WATER, attempt == 0 ? 512 : 0);
      while (work_pending() && cycle - start < 3000) begin
        step();
        if ((wf_spill_valid && wf_spill_ready === 1'b1) || (wf_fill_valid === 1'b1 && wf_fill_ready) ||
            l2_req_valid === 1'b1 || l2_rsp_valid || l2_rsp_credit === 1'b1 || l2_req_credit)
          quiet_since = cycle;
      end
      if (work_pending()) begin
        apb_read(REG_TOP_FE, top_fe);
        read_store_state(top, dirty, bottom);
        $display("cycle %0d: with HIGH_WATER %0d, TOP_FE %0d, no transfer at any port for %0d cycles", cycle,
                 attempt == 0 ? 512 : 0, top_fe[15:0], cycle - quiet_since);
      end
    end
    done = !work_pending();
    if (!done) begin
      string message;
      message = $sformatf("block hangs with no transfer at any port for %0d cycles: TOP %0d DIRTY %0d BOTTOM %0d ",
                          cycle - quiet_since, top, dirty, bottom);
      message = {message, $sformatf("TOP_FE %0d, the committed spill of %0d to %0d never written, ", top_fe[15:0],
                                    spill_low, spill_high)};
      message = {message, "expected the spill, the top repair and the return's fill to complete"};
      model.fail(message);
    end
    else begin
      apb_write(REG_HIGH_WATER, 512);
      check_quiet();
      unwind_to(model.fe.bof > 2300 ? model.fe.bof - 2300 : 0, 100);
      check_quiet();
    end
    case_end();
  endtask

  // Checkpoint upset
  // B1's checkpoint holds a call's spill of 960 to 967 in the block. A branch B2 behind it is mispredicted with
  // one bit of its entry inverted where the build binds the upset, and a return then fills the held positions.
  // Every copy of the sequence counter is written, so no single bit may change the restored counter.
  bit     checkpoint_upset_bound = 0;
  int     checkpoint_upset_tag = -1;
  longint checkpoint_upset_cycle = -1;

  task automatic test_checkpoint_upset();
    int entry_bit, first_branch, second_branch;
    longint start, quiet_since;
    bit armed;

    case_begin("checkpoint_upset");
    entry_bit = -1;
    armed = $value$plusargs("checkpoint_upset=%d", entry_bit);
    if (armed && !checkpoint_upset_bound) begin
      model.fail("+checkpoint_upset needs the upset bound into this build (tb/rse_checkpoint_upset.sv)");
      case_end();
      return;
    end

    // Grow the stack to 1,100 and return to 1,000
    fresh_start();
    call_chain(276);
    drain();
    while (model.fe.bof > 1000)
      return_to(124, model.fe.bof - 1000 < 100 ? model.fe.bof - 1000 : 100);
    drain();
    retire_all();
    idle(20);

    // Hold the spill of 960 to 967 behind B1
    branch();
    first_branch = last_event_tag;
    return_to(124, 40);
    call(96, 8);
    idle(40);
    branch();
    second_branch = last_event_tag;
    idle(10);
    $display("cycle %0d: B1 tag %0d, B2 tag %0d, top_fe %0d, spill of 960 to 967 held", cycle, first_branch,
             second_branch, model.fe.top_fe);

    // Mispredict B2 with its entry upset
    checkpoint_upset_tag = second_branch;
    mispredict(second_branch);
    idle(10);
    checkpoint_upset_tag = -1;
    if (armed && checkpoint_upset_cycle < 0)
      model.fail($sformatf("no read of checkpoint %0d was upset", second_branch));

    // Check the parity log
    if (armed) begin
      apb_expect(REG_ERROR_STATUS, 32'h0000_0101, 32'h0000_FF07, "ERROR_STATUS after the upset checkpoint read");
      apb_expect(REG_PARITY_INFO, 32'h8001_0000 | 32'(second_branch), 32'h8001_07FF,
                 "PARITY_INFO after the upset checkpoint read");
      apb_write(REG_ERROR_STATUS, 1);
      apb_expect(REG_ERROR_STATUS, 0, 32'h0000_FF07, "ERROR_STATUS after clearing the parity error");
      apb_expect(REG_PARITY_INFO, 0, 32'h8000_0000, "PARITY_INFO after clearing the parity error");
    end
    else begin
      apb_expect(REG_ERROR_STATUS, 0, 32'h0000_FF07, "ERROR_STATUS after a clean checkpoint read");
      apb_expect(REG_PARITY_INFO, 0, 32'h8000_0000, "PARITY_INFO after a clean checkpoint read");
    end

    // Fill the held positions and release the spill
    return_to(124, 124);
    retire_all();

    // Wait for the spill and the fill, and stop on a hang
    start = cycle;
    quiet_since = cycle;
    while (work_pending() && cycle - quiet_since < 4000 && cycle - start < 20000) begin
      step();
      if (last_transfer_cycle > quiet_since)
        quiet_since = last_transfer_cycle;
    end
    if (work_pending()) begin
      model.fail({$sformatf("block hangs with no working-file transfer for %0d cycles: ", cycle - quiet_since),
                  $sformatf("%0d orders, %0d spill lanes and %0d fill lanes outstanding", model.outstanding(),
                            model.spill_queue.size(), model.fill_queue.size())});
      dump_store_state();
    end
    else begin
      check_quiet();
      unwind_to(20, 100);
      check_quiet();
    end
    case_end();
  endtask

`include "tb/rse_model_cases.svh"
