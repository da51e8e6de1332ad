-- SIZES
const
  LANE1_GROUP: 0;                -- group of lane 1, lane 0 is in group 0
  GROUP1_TRAFFIC: true;          -- instructions for group 1 at the intake
  WINDOW: 1;
  DEPTH: 2;                      -- instruction-buffer entries, one more than the window
  VALUE_COUNT: 3;
  MEMORY_SLOTS: 1;               -- request credits the memory grants

type
  lane_t: 0..1;
  group_t: 0..1;
  ureg_t: 0..1;

  -- Values are held as their distance from the program-order value of the
  -- same register, so states that differ only by a renaming of the values
  -- are one state. A lane reads the right value when the distance is 0.
  value_t: 0..VALUE_COUNT-1;

  op_t: enum { UNIFORM_WRITE, BLOCK_START, LANE_READ, LANE_WRITE, LANE_LOAD };

  -- Broadcast form. COPY is a lane instruction that reads the collector's
  -- copy of reg, as a source or as a destination tagged uniform.
  entry_kind_t: enum { PLAIN, LOAD, COPY };
  entry_t: record
    kind: entry_kind_t;
    reg: ureg_t;
    expect: value_t;             -- ghost
  end;

var
  -- FRONT END
  head_valid: boolean;
  head_op: op_t;
  head_group: group_t;
  head_reg: ureg_t;
  tagged: array [group_t] of array [ureg_t] of boolean;
  scalar_valid: boolean;         -- issued, not yet in the scalar result register
  scalar_group: group_t;
  scalar_reg: ureg_t;

  -- SKEW TRACKER
  outstanding: array [lane_t] of 0..DEPTH;    -- granted less trk_start seen
  hold: array [lane_t] of boolean;            -- trk_hold
  record_valid: array [group_t] of array [ureg_t] of boolean;
  record_age: array [group_t] of array [ureg_t] of 0..DEPTH;

  -- BROADCASTS IN FLIGHT OR BUFFERED
  -- Every lane of a group gets the same broadcasts, so they are kept once a
  -- group, oldest first, until the last lane of the group has started them.
  granted: array [group_t] of record
    count: 0..DEPTH;
    item: array [0..DEPTH-1] of entry_t;
  end;
  queued: array [lane_t] of 0..DEPTH;         -- newest entries not started by the lane

  -- UR_ RESULTS IN FLIGHT
  -- The ur_ path is faster than the broadcast path, so a result may pass the
  -- broadcasts granted before it but is never passed by a later one.
  result: array [lane_t] of record
    valid: boolean;
    reg: ureg_t;
    value: value_t;
    passes: 0..DEPTH;            -- earlier broadcasts the lane may still start first
  end;

  -- LANES
  copy: array [lane_t] of array [ureg_t] of value_t;
  start_sent: array [lane_t] of boolean;      -- trk_start in flight
  load_pending: array [lane_t] of boolean;

  -- MEMORY PORT
  memory_queue: record
    count: 0..MEMORY_SLOTS;
    item: array [0..MEMORY_SLOTS-1] of lane_t;
  end;
  request_credits: 0..MEMORY_SLOTS;
  return_credits: 0..MEMORY_SLOTS;            -- held by the memory

-- FUNCTIONS
function group_of(l: lane_t): group_t;
begin
  if l = 0 then
    return 0;
  end;
  return LANE1_GROUP;
end;

function most_outstanding(g: group_t): 0..DEPTH;
var m: 0..DEPTH;
begin
  m := 0;
  for l: lane_t do
    if group_of(l) = g & outstanding[l] > m then
      m := outstanding[l];
    end;
  end;
  return m;
end;

function most_queued(g: group_t): 0..DEPTH;
var m: 0..DEPTH;
begin
  m := 0;
  for l: lane_t do
    if group_of(l) = g & queued[l] > m then
      m := queued[l];
    end;
  end;
  return m;
end;

