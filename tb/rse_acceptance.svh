// Centralia-RSE acceptance runs

  localparam int BIST_CYCLE_LIMIT      = 6500;
  localparam int RETURN_LATENCY_LIMIT  = 6;
  localparam int MISPREDICT_LIMIT      = 5;

  // Set by the macro checks when tb/bench.mk binds them into the bench
  bit macro_checks_bound = 0;
  int bist_macros_marched = -1;

  function automatic bit macro_checks_missing();
    if (!macro_checks_bound)
      model.fail("the macro checks are not bound into this build (tb/rse_macro_checks.sv)");
    return !macro_checks_bound;
  endfunction

  // BIST steps

  task automatic enter_bist();
    longint enabled;
    $display("cycle %0d: entering BIST mode", cycle);
    mbist_request = 1;
    step();
    enabled = cycle;
    while (rse_ready === 1'b1 && cycle < enabled + 10)
      step();
    if (rse_ready === 1'b1)
      model.fail("rse_ready stayed high with mbist_en high");
  endtask

  // Start a run and wait for mbist_done, counting from the end of the start's APB write
  task automatic run_bist(output int port_cycles, output logic [31:0] status);
    longint started;
    int guard = 0;
    bist_macros_marched = -1;
    apb_write(REG_BIST_CONTROL, 1);
    started = cycle;
    while (mbist_done === 1'b1 && guard < 100) begin
      step();
      guard++;
    end
    while (mbist_done !== 1'b1 && guard < 2 * BIST_CYCLE_LIMIT) begin
      step();
      guard++;
    end
    port_cycles = int'(cycle - started);
    if (mbist_done !== 1'b1)
      model.fail($sformatf("BIST run did not end within %0d cycles", 2 * BIST_CYCLE_LIMIT));
    apb_read(REG_BIST_STATUS, status);
    $display("cycle %0d: BIST run ended %0d cycles after its start was written, BIST_STATUS %h (%0d cycles)",
             cycle, port_cycles, status, status[28:16]);
    if (int'(status[28:16]) > BIST_CYCLE_LIMIT)
      model.fail($sformatf("BIST run of %0d cycles in BIST_STATUS exceeds %0d", status[28:16], BIST_CYCLE_LIMIT));
    if (bist_macros_marched != 18)
      model.fail($sformatf("%0d of 18 macros took their whole march", bist_macros_marched));
  endtask

  task automatic leave_bist();
    $display("cycle %0d: leaving BIST mode through a core reset", cycle);
    mbist_request = 0;
    core_reset(10);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      model.fail("mbist_done or mbist_fail still set after the core reset");
    apb_expect(REG_BIST_FAIL, 0, 32'h8000_0000, "BIST_FAIL valid after the core reset");
    expect_fail_map(0, "after the core reset");
  endtask

  // BIST over every macro with no fault

  task automatic test_bist_macros();
    logic [31:0] status;
    int port_cycles, run_cycles, guard;
    if (macro_checks_missing())
      return;
    enter_bist();

    $display("cycle %0d: first run", cycle);
    run_bist(port_cycles, status);
    if (port_cycles > BIST_CYCLE_LIMIT)
      model.fail($sformatf("first BIST run took %0d cycles from its start", port_cycles));
    if (status[2:0] != 3'b010 || mbist_fail !== 1'b0)
      model.fail($sformatf("first BIST run did not pass: BIST_STATUS %h, mbist_fail %b", status, mbist_fail));
    apb_expect(REG_BIST_FAIL, 0, 32'h8000_0000, "BIST_FAIL valid after a passing run");
    expect_fail_map(0, "after the first run");

    // Measure the second run between the edges of mbist_done
    $display("cycle %0d: second run measured at mbist_done", cycle);
    done_fall_cycle = -1;
    done_rise_cycle = -1;
    run_bist(port_cycles, status);
    if (done_fall_cycle < 0 || done_rise_cycle < 0) begin
      model.fail("second BIST run not seen on mbist_done");
    end
    else begin
      run_cycles = int'(done_rise_cycle - done_fall_cycle);
      $display("FIGURE bist_cycles %0d", run_cycles);
      if (run_cycles > BIST_CYCLE_LIMIT)
        model.fail($sformatf("BIST run of %0d cycles exceeds %0d", run_cycles, BIST_CYCLE_LIMIT));
      if (int'(status[28:16]) < run_cycles - 8 || int'(status[28:16]) > run_cycles + 8)
        model.fail("BIST_STATUS cycle count disagrees with the run seen at mbist_done");
    end
    if (status[2:0] != 3'b010 || mbist_fail !== 1'b0)
      model.fail($sformatf("second BIST run did not pass: BIST_STATUS %h, mbist_fail %b", status, mbist_fail));
    apb_expect(REG_BIST_FAIL, 0, 32'h8000_0000, "BIST_FAIL valid after a passing run");
    expect_fail_map(0, "after the second run");

    leave_bist();
    call_chain(40);
    drain();
    retire_all();
    unwind_to(20, 30);
    check_quiet();
  endtask

  // BIST over one failing cell

  task automatic test_bist_fault();
    logic [31:0] status, fail_info, map;
    int port_cycles, macro, row, expected_macro;
    if (macro_checks_missing())
      return;
    if (!$value$plusargs("fault_macro=%d", macro) || !$value$plusargs("fault_row=%d", row)) begin
      model.fail("+test=bist_fault needs +fault_macro and +fault_row");
      return;
    end
    expected_macro = macro;
    if ($value$plusargs("expect_macro=%d", expected_macro))
      $display("expecting macro %0d in BIST_FAIL although the cell is planted in macro %0d", expected_macro, macro);
    enter_bist();

    $display("cycle %0d: run over the failing cell", cycle);
    run_bist(port_cycles, status);
    if (port_cycles > BIST_CYCLE_LIMIT)
      model.fail($sformatf("BIST run took %0d cycles from its start", port_cycles));
    if (mbist_fail !== 1'b1)
      model.fail("mbist_fail is low after a run over a failing cell");
    if (status[2:0] != 3'b110)
      model.fail($sformatf("BIST_STATUS reads %h after a run over a failing cell, expected done and fail", status));
    apb_read(REG_BIST_FAIL, fail_info);
    read_fail_map(0, "after the run over the failing cell", map);
    $display("cycle %0d: BIST_FAIL %h: valid %b, macro %0d, address %0d, BIST_FAIL_MAP %h", cycle, fail_info,
             fail_info[31], fail_info[4:0], fail_info[15:8], map);
    if (fail_info[31] !== 1'b1 || int'(fail_info[4:0]) != expected_macro || int'(fail_info[15:8]) != row)
      model.fail($sformatf("BIST_FAIL reads %h, expected macro %0d at address %0d", fail_info, expected_macro, row));

    // Hold the map to the planted macro, so that +expect_macro changes only the BIST_FAIL check
    if (map !== 32'd1 << macro)
      model.fail($sformatf("BIST_FAIL_MAP reads %h, expected only macro %0d (%h)", map, macro, 32'd1 << macro));

    leave_bist();
  endtask

  // Return and mispredict latency with the return's top register in each bank

  // Spill one register a call until top_fe - 1 lies in the bank
  task automatic align_top(int bank);
    int guard = 0;
    while (((model.fe.top_fe - 1) & 7) != bank && guard < 16) begin
      call(124, 1);
      guard++;
    end
    drain();
    retire_all();
    idle(30);
  endtask

  function automatic void expect_first_fill(int bank, int position);
    if (model.fill_queue.size() == 0 || model.fill_queue[0].position != position)
      model.fail($sformatf("bank %0d: the return does not start its fill at position %0d", bank, position));
  endfunction

  task automatic test_latency_banks();
    int return_figure[8];
    int mispredict_figure[8];
    int cancel_delay, restore_delay, branch_tag, first, worst_return, worst_mispredict;
    bit presented[1:5];
    longint presented_cycle, mispredict_cycle;

    // Present spill registers from the second cycle after their event, so that the run does not rest on the
    // earliest cycle that the interface allows
    model.spill_delay = 1;
    call_chain(60);
    drain();
    retire_all();
    idle(50);

    for (int bank = 0; bank < 8; bank++) begin
      align_top(bank);
      first = model.fe.top_fe - 1;
      $display("cycle %0d: bank %0d, return from position %0d (row %0d)", cycle, bank, first, (first >> 3) & 255);
      first_fill_cycle = -1;
      return_to(124, 12);
      presented_cycle = last_event_cycle;
      expect_first_fill(bank, first);
      drain();
      return_figure[bank] = model.return_latency(last_event_order);
      $display("cycle %0d: bank %0d, return in cycle %0d, first fill beat in cycle %0d, first four registers after %0d cycles",
               cycle, bank, presented_cycle, first_fill_cycle, return_figure[bank]);
      if (return_figure[bank] < 0)
        model.fail($sformatf("bank %0d: the return's first four registers never crossed the fill port", bank));
      if (return_figure[bank] > RETURN_LATENCY_LIMIT)
        model.fail($sformatf("bank %0d: return latency %0d cycles exceeds %0d", bank, return_figure[bank],
                             RETURN_LATENCY_LIMIT));
      retire_all();

      // Mispredict a branch ahead of a return whose beats wait, then return from the restored top
      align_top(bank);
      first = model.fe.top_fe - 1;
      branch();
      branch_tag = last_event_tag;
      fill_hold = 1;
      return_to(124, 24);
      idle(12);
      if (wf_fill_valid !== 1'b1)
        model.fail($sformatf("bank %0d: no fill beat is waiting before the mispredict", bank));
      mispredict(branch_tag);
      mispredict_cycle = cycle;
      step();
      presented[1] = wf_fill_valid === 1'b1 && wf_fill_mask != 0;
      fill_hold = 0;
      first_fill_cycle = -1;
      cmd_event = 1;
      cmd_op = OP_RETURN;
      cmd_sof = 124;
      cmd_sol = 16;
      step();
      presented[2] = wf_fill_valid === 1'b1 && wf_fill_mask != 0;
      if (last_event_cycle != mispredict_cycle + 2)
        model.fail($sformatf("bank %0d: the return was not presented two cycles after the mispredict", bank));
      expect_first_fill(bank, first);

      // No beat of the return can show before cycle c+7, so any lane until then is cancelled work
      for (int delay = 3; delay <= 5; delay++) begin
        step();
        presented[delay] = wf_fill_valid === 1'b1 && wf_fill_mask != 0;
      end
      drain();
      cancel_delay = 6;
      for (int delay = 5; delay >= 1; delay--)
        if (!presented[delay])
          cancel_delay = delay;
      restore_delay = int'(first_fill_cycle - mispredict_cycle) - 4;
      mispredict_figure[bank] = cancel_delay > restore_delay ? cancel_delay : restore_delay;
      $display("cycle %0d: bank %0d, mispredict in cycle %0d, cancelled beats gone after %0d, restored state in use after %0d",
               cycle, bank, mispredict_cycle, cancel_delay, restore_delay);
      if (mispredict_figure[bank] > MISPREDICT_LIMIT)
        model.fail($sformatf("bank %0d: mispredict latency %0d cycles exceeds %0d", bank, mispredict_figure[bank],
                             MISPREDICT_LIMIT));
      retire_all();
    end
    check_quiet();

    worst_return = 0;
    worst_mispredict = 0;
    for (int bank = 0; bank < 8; bank++) begin
      $display("bank %0d: return latency %0d cycles, mispredict latency %0d cycles", bank, return_figure[bank],
               mispredict_figure[bank]);
      $display("FIGURE bank_%0d_return_latency_cycles %0d", bank, return_figure[bank]);
      $display("FIGURE bank_%0d_mispredict_latency_cycles %0d", bank, mispredict_figure[bank]);
      if (return_figure[bank] > worst_return)
        worst_return = return_figure[bank];
      if (mispredict_figure[bank] > worst_mispredict)
        worst_mispredict = mispredict_figure[bank];
    end
    $display("FIGURE return_latency_cycles %0d", worst_return);
    $display("FIGURE mispredict_latency_cycles %0d", worst_mispredict);
  endtask
