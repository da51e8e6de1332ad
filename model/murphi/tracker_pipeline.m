-- SIZES
const
  WINDOW_WRITE: 0;               -- value written to the window register
  DEPTH: 2;                      -- instruction-buffer entries
  POSITION_BITS: 4;
  SPAN: 1 << POSITION_BITS;
  HALF: SPAN / 2;
  START_GAP: 5;                  -- K, the fewest cycles between two starts of a lane
  VALUE_COUNT: 3;
  UREG_COUNT: 1;
  SWEEP_PERIOD: 2;               -- cycles between two visits of one record

type
  lane_t: 0..1;
  group_t: 0..1;
  ureg_t: 0..UREG_COUNT-1;
  position_t: 0..SPAN-1;
  since_t: 1..START_GAP;

  -- Values are held as their distance from the program-order value of the
  -- same register and group, so a lane reads the right value at 0.
  value_t: 0..VALUE_COUNT-1;

  op_t: enum { NO_INSTRUCTION, UNIFORM_WRITE, BLOCK_START, LANE_READ, LANE_WRITE };

  -- COPY reads the collector's copy of reg, as a source or as a destination
  -- tagged uniform.
  entry_kind_t: enum { PLAIN, COPY };
  entry_t: record
    kind: entry_kind_t;
    reg: ureg_t;
    expect: value_t;             -- ghost
  end;

  broadcast_t: record
    valid: boolean;
    group: group_t;
    entry: entry_t;
  end;

  result_t: record
    valid: boolean;
    group: group_t;
    reg: ureg_t;
    value: value_t;
  end;

var
  -- INTAKE AND FRONT END
  head_valid: boolean;
  head_op: op_t;
  head_group: group_t;
  head_reg: ureg_t;
  tagged: array [group_t] of array [ureg_t] of boolean;

  -- SCALAR PATH AND UR_ BUS
  scalar_stage: result_t;        -- multiply-add, before the result register
  scalar_result: result_t;       -- scalar result register
  ur_spine: result_t;
  ur_input: result_t;            -- partition ur_ register

  -- BROADCAST PATH
  broadcast_register: broadcast_t;
  broadcast_spine: broadcast_t;
  broadcast_input: broadcast_t;  -- partition bc_ register
  broadcast_write: broadcast_t;  -- instruction-buffer write
  broadcast_read: broadcast_t;   -- instruction-buffer read

  -- SKEW TRACKER
  lane_group: array [lane_t] of group_t;
  position: array [lane_t] of position_t;
  slowest: array [group_t] of position_t;
  sent: array [group_t] of position_t;       -- lane instructions sent
  grant: array [group_t] of boolean;
  hold: array [lane_t] of boolean;           -- hold register
  hold_input: array [lane_t] of boolean;     -- partition trk_hold register
  record_valid: array [group_t] of array [ureg_t] of boolean;
  record_count: array [group_t] of array [ureg_t] of position_t;
  sweep_phase: 0..SWEEP_PERIOD-1;

  -- LANES
  -- Broadcasts that the lanes can start, kept once a group, oldest first,
  -- until every lane of the group has started them.
  buffered: array [group_t] of record
    count: 0..DEPTH;
    item: array [0..DEPTH-1] of entry_t;
  end;
  queued: array [lane_t] of 0..DEPTH;         -- newest entries not started by the lane
  since: array [lane_t] of since_t;           -- cycles since the last start
  copy: array [lane_t] of array [ureg_t] of value_t;

  -- DECISIONS OF THE NEXT CYCLE
  -- Functions of the registers above, kept so that the rule guards are cheap
  issuing: boolean;
  startable: array [lane_t] of boolean;
  quiet: boolean;

-- FUNCTIONS
function window(): 1..3;
begin
  if WINDOW_WRITE = 0 then
    return 1;
  end;
  return WINDOW_WRITE;
end;

function distance(a: position_t; b: position_t): position_t;
begin
  return (a + SPAN - b) % SPAN;
end;

