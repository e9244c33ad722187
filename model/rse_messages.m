-- Centralia-RSE message protocol

const
  POSITIONS: 5;
  STORE_SLOTS: 2;
  WF_SIZE: 2;
  FRAME_MAX: 1;
  LANES: 2;
  GROUP_REGS: 3;
  TAGS: 2;
  ORDERS: 2;
  FILL_QUEUE: 1;
  REQUEST_CREDITS: 2;
  BUFFER_DEPTH: 2;
  MAX_READS: 2;
  HIGH_WATER: 1;
  LOW_WATER: 1;

  -- register versions, SPEC(k) is 2 + k
  STALE: 0;
  FRESH: 1;

type
  position_t: 0..POSITIONS;
  frame_t: 0..FRAME_MAX;
  tag_t: 0..TAGS-1;
  live_t: 0..TAGS;
  lane_t: 0..LANES-1;
  slot_t: 0..STORE_SLOTS-1;
  group_t: 0..POSITIONS/GROUP_REGS;
  index_t: 0..GROUP_REGS-1;
  value_t: 0..TAGS+1;
  order_index_t: 0..ORDERS-1;
  order_count_t: 0..ORDERS;
  queue_index_t: 0..FILL_QUEUE-1;
  queue_count_t: 0..FILL_QUEUE;
  request_index_t: 0..REQUEST_CREDITS-1;
  request_count_t: 0..REQUEST_CREDITS;
  buffer_index_t: 0..BUFFER_DEPTH-1;
  buffer_count_t: 0..BUFFER_DEPTH;
  reads_t: 0..MAX_READS;
  event_t: enum { CALL_EVENT, RETURN_EVENT, MARKER_EVENT };
  read_kind_t: enum { BACKGROUND, DEMAND, RELOAD };

  front_t: record
    bof: position_t;
    top_fe: position_t;
    sof: frame_t;
    sol: frame_t;
  end;

  -- spill: [low, sent) presented, [low, taken) stored
  -- fill: [sent, high) read from the store, [taken, high) delivered
  order_t: record
    spill: boolean;
    low: position_t;
    high: position_t;
    tag: tag_t;
    committed: boolean;
    sent: position_t;
    taken: position_t;
  end;

  lane_record_t: record
    valid: boolean;
    pos: position_t;
    tag: tag_t;
    commit: boolean;
    value: value_t;
  end;

  beat_t: record
    valid: boolean;
    lane: array [lane_t] of lane_record_t;
  end;

  l2_beat_t: record
    write: boolean;
    has_reg: boolean;
    pos: position_t;
    has_coll: boolean;
    group: group_t;
    kind: read_kind_t;
    tag: tag_t;
    committed: boolean;
    cancelled: boolean;
    value: value_t;
    coll: array [index_t] of value_t;
  end;

  copy_t: record
    valid: boolean;
    group: group_t;
    loaded: boolean;
    nat: array [index_t] of value_t;
  end;

  slot_record_t: record
    pos: position_t;
    value: value_t;
  end;

var
  ready: boolean;
  draining: boolean;

  -- front end and checkpoints
  front: front_t;
  oldest: tag_t;
  live: live_t;
  checkpoint: array [tag_t] of front_t;
  orders: array [order_index_t] of order_t;
  order_count: order_count_t;

  -- latest version of each register
  truth: array [0..POSITIONS-1] of value_t;

  -- working-file port
  spill_port: beat_t;
  fill_queue: array [queue_index_t] of beat_t;
  fill_count: queue_count_t;

  -- store
  top: position_t;
  dirty: position_t;
  bottom: position_t;
  fill_low: position_t;
  store: array [slot_t] of slot_record_t;
  spill_copy: copy_t;
  fill_copy: copy_t;
  fill_group_valid: boolean;
  fill_group: group_t;
  reads: reads_t;

  -- L2 channel
  request_credits: request_count_t;
  requests: array [request_index_t] of l2_beat_t;
  request_count: request_count_t;
  response_credits: buffer_count_t;
  fill_buffer: array [buffer_index_t] of l2_beat_t;
  buffer_count: buffer_count_t;
  l2_data: array [0..POSITIONS-1] of value_t;
  l2_nat: array [0..POSITIONS-1] of value_t;

-- tags, slots and groups

-- lane of the highest position of a fill beat, from which its positions run down
function top_lane(beat: beat_t): lane_t;
var best: lane_t;
    found: boolean;
begin
  best := 0;
  found := false;
  for l: lane_t do
    if beat.lane[l].valid then
      if !found then
        best := l;
        found := true;
      elsif beat.lane[l].pos > beat.lane[best].pos then
        best := l;
      end;
    end;
  end;
  return best;
end;

function age(t: tag_t): live_t;
begin
  return (t + TAGS - oldest) % TAGS;
end;

function newest(): tag_t;
begin
  return (oldest + live + TAGS - 1) % TAGS;
end;

function spec(t: tag_t): value_t;
begin
  return 2 + t;
end;

function slot(p: position_t): slot_t;
begin
  return p % STORE_SLOTS;
end;

function group(p: position_t): group_t;
begin
  return p / GROUP_REGS;