-- Clear the records whose reader every lane of the group has started. A
-- uniform write waits while the record of its register is valid.
procedure sweep(g: group_t);
begin
  for x: ureg_t do
    if record_valid[g][x] then
      if most_outstanding(g) <= record_age[g][x] then
        record_valid[g][x] := false;
        undefine record_age[g][x];
      end;
    end;
  end;
end;

function next_entry(l: lane_t): entry_t;
begin
  return granted[group_of(l)].item[granted[group_of(l)].count - queued[l]];
end;

function next_is_load(l: lane_t): boolean;
var e: entry_t;
begin
  e := next_entry(l);
  return e.kind = LOAD;
end;

function older(v: value_t): value_t;
begin
  return (v + VALUE_COUNT - 1) % VALUE_COUNT;
end;

procedure update_holds(g: group_t);
var m: 0..DEPTH;
begin
  m := most_outstanding(g);
  for l: lane_t do
    if group_of(l) = g then
      hold[l] := m - outstanding[l] >= WINDOW;
    end;
  end;
end;

-- Drop the entries that every lane of the group has started.
procedure retire(g: group_t);
var keep: 0..DEPTH;
    drop: 0..DEPTH;
begin
  keep := most_queued(g);
  drop := granted[g].count - keep;
  for i: 0..DEPTH-1 do
    if i < keep then
      granted[g].item[i] := granted[g].item[i + drop];
    else
      undefine granted[g].item[i];
    end;
  end;
  granted[g].count := keep;
end;

-- A new program-order value for (g, x): every held value of it moves one
-- step further away.
procedure age_values(g: group_t; x: ureg_t);
begin
  for l: lane_t do
    if group_of(l) = g then
      copy[l][x] := older(copy[l][x]);
      if result[l].valid & result[l].reg = x then
        result[l].value := older(result[l].value);
      end;
    end;
  end;
  for i: 0..DEPTH-1 do
    if i < granted[g].count then
      if granted[g].item[i].kind = COPY & granted[g].item[i].reg = x then
        granted[g].item[i].expect := older(granted[g].item[i].expect);
      end;
    end;
  end;
end;

procedure send_request(l: lane_t);
begin
  if memory_queue.count = MEMORY_SLOTS then
    error "request sent with no credit";
  end;
  request_credits := request_credits - 1;
  memory_queue.item[memory_queue.count] := l;
  memory_queue.count := memory_queue.count + 1;
  return_credits := return_credits + 1;     -- mem_rsp_credit beside the request
end;

procedure clear_head();
begin
  head_valid := false;
  undefine head_op;
  undefine head_group;
  undefine head_reg;
end;

-- START
startstate "reset"
begin
  clear_head();
  for g: group_t do
    for x: ureg_t do
      tagged[g][x] := false;
      record_valid[g][x] := false;
      undefine record_age[g][x];
    end;
    granted[g].count := 0;
    undefine granted[g].item;
  end;
  scalar_valid := false;
  undefine scalar_group;
  undefine scalar_reg;

  for l: lane_t do
    outstanding[l] := 0;
    hold[l] := false;
    queued[l] := 0;
    result[l].valid := false;
    undefine result[l].reg;
    undefine result[l].value;
    undefine result[l].passes;
    for x: ureg_t do
      copy[l][x] := 0;
    end;
    start_sent[l] := false;
    load_pending[l] := false;
  end;

  memory_queue.count := 0;
  undefine memory_queue.item;
  request_credits := MEMORY_SLOTS;
  return_credits := 0;
end;

-- FRONT END
function has_room(g: group_t): boolean;
begin
  return forall l: lane_t do group_of(l) != g | outstanding[l] < DEPTH end;
end;

function can_issue(o: op_t; g: group_t; x: ureg_t): boolean;
begin
  switch o
  case BLOCK_START:
    return true;
  case UNIFORM_WRITE:
    return !scalar_valid & !record_valid[g][x];
  case LANE_LOAD:
    return has_room(g);
  else
    return has_room(g)
      & !(tagged[g][x] & scalar_valid & scalar_group = g & scalar_reg = x);
  end;
end;

