// Centralia-RSE acceptance runs

  localparam int BIST_CYCLE_LIMIT = 6500;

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

    leave_bist();
    call_chain(40);
    drain();
    retire_all();
    unwind_to(20, 30);
    check_quiet();
  endtask

  // BIST over one failing cell

  task automatic test_bist_fault();
    logic [31:0] status, fail_info;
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
    $display("cycle %0d: BIST_FAIL %h: valid %b, macro %0d, address %0d", cycle, fail_info, fail_info[31],
             fail_info[4:0], fail_info[15:8]);
    if (fail_info[31] !== 1'b1 || int'(fail_info[4:0]) != expected_macro || int'(fail_info[15:8]) != row)
      model.fail($sformatf("BIST_FAIL reads %h, expected macro %0d at address %0d", fail_info, expected_macro, row));

    leave_bist();
  endtask
