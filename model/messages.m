-- Task launcher message protocol

const
  SLOTS: 3;
  OVERFLOW: 2;
  PREDS: 2;

  -- protocol rules that the fault runs turn off
  RESERVE_AT_ENQUEUE: true;
  CHECKS_IN_ORDER: true;
  MARGIN_ALL_NAMES: true;
  LANE_PAIR_RULE: true;
  GUARD_WAITS_FOR_DESCRIPTOR: true;

type
  slot_t: scalarset(SLOTS);
  entry_t: scalarset(OVERFLOW);
  pred_index_t: 0..PREDS-1;
  npred_t: 0..PREDS;
  count_t: 0..PREDS+1;
  pool_count_t: 0..OVERFLOW;
  pending_t: 0..2;

  phase_t: enum { Free, Waiting, Launched, Completing };
  check_t: enum { Unchecked, Granted, Checked };
  walk_t: enum { Start, Chain, Finish };

  -- one task ID per entry, so a head fills at its first append
  head_t: record
    full: boolean;
    task: slot_t;
    linked: boolean;
    link: entry_t;
  end;

  overflow_t: record
    task: slot_t;
    linked: boolean;
    link: entry_t;
  end;

  slot_state_t: record
    phase: phase_t;
    count: count_t;
    guard: boolean;
    satisfied: npred_t;
    described: boolean;
    ready: boolean;
    npred: npred_t;
    pred: array [pred_index_t] of slot_t;
    check: array [pred_index_t] of check_t;
    walk: walk_t;
    walk_next: entry_t;
    head: head_t;
  end;

var
  slots: array [slot_t] of slot_state_t;
  overflow: array [entry_t] of overflow_t;
  free_head: entry_t;
  free_empty: boolean;
  available: pool_count_t;

  -- real predecessor links not yet read by a walk, by successor and predecessor
  waits: array [slot_t] of array [slot_t] of pending_t;

  -- ahead[s][t]: t had unchecked predecessors when s was allocated
  ahead: array [slot_t] of array [slot_t] of boolean;

  -- decrements between a walk and the counter bank
  in_flight: array [slot_t] of count_t;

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

-- count the lists that hold an entry
function holders(target: entry_t): 0..SLOTS+1;
var
  found: 0..SLOTS+1;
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

  for s: slot_t do
    more := slots[s].head.linked;
    if more then entry := slots[s].head.link; endif;
    steps := 0;
    while more & steps <= OVERFLOW do
      if entry = target then found := found + 1; endif;
      steps := steps + 1;
      more := overflow[entry].linked;
      if more then entry := overflow[entry].link; endif;
    endwhile;
  endfor;

  return found;
end;

-- count reservations still held by unwritten appends
function reservations(): 0..SLOTS*PREDS;
var
  total: 0..SLOTS*PREDS;
begin
  total := 0;
  for s: slot_t do
    if slots[s].phase = Waiting then
      for i: pred_index_t do
        if i < slots[s].npred & slots[s].check[i] != Checked then
          total := total + 1;
        endif;
      endfor;
    endif;
  endfor;
  return total;
end;

-- expected waiter count of a waiting task
function expected_count(task: slot_t): 0..SLOTS*2+PREDS+1;
var
  total: 0..SLOTS*2+PREDS+1;
begin
  total := 0;
  if slots[task].guard then
    total := 1 + slots[task].satisfied;
  endif;
  for i: pred_index_t do
    if i < slots[task].npred & slots[task].check[i] = Unchecked then
      total := total + 1;
    endif;
  endfor;
  for p: slot_t do
    total := total + waits[task][p];
  endfor;
  return total + in_flight[task];
end;

-- true while an append to this head is between its read and its write
function head_busy(target: slot_t): boolean;
begin
  return exists s: slot_t do
    slots[s].phase = Waiting &
    exists i: pred_index_t do
      i < slots[s].npred & slots[s].check[i] = Granted & slots[s].pred[i] = target
    end
  end;
end;