procedure block_start(g: group_t);
begin
  for x: ureg_t do
    tagged[g][x] := false;
  end;
end;

procedure uniform_issue(g: group_t; x: ureg_t);
begin
  scalar_valid := true;
  scalar_group := g;
  scalar_reg := x;
  age_values(g, x);
  tagged[g][x] := true;
end;

procedure broadcast(o: op_t; g: group_t; x: ureg_t);
var e: entry_t;
begin
  undefine e;
  if o = LANE_LOAD then
    e.kind := LOAD;
  elsif !tagged[g][x] then
    e.kind := PLAIN;
  else
    e.kind := COPY;
    e.reg := x;
    e.expect := 0;
  end;

  -- HAZARD RECORDS
  for r: ureg_t do
    if record_valid[g][r] then
      record_age[g][r] := record_age[g][r] + 1;
    end;
  end;
  if e.kind = COPY then
    record_valid[g][x] := true;
    record_age[g][x] := 0;
  end;
  if o = LANE_WRITE then
    tagged[g][x] := false;
  end;

  -- A group with no lanes takes the broadcast and drops it.
  if exists l: lane_t do group_of(l) = g end then
    if granted[g].count = DEPTH then
      error "broadcast into a full instruction buffer";
    end;
    granted[g].item[granted[g].count] := e;
    granted[g].count := granted[g].count + 1;
  end;
  for l: lane_t do
    if group_of(l) = g then
      outstanding[l] := outstanding[l] + 1;
      queued[l] := queued[l] + 1;
    end;
  end;
  update_holds(g);
  sweep(g);
end;

procedure issue(o: op_t; g: group_t; x: ureg_t);
begin
  switch o
  case BLOCK_START:
    block_start(g);
  case UNIFORM_WRITE:
    uniform_issue(g, x);
  else
    broadcast(o, g, x);
  end;
end;

-- INTAKE
-- An instruction that can issue on arrival does so in the same step. Only a
-- blocked one is kept at the head, and the conditions that block it only
-- ever clear while it waits, so no order of events is lost.
ruleset g: group_t; o: op_t; x: ureg_t do
  rule "intake"
    !head_valid & ((o != BLOCK_START & o != LANE_LOAD) | x = 0)
    & (GROUP1_TRAFFIC | g = 0)
  ==>
  begin
    if can_issue(o, g, x) then
      issue(o, g, x);
    else
      head_valid := true;
      head_op := o;
      head_group := g;
      if o != BLOCK_START & o != LANE_LOAD then
        head_reg := x;
      end;
    end;
  end;
end;

rule "head issue"
  head_valid & can_issue(head_op, head_group, head_reg)
==>
begin
  issue(head_op, head_group, head_reg);
  clear_head();
end;

-- The result leaves the scalar result register on the ur_ bus. Lanes of the
-- other group drop it, so it goes to the lanes of its own group only.
rule "scalar result"
  scalar_valid
  & forall l: lane_t do group_of(l) != scalar_group | !result[l].valid end
==>
begin
  for l: lane_t do
    if group_of(l) = scalar_group then
      result[l].valid := true;
      result[l].reg := scalar_reg;
      result[l].value := 0;
      result[l].passes := queued[l];
    end;
  end;
  scalar_valid := false;
  undefine scalar_group;
  undefine scalar_reg;
end;

