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
