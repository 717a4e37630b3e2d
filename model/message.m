const
  DEPTH: 2;
  CREDITS: 2;
  RESETS: 1;

type
  unit_t: scalarset(2);
  way_t: scalarset(2);
  entry_t: scalarset(2);
  line_t: scalarset(3);
  buffer_t: scalarset(CREDITS);
  beat_t: 0..1;
  credit_t: 0..CREDITS;
  depth_t: 0..DEPTH;
  index_t: 0..DEPTH-1;
  parity_t: 0..1;

  way_state_t: record
    valid: boolean;
    pending: boolean;
    tag: line_t;
    data: array[beat_t] of line_t;
  end;

  entry_state_t: record
    live: boolean;
    line: line_t;
    way: way_t;
    written: array[beat_t] of boolean;
  end;

  phase_t: enum { Waiting, Dispatched, Read };

  quad_t: record
    line: line_t;
    way: way_t;
    parity: parity_t;
    phase: phase_t;
  end;

  unit_state_t: record
    quads: array[index_t] of quad_t;
    count: depth_t;
    issued: parity_t;
    expected: parity_t;
  end;

  buffer_entry_t: record
    valid: boolean;
    id: entry_t;
    beat: beat_t;
  end;

var
  ways: array[way_t] of way_state_t;
  table: array[entry_t] of entry_state_t;
  units: array[unit_t] of unit_state_t;

  miss_wire: array[entry_t] of boolean;
  owed: array[entry_t] of array[beat_t] of boolean;
  l2_credits: credit_t;
  fill_buffer: array[buffer_t] of buffer_entry_t;
  credit_wire: credit_t;
  done_wire: array[entry_t] of boolean;

  resets_left: 0..RESETS;

-- queries

function referenced(w: way_t): boolean;
begin
  return exists u: unit_t do
    exists i: index_t do
      i < units[u].count & units[u].quads[i].way = w
    end
  end;
end;

function hit(l: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].tag = l end;
end;

function merged(l: line_t): boolean;
begin
  return exists e: entry_t do table[e].live & table[e].line = l end;
end;

function held_line(w: way_t): line_t;
begin
  if ways[w].valid then
    return ways[w].tag;
  end;
  for e: entry_t do
    if table[e].live & table[e].way = w then
      return table[e].line;
    end;
  end;
  error "pending way without a live entry";
end;

function buffer_used(): credit_t;
var
  n: credit_t;
