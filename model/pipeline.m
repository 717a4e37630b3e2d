const
  -- late change: 0 off, 1 new misses are compared with the line whose entry
  -- was freed in the previous cycle, 2 also with the line whose tags were
  -- written in the previous cycle
  LATE_CHANGE: 0;

  -- the entry stays live until its tags are written, not only until they are read
  FREE_AFTER_WRITE: true;

  CHECK_DUPLICATE: true;

  -- quads in T1 to T3, cut to one for unit 1 to keep a run within five minutes
  FRONT: 2;
  FRONT_UNIT_1: 1;

  COUNT_MAX: 1;
  DRAIN_LIMIT: 32;

type
  unit_t: 0..1;
  way_t: 0..1;
  entry_t: 0..1;
  line_t: scalarset(3);
  count_t: 0..COUNT_MAX;
  front_t: 0..FRONT;
  position_t: 0..FRONT-1;

  read_t: record
    valid: boolean;
    line: line_t;
    match: array[way_t] of boolean;
  end;

  cause_t: enum { Running, NoWay, NoEntry, FifoFull };

  resolve_t: record
    valid: boolean;
    line: line_t;
    named: boolean;
    way: way_t;
    cause: cause_t;
  end;

  slot_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
  end;

  way_state_t: record
    valid: boolean;
    pending: boolean;
    tag: line_t;
    count: count_t;
    data: line_t;
    content: line_t;
  end;

  entry_state_t: record
    live: boolean;
    line: line_t;
    way: way_t;
    reported: boolean;
  end;

  outcome_t: enum { Idle, Hold, Hit, Merge, Allocate, Replay, Stall };

var
  waiting: array[unit_t] of array[position_t] of line_t;
  waiting_count: array[unit_t] of front_t;
  read: array[unit_t] of read_t;
  resolve: array[unit_t] of resolve_t;
  fifo: array[unit_t] of slot_t;
  dispatched: array[unit_t] of slot_t;

  ways: array[way_t] of way_state_t;
  table: array[entry_t] of entry_state_t;
  update: slot_t;
  freed: slot_t;
  written: slot_t;
  priority: unit_t;
  lost: array[unit_t] of boolean;

  new_quad: array[unit_t] of boolean;
  new_line: array[unit_t] of line_t;

-- queries on the state at the start of the cycle

function referenced(w: way_t): boolean;
begin
  return exists u: unit_t do
    (fifo[u].valid & fifo[u].way = w) | (dispatched[u].valid & dispatched[u].way = w)
  end;
end;

function front_count(u: unit_t): front_t;
begin
  return waiting_count[u] + (read[u].valid ? 1 : 0) + (resolve[u].valid ? 1 : 0);
end;

function update_starts(): boolean;
begin
  return !update.valid & exists e: entry_t do table[e].live & table[e].reported end;
end;

function owners(w: way_t): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if update.valid & update.way = w then
    n := n + 1;
  end;
  for e: entry_t do
    if table[e].live & table[e].way = w & !(update.valid & update.way = w) then
      n := n + 1;
    end;
  end;
  return n;
end;

function held(w: way_t): boolean;
begin
  return ways[w].valid | ways[w].pending;
end;

function first_unreported(): 0..2;
begin
  for e: entry_t do
    if table[e].live & !table[e].reported then
      return e;
    end;
  end;
  return 2;
end;

function drained(): boolean;
begin
  return (forall u: unit_t do
            front_count(u) = 0 & !fifo[u].valid & !dispatched[u].valid
          end)
    & (forall e: entry_t do !table[e].live end)
    & !update.valid & !freed.valid & !written.valid;
end;

-- the environment offers at most one completion report a cycle, for a live
-- entry, and pops only dispatched quads
function inputs_allowed(done: 0..2; copy: unit_t; pop0: boolean; pop1: boolean): boolean;
begin
  if (pop0 & !dispatched[0].valid) | (pop1 & !dispatched[1].valid) then
    return false;
  end;
  if done < 2 then
    if !table[done].live | table[done].reported then
      return false;
    end;
  end;
  if copy = 1 & !update_starts() then
    return false;
  end;
  return true;
end;

procedure touch(w: way_t);
var
  old: count_t;
begin
  old := ways[w].count;
  for v: way_t do
    if ways[v].count > old then
      ways[v].count := ways[v].count - 1;
    end;
  end;
  ways[w].count := COUNT_MAX;
