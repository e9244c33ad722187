-- Centralia-RSE engine pipeline

const
  POSITIONS: 4;
  WF_SIZE: 2;
  FRAME_MAX: 1;
  LANES: 2;
  TAGS: 2;
  ORDERS: 2;
  FILL_QUEUE: 2;
  RETURN_LATENCY: 5;

type
  position_t: 0..POSITIONS;
  frame_t: 0..FRAME_MAX;
  tag_t: 0..TAGS-1;
  live_t: 0..TAGS;
  lane_t: 0..LANES-1;
  order_index_t: 0..ORDERS-1;
  order_count_t: 0..ORDERS;
  queue_index_t: 0..FILL_QUEUE-1;
  queue_count_t: 0..FILL_QUEUE;
  timer_t: 0..RETURN_LATENCY+1;
  kind_t: enum { NO_EVENT, BRANCH_EVENT, CALL_EVENT, RETURN_EVENT, MARKER_EVENT };

  front_t: record
    bof: position_t;
    top_fe: position_t;
    sof: frame_t;
    sol: frame_t;
  end;

  tags_t: record
    oldest: tag_t;
    live: live_t;
  end;

  -- spill: registers from low up, fill: from high down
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
    cancelled: boolean;
  end;

  beat_t: record
    valid: boolean;
    timed: boolean;
    lane: array [lane_t] of lane_record_t;
  end;

  event_register_t: record
    valid: boolean;
    kind: kind_t;
    sof: frame_t;
    sol: frame_t;
    tag: tag_t;
    before: front_t;
  end;

  tag_register_t: record
    valid: boolean;
    tag: tag_t;
  end;

  restore_register_t: record
    valid: boolean;
    state: front_t;
  end;

  side_t: record
    front: front_t;
    tags: tags_t;
    checkpoint: array [tag_t] of front_t;
    orders: array [order_index_t] of order_t;
    order_count: order_count_t;
  end;

var
  draining: boolean;
  after_mispredict: boolean;

  -- front end and working file, in program order at the pins
  partner: side_t;
  spill_port: beat_t;

  -- block
  block: side_t;
  event_e1: event_register_t;
  mispredict_e1: tag_register_t;
  retire_e1: tag_register_t;
  restore_e2: restore_register_t;
  spill_input: beat_t;
  read_e2: beat_t;
  read_e3: beat_t;
  read_e4: beat_t;
  fill_queue: array [queue_index_t] of beat_t;
  fill_count: queue_count_t;
  top: position_t;

  -- return latency probe
  timed: boolean;
  timer: timer_t;

-- tags and ages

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

function age(tags: tags_t; t: tag_t): live_t;
begin
  return (t + TAGS - tags.oldest) % TAGS;
end;

function is_live(tags: tags_t; t: tag_t): boolean;
begin
  return age(tags, t) < tags.live;
end;

function next_tag(tags: tags_t): tag_t;
begin
  return (tags.oldest + tags.live) % TAGS;
end;

function newest_tag(tags: tags_t): tag_t;
begin
  return (tags.oldest + tags.live + TAGS - 1) % TAGS;
end;

-- A lane whose tag is no longer live was retired at this edge and counts as committed.
function cancels(tags: tags_t; t: tag_t; committed: boolean; victim: tag_t): boolean;
begin
  return !committed & is_live(tags, t) & age(tags, t) >= age(tags, victim);
end;

-- orders

function order_done(o: order_t): boolean;
begin
  if o.spill then
    return o.taken = o.high;
  end;
  return o.taken = o.low;
end;

procedure remove_order(var side: side_t; i: order_index_t);
begin
  for j: order_index_t do
    if j >= i & j + 1 < side.order_count then
      side.orders[j] := side.orders[j + 1];
    end;
  end;
  side.order_count := side.order_count - 1;
  undefine side.orders[side.order_count];
end;