end;

function index(p: position_t): index_t;
begin
  return p % GROUP_REGS;
end;

function cancels(t: tag_t; committed: boolean; victim: tag_t): boolean;
begin
  return !committed & age(t) >= age(victim);
end;

function combine(data: value_t; nat: value_t): value_t;
begin
  if data = nat then
    return data;
  end;
  return STALE;
end;

function fill_pending(p: position_t; before: order_count_t): boolean;
begin
  for i: order_index_t do
    if i < before then
      if !orders[i].spill & orders[i].low <= p & p < orders[i].taken then
        return true;
      end;
    end;
  end;
  return false;
end;

function order_done(i: order_index_t): boolean;
begin
  if orders[i].spill then
    return orders[i].taken = orders[i].high;
  end;
  return orders[i].taken = orders[i].low;
end;

function order_started(i: order_index_t): boolean;
begin
  if orders[i].spill then
    return orders[i].taken > orders[i].low;
  end;
  return orders[i].taken < orders[i].high;
end;

-- the fill order whose registers the store reads next, or ORDERS
function current_fill(): order_count_t;
begin
  for i: order_index_t do
    if i < order_count then
      if orders[i].spill then
        if orders[i].taken < orders[i].high then
          return ORDERS;
        end;
      elsif orders[i].sent > orders[i].low then
        return i;
      end;
    end;
  end;
  return ORDERS;
end;

-- the spill order that the next stored register belongs to, or ORDERS
function current_spill(): order_count_t;
begin
  for i: order_index_t do
    if i < order_count then
      if orders[i].spill & orders[i].taken < orders[i].high then
        return i;
      end;
    end;
  end;
  return ORDERS;
end;

function fill_served_before(i: order_index_t): boolean;
begin
  for j: order_index_t do
    if j < i & !orders[j].spill & orders[j].sent > orders[j].low then
      return false;
    end;
  end;
  return true;
end;

function held_by_checkpoint(p: position_t; t: tag_t; committed: boolean): boolean;
begin
  if committed then
    return false;
  end;
  for c: tag_t do
    if age(c) < live & age(c) < age(t) then
      if checkpoint[c].top_fe > p then
        return true;
      end;
    end;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  return order_count = 0 & !spill_port.valid & fill_count = 0 & request_count = 0
       & buffer_count = 0 & reads = 0;
end;

-- version relabelling, used by writes, retires and mispredicts

procedure relabel(p: position_t; old_value: value_t; new_value: value_t);
begin
  if store[slot(p)].pos = p & store[slot(p)].value = old_value then
    store[slot(p)].value := new_value;
  end;
  if l2_data[p] = old_value then
    l2_data[p] := new_value;
  end;
  if l2_nat[p] = old_value then
    l2_nat[p] := new_value;
  end;
  if spill_copy.valid & spill_copy.group = group(p) then
    if !isundefined(spill_copy.nat[index(p)]) & spill_copy.nat[index(p)] = old_value then
      spill_copy.nat[index(p)] := new_value;
    end;
  end;
  if fill_copy.valid & fill_copy.group = group(p) then
    if !isundefined(fill_copy.nat[index(p)]) & fill_copy.nat[index(p)] = old_value then
      fill_copy.nat[index(p)] := new_value;
    end;
  end;
  for l: lane_t do
    if spill_port.valid & spill_port.lane[l].valid & spill_port.lane[l].pos = p
       & spill_port.lane[l].value = old_value then
      spill_port.lane[l].value := new_value;
    end;
    for q: queue_index_t do
      if q < fill_count & fill_queue[q].lane[l].valid & fill_queue[q].lane[l].pos = p
         & fill_queue[q].lane[l].value = old_value then
        fill_queue[q].lane[l].value := new_value;
      end;
    end;
  end;
  for r: request_index_t do
    if r < request_count then
      if requests[r].has_reg & requests[r].pos = p & !isundefined(requests[r].value)
         & requests[r].value = old_value then
        requests[r].value := new_value;
      end;
      if requests[r].has_coll & requests[r].group = group(p)
         & !isundefined(requests[r].coll[index(p)]) & requests[r].coll[index(p)] = old_value then
        requests[r].coll[index(p)] := new_value;
      end;
    end;
  end;
  for b: buffer_index_t do
    if b < buffer_count then
      if fill_buffer[b].has_reg & fill_buffer[b].pos = p & fill_buffer[b].value = old_value then
        fill_buffer[b].value := new_value;
      end;
      if fill_buffer[b].has_coll & fill_buffer[b].group = group(p)
         & !isundefined(fill_buffer[b].coll[index(p)]) & fill_buffer[b].coll[index(p)] = old_value then
        fill_buffer[b].coll[index(p)] := new_value;
      end;
    end;
  end;
end;

-- order queue

