// Sequence number span checks

module rse_order_checks;

  // Orders not yet carried out at the store, as the specification counts them under Orders
  localparam int ORDER_SPAN = 40;
  localparam int COPY_SPAN  = ORDER_SPAN + 1;
  localparam int SPILL_BEATS = 4;

  logic [6:0] counter;
  int         worst;

  assign counter = rse_tb.dut.u_engine.u_frontend.seq;

  initial
    worst = 0;

  // Report a number further below the counter than its span allows
  function automatic void check(string holder, logic [6:0] number, int span);
    int distance;
    distance = int'(7'(counter - number));
    if (distance > worst) begin
      worst = distance;
      $display("cycle %0d: %s is %0d orders below the sequence counter, the most so far", rse_tb.cycle, holder,
               distance);
    end
    if (distance > span)
      rse_tb.model.fail($sformatf("%s has sequence number %0d, %0d below the counter %0d, beyond the span of %0d",
                                  holder, number, distance, counter, span));
  endfunction

  always @(rse_tb.cycle_done) begin
    if (rse_tb.dut.core_rst_n === 1'b1 && rse_tb.mbist_en !== 1'b1) begin
      check_spill_orders();
      check_spill_buffer();
      check_fill_orders();
      check_repair();
    end
  end

  // Check the spill queue
  function automatic void check_spill_orders();
    for (int e = 0; e < 8; e++)
      if (e < int'(rse_tb.dut.u_engine.u_spill_orders.count))
        check($sformatf("spill order %0d", e), rse_tb.dut.u_engine.u_spill_orders.seq[e], ORDER_SPAN);
  endfunction

  // Check every spill beat that still holds lanes, and the head registers
  function automatic void check_spill_buffer();
    int head;
    int count;
    head  = int'(rse_tb.dut.u_engine.u_spill_input.fifo_head) % SPILL_BEATS;
    count = int'(rse_tb.dut.u_engine.u_spill_input.fifo_count);
    for (int k = 0; k < count; k++) begin
      int e;
      e = (head + k) % SPILL_BEATS;
      if (rse_tb.dut.u_engine.u_spill_input.fifo_mask[e] != 4'd0)
        check($sformatf("spill beat %0d", e), rse_tb.dut.u_engine.u_spill_input.fifo_seq[e], ORDER_SPAN);
    end
    if (rse_tb.dut.u_engine.spill_valid && rse_tb.dut.u_engine.spill_mask != 4'd0) begin
      check("spill head, oldest lane", rse_tb.dut.u_engine.spill_seq, ORDER_SPAN);
      if (!rse_tb.dut.u_engine.spill_trimmed)
        check("spill head, youngest lane", rse_tb.dut.u_engine.spill_last_seq, ORDER_SPAN);
    end
  endfunction

  // Check the fill window, the registered group and the late copy that spills compare with
  function automatic void check_fill_orders();
    for (int j = 0; j < 4; j++)
      if (rse_tb.dut.u_engine.u_fill_orders.window_valid[j])
        check($sformatf("fill window %0d", j), rse_tb.dut.u_engine.u_fill_orders.window_seq[j], ORDER_SPAN);
    if (rse_tb.dut.u_engine.u_fill_orders.group_valid)
      check("fill group", rse_tb.dut.u_engine.u_fill_orders.group_seq, ORDER_SPAN);
    if (rse_tb.dut.u_engine.u_store_control.fill_unissued_q)
      check("late fill copy", rse_tb.dut.u_engine.u_store_control.fill_unissued_seq_q, COPY_SPAN);
  endfunction

  // Check the pending top repair, whose number is that of the next order at its restore
  // A repair that this cycle's restore replaces is left out, because the counter already stands at the
  // restored number, and no order that it could be compared with has yet taken a number from it.
  function automatic void check_repair();
    if (rse_tb.dut.u_engine.repair_pending && !rse_tb.dut.u_engine.restore_valid)
      check("top repair", rse_tb.dut.u_engine.repair_seq, ORDER_SPAN);
  endfunction

endmodule

bind rse_tb rse_order_checks u_order_checks ();