-- LANES
ruleset l: lane_t do

  rule "take result"
    result[l].valid
  ==>
  begin
    copy[l][result[l].reg] := result[l].value;
    result[l].valid := false;
    undefine result[l].reg;
    undefine result[l].value;
    undefine result[l].passes;
  end;

  -- Every lane instruction is taken to depend on the last load, and a load
  -- starts only with a request credit in hand.
  rule "start"
    queued[l] > 0 & !start_sent[l] & !hold[l] & !load_pending[l]
    & !(result[l].valid & result[l].passes = 0)
    & (!next_is_load(l) | request_credits > 0)
  ==>
  var e: entry_t;
  begin
    e := next_entry(l);
    if e.kind = COPY then
      assert copy[l][e.reg] = e.expect "uniform value differs from program order";
    end;
    if e.kind = LOAD then
      load_pending[l] := true;
      send_request(l);
    end;
    if result[l].valid then
      result[l].passes := result[l].passes - 1;
    end;
    queued[l] := queued[l] - 1;
    retire(group_of(l));
    start_sent[l] := true;
  end;

  -- A lane takes at least 32 cycles an instruction and the round trip is
  -- about six, so the hold that answers a start reaches the lane before it
  -- can start again. The tracker's answer is applied in the same step.
  rule "trk_start"
    start_sent[l]
  ==>
  begin
    if outstanding[l] = 0 then
      error "trk_start with no instruction outstanding";
    end;
    outstanding[l] := outstanding[l] - 1;
    update_holds(group_of(l));
    sweep(group_of(l));
    start_sent[l] := false;
  end;

end;

-- The memory serves its oldest request. The load return and the
-- mem_req_credit for the freed slot reach the block together.
rule "load return"
  memory_queue.count > 0 & return_credits > 0
==>
var l: lane_t;
begin
  l := memory_queue.item[0];
  for i: 0..MEMORY_SLOTS-1 do
    if i + 1 < memory_queue.count then
      memory_queue.item[i] := memory_queue.item[i + 1];
    end;
  end;
  memory_queue.count := memory_queue.count - 1;
  undefine memory_queue.item[memory_queue.count];
  return_credits := return_credits - 1;
  request_credits := request_credits + 1;
  if !load_pending[l] then
    error "load return with no load outstanding";
  end;
  load_pending[l] := false;
end;

-- CHECKS
invariant "window"
  forall l: lane_t do forall m: lane_t do
    group_of(l) != group_of(m) | queued[m] <= queued[l] + WINDOW
  end end;

invariant "instruction-buffer credits"
  forall l: lane_t do
    outstanding[l] = queued[l] + (start_sent[l] ? 1 : 0)
  end;

invariant "request credits"
  request_credits + memory_queue.count = MEMORY_SLOTS;

invariant "return credits"
  return_credits = memory_queue.count;

invariant "each load once"
  forall l: lane_t do
    load_pending[l] =
      (exists i: 0..MEMORY_SLOTS-1 do i < memory_queue.count & memory_queue.item[i] = l end)
  end;

invariant "no record outlives its reader"
  forall g: group_t do forall x: ureg_t do
    !record_valid[g][x] | most_outstanding(g) > record_age[g][x]
  end end;

liveness "head instruction leaves" !head_valid;

liveness "loads return" forall l: lane_t do !load_pending[l] end;

-- The covers show that the checks above were reached. The first is met
-- trivially when each group has one lane.
cover "lanes of a group a window apart"
  LANE1_GROUP = 1 | queued[1] = queued[0] + WINDOW | queued[0] = queued[1] + WINDOW;

cover "a uniform write waits for a lane"
  head_valid & head_op = UNIFORM_WRITE & record_valid[head_group][head_reg];

cover "a load delays a uniform write"
  head_valid & head_op = UNIFORM_WRITE & record_valid[head_group][head_reg]
  & exists l: lane_t do group_of(l) = head_group & load_pending[l] end;

cover "a lane instruction waits for the scalar result"
  head_valid & (head_op = LANE_READ | head_op = LANE_WRITE)
  & tagged[head_group][head_reg]
  & scalar_valid & scalar_group = head_group & scalar_reg = head_reg;

cover "a broadcast waits for a free entry"
  head_valid & (head_op = LANE_READ | head_op = LANE_WRITE | head_op = LANE_LOAD)
  & exists l: lane_t do group_of(l) = head_group & outstanding[l] = DEPTH end;

cover "a lane may start a broadcast ahead of a result"
  exists l: lane_t do result[l].valid & result[l].passes > 0 end;

cover "a load waits for a request credit"
  exists l: lane_t do
    queued[l] > 0 & !load_pending[l] & next_is_load(l) & request_credits = 0
  end;