-- The modular compare a > b, good while the two are less than HALF apart
function passed(a: position_t; b: position_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < HALF;
end;

function has_lanes(g: group_t): boolean;
begin
  return exists l: lane_t do lane_group[l] = g end;
end;

-- trk_start is registered at the partition pin and at the tracker input, so
-- it reaches the positions two cycles after the start.
function start_at_tracker(l: lane_t): boolean;
begin
  return since[l] = 2;
end;

function start_in_flight(l: lane_t): boolean;
begin
  return since[l] <= 2;
end;

function started(l: lane_t): position_t;
begin
  if start_in_flight(l) then
    return (position[l] + 1) % SPAN;
  end;
  return position[l];
end;

function record_blocks(g: group_t; x: ureg_t): boolean;
begin
  return record_valid[g][x] & !passed(slowest[g], record_count[g][x]);
end;

function scoreboard_blocks(g: group_t; x: ureg_t): boolean;
begin
  return tagged[g][x] & scalar_stage.valid & scalar_stage.group = g & scalar_stage.reg = x;
end;

function head_issues(): boolean;
begin
  if !head_valid then
    return false;
  end;
  switch head_op
  case BLOCK_START:
    return true;
  case UNIFORM_WRITE:
    return !record_blocks(head_group, head_reg);
  else
    return grant[head_group] & !scoreboard_blocks(head_group, head_reg);
  end;
end;

function next_entry(l: lane_t): entry_t;
var g: group_t;
begin
  g := lane_group[l];
  return buffered[g].item[buffered[g].count - queued[l]];
end;

function able(l: lane_t): boolean;
begin
  return queued[l] > 0 & since[l] = START_GAP & !hold_input[l];
end;

function group_idle(g: group_t): boolean;
begin
  return buffered[g].count = 0 & !(head_valid & head_group = g)
    & forall l: lane_t do lane_group[l] != g | !start_in_flight(l) end;
end;

function idle(): boolean;
begin
  return group_idle(0) & group_idle(1)
    & !broadcast_register.valid & !broadcast_spine.valid & !broadcast_input.valid
    & !broadcast_write.valid & !broadcast_read.valid
    & !scalar_stage.valid & !scalar_result.valid & !ur_spine.valid & !ur_input.valid;
end;

function older(v: value_t): value_t;
begin
  return (v + VALUE_COUNT - 1) % VALUE_COUNT;
end;

procedure age_result(var r: result_t; g: group_t; x: ureg_t);
begin
  if r.valid & r.group = g & r.reg = x then
    r.value := older(r.value);
  end;
end;

procedure age_broadcast(var b: broadcast_t; g: group_t; x: ureg_t);
begin
  if b.valid & b.group = g then
    if b.entry.kind = COPY & b.entry.reg = x then
      b.entry.expect := older(b.entry.expect);
    end;
  end;
end;

-- A new program-order value for (g, x): every held value of it moves one
-- step further away.
procedure age_values(g: group_t; x: ureg_t);
begin
  for l: lane_t do
    if lane_group[l] = g & !isundefined(copy[l][x]) then
      copy[l][x] := older(copy[l][x]);
    end;
  end;
  age_result(scalar_stage, g, x);
  age_result(scalar_result, g, x);
  age_result(ur_spine, g, x);
  age_result(ur_input, g, x);
  age_broadcast(broadcast_register, g, x);
  age_broadcast(broadcast_spine, g, x);
  age_broadcast(broadcast_input, g, x);
  age_broadcast(broadcast_write, g, x);
  age_broadcast(broadcast_read, g, x);
  for i: 0..DEPTH-1 do
    if i < buffered[g].count then
      if buffered[g].item[i].kind = COPY & buffered[g].item[i].reg = x then
        buffered[g].item[i].expect := older(buffered[g].item[i].expect);
      end;
    end;
  end;
end;

procedure clear_result(var r: result_t);
begin
  r.valid := false;
  undefine r.group;
  undefine r.reg;
  undefine r.value;
end;

procedure clear_broadcast(var b: broadcast_t);
begin
  b.valid := false;
  undefine b.group;
  undefine b.entry;
end;

procedure clear_head();
begin
  head_valid := false;
  undefine head_op;
  undefine head_group;
  undefine head_reg;
end;

procedure clear_records();
begin
  for g: group_t do
    for x: ureg_t do
      record_valid[g][x] := false;
      undefine record_count[g][x];
    end;
  end;
end;

-- Drop the entries that every lane of the group has started.
procedure retire(g: group_t);
var keep: 0..DEPTH;
    drop: 0..DEPTH;
begin
  keep := 0;
  for l: lane_t do
    if lane_group[l] = g & queued[l] > keep then
      keep := queued[l];
    end;
  end;
  drop := buffered[g].count - keep;
  for i: 0..DEPTH-1 do
    if i < keep then
      buffered[g].item[i] := buffered[g].item[i + drop];
    else
      undefine buffered[g].item[i];
    end;
  end;
  buffered[g].count := keep;
end;

-- Every compare is a modular difference within a group, so the counters of
-- a group are stored less its sent count. This drops only the rotation.
procedure rotate(g: group_t);
var base: position_t;
begin
  base := sent[g];
  for l: lane_t do
    if lane_group[l] = g then
      position[l] := distance(position[l], base);
    end;
  end;
  slowest[g] := distance(slowest[g], base);
  for x: ureg_t do
    if record_valid[g][x] then
      record_count[g][x] := distance(record_count[g][x], base);
    end;
  end;
  sent[g] := 0;
end;

-- Group 1 gets lane reads only, to keep the state space small.
function offered(o: op_t; g: group_t; x: ureg_t): boolean;
begin
  switch o
  case NO_INSTRUCTION:
    return g = 0 & x = 0;
  case BLOCK_START:
    return g = 0 & x = 0 & (!head_valid | issuing);
  case LANE_READ:
    return !head_valid | issuing;
  else
    return g = 0 & (!head_valid | issuing);
  end;
end;

procedure decide();
begin
  issuing := head_issues();
  for l: lane_t do
    startable[l] := able(l);
  end;
  quiet := idle();
end;

-- START
startstate "reset"
begin
  clear_head();
  for g: group_t do
    for x: ureg_t do
      tagged[g][x] := false;
    end;
    slowest[g] := 0;
    sent[g] := 0;
    grant[g] := true;
    buffered[g].count := 0;
    undefine buffered[g].item;
  end;
  clear_records();
  sweep_phase := 0;
  clear_result(scalar_stage);
  clear_result(scalar_result);
  clear_result(ur_spine);
  clear_result(ur_input);
  clear_broadcast(broadcast_register);
  clear_broadcast(broadcast_spine);
  clear_broadcast(broadcast_input);
  clear_broadcast(broadcast_write);
  clear_broadcast(broadcast_read);
  for l: lane_t do
    lane_group[l] := l;
    position[l] := 0;
    hold[l] := false;
    hold_input[l] := false;
    queued[l] := 0;
    since[l] := START_GAP;
    for x: ureg_t do
      copy[l][x] := 0;
    end;
  end;
  decide();
end;

-- ONE CLOCK CYCLE
procedure tick(o: op_t; g_in: group_t; x_in: ureg_t; go0: boolean; go1: boolean; stall: boolean);
var issue: boolean;
    g: group_t;
    x: ureg_t;
    e: entry_t;
    go: array [lane_t] of boolean;
    leaving: array [group_t] of 0..1;
    next_position: array [lane_t] of position_t;
    next_slowest: array [group_t] of position_t;
    next_grant: array [group_t] of boolean;
    next_hold: array [lane_t] of boolean;
    sits: boolean;
begin
  go[0] := go0;
  go[1] := go1;
  issue := issuing & !stall;
  for h: group_t do
    leaving[h] := 0;
  end;
  if issue & (head_op = LANE_READ | head_op = LANE_WRITE) then
    leaving[head_group] := 1;
  end;

  -- TRACKER, FROM THE REGISTERS OF THIS CYCLE
  for l: lane_t do
    next_position[l] := position[l];
    if start_at_tracker(l) then
      next_position[l] := (position[l] + 1) % SPAN;
    end;
    assert distance(next_position[l], slowest[lane_group[l]]) < HALF
      "position and slowest position too far apart";
    next_hold[l] := distance(next_position[l], slowest[lane_group[l]]) >= window();
  end;
  -- The slowest position steps when no lane of the group sits on it, read
  -- from the registered positions, so it is a cycle older than they are. It
  -- stops at the sent count, or a group with no lanes would run it ahead.
  for h: group_t do
    sits := exists l: lane_t do lane_group[l] = h & position[l] = slowest[h] end;
    next_slowest[h] := slowest[h];
    if !sits & slowest[h] != sent[h] then
      next_slowest[h] := (slowest[h] + 1) % SPAN;
    end;
  end;
  -- Every lane of a group has a free entry while the group's sent count,
  -- with the broadcast leaving in this cycle, is less than DEPTH ahead of
  -- the slowest position. No group gets the grant in two cycles running.
  for h: group_t do
    next_grant[h] := leaving[h] = 0
      & distance((sent[h] + leaving[h]) % SPAN, slowest[h]) < DEPTH;
  end;

  -- SWEEP
  -- The plan's sweep visits one record of each group a cycle. The model has
  -- one record a group and visits it once in SWEEP_PERIOD cycles.
  for h: group_t do
    for r: ureg_t do
      if sweep_phase = 0 & record_valid[h][r] then
        if passed(slowest[h], record_count[h][r]) then
          record_valid[h][r] := false;
          undefine record_count[h][r];
        end;
      end;
    end;
  end;
  sweep_phase := (sweep_phase + 1) % SWEEP_PERIOD;

  -- LANES START
  for l: lane_t do
    if go[l] then
      e := next_entry(l);
      if e.kind = COPY then
        assert !isundefined(copy[l][e.reg]) & copy[l][e.reg] = e.expect
          "uniform value differs from program order";
      end;
      queued[l] := queued[l] - 1;
      since[l] := 1;
    elsif since[l] < START_GAP then
      since[l] := since[l] + 1;
    end;
  end;
  for h: group_t do
    retire(h);
  end;

  -- UR_ PATH
  if ur_input.valid then
    for l: lane_t do
      if lane_group[l] = ur_input.group then
        copy[l][ur_input.reg] := ur_input.value;
      end;
    end;
  end;
  ur_input := ur_spine;
  ur_spine := scalar_result;
  scalar_result := scalar_stage;
  clear_result(scalar_stage);

  -- BROADCAST PATH
  if broadcast_read.valid then
    g := broadcast_read.group;
    if has_lanes(g) then
      if buffered[g].count = DEPTH then
        error "broadcast into a full instruction buffer";
      end;
      buffered[g].item[buffered[g].count] := broadcast_read.entry;
      buffered[g].count := buffered[g].count + 1;
      for l: lane_t do
        if lane_group[l] = g then
          queued[l] := queued[l] + 1;
        end;
      end;
    end;
  end;
  broadcast_read := broadcast_write;
  broadcast_write := broadcast_input;
  broadcast_input := broadcast_spine;
  broadcast_spine := broadcast_register;
  clear_broadcast(broadcast_register);

  -- FRONT END
  if issue then
    g := head_group;
    switch head_op
    case BLOCK_START:
      for r: ureg_t do
        tagged[g][r] := false;
      end;
    case UNIFORM_WRITE:
      x := head_reg;
      age_values(g, x);
      scalar_stage.valid := true;
      scalar_stage.group := g;
      scalar_stage.reg := x;
      scalar_stage.value := 0;
      tagged[g][x] := true;
    else
      x := head_reg;
      undefine e;
      if tagged[g][x] then
        e.kind := COPY;
        e.reg := x;
        e.expect := 0;
        record_valid[g][x] := true;
        record_count[g][x] := sent[g];
      else
        e.kind := PLAIN;
      end;
      if head_op = LANE_WRITE then
        tagged[g][x] := false;
      end;
      broadcast_register.valid := true;
      broadcast_register.group := g;
      broadcast_register.entry := e;
    end;
    clear_head();
  end;

  -- REGISTERS
  for l: lane_t do
    position[l] := next_position[l];
    hold_input[l] := hold[l];
    hold[l] := next_hold[l];
  end;
  for h: group_t do
    slowest[h] := next_slowest[h];
    sent[h] := (sent[h] + leaving[h]) % SPAN;
    grant[h] := next_grant[h];
  end;

  -- INTAKE
  if o != NO_INSTRUCTION then
    head_valid := true;
    head_op := o;
    head_group := g_in;
    if o != BLOCK_START then
      head_reg := x_in;
    end;
  end;

  for h: group_t do
    rotate(h);
  end;
  decide();
end;

ruleset o: op_t; g: group_t; x: ureg_t; go0: boolean; go1: boolean do
  rule "cycle"
    offered(o, g, x) & (!go0 | startable[0]) & (!go1 | startable[1])
  ==>
  begin
    tick(o, g, x, go0, go1, false);
  end;
end;

-- MAP WRITE
-- Taken only while both groups are idle, in a cycle in which the front end
-- stalls. Positions, slowest positions and sent counts restart at zero, the
-- hazard records and uniform tags clear and the sweep starts again. Lane 0
-- stays in group 0. The two maps left out differ from these only by the
-- names of lanes or groups.
ruleset lane1_group: group_t do
  rule "map write"
    quiet
  ==>
  var g: group_t;
  begin
    tick(NO_INSTRUCTION, 0, 0, false, false, true);
    for l: lane_t do
      if l = 0 then
        g := 0;
      else
        g := lane1_group;
      end;
      if g != lane_group[l] then
        undefine copy[l];
      end;
      lane_group[l] := g;
      position[l] := 0;
    end;
    for h: group_t do
      slowest[h] := 0;
      sent[h] := 0;
      for r: ureg_t do
        tagged[h][r] := false;
      end;
    end;
    clear_records();
    sweep_phase := 0;
    decide();
  end;
end;

-- CHECKS
invariant "window"
  forall l: lane_t do forall m: lane_t do
    lane_group[l] != lane_group[m] | distance(started(l), started(m)) <= window()
      | distance(started(m), started(l)) <= window()
  end end;

invariant "slowest position behind the sent count"
  forall g: group_t do distance(sent[g], slowest[g]) <= DEPTH end;

invariant "a lane holds only broadcasts of its group"
  forall l: lane_t do queued[l] <= buffered[lane_group[l]].count end;

invariant "one buffer write in two cycles"
  !(broadcast_register.valid & broadcast_spine.valid
    & broadcast_register.group = broadcast_spine.group);

invariant "records stay in range"
  forall g: group_t do forall x: ureg_t do
    !record_valid[g][x] | distance(sent[g], record_count[g][x]) <= DEPTH
  end end;

liveness "head instruction leaves" !head_valid;

-- The covers show that the checks above were reached.
cover "lanes of a group a window apart"
  lane_group[0] = lane_group[1]
  & (distance(started(0), started(1)) = window() | distance(started(1), started(0)) = window());

cover "a lane is held"
  exists l: lane_t do hold_input[l] & queued[l] > 0 & since[l] = START_GAP end;

cover "a uniform write waits for a lane"
  head_valid & head_op = UNIFORM_WRITE & record_blocks(head_group, head_reg);

cover "a lane instruction waits for the scalar result"
  head_valid & (head_op = LANE_READ | head_op = LANE_WRITE)
  & scalar_stage.valid & scalar_stage.group = head_group & scalar_stage.reg = head_reg
  & tagged[head_group][head_reg];

cover "grants to both groups in consecutive cycles"
  broadcast_register.valid & broadcast_spine.valid
  & broadcast_register.group != broadcast_spine.group;

cover "a broadcast waits for a free entry"
  head_valid & (head_op = LANE_READ | head_op = LANE_WRITE) & !grant[head_group]
  & !broadcast_register.valid;

cover "a record at the end of its range"
  exists g: group_t do exists x: ureg_t do
    record_valid[g][x] & distance(sent[g], record_count[g][x]) = DEPTH
  end end;

cover "a map write moves a lane"
  exists l: lane_t do exists x: ureg_t do isundefined(copy[l][x]) end end;