-- The event's effect on the front-end state, and its order. Returns false for an
-- event that the front end cannot present.
function apply_event(var side: side_t; kind: kind_t; sof: frame_t; sol: frame_t; t: tag_t): boolean;
var next: front_t;
    order: order_t;
    work: boolean;
begin
  next := side.front;
  work := false;
  undefine order;
  if kind = BRANCH_EVENT then
    side.checkpoint[t] := side.front;
    side.tags.live := side.tags.live + 1;
    return true;
  end;
  if kind = CALL_EVENT then
    next.bof := side.front.bof + side.front.sol;
  elsif kind = RETURN_EVENT then
    if sol > side.front.bof then
      return false;
    end;
    next.bof := side.front.bof - sol;
  end;
  if next.bof + sof > POSITIONS then
    return false;
  end;
  next.sof := sof;
  next.sol := sol;
  if kind = RETURN_EVENT then
    if next.bof < side.front.top_fe then
      work := true;
      order.spill := false;
      order.low := next.bof;
      order.high := side.front.top_fe;
      next.top_fe := next.bof;
    end;
    if next.bof + next.sof - next.top_fe > WF_SIZE then
      return false;
    end;
  elsif next.bof + next.sof - side.front.top_fe > WF_SIZE then
    work := true;
    order.spill := true;
    order.low := side.front.top_fe;
    order.high := next.bof + next.sof - WF_SIZE;
    next.top_fe := order.high;
  end;
  if work then
    if side.order_count = ORDERS then
      return false;
    end;
    order.tag := t;
    order.committed := kind = MARKER_EVENT & side.tags.live = 0;
    if order.spill then
      order.sent := order.low;
      order.taken := order.low;
    else
      order.sent := order.high;
      order.taken := order.high;
    end;
    side.orders[side.order_count] := order;
    side.order_count := side.order_count + 1;
  end;
  if kind != MARKER_EVENT then
    side.checkpoint[t] := side.front;
    side.tags.live := side.tags.live + 1;
  end;
  side.front := next;
  return true;
end;

procedure apply_retire(var side: side_t);
begin
  for i: order_index_t do
    if i < side.order_count then
      if !side.orders[i].committed & side.orders[i].tag = side.tags.oldest then
        side.orders[i].committed := true;
      end;
    end;
  end;
  undefine side.checkpoint[side.tags.oldest];
  side.tags.oldest := (side.tags.oldest + 1) % TAGS;
  side.tags.live := side.tags.live - 1;
end;

-- Cancel the orders of a mispredict and free its tags. Returns true when a cancelled
-- order had already moved top.
function apply_mispredict(var side: side_t; t: tag_t): boolean;
var i: order_count_t;
    moved: boolean;
begin
  moved := false;
  i := side.order_count;
  while i > 0 do
    i := i - 1;
    if cancels(side.tags, side.orders[i].tag, side.orders[i].committed, t) then
      if side.orders[i].spill & side.orders[i].taken > side.orders[i].low
         | !side.orders[i].spill & side.orders[i].taken < side.orders[i].high then
        moved := true;
      end;
      remove_order(side, i);
    end;
  end;
  for k: tag_t do
    if age(side.tags, k) >= age(side.tags, t) & is_live(side.tags, k) then
      undefine side.checkpoint[k];
    end;
  end;
  side.tags.live := age(side.tags, t);
  return moved;
end;

-- lanes

procedure clear_cancelled(var beat: beat_t; tags: tags_t; t: tag_t);
begin
  if beat.valid then
    for l: lane_t do
      if beat.lane[l].valid then
        if cancels(tags, beat.lane[l].tag, beat.lane[l].commit, t) then
          undefine beat.lane[l];
          beat.lane[l].valid := false;
        end;
      end;
    end;
    if !exists l: lane_t do beat.lane[l].valid end then
      undefine beat;
      beat.valid := false;
    end;
  end;
end;

