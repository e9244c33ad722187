// Directed cases of the review of the branch port register

  task automatic test_later_review();
    top_follows_restore_after_cancelled_spill();
    return_two_cycles_after_cancelled_spill();
    if (cases_failed > 0)
      $display("%0d later review cases failed", cases_failed);
  endtask

  // Cycles after which pclk and clk line up again, so that an APB access started then meets the same phase
  function automatic int pclk_phase_cycles();
    longint period_ps, divisor, rest, other;
    period_ps = longint'(period_ns * 1000.0);
    divisor = 10000;
    other = period_ps;
    while (other != 0) begin
      rest = divisor % other;
      divisor = other;
      other = rest;
    end
    return int'(10000 / divisor);
  endfunction

  // Spill on a wrong path, then read a register over APB with the mispredict presented offset cycles after
  // the read starts
  // Every read starts at the same phase of pclk against clk, so the core side takes the register at the
  // same edge counted from the start, whatever the offset.
  task automatic read_after_wrong_path(logic [11:0] address, int offset, output int value, output int wrong,
                                       output int restored);
    int tag;
    longint start;

    restored = model.fe.top_fe;
    branch();
    tag = last_event_tag;
    call(124, 4);
    wrong = model.fe.top_fe;
    drain();
    idle(10);
    expect_top(wrong, "after the wrong-path spill");

    start = ((cycle + 40) / pclk_phase_cycles() + 1) * pclk_phase_cycles();
    while (cycle < start || cycle < start + offset) begin
      if (cycle == start - 1)
        apb_start(0, address, 0);
      if (cycle == start + offset - 1) begin
        cmd_mispredict = 1;
        cmd_mispredict_tag = tag;
      end
      step();
    end
    wait_apb_done();
    step();
    value = int'(apb_response_data[15:0]);
    if (apb_response_error)
      model.fail($sformatf("APB read of %h ended with pslverr", address));
    if (last_mispredict_cycle != start + offset)
      model.fail($sformatf("mispredict presented in cycle %0d, expected %0d", last_mispredict_cycle, start + offset));
    idle(10);
  endtask

  // TOP after a cancelled wrong-path spill that was written
  // TOP_FE is restored at edge c+4, which fixes the edge at which a read takes its register. TOP must show
  // the restored top_fe from edge c+6, two edges later, and not before.
  task automatic top_follows_restore_after_cancelled_spill();
    int value, wrong, restored, early, late, middle, last_restored;

    case_begin("top_follows_restore_after_cancelled_spill");
    fresh_start();
    call_chain(40);
    drain();
    retire_all();
    idle(20);

    // Find the latest mispredict whose restored TOP_FE the read still sees
    early = -16;
    late = 40;
    read_after_wrong_path(REG_TOP_FE, early, value, wrong, restored);
    if (value != restored)
      model.fail($sformatf("TOP_FE reads %0d with the mispredict %0d cycles before the read, expected %0d",
                           value, -early, restored));
    read_after_wrong_path(REG_TOP_FE, late, value, wrong, restored);
    if (value != wrong)
      model.fail($sformatf("TOP_FE reads %0d with the mispredict %0d cycles after the read, expected %0d",
                           value, late, wrong));
    while (late - early > 1) begin
      middle = (early + late) / 2;
      read_after_wrong_path(REG_TOP_FE, middle, value, wrong, restored);
      if (value == restored)
        early = middle;
      else if (value == wrong)
        late = middle;
      else begin
        model.fail($sformatf("TOP_FE reads %0d, neither %0d nor %0d", value, wrong, restored));
        break;
      end
    end
    last_restored = early;
    $display("cycle %0d: a read shows the restored TOP_FE up to a mispredict %0d cycles after it starts", cycle,
             last_restored);

    // The same read sees the repaired TOP for a mispredict two cycles earlier, and not one cycle earlier
    read_after_wrong_path(REG_TOP, last_restored - 2, value, wrong, restored);
    $display("cycle %0d: TOP reads %0d with the mispredict at offset %0d (edge c+6), wrong path %0d, restored %0d",
             cycle, value, last_restored - 2, wrong, restored);
    if (value != restored)
      model.fail($sformatf("TOP reads %0d at edge c+6 after the mispredict, expected the restored %0d", value,
                           restored));
    read_after_wrong_path(REG_TOP, last_restored - 1, value, wrong, restored);
    $display("cycle %0d: TOP reads %0d with the mispredict at offset %0d (edge c+5), wrong path %0d, restored %0d",
             cycle, value, last_restored - 1, wrong, restored);
    if (value != wrong)
      model.fail($sformatf("TOP reads %0d at edge c+5 after the mispredict, expected the wrong-path %0d", value,
                           wrong));

    check_quiet();
    case_end();
  endtask

  // A return two cycles after a mispredict that cancels a spill beat crossing the port
  // The call's beat crosses at the mispredict edge, so it enters the spill buffer before the cancel is
  // decoded. The requirement gives the return 6 cycles to deliver its four highest registers, and the
  // specification's Known limits list 10 for this case, so the case fails until the RTL changes.
  task automatic return_two_cycles_after_cancelled_spill();
    int tag, top_fe, size, latency;
    int highest[$];
    longint called, mispredicted, presented, complete;
    bit crossed, pending;

    case_begin("return_two_cycles_after_cancelled_spill");
    fresh_start();
    call_chain(60);
    drain();
    retire_all();
    idle(30);

    // Spill one group behind a branch and mispredict the branch as the beat crosses
    branch();
    tag = last_event_tag;
    call(124, 4);
    called = last_event_cycle;
    step();
    mispredict(tag);
    mispredicted = cycle;
    crossed = wf_spill_valid && wf_spill_ready === 1'b1;
    if (mispredicted != called + 2 || !crossed)
      model.fail($sformatf("call in cycle %0d, mispredict in cycle %0d, spill beat crossing %0b", called,
                           mispredicted, crossed));

    // Present the return two cycles after the mispredict
    top_fe = model.fe.top_fe;
    size = 12 - (model.fe.bof - top_fe);
    for (int p = top_fe - 1; p >= top_fe - size && p >= top_fe - 4; p--)
      highest.push_back(p);
    return_to(124, 12);
    presented = last_event_cycle;
    if (presented != mispredicted + 2)
      model.fail($sformatf("return presented in cycle %0d, expected %0d", presented, mispredicted + 2));

    // Wait for the four highest registers, or the whole frame
    complete = -1;
    for (int n = 0; n < 40 && complete < 0; n++) begin
      pending = 0;
      foreach (highest[k])
        if (fill_pending(highest[k]))
          pending = 1;
      if (!pending)
        complete = cycle;
      else
        step();
    end
    latency = complete < 0 ? -1 : int'(complete - presented);
    $display("cycle %0d: return of %0d registers from %0d presented in cycle %0d, its %0d highest crossed in cycle %0d, latency %0d",
             cycle, size, top_fe, presented, highest.size(), complete, latency);
    if (complete < 0 || latency > RETURN_LATENCY)
      model.fail($sformatf("return after a cancelled spill beat delivers its %0d highest registers after %0d cycles, the requirement gives %0d",
                           highest.size(), latency, RETURN_LATENCY));

    drain();
    retire_all();
    check_quiet();
    case_end();
  endtask
