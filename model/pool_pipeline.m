-- Pool controller pipeline

const
  HEADS: 3;
  OVERFLOW: 2;
  TAGS: 3;

  -- rules that the fault runs turn off
  -- LANE_INTERLOCK ties a lane head read that meets an open append to that append's last write
  APPEND_INTERLOCK: true;
  LANE_INTERLOCK: true;
  FREE_LIST_INTERLOCK: true;
  RESERVE_AT_ENQUEUE: true;

type
  head_t: scalarset(HEADS);
  entry_t: scalarset(OVERFLOW);
  tag_t: 1..TAGS;
  issued_t: 0..TAGS;
  pool_count_t: 0..OVERFLOW;

  op_kind_t: enum { Idle, Append, ReadHead, ReadOverflow, ReturnChain };
  life_t: enum { Open, Closed, Walking };
  lane_t: enum { LaneIdle, LaneWait, LaneHead, LaneBusy, LaneChain, LaneReturn };

  -- one task ID per entry, so a head fills at its first append
  head_entry_t: record
    full: boolean;
    tag: tag_t;
    linked: boolean;
    link: entry_t;
  end;

  overflow_entry_t: record
    tag: tag_t;
    linked: boolean;
    link: entry_t;
  end;

  -- an operation in a pipeline stage, with the data read in its read cycle
  op_t: record
    kind: op_kind_t;
    head: head_t;
    entry: entry_t;
    tag: tag_t;
    data: head_entry_t;
    forward: boolean;
    free_empty: boolean;
    free_linked: boolean;
    free_link: entry_t;
    popped: entry_t;
    chained: boolean;
    first: entry_t;
    last: entry_t;
    length: pool_count_t;
  end;

  request_t: record
    valid: boolean;
    tag: tag_t;
  end;

  lane_state_t: record
    state: lane_t;
    next: entry_t;
    chained: boolean;
    first: entry_t;
    last: entry_t;
    length: pool_count_t;
  end;

var
  heads: array [head_t] of head_entry_t;
  overflow: array [entry_t] of overflow_entry_t;
  free_head: entry_t;
  free_empty: boolean;
  available: pool_count_t;

  -- stage registers: data out, modify, first write, second write
  data_out: op_t;
  modify: op_t;
  write_first: op_t;
  write_second: op_t;

  -- an append's head write that yielded to a lane head read, and whether it has yielded again
  held: op_t;
  held_late: boolean;

  requests: array [head_t] of request_t;
  life: array [head_t] of life_t;
  lanes: array [head_t] of lane_state_t;

  -- appends to the current task of each head: issued, granted and seen by its walk
  issued: array [head_t] of issued_t;
  granted: array [head_t] of array [tag_t] of boolean;
  seen: array [head_t] of array [tag_t] of boolean;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.kind := Idle;
end;

function empty_op(): op_t;
var
  op: op_t;
begin
  clear_op(op);
  return op;
end;

-- true when this append moves its head into an overflow entry
function pops(op: op_t): boolean;
begin
  return op.kind = Append & op.data.full;
end;

function pushes(op: op_t): boolean;
begin
  return op.kind = ReturnChain & op.chained;
end;

-- an append's head write due in this cycle from the pipeline
function append_head_write(): boolean;
begin
  return (write_first.kind = Append & !write_first.data.full) | pops(write_second);
end;

-- head and overflow macro writes in this cycle
function head_write(): boolean;
begin
  return append_head_write() | write_first.kind = ReturnChain | held.kind = Append;
end;

-- an append between its read cycle and a head write that is not yet due
function append_in_flight(): boolean;
begin
  return data_out.kind = Append | modify.kind = Append |
         (write_first.kind = Append & write_first.data.full);
end;

-- a head write that a lane head read cannot move
-- A held write yields to every lane head read, and the completion intake, outside this model, pauses until it is
-- written. A new append write yields only while the hold is empty and no other append of the bank is in flight.
-- The RTL has no such append, because its next append read follows the write cycle, but this pipeline is longer.
function head_write_forced(): boolean;
begin
  return write_first.kind = ReturnChain |
         (held.kind = Append & append_head_write()) |
         (append_head_write() & append_in_flight());
end;

function overflow_write(): boolean;
begin
  return pops(write_first) | pushes(write_first);
end;

-- an append to this head is between its read and its last write
function append_open(target: head_t): boolean;
begin
  return (data_out.kind = Append & data_out.head = target) |
         (modify.kind = Append & modify.head = target) |
         (write_first.kind = Append & write_first.head = target) |
         (pops(write_second) & write_second.head = target) |
         (held.kind = Append & held.head = target);
end;

-- a lane takes this append's head at its last write
function forwards(op: op_t): boolean;
begin
  return op.kind = Append & op.forward;
end;