end;

procedure push_waiting(u: unit_t; l: line_t);
begin
  waiting[u][waiting_count[u]] := l;
  waiting_count[u] := waiting_count[u] + 1;
end;

procedure pop_waiting(u: unit_t);
begin
  for i: position_t do
    if i + 1 < waiting_count[u] then
      waiting[u][i] := waiting[u][i + 1];
    end;
  end;
  waiting_count[u] := waiting_count[u] - 1;
  undefine waiting[u][waiting_count[u]];
end;

-- a replayed quad goes back to T1 ahead of the quad in T2, which is squashed
-- with it so that the unit's quads stay in order
procedure replay(u: unit_t);
var
  queue: array[position_t] of line_t;
  n: front_t;
begin
  undefine queue;
  n := 0;
  queue[n] := resolve[u].line;
  n := n + 1;
  if read[u].valid then
    queue[n] := read[u].line;
    n := n + 1;
  end;
  for i: position_t do
    if i < waiting_count[u] then
      queue[n] := waiting[u][i];
      n := n + 1;
    end;
  end;
  waiting[u] := queue;
  waiting_count[u] := n;
  undefine read[u];
  read[u].valid := false;
  undefine resolve[u];
  resolve[u].valid := false;
end;

procedure cycle(done: 0..2; copy: unit_t; pop0: boolean; pop1: boolean);
var
  pop: array[unit_t] of boolean;
  update_read: boolean;
  update_entry: entry_t;
  copy_busy: array[unit_t] of boolean;
  dispatch: array[unit_t] of boolean;
  room: array[unit_t] of boolean;
  outcome: array[unit_t] of outcome_t;
  target: array[unit_t] of way_t;
  stall_cause: array[unit_t] of cause_t;
  taken: array[unit_t] of array[way_t] of boolean;
  victim: array[unit_t] of 0..2;
  entry: 0..2;
  allocator: 0..2;
  conflict: boolean;
  other: unit_t;
  l: line_t;
  w: way_t;
  moved: array[unit_t] of boolean;
  next_read: array[unit_t] of read_t;
  next_resolve: array[unit_t] of resolve_t;
  next_freed: slot_t;
  next_written: slot_t;