function unchecked(t: slot_t): boolean;
begin
  return slots[t].phase = Waiting &
    exists i: pred_index_t do i < slots[t].npred & slots[t].check[i] = Unchecked end;
end;

function named_unchecked(target: slot_t): boolean;
begin
  return exists t: slot_t do
    slots[t].phase = Waiting &
    exists i: pred_index_t do
      i < slots[t].npred & slots[t].check[i] = Unchecked & slots[t].pred[i] = target
    end
  end;
end;

-- clear the fields of an idle slot
procedure clear_slot(s: slot_t);
begin
  undefine slots[s].count;
  undefine slots[s].guard;
  undefine slots[s].satisfied;
  undefine slots[s].described;
  undefine slots[s].ready;
  undefine slots[s].npred;
  undefine slots[s].pred;
  undefine slots[s].check;
  undefine slots[s].walk;
  undefine slots[s].walk_next;
end;

procedure clear_head(s: slot_t);
begin
  slots[s].head.full := false;
  slots[s].head.linked := false;
  undefine slots[s].head.task;
  undefine slots[s].head.link;
end;

-- send one decrement to the counter banks
procedure decrement(source: slot_t; task: slot_t);
begin
  assert slots[task].phase = Waiting "walk names a task that is not waiting";
  assert waits[task][source] > 0 "walk decrements a task that never appended";
  waits[task][source] := waits[task][source] - 1;
  in_flight[task] := in_flight[task] + 1;
end;

-- accept a completion
procedure accept(s: slot_t);
begin
  assert slots[s].phase = Launched "completion accepted for a slot that is not launched";
  slots[s].phase := Completing;
  slots[s].walk := Start;
end;

startstate "reset"
begin
  for s: slot_t do
    slots[s].phase := Free;
    clear_slot(s);
    clear_head(s);
    for p: slot_t do
      waits[s][p] := 0;
      ahead[s][p] := false;
    endfor;
    in_flight[s] := 0;
  endfor;

  -- build the free list
  free_empty := true;
  undefine free_head;
  for e: entry_t do
    if free_empty then
      overflow[e].linked := false;
      undefine overflow[e].link;
    else
      overflow[e].linked := true;
      overflow[e].link := free_head;
    endif;
    undefine overflow[e].task;
    free_head := e;
    free_empty := false;
  endfor;
  available := OVERFLOW;
end;

-- Enqueue

ruleset npred: npred_t; first: slot_t; second: slot_t; s: slot_t do
  rule "enqueue"
    slots[s].phase = Free &
    (npred >= 2 | second = first) &
    (npred >= 1 | first = s) &
    (!RESERVE_AT_ENQUEUE | npred <= available) &
    (!MARGIN_ALL_NAMES | !named_unchecked(s))
  ==>
  begin
    for t: slot_t do
      ahead[t][s] := false;
      ahead[s][t] := t != s & unchecked(t);
    endfor;
    assert slots[s].head.full = false & slots[s].head.linked = false "allocated slot has a stale list";
    assert in_flight[s] = 0 & forall p: slot_t do waits[s][p] = 0 end "allocated slot has stale decrements";

    slots[s].phase := Waiting;
    slots[s].count := 1 + npred;
    slots[s].guard := true;
    slots[s].satisfied := 0;
    slots[s].described := false;
    slots[s].ready := false;
    slots[s].npred := npred;
    for i: pred_index_t do
      if i < npred then
        slots[s].check[i] := Unchecked;
        if i = 0 then
          slots[s].pred[i] := first;
        else
          slots[s].pred[i] := second;
        endif;
      endif;
    endfor;

    if RESERVE_AT_ENQUEUE then
      available := available - npred;
    endif;
  end;
end;

-- Descriptor written into the task table

ruleset s: slot_t do
  rule "descriptor written"
    slots[s].phase = Waiting & !slots[s].described
  ==>
  begin
    slots[s].described := true;
  end;
end;

-- Append checks