procedure remove_order(i: order_index_t);
begin
  for j: order_index_t do
    if j >= i & j + 1 < order_count then
      orders[j] := orders[j + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine orders[order_count];
end;

procedure add_order(spill: boolean; low: position_t; high: position_t; t: tag_t; committed: boolean);
begin
  orders[order_count].spill := spill;
  orders[order_count].low := low;
  orders[order_count].high := high;
  orders[order_count].tag := t;
  orders[order_count].committed := committed;
  if spill then
    orders[order_count].sent := low;
    orders[order_count].taken := low;
  else
    orders[order_count].sent := high;
    orders[order_count].taken := high;
  end;
  order_count := order_count + 1;
end;



-- fill reads

-- Cancel fill read number n in request order and every fill read issued after it, so that
-- bottom never moves below a position that is not in the store.
procedure cancel_fill_reads_from(n: 0..REQUEST_CREDITS+BUFFER_DEPTH);
var k: 0..REQUEST_CREDITS+BUFFER_DEPTH;
begin
  k := 0;
  for b: buffer_index_t do
    if b < buffer_count & fill_buffer[b].kind != RELOAD then
      if k >= n then
        fill_buffer[b].cancelled := true;
      end;
      k := k + 1;
    end;
  end;
  for r: request_index_t do
    if r < request_count & !requests[r].write & requests[r].kind != RELOAD then
      if k >= n then
        requests[r].cancelled := true;
      end;
      k := k + 1;
    end;
  end;
  fill_group_valid := false;
  undefine fill_group;
  fill_low := bottom;
  for b: buffer_index_t do
    if b < buffer_count & fill_buffer[b].kind != RELOAD & !fill_buffer[b].cancelled
       & fill_buffer[b].has_reg & fill_buffer[b].pos < fill_low then
      fill_low := fill_buffer[b].pos;
    end;
  end;
  for r: request_index_t do
    if r < request_count & !requests[r].write & requests[r].kind != RELOAD & !requests[r].cancelled
       & requests[r].has_reg & requests[r].pos < fill_low then
      fill_low := requests[r].pos;
    end;
  end;
end;

-- Clamp the store state when top moves down. Outstanding fill reads then target
-- registers that the working file holds again, so all of them are cancelled. The
-- fill takes its collection word again after dirty moves down, because registers
-- of its group can reach L2 again with other NaT bits.
procedure clamp_to_top();
begin
  if dirty > top then
    dirty := top;
    fill_group_valid := false;
    undefine fill_group;
  end;
  if bottom > top then
    bottom := top;
    cancel_fill_reads_from(0);
  end;
end;

procedure issue_request(request: l2_beat_t);
begin
  requests[request_count] := request;
  request_count := request_count + 1;
  request_credits := request_credits - 1;
  if !request.write then
    reads := reads + 1;
  end;
end;

-- Forget values that nothing can read any more, so that equal states compare equal.
procedure forget_dead();
var live_above: boolean;
begin
  for p: 0..POSITIONS-1 do
    if p >= dirty then
      l2_data[p] := STALE;
      l2_nat[p] := STALE;
    end;
  end;
  for r: request_index_t do
    if r < request_count then
      if requests[r].write & requests[r].pos >= dirty then
        requests[r].value := STALE;
      end;
      if requests[r].has_coll then
        for k: index_t do
          if requests[r].group * GROUP_REGS + k >= dirty then
            requests[r].coll[k] := STALE;
          end;
        end;
      end;
    end;
  end;
  for b: buffer_index_t do
    if b < buffer_count & fill_buffer[b].has_coll then
      for k: index_t do
        if fill_buffer[b].group * GROUP_REGS + k >= dirty then
          fill_buffer[b].coll[k] := STALE;
        end;
      end;
    end;
  end;
  for k: index_t do
    if spill_copy.valid & spill_copy.loaded then
      if spill_copy.group * GROUP_REGS + k >= dirty then
        spill_copy.nat[k] := STALE;
      end;
    end;
    if fill_copy.valid then
      if fill_copy.group * GROUP_REGS + k >= dirty then
        fill_copy.nat[k] := STALE;
      end;
    end;
  end;
  for s: slot_t do
    if store[s].pos < POSITIONS then
      live_above := false;
      for c: tag_t do
        if age(c) < live then
          if checkpoint[c].top_fe > store[s].pos then
            live_above := true;
          end;
        end;
      end;
      if store[s].pos < bottom | (store[s].pos >= top & !live_above) then
        store[s].pos := POSITIONS;
        store[s].value := STALE;
      end;
    end;
  end;
end;

-- start and reset

procedure initialise();
begin
  ready := false;
  draining := false;
  front.bof := 0;
  front.top_fe := 0;
  front.sof := 0;
  front.sol := 0;
  oldest := 0;
  live := 0;
  undefine checkpoint;
  undefine orders;
  order_count := 0;
  for p: 0..POSITIONS-1 do
    truth[p] := FRESH;
    l2_data[p] := STALE;
    l2_nat[p] := STALE;
  end;
  undefine spill_port;
  spill_port.valid := false;
  undefine fill_queue;
  fill_count := 0;
  top := 0;
  dirty := 0;
  bottom := 0;
  fill_low := 0;
  for s: slot_t do
    store[s].pos := POSITIONS;
    store[s].value := STALE;
  end;
  undefine spill_copy;
  spill_copy.valid := false;
  undefine fill_copy;
  fill_copy.valid := false;
  fill_group_valid := false;
  undefine fill_group;
  reads := 0;
  request_credits := REQUEST_CREDITS;
  undefine requests;
  request_count := 0;
  response_credits := BUFFER_DEPTH;
  undefine fill_buffer;
  buffer_count := 0;
end;

startstate "reset"
begin
  initialise();
end;

rule "core reset"
  ready & !draining
==>
begin
  initialise();
  forget_dead();
end;

rule "core leaves reset"
  !ready
==>
begin
  ready := true;
  forget_dead();
end;

-- front end

rule "front end presents a branch"
  ready & !draining & live < TAGS
==>
var t: tag_t;
begin
  t := (oldest + live) % TAGS;
  checkpoint[t] := front;
  live := live + 1;
  forget_dead();
end;

ruleset event: event_t; sof: frame_t; sol: frame_t do
  rule "front end presents a call, return or frame marker"
    ready & !draining & sol <= sof & sof > 0 & (event = MARKER_EVENT | live < TAGS)
  ==>
  var next: front_t;
      t: tag_t;
      committed: boolean;
      low: position_t;
      high: position_t;
      spill: boolean;
      work: boolean;
  begin
    -- apply the event
    next := front;
    work := false;
    if event = CALL_EVENT then
      if front.bof + front.sol + sof > POSITIONS then
        return;
      end;
      next.bof := front.bof + front.sol;
    elsif event = RETURN_EVENT then
      if sol > front.bof then
        return;
      end;
      next.bof := front.bof - sol;
    end;
    next.sof := sof;
    next.sol := sol;
    if next.bof + next.sof > POSITIONS then
      return;
    end;

    -- fill rule or spill rule
    if event = RETURN_EVENT then
      if next.bof < front.top_fe then
        work := true;
        spill := false;
        low := next.bof;
        high := front.top_fe;
        next.top_fe := next.bof;
      end;
      -- A return never grows the working file past its size with consistent frames.
      if next.bof + next.sof - next.top_fe > WF_SIZE then
        return;
      end;
    elsif next.bof + next.sof - front.top_fe > WF_SIZE then
      work := true;
      spill := true;
      low := front.top_fe;
      high := next.bof + next.sof - WF_SIZE;
      next.top_fe := high;
    end;
    if work & order_count = ORDERS then
      return;
    end;

    -- tag and checkpoint
    if event = MARKER_EVENT then
      t := newest();
      committed := live = 0;
    else
      t := (oldest + live) % TAGS;
      checkpoint[t] := front;
      live := live + 1;
      committed := false;
    end;
    if work then
      add_order(spill, low, high, t, committed);
    end;
    front := next;
    forget_dead();
  end;
end;

rule "front end retires the oldest tag"
  ready & live > 0
  & (!draining | !exists i: order_index_t do
                   i < order_count & (orders[i].committed | orders[i].tag = oldest) end)
==>
var t: tag_t;
begin
  t := oldest;

  -- commit orders, lanes and reads
  for i: order_index_t do
    if i < order_count & !orders[i].committed & orders[i].tag = t then
      orders[i].committed := true;
    end;
  end;
  for l: lane_t do
    if spill_port.valid & spill_port.lane[l].valid & !spill_port.lane[l].commit
       & spill_port.lane[l].tag = t then
      spill_port.lane[l].commit := true;
    end;
    for q: queue_index_t do
      if q < fill_count & fill_queue[q].lane[l].valid & !fill_queue[q].lane[l].commit
         & fill_queue[q].lane[l].tag = t then
        fill_queue[q].lane[l].commit := true;
      end;
    end;
  end;
  for r: request_index_t do
    if r < request_count & !requests[r].write & requests[r].kind = DEMAND & requests[r].tag = t then
      requests[r].committed := true;
    end;
  end;
  for b: buffer_index_t do
    if b < buffer_count & fill_buffer[b].kind = DEMAND & fill_buffer[b].tag = t then
      fill_buffer[b].committed := true;
    end;
  end;

  -- commit speculative register writes
  for p: 0..POSITIONS-1 do
    if truth[p] = spec(t) then
      relabel(p, FRESH, STALE);
      relabel(p, spec(t), FRESH);
      truth[p] := FRESH;
    end;
  end;

  undefine checkpoint[t];
  oldest := (oldest + 1) % TAGS;
  live := live - 1;
  forget_dead();
end;

ruleset t: tag_t do
  rule "front end mispredicts a live tag"
    ready & !draining & age(t) < live
  ==>
  var moved: boolean;
      n: 0..REQUEST_CREDITS+BUFFER_DEPTH;
      first: 0..REQUEST_CREDITS+BUFFER_DEPTH;
      found: boolean;
      i: order_count_t;
      q: queue_count_t;
  begin
    -- cancel orders
    moved := false;
    i := order_count;
    while i > 0 do
      i := i - 1;
      if cancels(orders[i].tag, orders[i].committed, t) then
        if order_started(i) then
          moved := true;
        end;
        remove_order(i);
      end;
    end;
    if moved & order_count > 0 then
      error "top repair while older work is pending";
    end;

    -- discard lanes on both channels
    for l: lane_t do
      if spill_port.valid & spill_port.lane[l].valid then
        if cancels(spill_port.lane[l].tag, spill_port.lane[l].commit, t) then
          undefine spill_port.lane[l];
          spill_port.lane[l].valid := false;
        end;
      end;
    end;
    if spill_port.valid & !exists l: lane_t do spill_port.lane[l].valid end then
      undefine spill_port;
      spill_port.valid := false;
    end;
    for k: queue_index_t do
      if k < fill_count then
        for l: lane_t do
          if fill_queue[k].lane[l].valid then
            if cancels(fill_queue[k].lane[l].tag, fill_queue[k].lane[l].commit, t) then
              undefine fill_queue[k].lane[l];
              fill_queue[k].lane[l].valid := false;
            end;
          end;
        end;
      end;
    end;
    q := 0;
    for k: queue_index_t do
      if k < fill_count then
        if exists l: lane_t do fill_queue[k].lane[l].valid end then
          fill_queue[q] := fill_queue[k];
          q := q + 1;
        end;
      end;
    end;
    for k: queue_index_t do
      if k >= q then
        undefine fill_queue[k];
      end;
    end;
    fill_count := q;

    -- cancel L2 reads of the cancelled orders
    n := 0;
    found := false;
    for b: buffer_index_t do
      if b < buffer_count & fill_buffer[b].kind != RELOAD then
        if !found & !fill_buffer[b].cancelled & fill_buffer[b].kind = DEMAND
           & cancels(fill_buffer[b].tag, fill_buffer[b].committed, t) then
          found := true;
          first := n;
        end;
        n := n + 1;
      end;
    end;
    for r: request_index_t do
      if r < request_count & !requests[r].write & requests[r].kind != RELOAD then
        if !found & !requests[r].cancelled & requests[r].kind = DEMAND
           & cancels(requests[r].tag, requests[r].committed, t) then
          found := true;
          first := n;
        end;
        n := n + 1;
      end;
    end;
    if found then
      cancel_fill_reads_from(first);
    end;

    -- roll back speculative register writes
    for p: 0..POSITIONS-1 do
      if truth[p] >= 2 then
        if age(truth[p] - 2) >= age(t) then
          relabel(p, truth[p], STALE);
          truth[p] := FRESH;
        end;
      end;
    end;

    -- restore the front end and free the tags
    front := checkpoint[t];
    for k: tag_t do
      if age(k) >= age(t) & age(k) < live then
        undefine checkpoint[k];
      end;
    end;
    live := age(t);

    -- Repair top once no older work is left. Cancelled work can only have moved top
    -- after all older work was done, so with older work pending top is still right.
    if order_count = 0 then
      top := front.top_fe;
      clamp_to_top();
    end;
    forget_dead();
  end;
end;

-- working file

ruleset p: 0..POSITIONS-1 do
  rule "working file writes a register"
    ready & !draining
    & p >= front.bof & p < front.bof + front.sof & p >= front.top_fe & !fill_pending(p, order_count)
    & (live = 0 | truth[p] = FRESH | truth[p] = spec(newest()))
  ==>
  begin
    if live = 0 then
      relabel(p, FRESH, STALE);
    elsif truth[p] = FRESH then
      truth[p] := spec(newest());
    else
      relabel(p, truth[p], STALE);
    end;
    forget_dead();
  end;
end;

-- The working file presents a register only once it holds it, because an earlier
-- fill of the same position may still be on its way.
rule "working file presents a spill beat"
  ready & !spill_port.valid & current_spill() < ORDERS
  & orders[current_spill()].sent < orders[current_spill()].high
  & !fill_pending(orders[current_spill()].sent, current_spill())
==>
var i: order_count_t;
    p: position_t;
begin
  i := current_spill();
  p := orders[i].sent;
  for l: lane_t do
    spill_port.lane[l].valid := false;
  end;
  spill_port.valid := true;
  while i < ORDERS do
    spill_port.lane[p % LANES].valid := true;
    spill_port.lane[p % LANES].pos := p;
    spill_port.lane[p % LANES].tag := orders[i].tag;
    spill_port.lane[p % LANES].commit := orders[i].committed;
    spill_port.lane[p % LANES].value := truth[p];
    orders[i].sent := p + 1;
    p := p + 1;
    if p % LANES = 0 then
      i := ORDERS;
    elsif orders[i].sent = orders[i].high then
      if i + 1 < order_count then
        if orders[i + 1].spill & orders[i + 1].low = p & orders[i + 1].sent = p
           & !fill_pending(p, i + 1) then
          i := i + 1;
        else
          i := ORDERS;
        end;
      else
        i := ORDERS;
      end;
    end;
  end;
  for l: lane_t do
    if !spill_port.lane[l].valid then
      undefine spill_port.lane[l];
      spill_port.lane[l].valid := false;
    end;
  end;
  forget_dead();
end;

rule "working file takes a fill beat"
  ready & fill_count > 0
==>
var i: order_count_t;
    p: position_t;
begin
  for k: lane_t do
    alias lane: fill_queue[0].lane[(top_lane(fill_queue[0]) + LANES - k) % LANES] do
      if lane.valid then
        p := lane.pos;

        -- check the lane against the fill orders
        i := ORDERS;
        for j: order_index_t do
          if i = ORDERS & j < order_count then
            if !orders[j].spill & orders[j].taken > orders[j].low then
              i := j;
            end;
          end;
        end;
        if i = ORDERS then
          error "fill lane that matches no order";
        end;
        if orders[i].taken - 1 != p | orders[i].tag != lane.tag then
          error "fill lane out of order or with another tag";
        end;
        if lane.value != truth[p] then
          error "fill delivers a stale register";
        end;

        -- the working file holds it now
        orders[i].taken := p;
        if order_done(i) then
          remove_order(i);
        end;
        if p < top then
          top := p;
          clamp_to_top();
        end;
      end;
    end;
  end;
  for k: queue_index_t do
    if k + 1 < fill_count then
      fill_queue[k] := fill_queue[k + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill_queue[fill_count];
  forget_dead();
end;

-- block, working-file side

function spill_beat_accepted(): boolean;
var b: position_t;
    i: order_count_t;
begin
  b := bottom;
  i := current_spill();
  if i = ORDERS then
    return true;
  end;
  if !fill_served_before(i) then
    return false;
  end;
  for l: lane_t do
    alias lane: spill_port.lane[l] do
      if lane.valid then
        if held_by_checkpoint(lane.pos, lane.tag, lane.commit) then
          return false;
        end;
        if lane.pos >= b + STORE_SLOTS then
          if b < dirty then
            b := b + 1;
          else
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

rule "block takes the spill beat"
  ready & spill_port.valid & spill_beat_accepted()
==>
var i: order_count_t;
    p: position_t;
    conflict: boolean;
begin
  for l: lane_t do
    alias lane: spill_port.lane[l] do
      if lane.valid then
        p := lane.pos;

        -- check the lane against its order
        i := current_spill();
        if i = ORDERS then
          error "spill lane that matches no order";
        end;
        if orders[i].taken != p | orders[i].tag != lane.tag then
          error "spill lane out of order or with another tag";
        end;
        if p != top then
          error "spill lane not at top";
        end;

        -- cancel background fills that would overwrite this slot
        conflict := false;
        for b: buffer_index_t do
          if b < buffer_count then
            if fill_buffer[b].kind != RELOAD & !fill_buffer[b].cancelled & fill_buffer[b].has_reg
               & slot(fill_buffer[b].pos) = slot(p) then
              conflict := true;
            end;
          end;
        end;
        for r: request_index_t do
          if r < request_count then
            if !requests[r].write & requests[r].kind != RELOAD & !requests[r].cancelled
               & requests[r].has_reg & slot(requests[r].pos) = slot(p) then
              conflict := true;
            end;
          end;
        end;
        if conflict then
          cancel_fill_reads_from(0);
        end;

        -- drop the oldest clean register if the store is full
        if p >= bottom + STORE_SLOTS then
          if fill_low < bottom then
            error "store drop above an outstanding fill read";
          end;
          bottom := bottom + 1;
          fill_low := bottom;
        end;

        -- write the store
        store[slot(p)].pos := p;
        store[slot(p)].value := lane.value;
        top := p + 1;
        orders[i].taken := p + 1;
        if order_done(i) then
          remove_order(i);
        end;
      end;
    end;
  end;
  undefine spill_port;
  spill_port.valid := false;
  forget_dead();
end;

rule "block reads a fill beat from the store"
  ready & fill_count < FILL_QUEUE & current_fill() < ORDERS
  & orders[current_fill()].sent - 1 >= bottom
==>
var i: order_count_t;
    p: position_t;
    taken: 0..LANES;
    more: boolean;
begin
  i := current_fill();
  p := orders[i].sent - 1;
  if p + STORE_SLOTS < top then
    error "fill order reaches below the store";
  end;
  undefine fill_queue[fill_count];
  fill_queue[fill_count].valid := true;
  for l: lane_t do
    fill_queue[fill_count].lane[l].valid := false;
  end;
  taken := 0;
  more := true;
  while more do
    if store[slot(p)].pos != p then
      error "fill reads a slot that does not hold its position";
    end;
    alias lane: fill_queue[fill_count].lane[p % LANES] do
      lane.valid := true;
      lane.pos := p;
      lane.tag := orders[i].tag;
      lane.commit := orders[i].committed;
      lane.value := store[slot(p)].value;
    end;
    orders[i].sent := p;
    taken := taken + 1;
    more := false;
    if taken < LANES & p > bottom then
      if orders[i].sent > orders[i].low then
        p := p - 1;
        more := true;
      elsif i + 1 < order_count then
        if !orders[i + 1].spill & orders[i + 1].sent = orders[i + 1].high & orders[i + 1].high = p
           & orders[i + 1].high > orders[i + 1].low then
          i := i + 1;
          p := p - 1;
          more := true;
        end;
      end;
    end;
  end;
  for l: lane_t do
    if !fill_queue[fill_count].lane[l].valid then
      undefine fill_queue[fill_count].lane[l];
      fill_queue[fill_count].lane[l].valid := false;
    end;
  end;
  fill_count := fill_count + 1;
  forget_dead();
end;

-- block, L2 side

function demand_read(): boolean;
var i: order_count_t;
begin
  i := current_fill();
  if i = ORDERS then
    return false;
  end;
  return fill_low > orders[i].low;
end;

-- A fill read of q waits while a live checkpoint holds a top_fe above q plus the store
-- size, because the write would destroy a register that the checkpoint exposes again.
-- A demand read ignores checkpoints younger than its order, as a spill does.
function fill_read_wanted(): boolean;
var q: position_t;
    i: order_count_t;
begin
  if fill_low = 0 then
    return false;
  end;
  q := fill_low - 1;
  if demand_read() then
    i := current_fill();
    if orders[i].committed then
      return true;
    end;
    for c: tag_t do
      if age(c) < live & age(c) < age(orders[i].tag) then
        if checkpoint[c].top_fe > q + STORE_SLOTS then
          return false;
        end;
      end;
    end;
    return true;
  end;
  if top - fill_low >= LOW_WATER then
    return false;
  end;
  for c: tag_t do
    if age(c) < live then
      if checkpoint[c].top_fe > q + STORE_SLOTS then
        return false;
      end;
    end;
  end;
  return true;
end;

rule "block issues a fill read"
  ready & request_credits > 0 & reads < MAX_READS & fill_read_wanted()
==>
var q: position_t;
    g: group_t;
    request: l2_beat_t;
begin
  q := fill_low - 1;
  g := group(q);
  if q >= dirty then
    error "fill read of a register that is not in L2";
  end;
  if q + STORE_SLOTS < top then
    error "fill read into a slot still in use";
  end;
  undefine request;
  request.write := false;
  request.cancelled := false;
  request.group := g;
  request.committed := false;
  if demand_read() then
    request.kind := DEMAND;
    request.tag := orders[current_fill()].tag;
    request.committed := orders[current_fill()].committed;
  else
    request.kind := BACKGROUND;
  end;

  if fill_group_valid & fill_group = g then
    -- next register of the group
    request.has_reg := true;
    request.pos := q;
    request.has_coll := false;
    issue_request(request);
    fill_low := q;
  elsif g = group(dirty) then
    -- The group being spilled has no collection word in memory yet, so take the
    -- spill's copy once the older reads have landed.
    if reads = 0 & buffer_count = 0 & spill_copy.valid & spill_copy.group = g & spill_copy.loaded then
      fill_copy := spill_copy;
      fill_group_valid := true;
      fill_group := g;
    end;
  elsif index(q) = GROUP_REGS - 1 then
    -- the beat carries the collection word
    request.has_reg := true;
    request.pos := q;
    request.has_coll := true;
    issue_request(request);
    fill_group_valid := true;
    fill_group := g;
    fill_low := q;
  else
    -- read the collection word first
    request.has_reg := false;
    request.has_coll := true;
    issue_request(request);
    fill_group_valid := true;
    fill_group := g;
  end;
  forget_dead();
end;

function spill_waits_for_room(): boolean;
begin
  for l: lane_t do
    if spill_port.valid & spill_port.lane[l].valid then
      if spill_port.lane[l].pos >= bottom + STORE_SLOTS & bottom = dirty then
        return true;
      end;
    end;
  end;
  return false;
end;

rule "block writes a dirty register to L2"
  ready & dirty < top & (top - dirty > HIGH_WATER | spill_waits_for_room()) & request_credits > 0
  & !(spill_copy.valid & spill_copy.group = group(dirty) & !spill_copy.loaded)
==>
var q: position_t;
    g: group_t;
    request: l2_beat_t;
begin
  q := dirty;
  g := group(q);
  if store[slot(q)].pos != q then
    error "dirty register missing from the store";
  end;

  -- collection word of the group
  if !spill_copy.valid | spill_copy.group != g then
    if index(q) = 0 then
      undefine spill_copy;
      spill_copy.valid := true;
      spill_copy.group := g;
      spill_copy.loaded := true;
    elsif fill_copy.valid & fill_copy.group = g & fill_copy.loaded then
      spill_copy := fill_copy;
    else
      -- Dirty moved back into a group whose word is in memory, so read it again
      -- before any more of the group is written.
      if reads = MAX_READS then
        return;
      end;
      undefine spill_copy;
      spill_copy.valid := true;
      spill_copy.group := g;
      spill_copy.loaded := false;
      undefine request;
      request.write := false;
      request.has_reg := false;
      request.has_coll := true;
      request.group := g;
      request.kind := RELOAD;
      request.committed := true;
      request.cancelled := false;
      issue_request(request);
      return;
    end;
  end;

  -- write the register, and the word with the group's last register
  spill_copy.nat[index(q)] := store[slot(q)].value;
  undefine request;
  request.write := true;
  request.has_reg := true;
  request.pos := q;
  request.value := store[slot(q)].value;
  request.group := g;
  request.has_coll := index(q) = GROUP_REGS - 1;
  if request.has_coll then
    request.coll := spill_copy.nat;
  end;
  issue_request(request);
  dirty := q + 1;
  forget_dead();
end;

rule "block moves a response into the store"
  ready & buffer_count > 0
==>
var q: position_t;
begin
  alias response: fill_buffer[0] do
    if response.cancelled then
      -- dropped, its credit still returns
    elsif response.kind = RELOAD then
      if spill_copy.valid & spill_copy.group = response.group & !spill_copy.loaded then
        spill_copy.nat := response.coll;
        spill_copy.loaded := true;
      end;
    else
      if response.has_coll then
        fill_copy.valid := true;
        fill_copy.group := response.group;
        fill_copy.loaded := true;
        fill_copy.nat := response.coll;
      end;
      if response.has_reg then
        q := response.pos;
        if q + 1 != bottom then
          error "fill read lands below a gap";
        end;
        if !fill_copy.valid | fill_copy.group != group(q) then
          error "fill without the collection word of its group";
        end;
        store[slot(q)].pos := q;
        store[slot(q)].value := combine(response.value, fill_copy.nat[index(q)]);
        bottom := q;
      end;
    end;
  end;
  for b: buffer_index_t do
    if b + 1 < buffer_count then
      fill_buffer[b] := fill_buffer[b + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine fill_buffer[buffer_count];

  -- return the response credit
  if response_credits = BUFFER_DEPTH then
    error "more response credits returned than taken";
  end;
  response_credits := response_credits + 1;
  forget_dead();
end;


-- L2

rule "L2 serves the oldest request"
  ready & request_count > 0 & (requests[0].write | response_credits > 0)
==>
var response: l2_beat_t;
begin
  alias request: requests[0] do
    if request.write then
      if request.has_reg then
        l2_data[request.pos] := request.value;
      end;
      if request.has_coll then
        for k: index_t do
          if request.group * GROUP_REGS + k < POSITIONS then
            l2_nat[request.group * GROUP_REGS + k] := request.coll[k];
          end;
        end;
      end;
    else
      -- answer the read, in request order
      response := request;
      if request.has_reg then
        response.value := l2_data[request.pos];
      end;
      if request.has_coll then
        for k: index_t do
          if request.group * GROUP_REGS + k < POSITIONS then
            response.coll[k] := l2_nat[request.group * GROUP_REGS + k];
          else
            response.coll[k] := STALE;
          end;
        end;
      end;
      if reads = 0 then
        error "response with no outstanding read";
      end;
      if buffer_count = BUFFER_DEPTH then
        error "response with no response credit";
      end;
      fill_buffer[buffer_count] := response;
      buffer_count := buffer_count + 1;
      response_credits := response_credits - 1;
      reads := reads - 1;
    end;
  end;
  for r: request_index_t do
    if r + 1 < request_count then
      requests[r] := requests[r + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];

  -- return the request credit
  if request_credits = REQUEST_CREDITS then
    error "more request credits returned than taken";
  end;
  request_credits := request_credits + 1;
  forget_dead();
end;


-- drain check

rule "front end stops presenting work"
  ready & !draining
==>
begin
  draining := true;
  forget_dead();
end;

rule "front end resumes"
  draining & quiescent()
==>
begin
  draining := false;
  forget_dead();
end;

-- properties

invariant "store pointers in order"
  bottom <= dirty & dirty <= top & top <= bottom + STORE_SLOTS & fill_low <= bottom;

invariant "store holds every register from bottom to top"
  forall p: 0..POSITIONS-1 do
    (bottom <= p & p < top) -> (store[slot(p)].pos = p & store[slot(p)].value = truth[p])
  end;

function l2_value(p: position_t): value_t;
var v: value_t;
begin
  v := l2_data[p];
  for r: request_index_t do
    if r < request_count then
      if requests[r].write & requests[r].has_reg & requests[r].pos = p then
        v := requests[r].value;
      end;
    end;
  end;
  return v;
end;

function l2_nat_value(p: position_t): value_t;
var v: value_t;
begin
  if group(p) = group(dirty) & spill_copy.valid & spill_copy.group = group(p) & spill_copy.loaded then
    return spill_copy.nat[index(p)];
  end;
  v := l2_nat[p];
  for r: request_index_t do
    if r < request_count then
      if requests[r].write & requests[r].has_coll & requests[r].group = group(p) then
        v := requests[r].coll[index(p)];
      end;
    end;
  end;
  return v;
end;

invariant "backing store holds every register below dirty"
  forall p: 0..POSITIONS-1 do
    p < dirty -> (l2_value(p) = truth[p] & l2_nat_value(p) = truth[p])
  end;

invariant "store state meets the front end when no work is left"
  order_count = 0 -> top = front.top_fe;

invariant "credits conserved"
  request_credits + request_count = REQUEST_CREDITS
  & response_credits + buffer_count = BUFFER_DEPTH;

invariant "orders in program order"
  forall i: order_index_t do forall j: order_index_t do
    (i < j & j < order_count & !orders[j].committed)
      -> (orders[i].committed | age(orders[i].tag) <= age(orders[j].tag))
  end end;