begin
  pop[0] := pop0;
  pop[1] := pop1;

  -- completion read in C, write of both copies in C+1
  update_read := false;
  if !update.valid then
    for e: entry_t do
      if !update_read & table[e].live & table[e].reported then
        update_read := true;
        update_entry := e;
      end;
    end;
  end;
  for u: unit_t do
    copy_busy[u] := update.valid | (update_read & copy = u);
  end;
  if done < 2 & update_read then
    cover "completion reported during the tag read of another" true;
  end;
  if done < 2 & update.valid then
    cover "completion reported during the tag write of another" true;
  end;

  -- T4 dispatch
  for u: unit_t do
    dispatch[u] := fifo[u].valid & ways[fifo[u].way].valid & (!dispatched[u].valid | pop[u]);
    room[u] := !fifo[u].valid | dispatch[u];
  end;

  -- entry for an allocation
  entry := 2;
  for e: entry_t do
    if entry = 2 & !table[e].live then
      entry := e;
    end;
  end;

  -- T3 resolve
  for u: unit_t do
    outcome[u] := Idle;
    undefine target[u];
    stall_cause[u] := Running;
    if resolve[u].valid & resolve[u].cause = Running then
      l := resolve[u].line;
      if resolve[u].named then
        if ways[resolve[u].way].valid then
          outcome[u] := Hit;
          target[u] := resolve[u].way;
        else
          outcome[u] := Replay;
        end;
      else
        for e: entry_t do
          if outcome[u] = Idle & table[e].live & table[e].line = l then
            outcome[u] := Merge;
            target[u] := table[e].way;
          end;
        end;

        -- a new miss on the completing line becomes a hit on its way
        if outcome[u] = Idle & LATE_CHANGE >= 1 & freed.valid & freed.line = l then
          outcome[u] := Hit;
          target[u] := freed.way;
        end;
        if outcome[u] = Idle & LATE_CHANGE >= 2 & written.valid & written.line = l then
          outcome[u] := Hit;
          target[u] := written.way;
        end;

        if outcome[u] = Idle then
          outcome[u] := Allocate;
        end;
      end;
    end;
  end;

  -- a way that the other unit hits in this cycle counts as referenced, even
  -- when that hit then stalls on a full FIFO, so the hit stands and an
  -- allocation takes another way
  for u: unit_t do
    for v: way_t do
      taken[u][v] := false;
    end;
    if outcome[1 - u] = Hit then
      taken[u][target[1 - u]] := true;
    end;
  end;

  -- victims
  for u: unit_t do
    victim[u] := 2;
    for k: count_t do
      for v: way_t do
        if victim[u] = 2 & ways[v].count = k & !ways[v].pending & !referenced(v) & !taken[u][v] then
          victim[u] := v;
        end;
      end;
    end;
  end;

  -- stalls
  for u: unit_t do
    if resolve[u].valid then
      if resolve[u].cause != Running then
        switch resolve[u].cause
          case NoWay: outcome[u] := (victim[u] < 2 ? Replay : Hold);
          case NoEntry: outcome[u] := (entry < 2 ? Replay : Hold);
          case FifoFull: outcome[u] := (room[u] ? Replay : Hold);
        end;
      end;
      if (outcome[u] = Hit | outcome[u] = Merge | outcome[u] = Allocate) & !room[u] then
        outcome[u] := Stall;
        stall_cause[u] := FifoFull;
      end;
      if outcome[u] = Allocate & victim[u] = 2 then
        outcome[u] := Stall;
        stall_cause[u] := NoWay;
      end;
      if outcome[u] = Allocate & entry = 2 then
        outcome[u] := Stall;
        stall_cause[u] := NoEntry;
      end;
      if outcome[u] = Replay | outcome[u] = Stall then
        undefine target[u];
      end;
    end;
  end;

  -- one allocation a cycle, the loser replays
  allocator := 2;
  conflict := false;
  other := 1 - priority;
  if outcome[priority] = Allocate then
    allocator := priority;
    if outcome[other] = Allocate then
      cover "allocation lost on priority" true;
      conflict := true;
      outcome[other] := Replay;
    end;
  elsif outcome[other] = Allocate then
    allocator := other;
  end;
  if allocator < 2 then
    target[allocator] := victim[allocator];
    for v: way_t do
      if taken[allocator][v] & !ways[v].pending & !referenced(v) then
        cover "allocation passes over the way that the other unit hits" true;
      end;
    end;
  end;
  for u: unit_t do
    if outcome[u] = Stall & stall_cause[u] = NoWay then
      for v: way_t do
        if taken[u][v] & !ways[v].pending & !referenced(v) then
          cover "allocation stalls because the other unit hits the only free way" true;
        end;
      end;
    end;
  end;

  for u: unit_t do
    if resolve[u].valid & resolve[u].cause = Running & resolve[u].named & outcome[u] = Replay then
      cover "replay on a lost valid bit" true;
    end;
    if outcome[u] = Stall & stall_cause[u] = NoWay then
      cover "no free way" true;
    end;
  end;

  -- T2 names a way only if it is valid now, so the stale tag of an invalid
  -- way never makes a hit, and T3 checks the valid bit once more
  for u: unit_t do
    undefine next_read[u];
    next_read[u].valid := false;
    undefine next_resolve[u];
    next_resolve[u].valid := false;
    moved[u] := outcome[u] = Idle | outcome[u] = Hit | outcome[u] = Merge | outcome[u] = Allocate;
    if moved[u] & read[u].valid then
      next_resolve[u].valid := true;
      next_resolve[u].line := read[u].line;
      next_resolve[u].named := false;
      next_resolve[u].cause := Running;
      for v: way_t do
        if !next_resolve[u].named & read[u].match[v] & ways[v].valid then
          next_resolve[u].named := true;
          next_resolve[u].way := v;
        end;
      end;
    end;
  end;

  -- T1 reads the tags into the quad's own copy, with the stale tag of an
  -- invalid way left undefined because T2 never names an invalid way
  for u: unit_t do
    if waiting_count[u] > 0 & !copy_busy[u] & outcome[u] != Replay & (!read[u].valid | moved[u]) then
      next_read[u].valid := true;
      next_read[u].line := waiting[u][0];
      for v: way_t do
        next_read[u].match[v] := !isundefined(ways[v].tag) & ways[v].tag = waiting[u][0];
      end;
    end;
  end;

  -- registers at the end of the cycle
  -- way counters, unit 0 first
  for u: unit_t do
    if outcome[u] = Hit | outcome[u] = Merge | outcome[u] = Allocate then
      touch(target[u]);
    end;
  end;

  -- allocation
  if allocator < 2 then
    l := resolve[allocator].line;
    w := target[allocator];
    ways[w].valid := false;
    ways[w].pending := true;
    ways[w].content := l;
    undefine ways[w].tag;
    undefine ways[w].data;
    table[entry].live := true;
    table[entry].line := l;
    table[entry].way := w;
    table[entry].reported := false;
  end;

  -- dispatch and pop
  for u: unit_t do
    if dispatch[u] then
      w := fifo[u].way;
      if isundefined(ways[w].data) then
        error "dispatched quad reads a slot that was never filled";
      end;
      assert ways[w].data = fifo[u].line "dispatched quad reads another line";
      dispatched[u] := fifo[u];
      undefine fifo[u];
      fifo[u].valid := false;
    elsif pop[u] then
      undefine dispatched[u];
      dispatched[u].valid := false;
    end;
    if outcome[u] = Hit | outcome[u] = Merge | outcome[u] = Allocate then
      fifo[u].valid := true;
      fifo[u].line := resolve[u].line;
      fifo[u].way := target[u];
    end;
  end;

  -- tag update
  undefine next_freed;
  next_freed.valid := false;
  undefine next_written;
  next_written.valid := false;
  if update.valid then
    ways[update.way].tag := update.line;
    ways[update.way].valid := true;
    ways[update.way].pending := false;
    if LATE_CHANGE >= 2 then
      next_written := update;
    end;
    if FREE_AFTER_WRITE then
      for e: entry_t do
        if table[e].live & table[e].reported & table[e].way = update.way then
          undefine table[e];
          table[e].live := false;
        end;
      end;
      if LATE_CHANGE >= 1 then
        next_freed := update;
      end;
    end;
    undefine update;
    update.valid := false;
  elsif update_read then
    update.valid := true;
    update.line := table[update_entry].line;
    update.way := table[update_entry].way;
    if !FREE_AFTER_WRITE then
      undefine table[update_entry];
      table[update_entry].live := false;
      if LATE_CHANGE >= 1 then
        next_freed := update;
      end;
    end;
  end;
  freed := next_freed;
  written := next_written;

  -- completion report after the bank writes
  if done < 2 then
    w := table[done].way;
    for u: unit_t do
      if fifo[u].valid & fifo[u].way = w then
        assert fifo[u].line = table[done].line "fill overwrites a slot that a queued quad references";
      end;
      if dispatched[u].valid & dispatched[u].way = w then
        assert dispatched[u].line = table[done].line "fill overwrites a slot that a dispatched quad references";
      end;
    end;
    ways[w].data := table[done].line;
    table[done].reported := true;
  end;

  -- T1, T2 and T3
  for u: unit_t do
    if outcome[u] = Replay then
      replay(u);
    else
      if outcome[u] = Stall then
        resolve[u].cause := stall_cause[u];
      end;
      if moved[u] then
        resolve[u] := next_resolve[u];
        undefine read[u];
        read[u].valid := false;
      end;
      if next_read[u].valid then
        read[u] := next_read[u];
        pop_waiting(u);
      end;
    end;
    if new_quad[u] then
      push_waiting(u, new_line[u]);
    end;
  end;

  -- the loser of a conflict wins the next one, because a loser replays two
  -- cycles later and a priority that toggled every cycle could meet it at the
  -- same parity each time
  if conflict then
    priority := other;
  end;

  -- a quad that lost a conflict replays and is its unit's next quad in T3, so
  -- a second loss before it resolves means the priority can starve a unit
  for u: unit_t do
    if conflict & u = other then
      assert !lost[u] "a quad loses the allocation on priority twice";
      lost[u] := true;
    elsif outcome[u] = Hit | outcome[u] = Merge | outcome[u] = Allocate then
      lost[u] := false;
    end;
  end;

  for u: unit_t do
    new_quad[u] := false;
    undefine new_line[u];
  end;