ruleset s: slot_t; i: pred_index_t do
  rule "append granted"
    slots[s].phase = Waiting &
    i < slots[s].npred &
    slots[s].check[i] = Unchecked &
    !head_busy(slots[s].pred[i]) &
    (!CHECKS_IN_ORDER | forall t: slot_t do !ahead[s][t] | !unchecked(t) end)
  ==>
  var
    p: slot_t;
  begin
    p := slots[s].pred[i];
    if p = s | slots[p].phase = Free | slots[p].phase = Completing then
      slots[s].check[i] := Checked;
      undefine slots[s].pred[i];
      slots[s].satisfied := slots[s].satisfied + 1;
      if RESERVE_AT_ENQUEUE then
        available := available + 1;
      endif;
    else
      slots[s].check[i] := Granted;
      waits[s][p] := waits[s][p] + 1;
    endif;
  end;

  rule "append written"
    slots[s].phase = Waiting &
    i < slots[s].npred &
    slots[s].check[i] = Granted &
    (RESERVE_AT_ENQUEUE | !slots[slots[s].pred[i]].head.full | !free_empty)
  ==>
  var
    p: slot_t;
    e: entry_t;
  begin
    p := slots[s].pred[i];
    assert slots[p].phase = Waiting | slots[p].phase = Launched | slots[p].phase = Completing
      "append written to a free slot";

    if !slots[p].head.full then
      slots[p].head.full := true;
      slots[p].head.task := s;
      if RESERVE_AT_ENQUEUE then
        available := available + 1;
      endif;
    else
      -- move the head into a new overflow entry
      assert !free_empty "append found the free list empty";
      e := free_head;
      free_empty := !overflow[e].linked;
      if free_empty then
        undefine free_head;
      else
        free_head := overflow[e].link;
      endif;
      if !RESERVE_AT_ENQUEUE then
        available := available - 1;
      endif;
      overflow[e].task := slots[p].head.task;
      overflow[e].linked := slots[p].head.linked;
      if slots[p].head.linked then
        overflow[e].link := slots[p].head.link;
      else
        undefine overflow[e].link;
      endif;
      slots[p].head.task := s;
      slots[p].head.linked := true;
      slots[p].head.link := e;
    endif;

    slots[s].check[i] := Checked;
    undefine slots[s].pred[i];
  end;
end;

-- Guard removal

ruleset s: slot_t do
  rule "guard removed"
    slots[s].phase = Waiting &
    slots[s].guard &
    (!GUARD_WAITS_FOR_DESCRIPTOR | slots[s].described) &
    forall i: pred_index_t do i >= slots[s].npred | slots[s].check[i] = Checked end
  ==>
  begin
    assert slots[s].count >= 1 + slots[s].satisfied "guard subtract underflows";
    slots[s].count := slots[s].count - 1 - slots[s].satisfied;
    slots[s].guard := false;
    slots[s].satisfied := 0;
    if slots[s].count = 0 then
      assert !slots[s].ready "task made ready twice";
      slots[s].ready := true;
    endif;
  end;
end;

-- Counter bank applies a decrement

ruleset task: slot_t do
  rule "decrement applied"
    in_flight[task] > 0
  ==>
  begin
    assert slots[task].phase = Waiting "decrement for a task that is not waiting";
    assert slots[task].count > 0 "waiter count underflows";
    in_flight[task] := in_flight[task] - 1;
    slots[task].count := slots[task].count - 1;
    if slots[task].count = 0 then
      assert !slots[task].ready "task made ready twice";
      slots[task].ready := true;
    endif;
  end;
end;

-- Launch

ruleset s: slot_t do
  rule "launch"
    slots[s].phase = Waiting & slots[s].ready
  ==>
  begin
    assert slots[s].described "launch reads a stale descriptor";
    assert slots[s].count = 0 & !slots[s].guard "launch before the count reached zero";
    assert forall p: slot_t do waits[s][p] = 0 end "launch before a real predecessor completed";
    slots[s].phase := Launched;
    slots[s].ready := false;
  end;
end;

-- Dispatcher completions

ruleset a: slot_t do
  rule "completion on lane 0"
    true
  ==>
  begin
    if slots[a].phase = Launched then
      accept(a);
    endif;
  end;