begin
  n := 0;
  for i: buffer_t do
    if fill_buffer[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function dispatchable(u: unit_t; i: index_t): boolean;
begin
  return i < units[u].count
    & units[u].quads[i].phase = Waiting
    & (forall k: index_t do k < i -> units[u].quads[k].phase != Waiting end)
    & ways[units[u].quads[i].way].valid;
end;

-- an internal step is any move that L2, the top or the tag can make without a new quad
function internal_step(): boolean;
begin
  return (exists e: entry_t do
            miss_wire[e] | done_wire[e]
            | (l2_credits > 0 & (owed[e][0] | owed[e][1]))
          end)
    | credit_wire > 0
    | (exists i: buffer_t do fill_buffer[i].valid end)
    | (exists u: unit_t do
         (units[u].count > 0 & units[u].quads[0].phase = Read)
         | (exists i: index_t do
              dispatchable(u, i)
              | (i < units[u].count & units[u].quads[i].phase = Dispatched)
            end)
       end);
end;

function busy(): boolean;
begin
  return (exists u: unit_t do units[u].count > 0 end)
    | (exists e: entry_t do table[e].live | miss_wire[e] | done_wire[e] | owed[e][0] | owed[e][1] end)
    | (exists i: buffer_t do fill_buffer[i].valid end)
    | credit_wire > 0;
end;

-- queue moves

procedure push_quad(u: unit_t; l: line_t; w: way_t);
var
  i: index_t;
begin
  i := units[u].count;
  units[u].quads[i].line := l;
  units[u].quads[i].way := w;
  units[u].quads[i].parity := units[u].issued;
  units[u].quads[i].phase := Waiting;
  units[u].count := units[u].count + 1;
  units[u].issued := 1 - units[u].issued;
end;

procedure pop_quad(u: unit_t);
begin
  for i: index_t do
    if i + 1 < units[u].count then
      units[u].quads[i] := units[u].quads[i + 1];
    end;
  end;
  units[u].count := units[u].count - 1;
  undefine units[u].quads[units[u].count];
end;

procedure clear_core();
begin
  for w: way_t do
    ways[w].valid := false;
    ways[w].pending := false;
  end;
  for e: entry_t do
    undefine table[e];
    table[e].live := false;
    miss_wire[e] := false;
    done_wire[e] := false;
    for b: beat_t do
      owed[e][b] := false;
    end;
  end;
  for u: unit_t do
    undefine units[u].quads;
    units[u].count := 0;
    units[u].issued := 0;
    units[u].expected := 0;
  end;
  for i: buffer_t do
    undefine fill_buffer[i];
    fill_buffer[i].valid := false;
  end;
  l2_credits := CREDITS;
  credit_wire := 0;
end;

startstate "cold cache"
begin
  for w: way_t do
    undefine ways[w];
  end;
  clear_core();
  resets_left := RESETS;
end;

-- tag partition resolves a quad

ruleset u: unit_t; l: line_t; w: way_t do
  rule "hit"
    units[u].count < DEPTH & ways[w].valid & ways[w].tag = l
  ==>
  begin
    push_quad(u, l, w);
  end;
end;

ruleset u: unit_t; l: line_t; e: entry_t do
  rule "merge"
    units[u].count < DEPTH & !hit(l) & table[e].live & table[e].line = l
  ==>
  begin
    push_quad(u, l, table[e].way);
  end;
end;

-- any way that is neither pending nor referenced may be the victim, which
-- covers the way-counter rule and every other choice among those ways
ruleset u: unit_t; l: line_t; w: way_t; e: entry_t do
  rule "allocate"
    units[u].count < DEPTH & !hit(l) & !merged(l)
    & !table[e].live & !ways[w].pending & !referenced(w)
  ==>
  begin
    ways[w].valid := false;
    ways[w].pending := true;
    undefine ways[w].tag;
    table[e].live := true;
    table[e].line := l;
    table[e].way := w;
    for b: beat_t do
      table[e].written[b] := false;
    end;
    miss_wire[e] := true;
    push_quad(u, l, w);
  end;
end;

-- L2

ruleset e: entry_t do
  rule "L2 takes miss"
    miss_wire[e]
  ==>
  begin
    assert !owed[e][0] & !owed[e][1] "miss for a fill id that L2 still owes";
    miss_wire[e] := false;
    for b: beat_t do
      owed[e][b] := true;
    end;
  end;
end;

ruleset e: entry_t; b: beat_t do
  rule "L2 sends beat"
    owed[e][b] & l2_credits > 0
  ==>
  var
    placed: boolean;
  begin
    owed[e][b] := false;
    l2_credits := l2_credits - 1;
    assert table[e].live & !table[e].written[b] "beat for a fill id that expects none";
    assert !exists i: buffer_t do fill_buffer[i].valid & fill_buffer[i].id = e & fill_buffer[i].beat = b end
      "second copy of a beat";
    placed := false;
    for i: buffer_t do
      if !placed & !fill_buffer[i].valid then
        fill_buffer[i].valid := true;
        fill_buffer[i].id := e;
        fill_buffer[i].beat := b;
        placed := true;
      end;
    end;
    assert placed "beat without a free fill buffer entry";
  end;
end;

rule "L2 takes credit"
  credit_wire > 0
==>
begin
  assert l2_credits < CREDITS "credit returned that L2 did not spend";
  credit_wire := credit_wire - 1;
  l2_credits := l2_credits + 1;
end;

-- top writes the banks from the fill buffer

ruleset i: buffer_t do
  rule "fill writes banks"
    fill_buffer[i].valid
  ==>
  var
    e: entry_t;
    b: beat_t;
    w: way_t;
  begin
    e := fill_buffer[i].id;
    b := fill_buffer[i].beat;
    w := table[e].way;
    for u: unit_t do
      for k: index_t do
        if k < units[u].count & units[u].quads[k].way = w then
          assert units[u].quads[k].line = table[e].line "fill overwrites a referenced slot";
        end;
      end;
    end;
    ways[w].data[b] := table[e].line;
    table[e].written[b] := true;
    undefine fill_buffer[i];
    fill_buffer[i].valid := false;
    assert credit_wire < CREDITS "more credits in flight than exist";
    credit_wire := credit_wire + 1;
    if table[e].written[0] & table[e].written[1] then
      done_wire[e] := true;
    end;
  end;
end;

-- tag partition takes the completion report

ruleset e: entry_t do
  rule "tag takes completion"
    done_wire[e]
  ==>
  var
    w: way_t;
  begin
    assert table[e].live & table[e].written[0] & table[e].written[1] "completion that the table does not expect";
    w := table[e].way;
    ways[w].tag := table[e].line;
    ways[w].valid := true;
    ways[w].pending := false;
    undefine table[e];
    table[e].live := false;
    done_wire[e] := false;
  end;
end;

-- dispatch, bank read and texel return

ruleset u: unit_t; i: index_t do
  rule "dispatch"
    dispatchable(u, i)
  ==>
  begin
    units[u].quads[i].phase := Dispatched;
  end;

  rule "bank read"
    i < units[u].count & units[u].quads[i].phase = Dispatched
  ==>
  var
    w: way_t;
  begin
    w := units[u].quads[i].way;
    assert !ways[w].pending "read of a slot that a fill owns";
    for b: beat_t do
      if isundefined(ways[w].data[b]) then
        error "quad reads a slot that was never filled";
      end;
      assert ways[w].data[b] = units[u].quads[i].line "quad reads another line";
    end;
    units[u].quads[i].phase := Read;
  end;
end;

ruleset u: unit_t do
  rule "texel return"
    units[u].count > 0 & units[u].quads[0].phase = Read
  ==>
  begin
    assert units[u].quads[0].parity = units[u].expected "texels out of order";
    units[u].expected := 1 - units[u].expected;
    pop_quad(u);
  end;
end;

-- core reset, which is also the L2 link reset

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_core();
end;

-- properties

invariant "credits conserved"
  l2_credits + credit_wire + buffer_used() = CREDITS;

invariant "no line held in two ways"
  forall v: way_t do forall w: way_t do
    (v != w & (ways[v].valid | ways[v].pending) & (ways[w].valid | ways[w].pending))
    -> held_line(v) != held_line(w)
  end end;

-- every internal step moves a miss, beat, credit, report or quad forward and
-- none undoes another, so a busy state that always has one can drain
invariant "busy state can move without new quads"
  busy() -> internal_step();

cover "both units wait on one fill"
  exists e: entry_t do
    table[e].live
    & (exists u: unit_t do exists v: unit_t do
         u != v
         & (exists k: index_t do k < units[u].count & units[u].quads[k].way = table[e].way end)
         & (exists k: index_t do k < units[v].count & units[v].quads[k].way = table[e].way end)
       end end)
  end;

cover "fill buffer full"
  forall i: buffer_t do fill_buffer[i].valid end;

cover "beat 1 written before beat 0"
  exists e: entry_t do table[e].live & table[e].written[1] & !table[e].written[0] end;

cover "quad behind a waiting merge"
  exists u: unit_t do
    units[u].count = DEPTH & units[u].quads[0].phase = Waiting & ways[units[u].quads[1].way].valid
  end;

cover "work in flight after the reset"
  resets_left = 0 & busy();
