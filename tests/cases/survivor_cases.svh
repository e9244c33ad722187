// Directed cases for surviving mutants

  task automatic test_survivors();
    write_refused_during_core_reset();
    fill_reads_wait_for_cancelled_reads();
    return_extends_open_group();
    if (cases_failed > 0)
      $display("%0d survivor cases failed", cases_failed);
  endtask

  // A write refused while the core domain is in reset must change nothing
  // The reset ends a few cycles later in each attempt, so that over the attempts the APB side sees the
  // core domain come out of reset at every edge of an access, the one that completes a refused write
  // included.
  task automatic write_refused_during_core_reset();
    logic [31:0] value, written, taken, read_data;
    bit error;
    int refused;

    case_begin("write_refused_during_core_reset");
    fresh_start();
    for (int attempt = 0; attempt < 16; attempt++) begin
      reset_request = 60 + 4 * attempt;
      idle(30);

      // Write until the core domain takes a value, each write with a value of its own
      taken = 32'd512;
      refused = 0;
      for (int n = 0; n < 40; n++) begin
        written = 32'h100 + 32'(16 * attempt + n);
        apb_access(1, REG_HIGH_WATER, written, read_data, error);
        if (!error) begin
          taken = written;
          break;
        end
        refused++;
      end
      if (refused == 0)
        model.fail("no write was refused during the core reset");

      // Only the last write may have reached the register
      apb_read(REG_HIGH_WATER, value);
      if (value[11:0] != taken[11:0])
        model.fail($sformatf("HIGH_WATER reads %h after %0d refused writes, expected %h from the write that completed",
                             value[11:0], refused, taken[11:0]));
      while (!in_service)
        step();
    end
    $display("cycle %0d: 16 core resets met by refused writes", cycle);
    apb_write(REG_HIGH_WATER, 512);
    call_chain(20);
    drain();
    retire_all();
    unwind_to(20, 40);
    check_quiet();
    case_end();
  endtask

  // New fill reads wait until every cancelled fill read has come back
  // Watch for fill reads while cancelled ones are held at L2
  // A process beside the case does this, because a fork in the case broke a build of the bench.
  bit watch_early_reads;
  int early_reads_seen;

  always @(cycle_done)
    if (watch_early_reads && l2_req_valid === 1'b1 && l2_req_write === 1'b0) begin
      early_reads_seen++;
      if (early_reads_seen == 1)
        model.fail($sformatf("L2 read presented in cycle %0d while the cancelled fill reads are still at L2", cycle));
    end

  // Background-fill reads are held at L2 while a spill into the full store cancels them. Returns then make
  // room, so that background fill wants to read again, and no read may leave before the held responses.
  task automatic fill_reads_wait_for_cancelled_reads();
    int top, dirty, bottom, bottom_before, held, early_reads, guard;
    longint released;

    case_begin("fill_reads_wait_for_cancelled_reads");
    fresh_start();
    apb_write(REG_HIGH_WATER, 0);
    call_chain(600);
    drain();
    retire_all();
    settle_l2();

    // Keep background spill off, so that no collection-word reload reads L2 below
    apb_write(REG_HIGH_WATER, 4095);
    return_chain(4, 124, 8);
    drain();
    retire_all();

    // Hold a few background-fill reads at L2
    response_hold = 1;
    apb_write(REG_LOW_WATER, 4095);
    idle(60);
    held = responses.size();
    read_store_state(top, dirty, bottom);
    bottom_before = bottom;
    $display("cycle %0d: %0d background-fill reads held at L2", cycle, held);
    if (held == 0 || held >= MAX_READS)
      model.fail($sformatf("%0d reads held at L2, the case needs from 1 to %0d", held, MAX_READS - 1));

    // Spill past the held reads, which raises bottom and cancels them
    call_chain(16);
    drain();
    retire_all();
    read_store_state(top, dirty, bottom);
    if (bottom <= bottom_before)
      model.fail($sformatf("bottom stayed at %0d, so the spill cancelled no read", bottom));

    // Make room for background fill and watch L2 while the cancelled reads are still out
    early_reads_seen = 0;
    watch_early_reads = 1;
    return_chain(10, 124, 8);
    drain();
    retire_all();
    idle(150);
    watch_early_reads = 0;
    early_reads = early_reads_seen;
    response_hold = 0;
    released = cycle;
    $display("cycle %0d: %0d reads presented while the cancelled reads were held", cycle, early_reads);

    // Background fill goes on once the cancelled responses are back
    guard = 0;
    while (!(l2_req_valid === 1'b1 && l2_req_write === 1'b0) && guard < 400) begin
      step();
      guard++;
    end
    if (guard >= 400)
      model.fail("background fill did not read again after the cancelled responses came back");
    else
      $display("cycle %0d: first fill read %0d cycles after the held responses were released", cycle,
               cycle - released);

    apb_write(REG_LOW_WATER, 256);
    apb_write(REG_HIGH_WATER, 512);
    settle_l2();
    check_quiet();
    unwind_to(model.fe.bof > 600 ? model.fe.bof - 600 : 0, 100);
    check_quiet();
    case_end();
  endtask

  // A return in E1 extends the last group of the order before it
  // A full fill output queue keeps the first return off the fast read, and the second return follows it by
  // one cycle. The queue size is not visible, so the run tries several numbers of queued groups.
  task automatic return_extends_open_group();
    int size, offset, extra;

    case_begin("return_extends_open_group");
    for (int groups = 4; groups <= 9; groups++) begin
      fresh_start();
      call_chain(40);
      drain();
      retire_all();

      // Queue whole groups with the working file not ready, leaving top_fe on a group boundary
      fill_hold = 1;
      extra = model.fe.top_fe % 4 == 0 ? 4 : model.fe.top_fe % 4;
      size = 4 * (groups - 1) + extra;
      offset = model.fe.bof - model.fe.top_fe;
      return_to(124, size + offset);
      idle(30);

      // Three registers at lanes 1 to 3, then two that end in lane 0 of the same group
      return_to(124, 3);
      return_to(124, 2);
      $display("cycle %0d: returns of 3 and 2 registers behind %0d queued groups, top_fe %0d", cycle, groups,
               model.fe.top_fe);
      idle(20);
      fill_hold = 0;
      drain();
      retire_all();
      check_quiet();
    end
    unwind_to(20, 40);
    check_quiet();
    case_end();
  endtask