end;

ruleset a: slot_t; b: slot_t do
  rule "completions on both lanes"
    slots[a].phase = Launched | slots[b].phase = Launched
  ==>
  var
    take_a: boolean;
    take_b: boolean;
  begin
    -- both lanes read the slot table in the same cycle
    take_a := slots[a].phase = Launched;
    take_b := slots[b].phase = Launched & (!LANE_PAIR_RULE | a != b);
    if take_a then
      accept(a);
    endif;
    if take_b then
      accept(b);
    endif;
  end;
end;

-- Walk

ruleset p: slot_t do
  rule "walk reads head"
    slots[p].phase = Completing & slots[p].walk = Start & !head_busy(p)
  ==>
  begin
    if slots[p].head.full then
      decrement(p, slots[p].head.task);
    endif;
    if slots[p].head.linked then
      slots[p].walk := Chain;
      slots[p].walk_next := slots[p].head.link;
    else
      slots[p].walk := Finish;
    endif;
  end;

  rule "walk reads overflow entry"
    slots[p].phase = Completing & slots[p].walk = Chain
  ==>
  var
    e: entry_t;
  begin
    e := slots[p].walk_next;
    decrement(p, overflow[e].task);
    if overflow[e].linked then
      slots[p].walk_next := overflow[e].link;
    else
      slots[p].walk := Finish;
    endif;
  end;

  rule "walk ends"
    slots[p].phase = Completing & slots[p].walk = Finish
  ==>
  var
    first: entry_t;
    last: entry_t;
    length: pool_count_t;
  begin
    assert forall n: slot_t do waits[n][p] = 0 end "walk missed an append";

    -- return the chain with one write to its last entry
    if slots[p].head.linked then
      first := slots[p].head.link;
      last := first;
      length := 1;
      undefine overflow[last].task;
      while overflow[last].linked do
        last := overflow[last].link;
        length := length + 1;
        undefine overflow[last].task;
      endwhile;
      overflow[last].linked := !free_empty;
      if !free_empty then
        overflow[last].link := free_head;
      endif;
      free_head := first;
      free_empty := false;
      available := available + length;
    endif;

    clear_head(p);
    slots[p].phase := Free;
    clear_slot(p);
  end;
end;

-- Properties

invariant "every overflow entry on exactly one list"
  forall e: entry_t do holders(e) = 1 end;

invariant "free list matches the free count and the reservations"
  !RESERVE_AT_ENQUEUE | free_length() = available + reservations();

invariant "waiter count matches the outstanding events"
  forall s: slot_t do
    slots[s].phase != Waiting | slots[s].count = expected_count(s)
  end;

invariant "a launched task has no outstanding events"
  forall s: slot_t do
    slots[s].phase = Waiting | slots[s].phase = Free |
    in_flight[s] = 0 & forall p: slot_t do waits[s][p] = 0 end
  end;

liveness "every task launched, completed and freed"
  forall s: slot_t do slots[s].phase = Free end;

-- Coverage

cover "head moved into an overflow entry"
  exists s: slot_t do slots[s].head.linked end;

cover "free list empty"
  free_empty;

cover "walk starts with a full chain"
  exists s: slot_t do slots[s].phase = Completing & slots[s].walk = Start & slots[s].head.linked end;

cover "append waits on the interlock for a completing head"
  exists s: slot_t do slots[s].phase = Completing & slots[s].walk = Start & head_busy(s) end;

cover "task waits twice on one predecessor"
  exists s: slot_t do slots[s].phase = Waiting & exists p: slot_t do waits[s][p] = 2 end end;

cover "two enqueues with checks outstanding"
  exists s: slot_t do exists n: slot_t do
    s != n & slots[s].phase = Waiting & slots[n].phase = Waiting &
    exists i: pred_index_t do i < slots[s].npred & slots[s].check[i] != Checked end &
    exists j: pred_index_t do j < slots[n].npred & slots[n].check[j] != Checked end
  end end;