procedure commit_lanes(var beat: beat_t; t: tag_t);
begin
  if beat.valid then
    for l: lane_t do
      if beat.lane[l].valid & !beat.lane[l].commit & beat.lane[l].tag = t then
        beat.lane[l].commit := true;
      end;
    end;
  end;
end;

procedure mark_cancelled(var beat: beat_t; tags: tags_t; t: tag_t);
begin
  if beat.valid then
    for l: lane_t do
      if beat.lane[l].valid then
        if cancels(tags, beat.lane[l].tag, beat.lane[l].commit, t) then
          beat.lane[l].cancelled := true;
        end;
      end;
    end;
  end;
end;

procedure clear_beat(var beat: beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

-- block conditions

function fill_in_flight(): 0..3+FILL_QUEUE;
var n: 0..3+FILL_QUEUE;
begin
  n := fill_count;
  if read_e2.valid then n := n + 1; end;
  if read_e3.valid then n := n + 1; end;
  if read_e4.valid then n := n + 1; end;
  return n;
end;

-- A spill to q waits while a live checkpoint older than its event holds a top_fe
-- above q, or while an earlier fill order still reads the store.
function spill_ready(): boolean;
begin
  if !spill_port.valid then
    return false;
  end;
  for l: lane_t do
    alias lane: spill_port.lane[l] do
      if lane.valid & !lane.commit then
        for c: tag_t do
          if is_live(block.tags, c) & is_live(block.tags, lane.tag) then
            if age(block.tags, c) < age(block.tags, lane.tag) & block.checkpoint[c].top_fe > lane.pos then
              return false;
            end;
          end;
        end;
      end;
    end;
  end;
  for i: order_index_t do
    if i < block.order_count then
      if !block.orders[i].spill & block.orders[i].sent > block.orders[i].low then
        return false;
      end;
    end;
  end;
  return true;
end;

function quiescent(): boolean;
begin
  return partner.order_count = 0 & block.order_count = 0 & !spill_port.valid & !spill_input.valid
       & fill_in_flight() = 0 & !event_e1.valid & !mispredict_e1.valid & !restore_e2.valid;
end;

-- working file receives a fill beat

procedure working_file_takes(beat: beat_t; m: tag_register_t);
var i: order_count_t;
begin
  for k: lane_t do
    alias lane: beat.lane[(top_lane(beat) + LANES - k) % LANES] do
      if lane.valid then
        if m.valid & cancels(partner.tags, lane.tag, lane.commit, m.tag) then
          -- dropped by the receiver at the mispredict's own edge
        else
          if lane.cancelled then
            error "fill lane of a cancelled tag delivered";
          end;
          i := ORDERS;
          for j: order_index_t do
            if i = ORDERS & j < partner.order_count then
              if !partner.orders[j].spill & partner.orders[j].taken > partner.orders[j].low then
                i := j;
              end;
            end;
          end;
          if i = ORDERS then
            error "fill lane that matches no order";
          end;
          if partner.orders[i].taken - 1 != lane.pos | partner.orders[i].tag != lane.tag then
            error "fill lane out of order or with another tag";
          end;
          partner.orders[i].taken := lane.pos;
          if order_done(partner.orders[i]) then
            remove_order(partner, i);
          end;
        end;
      end;
    end;
  end;
end;

-- working file presents its next spill beat

function fill_pending(p: position_t; before: order_count_t): boolean;
begin
  for i: order_index_t do
    if i < before then
      if !partner.orders[i].spill & partner.orders[i].low <= p & p < partner.orders[i].taken then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure working_file_presents();
var i: order_count_t;
    p: position_t;
begin
  i := ORDERS;
  for j: order_index_t do
    if i = ORDERS & j < partner.order_count then
      if partner.orders[j].spill & partner.orders[j].sent < partner.orders[j].high then
        i := j;
      end;
    end;
  end;
  if i = ORDERS then
    return;
  end;
  p := partner.orders[i].sent;
  if fill_pending(p, i) then
    return;
  end;
  clear_beat(spill_port);
  spill_port.valid := true;
  spill_port.timed := false;
  for l: lane_t do
    spill_port.lane[l].valid := false;
  end;
  while i < ORDERS do
    alias lane: spill_port.lane[p % LANES] do
      lane.valid := true;
      lane.pos := p;
      lane.tag := partner.orders[i].tag;
      lane.commit := partner.orders[i].committed;
      lane.cancelled := false;
    end;
    partner.orders[i].sent := p + 1;
    p := p + 1;
    if p % LANES = 0 then
      i := ORDERS;
    elsif partner.orders[i].sent = partner.orders[i].high then
      if i + 1 < partner.order_count then
        if partner.orders[i + 1].spill & partner.orders[i + 1].sent = p & !fill_pending(p, i + 1) then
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
end;

-- events that the front end may present, given the live count after a retire

function event_legal(kind: kind_t; sof: frame_t; sol: frame_t; live: live_t): boolean;
var bof: position_t;
    top_fe: position_t;
    work: boolean;
begin
  if kind = NO_EVENT then
    return true;
  end;
  if kind != MARKER_EVENT & live = TAGS then
    return false;
  end;
  if kind = BRANCH_EVENT then
    return true;
  end;
  bof := partner.front.bof;
  top_fe := partner.front.top_fe;
  if kind = CALL_EVENT then
    bof := bof + partner.front.sol;
  elsif kind = RETURN_EVENT then
    if sol > bof then
      return false;
    end;
    bof := bof - sol;
  end;
  if bof + sof > POSITIONS then
    return false;
  end;
  if kind = RETURN_EVENT then
    work := bof < top_fe;
    if work then
      top_fe := bof;
    end;
    if bof + sof - top_fe > WF_SIZE then
      return false;
    end;
  else
    work := bof + sof - top_fe > WF_SIZE;
  end;
  return !work | partner.order_count < ORDERS;
end;

-- block work in one cycle

procedure compact_queue();
var n: queue_count_t;
begin
  n := 0;
  for k: queue_index_t do
    if k < fill_count then
      if fill_queue[k].valid then
        fill_queue[n] := fill_queue[k];
        n := n + 1;
      end;
    end;
  end;
  for k: queue_index_t do
    if k >= n then
      undefine fill_queue[k];
    end;
  end;
  fill_count := n;
end;

procedure block_cycle(fill_ready: boolean; presented: beat_t);
var moved: boolean;
    i: order_count_t;
    p: position_t;
    issue: beat_t;
    taken: 0..LANES;
    more: boolean;
    accepted: boolean;
begin
  -- retire at E1
  if retire_e1.valid then
    apply_retire(block);
    commit_lanes(spill_input, retire_e1.tag);
    commit_lanes(read_e2, retire_e1.tag);
    commit_lanes(read_e3, retire_e1.tag);
    commit_lanes(read_e4, retire_e1.tag);
    for k: queue_index_t do
      if k < fill_count then
        commit_lanes(fill_queue[k], retire_e1.tag);
      end;
    end;
  end;

  -- event at E1, with the checkpoint write
  if event_e1.valid then
    if block.front != event_e1.before then
      error "event used a stale front-end state";
    end;
    if event_e1.kind = MARKER_EVENT & event_e1.tag != newest_tag(block.tags) then
      error "frame marker tag is not the newest";
    end;
    if event_e1.kind != MARKER_EVENT & event_e1.tag != next_tag(block.tags) then
      error "event tag is not the next";
    end;
    accepted := apply_event(block, event_e1.kind, event_e1.sof, event_e1.sol, event_e1.tag);
    if !accepted then
      error "order queue overflow";
    end;
  end;

  -- Restore at E3 and repair top once no older work is left. An event of this cycle
  -- would have used the old state, because there is no bypass, so the front end
  -- presents none in the cycle after a mispredict.
  if restore_e2.valid then
    block.front := restore_e2.state;
    if block.order_count = 0 then
      top := block.front.top_fe;
    end;
  end;

  -- mispredict at E2: clear lanes and orders, read the checkpoint
  undefine restore_e2;
  restore_e2.valid := false;
  if mispredict_e1.valid then
    if is_live(block.tags, mispredict_e1.tag) then
      clear_cancelled(spill_input, block.tags, mispredict_e1.tag);
      clear_cancelled(read_e2, block.tags, mispredict_e1.tag);
      clear_cancelled(read_e3, block.tags, mispredict_e1.tag);
      clear_cancelled(read_e4, block.tags, mispredict_e1.tag);
      for k: queue_index_t do
        if k < fill_count then
          clear_cancelled(fill_queue[k], block.tags, mispredict_e1.tag);
        end;
      end;
      compact_queue();
      restore_e2.valid := true;
      restore_e2.state := block.checkpoint[mispredict_e1.tag];
      moved := apply_mispredict(block, mispredict_e1.tag);
      if moved & block.order_count > 0 then
        error "top repair while older work is pending";
      end;
    end;
  end;

  -- spill write, one group a cycle
  if spill_input.valid then
    for l: lane_t do
      alias lane: spill_input.lane[l] do
        if lane.valid then
          i := ORDERS;
          for j: order_index_t do
            if i = ORDERS & j < block.order_count then
              if block.orders[j].spill & block.orders[j].taken < block.orders[j].high then
                i := j;
              end;
            end;
          end;
          if i = ORDERS then
            error "spill lane that matches no order";
          end;
          if block.orders[i].taken != lane.pos | block.orders[i].tag != lane.tag | lane.pos != top then
            error "spill lane out of order or with another tag";
          end;
          top := lane.pos + 1;
          block.orders[i].taken := lane.pos + 1;
          block.orders[i].sent := lane.pos + 1;
          if order_done(block.orders[i]) then
            remove_order(block, i);
          end;
        end;
      end;
    end;
    clear_beat(spill_input);
  end;

  -- fill transfer: the block moves top down
  if presented.valid & fill_ready then
    for k: lane_t do
      alias lane: presented.lane[(top_lane(presented) + LANES - k) % LANES] do
        if lane.valid then
          i := ORDERS;
          for j: order_index_t do
            if i = ORDERS & j < block.order_count then
              if !block.orders[j].spill & block.orders[j].taken > block.orders[j].low then
                i := j;
              end;
            end;
          end;
          if i < ORDERS then
            if block.orders[i].taken - 1 = lane.pos then
              block.orders[i].taken := lane.pos;
              if order_done(block.orders[i]) then
                remove_order(block, i);
              end;
            end;
          end;
          if lane.pos < top then
            top := lane.pos;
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
  end;

  -- read pipeline E2 to E4, into the output queue
  if read_e4.valid then
    if fill_count = FILL_QUEUE then
      error "fill output queue overflow";
    end;
    fill_queue[fill_count] := read_e4;
    fill_count := fill_count + 1;
  end;
  read_e4 := read_e3;
  read_e3 := read_e2;
  clear_beat(read_e2);

  -- next fill group, from the oldest fill order once earlier spills are written
  i := ORDERS;
  for j: order_index_t do
    if i = ORDERS & j < block.order_count then
      if block.orders[j].spill then
        if block.orders[j].taken < block.orders[j].high then
          return;
        end;
      elsif block.orders[j].sent > block.orders[j].low then
        i := j;
      end;
    end;
  end;
  if i = ORDERS | fill_in_flight() >= FILL_QUEUE then
    return;
  end;
  p := block.orders[i].sent - 1;
  clear_beat(issue);
  issue.valid := true;
  issue.timed := timed & !exists k: queue_index_t do k < fill_count & fill_queue[k].timed end
                 & !(read_e3.valid & read_e3.timed) & !(read_e4.valid & read_e4.timed);
  for l: lane_t do
    issue.lane[l].valid := false;
  end;
  taken := 0;
  more := true;
  while more do
    alias lane: issue.lane[p % LANES] do
      lane.valid := true;
      lane.pos := p;
      lane.tag := block.orders[i].tag;
      lane.commit := block.orders[i].committed;
      lane.cancelled := false;
    end;
    block.orders[i].sent := p;
    taken := taken + 1;
    more := false;
    if taken < LANES then
      if block.orders[i].sent > block.orders[i].low then
        p := p - 1;
        more := true;
      elsif i + 1 < block.order_count then
        if !block.orders[i + 1].spill & block.orders[i + 1].sent = p & block.orders[i + 1].high = p then
          i := i + 1;
          p := p - 1;
          more := true;
        end;
      end;
    end;
  end;
  for l: lane_t do
    if !issue.lane[l].valid then
      undefine issue.lane[l];
      issue.lane[l].valid := false;
    end;
  end;
  read_e2 := issue;
end;

startstate "reset"
begin
  draining := false;
  after_mispredict := false;
  undefine partner;
  partner.front.bof := 0;
  partner.front.top_fe := 0;
  partner.front.sof := 0;
  partner.front.sol := 0;
  partner.tags.oldest := 0;
  partner.tags.live := 0;
  partner.order_count := 0;
  block := partner;
  clear_beat(spill_port);
  undefine event_e1;
  event_e1.valid := false;
  undefine mispredict_e1;
  mispredict_e1.valid := false;
  undefine retire_e1;
  retire_e1.valid := false;
  undefine restore_e2;
  restore_e2.valid := false;
  clear_beat(spill_input);
  clear_beat(read_e2);
  clear_beat(read_e3);
  clear_beat(read_e4);
  undefine fill_queue;
  fill_count := 0;
  top := 0;
  timed := false;
  undefine timer;
end;

ruleset kind: kind_t; sof: frame_t; sol: frame_t; mispredict: 0..TAGS; retire: boolean; fill_ready: boolean do
  rule "clock cycle"
    sol <= sof
    & ((kind = NO_EVENT | kind = BRANCH_EVENT) -> (sof = 0 & sol = 0))
    & (draining -> (kind = NO_EVENT & mispredict = TAGS))
    & (draining & retire -> !exists i: order_index_t do
         i < partner.order_count & (partner.orders[i].committed | partner.orders[i].tag = partner.tags.oldest) end)
    & (after_mispredict -> kind = NO_EVENT)
    & (retire -> partner.tags.live > 0)
    & (mispredict < TAGS -> (kind = NO_EVENT | kind = BRANCH_EVENT))
    & event_legal(kind, sof, sol, partner.tags.live - (retire ? 1 : 0))
  ==>
  var presented: beat_t;
      spill_taken: boolean;
      m: tag_register_t;
      r: tag_register_t;
      e: event_register_t;
      seen: tags_t;
      t: tag_t;
      before: front_t;
      moved: boolean;
      probe: boolean;
  begin
    -- outputs of this cycle
    clear_beat(presented);
    if fill_count > 0 then
      presented := fill_queue[0];
    end;

    -- Apply the registered retire and mispredict to the fill output, because the
    -- beat loaded at their own edge still carries the old commit bits and lanes.
    seen := block.tags;
    if retire_e1.valid then
      commit_lanes(presented, retire_e1.tag);
      seen.oldest := (seen.oldest + 1) % TAGS;
      seen.live := seen.live - 1;
    end;
    if mispredict_e1.valid & presented.valid then
      if is_live(seen, mispredict_e1.tag) then
        clear_cancelled(presented, seen, mispredict_e1.tag);
      end;
    end;
    if presented.valid & presented.timed & timed then
      if timer != RETURN_LATENCY then
        error "return fill misses its latency";
      end;
      timed := false;
      undefine timer;
    end;
    spill_taken := spill_ready();

    -- front end and working file at the edge: retire, then mispredict, then event
    undefine r;
    r.valid := false;
    if retire then
      r.valid := true;
      r.tag := partner.tags.oldest;
      apply_retire(partner);
      commit_lanes(spill_port, r.tag);
      commit_lanes(presented, r.tag);
    end;
    undefine m;
    m.valid := false;
    if mispredict < TAGS then
      if is_live(partner.tags, mispredict) then
        m.valid := true;
        m.tag := mispredict;
      end;
    end;

    -- fill transfer, with the receiver's discard at this edge
    if presented.valid & fill_ready then
      working_file_takes(presented, m);
    end;

    -- apply the mispredict on the partner side
    if m.valid then
      if spill_port.valid & !spill_taken then
        clear_cancelled(spill_port, partner.tags, m.tag);
      end;
      seen := partner.tags;
      before := partner.checkpoint[m.tag];
      moved := apply_mispredict(partner, m.tag);
      partner.front := before;
      timed := false;
      undefine timer;
    end;

    -- the event, dropped in the cycle of a mispredict
    undefine e;
    e.valid := false;
    probe := false;
    if kind != NO_EVENT & !m.valid then
      if kind = MARKER_EVENT then
        t := newest_tag(partner.tags);
      else
        t := next_tag(partner.tags);
      end;
      e.valid := true;
      e.kind := kind;
      e.sof := sof;
      e.sol := sol;
      e.tag := t;
      e.before := partner.front;
      probe := kind = RETURN_EVENT & quiescent() & partner.front.bof - sol < partner.front.top_fe;
      if timed then
        timed := false;
        undefine timer;
      end;
      if !apply_event(partner, kind, sof, sol, t) then
        error "front end presented an illegal event";
      end;
    end;

    -- block work of this cycle
    block_cycle(fill_ready, presented);

    -- mark the fill lanes that this mispredict cancels, as they stand at the edge
    if m.valid then
      mark_cancelled(read_e2, seen, m.tag);
      mark_cancelled(read_e3, seen, m.tag);
      mark_cancelled(read_e4, seen, m.tag);
      for k: queue_index_t do
        if k < fill_count then
          mark_cancelled(fill_queue[k], seen, m.tag);
        end;
      end;
    end;

    -- spill transfer at the edge, into the block's input register
    if spill_taken & spill_port.valid then
      spill_input := spill_port;
      for l: lane_t do
        if spill_port.lane[l].valid then
          for j: order_index_t do
            if j < partner.order_count then
              if partner.orders[j].spill & partner.orders[j].taken = spill_port.lane[l].pos then
                partner.orders[j].taken := spill_port.lane[l].pos + 1;
              end;
            end;
          end;
        end;
      end;
      for j: order_index_t do
        if j < partner.order_count then
          if partner.orders[j].spill & order_done(partner.orders[j]) then
            remove_order(partner, j);
          end;
        end;
      end;
      clear_beat(spill_port);
    end;
    if !spill_port.valid then
      working_file_presents();
    end;

    -- registers for the next cycle
    event_e1 := e;
    retire_e1 := r;
    mispredict_e1 := m;
    after_mispredict := m.valid;
    if probe then
      timed := true;
      timer := 1;
    elsif timed then
      timer := timer + 1;
    end;
  end;
end;

rule "front end stops presenting work"
  !draining
==>
begin
  draining := true;
end;

rule "front end resumes"
  draining & quiescent()
==>
begin
  draining := false;
end;

invariant "front ends agree when nothing is in flight"
  (!event_e1.valid & !mispredict_e1.valid & !restore_e2.valid & !retire_e1.valid)
    -> (block.front = partner.front & block.tags = partner.tags);

invariant "store state meets the front end when no work is left"
  (block.order_count = 0 & !event_e1.valid & !mispredict_e1.valid & !restore_e2.valid)
    -> top = block.front.top_fe;

