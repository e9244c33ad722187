// BIST fail map cases

  // Operations of a macro before its last March element
  localparam int STORE_OPS_BEFORE_LAST      = 9 * 256;
  localparam int CHECKPOINT_OPS_BEFORE_LAST = 9 * 32;

  // Macro 11, whose row 77 the SRAM model fails from the third run of +sram_fault on
  localparam logic [17:0] MODEL_CELL_MAP = 18'h0_0800;

  // Read BIST_FAIL_MAP twice with BIST_STATUS between the reads
  // During a run the map can gain bits between the reads, so BIST_STATUS[2] is held to the first read when
  // that is not zero and to the second when that is zero.
  task automatic read_fail_map(bit running, string what, output logic [31:0] map);
    logic [31:0] first, status;
    apb_read(REG_BIST_FAIL_MAP, first);
    apb_read(REG_BIST_STATUS, status);
    apb_read(REG_BIST_FAIL_MAP, map);
    if (first[31:18] != 0 || map[31:18] != 0)
      model.fail($sformatf("%s: BIST_FAIL_MAP sets unlisted bits (%h, then %h)", what, first, map));
    if ((first & ~map) != 0 || (!running && first != map))
      model.fail($sformatf("%s: BIST_FAIL_MAP reads %h and then %h", what, first, map));
    if ((first != 0 && status[2] !== 1'b1) || (map == 0 && status[2] !== 1'b0))
      model.fail($sformatf("%s: BIST_STATUS[2] is %b between reads of BIST_FAIL_MAP %h and %h", what, status[2],
                           first, map));
    if (!running && mbist_fail !== (map != 0))
      model.fail($sformatf("%s: mbist_fail is %b with BIST_FAIL_MAP %h", what, mbist_fail, map));
  endtask

  task automatic expect_fail_map(logic [17:0] expected, string what);
    logic [31:0] map;
    read_fail_map(0, what, map);
    if (map !== {14'd0, expected})
      model.fail($sformatf("%s: BIST_FAIL_MAP reads %h, expected %h", what, map, expected));
  endtask

  // Add a cell for the macro checks to plant, stuck from the given operation of its macro in each run
  function automatic void plant(int macro, int row, int bit_index, int value, int after = 0);
    planted_cell_t planted;
    planted.macro = macro;
    planted.row = row;
    planted.bit_index = bit_index;
    planted.value = value;
    planted.after = after;
    planted_cells.push_back(planted);
    if (after > 0)
      $display("cycle %0d: planting bit %0d of row %0d of macro %0d, stuck at %0d after %0d operations of the run",
               cycle, bit_index, row, macro, value, after);
    else
      $display("cycle %0d: planting bit %0d of row %0d of macro %0d, stuck at %0d", cycle, bit_index, row, macro,
               value);
  endfunction

  // Write the start and wait until mbist_done has fallen
  task automatic start_run(output longint started);
    int guard = 0;
    bist_active_cycle = -1;
    started = cycle;
    apb_write(REG_BIST_CONTROL, 1);
    while (mbist_done === 1'b1 && guard < 100) begin
      step();
      guard++;
    end
    if (mbist_done === 1'b1)
      model.fail("mbist_done did not fall after a start");
  endtask

  // Read the map until the run ends, and check that it only gains bits of the expected map
  task automatic poll_run(logic [17:0] expected, string what, inout logic [31:0] map);
    logic [31:0] previous;
    int guard = 0;
    while (mbist_done !== 1'b1 && guard < 200) begin
      previous = map;
      read_fail_map(1, what, map);
      if ((previous & ~map) != 0)
        model.fail($sformatf("%s: BIST_FAIL_MAP lost bits during the run: %h, then %h", what, previous, map));
      if ((map[17:0] & ~expected) != 0)
        model.fail($sformatf("%s: BIST_FAIL_MAP reads %h during the run, expected only bits of %h", what, map,
                             expected));
      if (map != previous)
        $display("cycle %0d: %s: BIST_FAIL_MAP %h during the run", cycle, what, map);
      guard++;
    end
    if (mbist_done !== 1'b1)
      model.fail($sformatf("%s: BIST run did not end", what));
  endtask

  // Core reset with mbist_en held high, so rse_ready stays low and only CORE_STATUS shows the end
  task automatic bist_core_reset(int cycles);
    reset_request = cycles;
    while (reset_request > 0)
      step();
    idle(40);
    wait_core_status();
  endtask

  task automatic expect_bist_cleared(string what);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      model.fail($sformatf("%s: mbist_done %b and mbist_fail %b", what, mbist_done, mbist_fail));
    expect_fail_map(0, what);
    apb_expect(REG_BIST_STATUS, 0, 32'hFFFF_FFFF, $sformatf("%s: BIST_STATUS", what));
    apb_expect(REG_BIST_FAIL, 0, 32'hFFFF_FFFF, $sformatf("%s: BIST_FAIL", what));
  endtask

  task automatic test_fail_map();
    logic [31:0] map, previous;
    logic [17:0] expected;
    logic [17:0] model_cell;
    longint started, fail_cycle, reset_cycle;
    int fail_offset, first_seen, guard;
    bit partial;
    bit seen[5];

    if (!macro_checks_bound) begin
      $display("cycle %0d: the macro checks are not bound into this build, so no cells are planted", cycle);
      return;
    end
    model_cell = sram_fault_active ? MODEL_CELL_MAP : 18'd0;

    // Three groups
    case_begin("fail_map_three_groups");
    planted_cells.delete();
    plant(2, 40, 7, 1);
    plant(11, 200, 0, 0);
    plant(17, 9, 45, 1);
    expected = 18'h2_0804;
    start_run(started);
    map = 0;
    partial = 0;
    guard = 0;
    while (!partial && mbist_done !== 1'b1 && guard < 200) begin
      previous = map;
      read_fail_map(1, "three groups", map);
      if ((previous & ~map) != 0 || (map[17:0] & ~expected) != 0)
        model.fail($sformatf("three groups: BIST_FAIL_MAP reads %h after %h, expected only bits of %h", map,
                             previous, expected));
      partial = map[2] && !map[17];
      guard++;
    end
    if (!partial) begin
      model.fail($sformatf("three groups: no read during the run showed macro 2 without macro 17 (%h)", map));
    end
    else begin
      $display("cycle %0d: BIST_FAIL_MAP %h during the run, start written again", cycle, map);
      apb_write(REG_BIST_CONTROL, 1);
    end
    poll_run(expected, "three groups", map);
    if (cycle - started > 6500)
      model.fail($sformatf("three groups: the run ended %0d cycles after its start, so the second start was taken",
                           cycle - started));
    expect_fail_map(expected, "three groups, after the run");
    apb_expect(REG_BIST_FAIL, 32'h8000_2802, 32'hFFFF_FFFF, "three groups: BIST_FAIL names macro 2 at row 40");
    apb_expect(REG_BIST_STATUS, 32'h6, 32'h7, "three groups: BIST_STATUS after the run");

    // Read it again and write it
    for (int read = 0; read < 3; read++) begin
      idle(100);
      expect_fail_map(expected, $sformatf("three groups, read %0d after the run", read + 2));
    end
    apb_write(REG_BIST_FAIL_MAP, 0);
    expect_fail_map(expected, "three groups, after writing 0 to BIST_FAIL_MAP");
    apb_write(REG_BIST_FAIL_MAP, 32'hFFFF_FFFF);
    expect_fail_map(expected, "three groups, after writing ones to BIST_FAIL_MAP");
    apb_expect(REG_BIST_FAIL, 32'h8000_2802, 32'hFFFF_FFFF, "three groups: BIST_FAIL after the writes");
    case_end();

    // Last compare of each group, in the run after
    case_begin("fail_map_last_compares");
    planted_cells.delete();
    plant(6, 255, 20, 1, STORE_OPS_BEFORE_LAST);
    plant(15, 255, 3, 1, STORE_OPS_BEFORE_LAST);
    plant(16, 31, 45, 1, CHECKPOINT_OPS_BEFORE_LAST);
    expected = 18'h1_8040 | model_cell;
    start_run(started);
    read_fail_map(1, "early in the run after three groups", map);
    if (map != 0)
      model.fail($sformatf("BIST_FAIL_MAP reads %h early in the run after three groups, expected 0", map));
    poll_run(expected, "last compares", map);
    expect_fail_map(expected, "last compares, after the run");
    apb_expect(REG_BIST_FAIL, 32'h8000_FF06, 32'hFFFF_FFFF, "last compares: BIST_FAIL names macro 6 at row 255");
    case_end();

    // Core reset in mid-run
    case_begin("fail_map_core_reset_in_run");
    planted_cells.delete();
    plant(2, 40, 7, 1);
    start_run(started);
    guard = 0;
    while (mbist_fail !== 1'b1 && guard < 6500) begin
      step();
      guard++;
    end
    if (mbist_fail !== 1'b1)
      model.fail("mbist_fail did not rise over the cell in macro 2");
    fail_cycle = cycle;
    fail_offset = int'(fail_cycle - bist_active_cycle);
    $display("cycle %0d: mbist_fail rose %0d cycles after the run's first macro access", cycle, fail_offset);
    read_fail_map(1, "before the core reset", map);
    if (map != 32'h0000_0004)
      model.fail($sformatf("BIST_FAIL_MAP reads %h in the first group, expected 00000004", map));
    bist_core_reset(4);
    expect_bist_cleared("after a core reset in mid-run");
    case_end();

    // Core reset at the edge of the first fail
    // A reset driven in cycle k reaches the core's flops two edges later, so offset 0 aims the reset's first
    // edge at the edge that sets mbist_fail. The offset after the last one that leaves mbist_fail low is
    // the one whose first reset edge is the fail's edge, and the sweep must contain it.
    case_begin("fail_map_core_reset_at_fail");
    for (int offset = -2; offset <= 2; offset++) begin
      start_run(started);
      guard = 0;
      while (bist_active_cycle < 0 && guard < 200) begin
        step();
        guard++;
      end
      reset_cycle = bist_active_cycle + fail_offset - 3 + offset;
      seen[offset + 2] = mbist_fail === 1'b1;
      while (cycle < reset_cycle - 1) begin
        step();
        seen[offset + 2] |= mbist_fail === 1'b1;
      end
      reset_request = 4;
      while (reset_request > 0) begin
        step();
        seen[offset + 2] |= mbist_fail === 1'b1;
      end
      idle(4);
      seen[offset + 2] |= mbist_fail === 1'b1;
      if (seen[offset + 2])
        $display("cycle %0d: core reset from cycle %0d, offset %0d, mbist_fail rose before it took effect", cycle,
                 reset_cycle, offset);
      else
        $display("cycle %0d: core reset from cycle %0d, offset %0d, mbist_fail stayed low", cycle, reset_cycle, offset);
      idle(36);
      wait_core_status();
      expect_bist_cleared($sformatf("after a core reset at offset %0d to the fail", offset));
    end
    first_seen = 3;
    for (int offset = 2; offset >= -2; offset--)
      if (seen[offset + 2])
        first_seen = offset;
    if (first_seen == -2 || first_seen == 3)
      model.fail("no reset of the sweep met the edge of the first fail");
    else
      $display("cycle %0d: the reset at offset %0d met the edge of the first fail", cycle, first_seen - 1);
    for (int offset = first_seen; offset <= 2; offset++)
      if (!seen[offset + 2])
        model.fail($sformatf("mbist_fail stayed low with the reset at offset %0d", offset));
    case_end();

    // One-cycle core reset at the edge of the first fail
    // A reset of four cycles clears the map at its second edge whatever wins at the first, so only a reset
    // of one cycle shows that the reset wins over a fail at the same edge.
    case_begin("fail_map_short_reset_at_fail");
    for (int offset = -2; offset <= 2; offset++) begin
      start_run(started);
      guard = 0;
      while (bist_active_cycle < 0 && guard < 200) begin
        step();
        guard++;
      end
      reset_cycle = bist_active_cycle + fail_offset - 3 + offset;
      seen[offset + 2] = mbist_fail === 1'b1;
      while (cycle < reset_cycle - 1) begin
        step();
        seen[offset + 2] |= mbist_fail === 1'b1;
      end
      reset_request = 1;
      repeat (5) begin
        step();
        seen[offset + 2] |= mbist_fail === 1'b1;
      end
      $display("cycle %0d: one-cycle core reset from cycle %0d, offset %0d, mbist_fail %s", cycle, reset_cycle,
               offset, seen[offset + 2] ? "rose before it took effect" : "stayed low");
      idle(36);
      wait_core_status();
      expect_bist_cleared($sformatf("after a one-cycle core reset at offset %0d to the fail", offset));
    end
    first_seen = 3;
    for (int offset = 2; offset >= -2; offset--)
      if (seen[offset + 2])
        first_seen = offset;
    if (first_seen == -2 || first_seen == 3)
      model.fail("no one-cycle reset of the sweep met the edge of the first fail");
    else
      $display("cycle %0d: the one-cycle reset at offset %0d met the edge of the first fail", cycle, first_seen - 1);
    case_end();

    // One-cycle core reset once the map holds a failing macro
    case_begin("fail_map_short_reset_in_run");
    start_run(started);
    guard = 0;
    while (mbist_fail !== 1'b1 && guard < 6500) begin
      step();
      guard++;
    end
    idle(20);
    read_fail_map(1, "before the one-cycle core reset", map);
    if (map != 32'h0000_0004)
      model.fail($sformatf("BIST_FAIL_MAP reads %h before the one-cycle core reset, expected 00000004", map));
    bist_core_reset(1);
    expect_bist_cleared("after a one-cycle core reset in mid-run");
    case_end();

    // Clean run after the resets
    case_begin("fail_map_run_after_resets");
    planted_cells.delete();
    start_run(started);
    read_fail_map(1, "early in the run after the resets", map);
    if (map != 0)
      model.fail($sformatf("BIST_FAIL_MAP reads %h early in the run after the resets, expected 0", map));
    poll_run(model_cell, "run after the resets", map);
    expect_fail_map(model_cell, "after the run after the resets");
    if (sram_fault_active)
      apb_expect(REG_BIST_FAIL, 32'h8000_4D0B, 32'hFFFF_FFFF, "BIST_FAIL after the run after the resets");
    else
      apb_expect(REG_BIST_FAIL, 0, 32'hFFFF_FFFF, "BIST_FAIL after the run after the resets");
    case_end();
  endtask