function forwarding(): boolean;
begin
  return forwards(data_out) | forwards(modify) | forwards(write_first) | forwards(write_second) | forwards(held);
end;

-- a free-list change is between its read and its write
function free_list_open(): boolean;
begin
  return pops(data_out) | pushes(data_out) | pops(modify) | pushes(modify);
end;

function head_read_allowed(target: head_t; by_lane: boolean): boolean;
begin
  return (by_lane & !head_write_forced() | !by_lane & !head_write()) &
         (by_lane & !LANE_INTERLOCK | !by_lane & !APPEND_INTERLOCK | !append_open(target));
end;

function free_read_allowed(): boolean;
begin
  return !overflow_write() &
         (!FREE_LIST_INTERLOCK | !free_list_open());
end;

function pipeline_empty(): boolean;
begin
  return data_out.kind = Idle & modify.kind = Idle & write_first.kind = Idle & write_second.kind = Idle &
         held.kind = Idle;
end;

-- count free-list entries
function free_length(): 0..OVERFLOW+1;
var
  length: 0..OVERFLOW+1;
  entry: entry_t;
  more: boolean;
begin
  length := 0;
  more := !free_empty;
  if more then entry := free_head; endif;
  while more & length <= OVERFLOW do
    length := length + 1;
    more := overflow[entry].linked;
    if more then entry := overflow[entry].link; endif;
  endwhile;
  return length;
end;

-- count the places that hold an entry
function holders(target: entry_t): 0..HEADS+3;
var
  found: 0..HEADS+3;
  entry: entry_t;
  more: boolean;
  steps: 0..OVERFLOW+1;
begin
  found := 0;

  more := !free_empty;
  if more then entry := free_head; endif;
  steps := 0;
  while more & steps <= OVERFLOW do
    if entry = target then found := found + 1; endif;
    steps := steps + 1;
    more := overflow[entry].linked;
    if more then entry := overflow[entry].link; endif;
  endwhile;

  for h: head_t do
    more := heads[h].linked;
    if more then entry := heads[h].link; endif;
    steps := 0;
    while more & steps <= OVERFLOW do
      if entry = target then found := found + 1; endif;
      steps := steps + 1;
      more := overflow[entry].linked;
      if more then entry := overflow[entry].link; endif;
    endwhile;
  endfor;

  -- an entry written in the first write cycle and linked by the second or by a held write
  if pops(write_second) & write_second.popped = target then
    found := found + 1;
  endif;
  if pops(held) & held.popped = target then
    found := found + 1;
  endif;

  return found;
end;

-- count reservations that no write has settled yet
function reservations(): 0..HEADS+4;
var
  total: 0..HEADS+4;
begin
  total := 0;
  for h: head_t do
    if requests[h].valid then total := total + 1; endif;
  endfor;
  if data_out.kind = Append then total := total + 1; endif;
  if modify.kind = Append then total := total + 1; endif;
  if write_first.kind = Append then total := total + 1; endif;
  return total;
end;

-- record one task ID read by a walk
procedure see(h: head_t; tag: tag_t);
begin
  assert granted[h][tag] "walk reads a task ID that was never appended";
  assert !seen[h][tag] "walk reads a task ID twice";
  seen[h][tag] := true;
end;

-- hand an entry to the lane that asked for it
procedure deliver(h: head_t; head_read: boolean; data: head_entry_t);
begin
  assert lanes[h].state = LaneBusy "read data for a lane that did not ask";
  if data.full then
    see(h, data.tag);
  endif;
  if data.linked then
    lanes[h].state := LaneChain;
    lanes[h].next := data.link;
    if head_read then
      lanes[h].chained := true;
      lanes[h].first := data.link;
      lanes[h].length := 0;
    endif;
  else
    lanes[h].state := LaneReturn;
    undefine lanes[h].next;
  endif;
end;

-- write an append's new head, and hand it to a lane that joined the append
procedure write_head(op: op_t);
begin
  heads[op.head].full := true;
  heads[op.head].tag := op.tag;
  heads[op.head].linked := pops(op);
  if pops(op) then
    heads[op.head].link := op.popped;
  else
    undefine heads[op.head].link;
  endif;
  if op.forward then
    deliver(op.head, true, heads[op.head]);
  endif;
end;

-- Cycle actions of every stage
procedure clock(grant: op_t);
var
  op: op_t;
  entry: entry_t;
  h: head_t;
  lane_read: boolean;
  was_held: boolean;