end;

startstate "cold cache"
begin
  for u: unit_t do
    undefine waiting[u];
    waiting_count[u] := 0;
    undefine read[u];
    read[u].valid := false;
    undefine resolve[u];
    resolve[u].valid := false;
    undefine fifo[u];
    fifo[u].valid := false;
    undefine dispatched[u];
    dispatched[u].valid := false;
    new_quad[u] := false;
    undefine new_line[u];
    lost[u] := false;
  end;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].pending := false;
    ways[w].count := COUNT_MAX - w;
  end;
  for e: entry_t do
    undefine table[e];
    table[e].live := false;
  end;
  undefine update;
  update.valid := false;
  undefine freed;
  freed.valid := false;
  undefine written;
  written.valid := false;
  priority := 0;
end;

-- one rule firing is one clock cycle with its inputs

ruleset done: 0..2; copy: unit_t; pop0: boolean; pop1: boolean do
  rule "cycle"
    inputs_allowed(done, copy, pop0, pop1)
  ==>
  begin
    cycle(done, copy, pop0, pop1);
  end;

  ruleset l: line_t do
    rule "cycle, unit 0 sends a quad"
      front_count(0) < FRONT & inputs_allowed(done, copy, pop0, pop1)
    ==>
    begin
      new_quad[0] := true;
      new_line[0] := l;
      cycle(done, copy, pop0, pop1);
    end;

    rule "cycle, unit 1 sends a quad"
      front_count(1) < FRONT_UNIT_1 & inputs_allowed(done, copy, pop0, pop1)
    ==>
    begin
      new_quad[1] := true;
      new_line[1] := l;
      cycle(done, copy, pop0, pop1);
    end;
  end;

  ruleset l0: line_t; l1: line_t do
    rule "cycle, both units send quads"
      front_count(0) < FRONT & front_count(1) < FRONT_UNIT_1
      & inputs_allowed(done, copy, pop0, pop1)
    ==>
    begin
      new_quad[0] := true;
      new_line[0] := l0;
      new_quad[1] := true;
      new_line[1] := l1;
      cycle(done, copy, pop0, pop1);
    end;
  end;
