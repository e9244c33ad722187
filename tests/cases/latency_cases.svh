// Return latency cases of the design review

  // Review N2: top_fe 245 lies inside a group, and a return fills 239 to 244
  // The fast read carries 244 down to 241 at c+6. The order queue serves 240 and 239, which reach the port
  // three cycles after the fast beat.
  task automatic return_inside_group();
    int id;
    walk_to(245);
    isolated_return(6, "review N2, return from inside a group");
    id = last_event_order;
    if (model.orders[id].lo != 239 || model.orders[id].hi != 245)
      model.fail($sformatf("review N2: the return filled %0d to %0d, not 239 to 244", model.orders[id].lo,
                           model.orders[id].hi - 1));
    else if (model.orders[id].done_at - model.orders[id].placed_at != RETURN_LATENCY + 3)
      model.fail($sformatf("review N2: the last two registers crossed %0d cycles after the return, not %0d",
                           model.orders[id].done_at - model.orders[id].placed_at, RETURN_LATENCY + 3));
  endtask

  // A return that fills the registers that the call just before it spilled
  // The call spills one aligned group, so that its one spill beat is the only entry of the spill buffer, and
  // the return comes one to five cycles after it. One of them finds the beat just entered while the return
  // is in the branch port register. Each distance is taken four times, so that the beat enters each of the
  // four buffer entries. The fill must wait for the write and deliver the spilled values, which the model
  // checks.
  task automatic return_after_spill();
    int spill_order, size, frame;
    call_chain(4);
    drain();
    retire_all();
    if (model.fe.top_fe % 4 != 0)
      isolated_return(model.fe.top_fe % 4, "return that aligns top_fe");
    for (int pass = 0; pass < 20; pass++) begin
      int gap = pass / 4;
      frame = model.wf_size + 4 - (model.fe.bof + model.fe.sol - model.fe.top_fe);
      if (frame < 4 || frame > 127) begin
        model.fail($sformatf("no call frame spills one group from offset %0d", model.fe.bof + model.fe.sol - model.fe.top_fe));
        return;
      end
      call(frame, 4);
      spill_order = last_event_order;
      if (spill_order < 0 || model.orders[spill_order].kind != KIND_SPILL
          || model.orders[spill_order].lo % 4 != 0 || model.orders[spill_order].hi != model.orders[spill_order].lo + 4) begin
        model.fail("the call before the return did not spill one aligned group");
        return;
      end
      idle(gap);
      return_to(124, model.fe.bof - model.fe.top_fe + 4);
      if (last_event_order < 0 || model.orders[last_event_order].lo != model.orders[spill_order].lo
          || model.orders[last_event_order].hi != model.orders[spill_order].hi)
        model.fail($sformatf("return %0d cycles after a call did not fill the call's registers", gap + 1));
      drain();
      retire_all();
      idle(10);
    end
  endtask