begin
  -- a lane head read takes the port from a write that can yield
  lane_read := grant.kind = ReadHead;
  assert !(lane_read & head_write_forced()) "lane head read granted over a forced head write";

  -- held write, which waits while lane head reads take the port
  was_held := held.kind = Append;
  if was_held then
    if lane_read then
      held_late := true;
    else
      assert !append_head_write() "two append head writes in one cycle";
      write_head(held);
      clear_op(held);
      held_late := false;
    endif;
  endif;

  -- second write
  op := write_second;
  if pops(op) then
    if lane_read then
      held := op;
      held_late := false;
    else
      write_head(op);
    endif;
  endif;

  -- first write
  op := write_first;
  if op.kind = Append then
    if !op.data.full then
      if RESERVE_AT_ENQUEUE then
        available := available + 1;
      endif;
      if lane_read then
        held := op;
        held_late := false;
      else
        write_head(op);
      endif;
    else
      -- pop the free list with the link read in the read cycle
      assert !free_empty "append found the free list empty";
      entry := free_head;
      write_first.popped := entry;
      free_empty := !op.free_linked;
      if op.free_linked then
        free_head := op.free_link;
      else
        undefine free_head;
      endif;
      if !RESERVE_AT_ENQUEUE then
        available := available - 1;
      endif;
      overflow[entry].tag := op.data.tag;
      overflow[entry].linked := op.data.linked;
      if op.data.linked then
        overflow[entry].link := op.data.link;
      else
        undefine overflow[entry].link;
      endif;
    endif;
  endif;

  if op.kind = ReturnChain then
    h := op.head;
    assert forall t: tag_t do granted[h][t] = seen[h][t] end "walk missed an append";

    -- clear the head and return the chain with one write to its last entry
    heads[h].full := false;
    heads[h].linked := false;
    undefine heads[h].tag;
    undefine heads[h].link;
    if op.chained then
      overflow[op.last].linked := !free_empty;
      if free_empty then
        undefine overflow[op.last].link;
      else
        overflow[op.last].link := free_head;
      endif;
      free_head := op.first;
      free_empty := false;
      available := available + op.length;
    endif;

    -- free the slot, so the head serves a new task
    life[h] := Open;
    issued[h] := 0;
    if requests[h].valid then
      issued[h] := 1;
      requests[h].tag := 1;
    endif;
    for t: tag_t do
      granted[h][t] := false;
      seen[h][t] := false;
    endfor;
    undefine lanes[h];
    lanes[h].state := LaneIdle;
  endif;

  -- data out for the lanes
  op := data_out;
  if op.kind = ReadOverflow then
    lanes[op.head].last := op.entry;
    lanes[op.head].length := lanes[op.head].length + 1;
  endif;
  if op.kind = ReadHead | op.kind = ReadOverflow then
    deliver(op.head, op.kind = ReadHead, op.data);
  endif;

  -- advance the stages
  write_second := write_first;
  if !pops(write_second) then
    clear_op(write_second);
  endif;
  write_first := modify;
  modify := data_out;
  if modify.kind = ReadHead | modify.kind = ReadOverflow then
    clear_op(modify);
  endif;
  data_out := grant;

  -- a completion reaches the lane one cycle later
  for g: head_t do
    if lanes[g].state = LaneWait then
      lanes[g].state := LaneHead;
    endif;
  endfor;
end;

startstate "reset"
begin
  for h: head_t do
    heads[h].full := false;
    heads[h].linked := false;
    undefine heads[h].tag;
    undefine heads[h].link;
    undefine requests[h];
    requests[h].valid := false;
    life[h] := Open;
    undefine lanes[h];
    lanes[h].state := LaneIdle;
    issued[h] := 0;
    for t: tag_t do
      granted[h][t] := false;
      seen[h][t] := false;
    endfor;
  endfor;

  -- build the free list
  free_empty := true;
  undefine free_head;
  for e: entry_t do
    undefine overflow[e].tag;
    if free_empty then
      overflow[e].linked := false;
      undefine overflow[e].link;
    else
      overflow[e].linked := true;
      overflow[e].link := free_head;
    endif;
    free_head := e;
    free_empty := false;
  endfor;
  available := OVERFLOW;

  clear_op(data_out);
  clear_op(modify);
  clear_op(write_first);
  clear_op(write_second);
  clear_op(held);
  held_late := false;
end;

-- Requests from the dependency unit and the completion intake

ruleset h: head_t do
  rule "append requested with a reservation"
    life[h] = Open & !requests[h].valid & issued[h] < TAGS &
    (!RESERVE_AT_ENQUEUE | available > 0)
  ==>
  begin
    if RESERVE_AT_ENQUEUE then
      available := available - 1;
    endif;
    issued[h] := issued[h] + 1;
    requests[h].valid := true;
    requests[h].tag := issued[h];
  end;

  rule "completion accepted"
    life[h] = Open
  ==>
  begin
    life[h] := Closed;
    lanes[h].state := LaneWait;
  end;
end;

-- Clock with no new read

rule "clock"
  !pipeline_empty() | exists h: head_t do lanes[h].state = LaneWait end