end;

-- from every state an environment that sends no more quads and answers every
-- miss and pop at once must see the pipeline drain, and the check runs it on
-- a copy and puts the state back, so it adds no states
rule "drain check"
  !drained()
==>
var
  saved_waiting: array[unit_t] of array[position_t] of line_t;
  saved_waiting_count: array[unit_t] of front_t;
  saved_read: array[unit_t] of read_t;
  saved_resolve: array[unit_t] of resolve_t;
  saved_fifo: array[unit_t] of slot_t;
  saved_dispatched: array[unit_t] of slot_t;
  saved_ways: array[way_t] of way_state_t;
  saved_table: array[entry_t] of entry_state_t;
  saved_update: slot_t;
  saved_freed: slot_t;
  saved_written: slot_t;
  saved_priority: unit_t;
  saved_lost: array[unit_t] of boolean;
  cycles: 0..DRAIN_LIMIT;
begin
  saved_waiting := waiting;
  saved_waiting_count := waiting_count;
  saved_read := read;
  saved_resolve := resolve;
  saved_fifo := fifo;
  saved_dispatched := dispatched;
  saved_ways := ways;
  saved_table := table;
  saved_update := update;
  saved_freed := freed;
  saved_written := written;
  saved_priority := priority;
  saved_lost := lost;

  cycles := 0;
  while !drained() & cycles < DRAIN_LIMIT do
    cycle(first_unreported(), 0, dispatched[0].valid, dispatched[1].valid);
    cycles := cycles + 1;
  end;
  assert drained() "pipeline does not drain";

  waiting := saved_waiting;
  waiting_count := saved_waiting_count;
  read := saved_read;
  resolve := saved_resolve;
  fifo := saved_fifo;
  dispatched := saved_dispatched;
  ways := saved_ways;
  table := saved_table;
  update := saved_update;
  freed := saved_freed;
  written := saved_written;
  priority := saved_priority;
  lost := saved_lost;
end;

-- properties

invariant "no line held in two ways"
  CHECK_DUPLICATE ->
  forall v: way_t do forall w: way_t do
    (v != w & held(v) & held(w)) -> ways[v].content != ways[w].content
  end end;

invariant "referenced ways keep their line"
  forall u: unit_t do
    (fifo[u].valid -> (held(fifo[u].way) & ways[fifo[u].way].content = fifo[u].line))
    & (dispatched[u].valid -> (ways[dispatched[u].way].valid & ways[dispatched[u].way].content = dispatched[u].line))
  end;

invariant "valid ways carry the tag of their line"
  forall w: way_t do ways[w].valid -> ways[w].tag = ways[w].content end;

invariant "pending ways belong to exactly one fill"
  forall w: way_t do ways[w].pending -> owners(w) = 1 end;
