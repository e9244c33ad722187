// Centralia-RSE reference model

package rse_model_pkg;

  localparam int LANES            = 4;
  localparam int STORE_REGS       = 2048;
  localparam int TAGS             = 32;
  localparam int MAX_SPILL_ORDERS = 8;
  localparam int MAX_FILL_ORDERS  = 16;
  localparam int RETURN_LATENCY   = 6;
  localparam int SPILL_LEAD       = 2;
  localparam int DISCARD_CYCLES   = 2;
  localparam int REQUEST_CREDITS  = 8;
  localparam int RESPONSE_CREDITS = 4;
  localparam int MAX_READS        = 16;

  localparam int OP_BRANCH = 0;
  localparam int OP_CALL   = 1;
  localparam int OP_RETURN = 2;
  localparam int OP_MARKER = 3;

  localparam int KIND_NONE  = 0;
  localparam int KIND_SPILL = 1;
  localparam int KIND_FILL  = 2;

  typedef logic [64:0] register_t;

  typedef struct {
    int bof;
    int sof;
    int sol;
    int top_fe;
  } frontend_t;

  typedef struct {
    int kind;
    int lo;
    int hi;
    int seq;
    int tag;
    int remaining;
    bit done;
    bit cancelled;
    longint cancelled_at;
    longint placed_at;
    int top_left;
    longint top_done_at;
    longint done_at;
    int era;
  } order_t;

  typedef struct {
    int     position;
    int     order;
    int     seq;
    int     tag;
    longint ready;
  } lane_t;

  typedef struct {
    int        position;
    int        seq;
    bit        had_value;
    register_t previous;
  } write_t;

  // Random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int pick(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(random32() % 32'(hi - lo + 1));
  endfunction

  function automatic bit chance(int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  // Backing-store address of a position
  function automatic longint position_address(longint base, int position);
    return base + 64'(8) * (64'(position) + 64'(position / 63));
  endfunction

  // Contents of an L2 slot that nothing wrote
  function automatic logic [63:0] unwritten_slot(longint slot);
    return {32'hDEAD_0000 ^ slot[31:0], ~slot[31:0] ^ 32'h5A5A_A5A5};
  endfunction

  class rse_model;

    longint now;
    int     errors;
    int     error_limit = 40;

    int     wf_size;
    longint bsp_base;

    // front end and tags
    frontend_t fe;
    frontend_t checkpoint[int];
    int        live[$];
    int        tag_of[int];
    longint    retired_at[int];
    int        previous_seq[int];
    int        next_tag;
    int        next_seq;
    int        newest_seq;

    // orders
    order_t orders[int];
    int     open_orders[$];
    int     next_order;
    int     mispredicts;

    // working file and the values the block must return
    register_t   wf_value[int];
    lane_t       spill_queue[$];
    lane_t       fill_queue[$];
    int          pending_fills[int][$];
    int          pending_spills[int][$];
    register_t   truth[int];
    logic [63:0] history[int][$];
    bit          l2_nat_stale[int];
    bit          poison_armed;
    int          poisoned[$];
    write_t      unconfirmed[$];

    // working-file behaviour
    int spill_delay;
    int nat_permille;
    int modify_permille;

    // L2 image, one entry per 8-byte slot
    logic [63:0] memory[longint];

    longint spilled_registers;
    longint filled_registers;
    longint cancelled_orders;

    function new();
      spill_delay = 0;
      nat_permille = 150;
      modify_permille = 500;
      errors = 0;
      now = 0;
      reset();
    endfunction

    function void reset();
      wf_size = 128;
      bsp_base = 0;
      fe = '{bof: 0, sof: 0, sol: 0, top_fe: 0};
      checkpoint.delete();
      live.delete();
      tag_of.delete();
      retired_at.delete();
      previous_seq.delete();
      next_tag = 0;
      next_seq = 0;
      newest_seq = -1;
      orders.delete();
      open_orders.delete();
      next_order = 0;
      wf_value.delete();
      spill_queue.delete();
      fill_queue.delete();
      pending_fills.delete();
      pending_spills.delete();
      truth.delete();
      history.delete();
      l2_nat_stale.delete();
      poison_armed = 0;
      poisoned.delete();
      unconfirmed.delete();
      spilled_registers = 0;
      filled_registers = 0;
      cancelled_orders = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", now, message);
      if (errors == error_limit)
        $display("ERROR cycle %0d: further errors are counted but not printed", now);
    endfunction

    function register_t fresh_register();
      return {chance(nat_permille), random32(), random32()};
    endfunction

    // Tags

    function bit committed(int seq);
      return retired_at.exists(seq);
    endfunction

    function bit cancelled_by(int seq, int mispredict_seq);
      return !committed(seq) && seq >= mispredict_seq;
    endfunction

    function int seq_of_live_tag(int tag);
      foreach (live[i])
        if (tag_of[live[i]] == tag)
          return live[i];
      return -1;
    endfunction

    function int oldest_tag();
      if (live.size() == 0)
        return -1;
      return tag_of[live[0]];
    endfunction

    function int newest_tag();
      if (newest_seq < 0)
        return -1;
      return tag_of[newest_seq];
    endfunction

    function int outstanding(int kind = KIND_NONE);
      int count = 0;
      foreach (open_orders[i])
        if (!orders[open_orders[i]].done && (kind == KIND_NONE || orders[open_orders[i]].kind == kind))
          count++;
      return count;
    endfunction

    function void prune_orders();
      int kept[$];
      foreach (open_orders[i])
        if (!orders[open_orders[i]].done)
          kept.push_back(open_orders[i]);
      open_orders = kept;
    endfunction

    // Stack rules

    function void evaluate(frontend_t state, int op, int sof, int sol,
                           output frontend_t next, output int kind, output int lo, output int hi);
      next = state;
      kind = KIND_NONE;
      lo = 0;
      hi = 0;
      case (op)
        OP_CALL: begin
          next.bof = state.bof + state.sol;
          next.sof = sof;
          next.sol = sol;
        end
        OP_RETURN: begin
          next.sof = sof;
          next.sol = sol;
          next.bof = state.bof - sol;
        end
        OP_MARKER: begin
          next.sof = sof;
          next.sol = sol;
        end
        default: ;
      endcase
      if (op == OP_RETURN) begin
        if (next.bof < next.top_fe) begin
          kind = KIND_FILL;
          lo = next.bof;
          hi = next.top_fe;
          next.top_fe = next.bof;
        end
      end
      else if (op != OP_BRANCH) begin
        if (next.bof + next.sof - next.top_fe > wf_size) begin
          kind = KIND_SPILL;
          lo = next.top_fe;
          hi = next.bof + next.sof - wf_size;
          next.top_fe = hi;
        end
      end
    endfunction

    function int order_kind(int op, int sof, int sol);
      frontend_t next;
      int kind, lo, hi;
      evaluate(fe, op, sof, sol, next, kind, lo, hi);
      return kind;
    endfunction

    // Spill and fill orders have limits of their own
    function bit order_fits(int op, int sof, int sol);
      case (order_kind(op, sof, sol))
        KIND_SPILL: return outstanding(KIND_SPILL) < MAX_SPILL_ORDERS;
        KIND_FILL:  return outstanding(KIND_FILL) < MAX_FILL_ORDERS;
        default:    return 1;
      endcase
    endfunction

    // Apply an event that the block takes; returns the order it creates, or -1
    function int apply_event(int op, int sof, int sol);
      frontend_t next;
      int kind, lo, hi, seq, id, old_end;
      if (op != OP_MARKER) begin
        seq = next_seq++;
        tag_of[seq] = next_tag;
        previous_seq[seq] = newest_seq;
        newest_seq = seq;
        live.push_back(seq);
        next_tag = (next_tag + 1) % TAGS;
        checkpoint[seq] = fe;
      end
      else begin
        seq = newest_seq;
      end
      old_end = fe.bof + fe.sof;
      evaluate(fe, op, sof, sol, next, kind, lo, hi);
      fe = next;
      for (int p = old_end; p < fe.bof + fe.sof; p++)
        wf_value[p] = fresh_register();
      if (kind == KIND_NONE)
        return -1;
      id = next_order++;
      orders[id] = '{kind: kind, lo: lo, hi: hi, seq: seq, tag: tag_of[seq], remaining: hi - lo,
                     done: 0, cancelled: 0, cancelled_at: -1, placed_at: now,
                     top_left: (kind == KIND_FILL) ? ((hi - lo < LANES) ? hi - lo : LANES) : 0,
                     top_done_at: -1, done_at: -1, era: mispredicts};
      open_orders.push_back(id);
      if (kind == KIND_SPILL) begin
        for (int p = lo; p < hi; p++) begin
          spill_queue.push_back('{position: p, order: id, seq: seq, tag: tag_of[seq],
                                  ready: now + SPILL_LEAD + spill_delay});
          pending_spills[p].push_back(id);
        end
      end
      else begin
        for (int p = hi - 1; p >= lo; p--) begin
          fill_queue.push_back('{position: p, order: id, seq: seq, tag: tag_of[seq], ready: 0});
          pending_fills[p].push_back(id);
        end
      end
      return id;
    endfunction

    function void retire();
      if (live.size() == 0) begin
        fail("testbench retired with no live tag");
        return;
      end
      retired_at[live[0]] = now;
      void'(live.pop_front());
      confirm_writes();
    endfunction

    // A committed write can no longer be cancelled
    function void confirm_writes();
      write_t kept[$];
      foreach (unconfirmed[i])
        if (!committed(unconfirmed[i].seq))
          kept.push_back(unconfirmed[i]);
      unconfirmed = kept;
    endfunction

    // Undo every cancelled spill, also at or above the restored top. A later mispredict of an older
    // checkpoint can expose such a position again without a new spill, and that checkpoint held the write.
    function void undo_cancelled_writes(int mispredict_seq);
      write_t kept[$];
      for (int i = unconfirmed.size() - 1; i >= 0; i--) begin
        write_t write = unconfirmed[i];
        if (!cancelled_by(write.seq, mispredict_seq)) begin
          kept.push_front(write);
          continue;
        end
        if (write.had_value)
          truth[write.position] = write.previous;
        else
          truth.delete(write.position);
      end
      unconfirmed = kept;
    endfunction

    function void remove_pending_spill(int position, int id);
      if (!pending_spills.exists(position))
        return;
      foreach (pending_spills[position][i])
        if (pending_spills[position][i] == id) begin
          pending_spills[position].delete(i);
          return;
        end
    endfunction

    function void remove_pending_fill(int position, int id);
      if (!pending_fills.exists(position))
        return;
      foreach (pending_fills[position][i])
        if (pending_fills[position][i] == id) begin
          pending_fills[position].delete(i);
          return;
        end
    endfunction

    function void cancel_order(int id);
      orders[id].done = 1;
      orders[id].cancelled = 1;
      orders[id].cancelled_at = now;
      cancelled_orders++;
      for (int p = orders[id].lo; p < orders[id].hi; p++) begin
        if (orders[id].kind == KIND_SPILL)
          remove_pending_spill(p, id);
        else
          remove_pending_fill(p, id);
      end
    endfunction

    // Mispredict of a live tag; returns its seq, or -1 when the tag is not live
    function int mispredict(int tag);
      int seq;
      lane_t kept[$];
      seq = seq_of_live_tag(tag);
      if (seq < 0)
        return -1;
      mispredicts++;
      fe = checkpoint[seq];
      while (live.size() > 0 && live[live.size() - 1] >= seq)
        void'(live.pop_back());
      next_tag = tag;
      newest_seq = previous_seq[seq];
      foreach (open_orders[i]) begin
        int id = open_orders[i];
        if (!orders[id].done && cancelled_by(orders[id].seq, seq))
          cancel_order(id);
      end
      foreach (spill_queue[i])
        if (!orders[spill_queue[i].order].cancelled)
          kept.push_back(spill_queue[i]);
      spill_queue = kept;
      undo_cancelled_writes(seq);
      return seq;
    endfunction

    // Cancelled fill lanes stay in the stream while the working file may still receive and drop them
    function bit fill_lane_droppable(lane_t lane);
      return orders[lane.order].cancelled && now < orders[lane.order].cancelled_at + DISCARD_CYCLES;
    endfunction

    function bit fill_purge_due();
      foreach (fill_queue[i])
        if (orders[fill_queue[i].order].cancelled && !fill_lane_droppable(fill_queue[i]))
          return 1;
      return 0;
    endfunction

    function void purge_cancelled_fills();
      lane_t kept[$];
      foreach (fill_queue[i])
        if (!orders[fill_queue[i].order].cancelled || fill_lane_droppable(fill_queue[i]))
          kept.push_back(fill_queue[i]);
      fill_queue = kept;
    endfunction

    // Spill lanes

    function bit spill_lane_blocked(lane_t lane);
      int p = lane.position;
      return pending_fills.exists(p) && pending_fills[p].size() > 0 && pending_fills[p][0] < lane.order;
    endfunction

    function void spill_written(lane_t lane, register_t value);
      int p = lane.position;
      if (!committed(lane.seq))
        unconfirmed.push_back('{position: p, seq: lane.seq, had_value: truth.exists(p),
                                previous: truth.exists(p) ? truth[p] : '0});
      truth[p] = value;
      // Keep every value. A background-spill write can wait for request credits
      // while its position is filled and spilled again any number of times.
      history[p].push_back(value[63:0]);
      if (l2_nat_stale.exists(p))
        l2_nat_stale.delete(p);
      remove_pending_spill(p, lane.order);
      orders[lane.order].remaining--;
      if (orders[lane.order].remaining == 0)
        orders[lane.order].done = 1;
      spilled_registers++;
    endfunction

    // Fill lanes

    // Match the lanes of a fill beat against the head of the expected stream
    function void match_fill(logic [3:0] mask, logic [19:0] tags, logic [3:0] commits, bit check,
                             output lane_t matched[$], output int lanes[$]);
      int top, j, position;
      matched.delete();
      lanes.delete();
      if (mask == 0)
        return;
      if (fill_queue.size() == 0) begin
        if (check)
          fail($sformatf("fill beat with mask %b while no fill is outstanding", mask));
        return;
      end
      // The beat holds the four positions from the next one expected down, each in the lane of its low two bits
      top = fill_queue[0].position;
      j = 0;
      for (int offset = 0; offset < LANES; offset++) begin
        int i;
        position = top - offset;
        i = position & 3;
        if (!mask[i])
          continue;
        if (j >= fill_queue.size() || fill_queue[j].position != position) begin
          if (check)
            fail($sformatf("fill lane %0d carries position %0d, expected position %0d next (mask %b)",
                           i, position, j < fill_queue.size() ? fill_queue[j].position : -1, mask));
          break;
        end
        if (check) begin
          int seq = fill_queue[j].seq;
          if (tags[5*i +: 5] != 5'(fill_queue[j].tag))
            fail($sformatf("fill lane %0d position %0d has tag %0d, its order has tag %0d",
                           i, position, tags[5*i +: 5], fill_queue[j].tag));
          if (commits[i] && !committed(seq))
            fail($sformatf("fill lane %0d position %0d has its commit bit set while tag %0d is live",
                           i, position, fill_queue[j].tag));
          if (!commits[i] && committed(seq) && now - retired_at[seq] >= DISCARD_CYCLES)
            fail($sformatf("fill lane %0d position %0d has its commit bit low, tag %0d retired in cycle %0d",
                           i, position, fill_queue[j].tag, retired_at[seq]));
        end
        matched.push_back(fill_queue[j]);
        lanes.push_back(i);
        j++;
      end
      if (check) begin
        for (int k = 1; k < matched.size(); k++)
          if (orders[matched[k].order].era != orders[matched[0].order].era)
            fail($sformatf("fill beat carries position %0d from before a mispredict and position %0d from after it",
                           matched[0].position, matched[k].position));
        for (int k = 0; k < matched.size(); k++)
          void'(fill_queue.pop_front());
      end
    endfunction

    // Cycles from a return to the crossing of its four highest registers, or of its whole frame when it holds
    // fewer; -1 while they have not all crossed
    function int return_latency(int id);
      if (id < 0 || !orders.exists(id) || orders[id].kind != KIND_FILL || orders[id].top_done_at < 0)
        return -1;
      return int'(orders[id].top_done_at - orders[id].placed_at);
    endfunction

    function void fill_received(lane_t lane, register_t value);
      int p = lane.position;
      if (pending_spills.exists(p) && pending_spills[p].size() > 0 && pending_spills[p][0] < lane.order)
        fail($sformatf("fill of position %0d delivered before an older spill of it was written", p));
      if (!truth.exists(p))
        fail($sformatf("fill of position %0d, which was never spilled", p));
      else if (value !== truth[p])
        fail($sformatf("fill of position %0d delivered %h, expected %h", p, value, truth[p]));
      wf_value[p] = value;
      if (chance(modify_permille))
        wf_value[p] = fresh_register();
      remove_pending_fill(p, lane.order);
      orders[lane.order].remaining--;
      if (orders[lane.order].remaining == 0) begin
        orders[lane.order].done = 1;
        orders[lane.order].done_at = now;
      end
      if (p >= orders[lane.order].hi - LANES && orders[lane.order].top_left > 0) begin
        orders[lane.order].top_left--;
        if (orders[lane.order].top_left == 0)
          orders[lane.order].top_done_at = now;
      end
      filled_registers++;
    endfunction

    // L2 image and backing-store format

    function logic [63:0] read_slot(longint slot);
      if (memory.exists(slot))
        return memory[slot];
      return unwritten_slot(slot);
    endfunction

    function void write_slot(longint byte_address, logic [63:0] data);
      longint relative;
      int group, index, position;
      bit found;
      if (byte_address < bsp_base) begin
        fail($sformatf("L2 write to %h, below the backing store at %h", byte_address, bsp_base));
      end
      else begin
        relative = (byte_address - bsp_base) >> 3;
        group = int'(relative / 64);
        index = int'(relative % 64);
        if (index == 63) begin
          if (data[63])
            fail($sformatf("collection word of group %0d written with bit 63 set", group));
        end
        else begin
          position = group * 63 + index;
          found = 0;
          // Drop the values before the one written, because later writes of the slot must not go back
          if (history.exists(position))
            for (int i = 0; i < history[position].size() && !found; i++)
              if (history[position][i] === data) begin
                found = 1;
                repeat (i)
                  void'(history[position].pop_front());
              end
          if (!found)
            fail($sformatf("L2 write of position %0d at %h carries %h, which was never spilled there",
                           position, byte_address, data));
        end
      end
      memory[byte_address >> 3] = data;
    endfunction

    // Positions below dirty must be in L2, and complete groups carry their NaT bits
    function void check_backing_store(int dirty);
      int bad = 0;
      for (int p = 0; p < dirty; p++) begin
        longint slot = position_address(bsp_base, p) >> 3;
        if (!truth.exists(p))
          continue;
        if (!memory.exists(slot) || memory[slot] !== truth[p][63:0]) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("backing store holds %h for position %0d, expected %h",
                           read_slot(slot), p, truth[p][63:0]));
        end
      end
      for (int g = 0; 63 * (g + 1) <= dirty; g++) begin
        longint slot = (bsp_base >> 3) + 64 * g + 63;
        logic [63:0] word = read_slot(slot);
        for (int s = 0; s < 63; s++) begin
          int p = 63 * g + s;
          if (truth.exists(p) && !l2_nat_stale.exists(p) && word[s] !== truth[p][64]) begin
            bad++;
            if (bad <= 4)
              fail($sformatf("collection word of group %0d has NaT %0b for position %0d, expected %0b",
                             g, word[s], p, truth[p][64]));
          end
        end
        if (word[63] !== 1'b0)
          fail($sformatf("collection word of group %0d has bit 63 set", g));
      end
      if (bad > 4)
        fail($sformatf("%0d backing-store mismatches in all", bad));
    endfunction

  endclass

endpackage