==>
begin
  assert !(RESERVE_AT_ENQUEUE & pops(write_first) & free_empty) "append found the free list empty";
  if !pops(write_first) | !free_empty then
    clock(empty_op());
  endif;
end;

-- Clock with an append granted

-- An append is not granted in the cycle after another one, so that a lane head read
-- waits for at most one head write.

ruleset h: head_t do
  rule "clock, append granted"
    requests[h].valid & head_read_allowed(h, false) & free_read_allowed() &
    data_out.kind != Append &
    !(pops(write_first) & free_empty)
  ==>
  var
    op: op_t;
  begin
    clear_op(op);
    requests[h].valid := false;
    if life[h] = Open then
      op.kind := Append;
      op.head := h;
      op.tag := requests[h].tag;
      op.data := heads[h];
      op.forward := false;
      op.free_empty := free_empty;
      if !free_empty then
        op.free_linked := overflow[free_head].linked;
        if overflow[free_head].linked then
          op.free_link := overflow[free_head].link;
        endif;
      endif;
      granted[h][op.tag] := true;
    else
      -- the predecessor is completing, so the append is satisfied
      if RESERVE_AT_ENQUEUE then
        available := available + 1;
      endif;
    endif;
    clock(op);
  end;
end;

-- A lane head read that meets an open append takes that append's head at its last
-- write. It needs no macro cycle, so it joins the append within a cycle.

ruleset h: head_t do
  rule "lane head read joins an open append"
    lanes[h].state = LaneHead & LANE_INTERLOCK & append_open(h)
  ==>
  begin
    life[h] := Walking;
    lanes[h].state := LaneBusy;
    lanes[h].chained := false;
    lanes[h].length := 0;
    if data_out.kind = Append & data_out.head = h then
      data_out.forward := true;
    elsif modify.kind = Append & modify.head = h then
      modify.forward := true;
    elsif write_first.kind = Append & write_first.head = h then
      write_first.forward := true;
    elsif pops(write_second) & write_second.head = h then
      write_second.forward := true;
    else
      held.forward := true;
    endif;
  end;
end;

-- Clock with a lane read or a chain return granted

ruleset h: head_t do
  rule "clock, lane reads head"
    lanes[h].state = LaneHead & head_read_allowed(h, true) &
    !(pops(write_first) & free_empty)
  ==>
  var
    op: op_t;
  begin
    clear_op(op);
    op.kind := ReadHead;
    op.head := h;
    op.data := heads[h];
    life[h] := Walking;
    lanes[h].state := LaneBusy;
    lanes[h].chained := false;
    lanes[h].length := 0;
    clock(op);
  end;

  rule "clock, lane reads overflow entry"
    lanes[h].state = LaneChain & !overflow_write() &
    !(pops(write_first) & free_empty)
  ==>
  var
    op: op_t;
    entry: entry_t;
  begin
    clear_op(op);
    entry := lanes[h].next;
    op.kind := ReadOverflow;
    op.head := h;
    op.entry := entry;
    op.data.full := true;
    op.data.tag := overflow[entry].tag;
    op.data.linked := overflow[entry].linked;
    if overflow[entry].linked then
      op.data.link := overflow[entry].link;
    endif;
    lanes[h].state := LaneBusy;
    clock(op);
  end;

  rule "clock, lane returns chain"
    lanes[h].state = LaneReturn & free_read_allowed() &
    !(pops(write_first) & free_empty)
  ==>
  var
    op: op_t;
  begin
    clear_op(op);
    op.kind := ReturnChain;
    op.head := h;
    op.chained := lanes[h].chained;
    if lanes[h].chained then
      op.first := lanes[h].first;
      op.last := lanes[h].last;
      op.length := lanes[h].length;
    endif;
    lanes[h].state := LaneBusy;
    clock(op);
  end;
end;

-- Properties

invariant "every overflow entry in exactly one place"
  forall e: entry_t do holders(e) = 1 end;

invariant "free list matches the free count and the reservations"
  !RESERVE_AT_ENQUEUE | free_length() = available + reservations();

liveness "every walk ends and the pool drains"
  pipeline_empty() & available = OVERFLOW &
  forall h: head_t do life[h] = Open & !requests[h].valid end;

-- Coverage

cover "second append to a full head held by the first"
  exists h: head_t do requests[h].valid & heads[h].full & append_open(h) end;

cover "lane head read meets an open append"
  exists h: head_t do lanes[h].state = LaneHead & append_open(h) end;

cover "lane takes the head from an append"
  forwarding();

cover "chain return held by a free-list change"
  exists h: head_t do lanes[h].state = LaneReturn & lanes[h].chained & free_list_open() end;

cover "free list empty"
  free_empty;

cover "head write held for a lane head read"
  held.kind = Append;

cover "held head write yields to a second lane head read"
  held.kind = Append & held_late;

cover "lane takes the head from a held write"
  forwards(held);
