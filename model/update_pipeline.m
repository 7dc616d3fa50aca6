-- Update, merge, drain and pass-1 capture, one rule per clock edge

const
  -- Flows 0 and 1 share one flow-table word. Model tenants 0 and 1 stand
  -- for tenants 0 and 2, which share sum bank 0.
  FLOW_COUNT: 2;
  TENANT_COUNT: 2;
  ENTRY_COUNT: 2;
  QUEUE_DEPTH: 2;
  RATE_MAX: 3;
  UPDATE_LIMIT: 4;

  -- Pass 1 reads tenants 0 to PASS_LENGTH - 1. Odd tenants are in bank 1,
  -- which the model leaves out, so their edges are free edges of bank 0.
  PASS_LENGTH: 4;

  -- Pass 1 stalls when this many entries or fewer are free (2 at 32 entries).
  STALL_FREE: 0;

  -- Longest wait of a held delta for its D1 capture, 4 x entries + 2.
  WAIT_LIMIT: 10;

  -- Each of these set false brings back an earlier rule and replays its
  -- counterexample in README.rst.
  SEARCH_QUEUE: true;
  HOLD_DRAIN_DATA: true;
  PICK_ZERO_ENTRY: true;

  DELTA_MAX: UPDATE_LIMIT * RATE_MAX;
  SUM_MAX: 2 * FLOW_COUNT * RATE_MAX;

type
  flow_t: 0..FLOW_COUNT - 1;
  tenant_t: 0..TENANT_COUNT - 1;
  entry_t: 0..ENTRY_COUNT - 1;
  rate_t: 0..RATE_MAX;
  delta_t: -DELTA_MAX..DELTA_MAX;
  sum_t: -SUM_MAX..SUM_MAX;
  queue_count_t: 0..QUEUE_DEPTH;
  slot_t: 0..QUEUE_DEPTH - 1;
  update_count_t: 0..UPDATE_LIMIT;
  pass_index_t: 0..PASS_LENGTH - 1;
  wait_t: 0..WAIT_LIMIT;

  op_t: enum { OP_INSTALL, OP_UPDATE, OP_REMOVE };
  drain_step_t: enum { DRAIN_IDLE, DRAIN_PICKED, DRAIN_READ };

  flow_entry_t: record
    valid: boolean;
    tenant: tenant_t;
    rate: rate_t;
  end;

  flow_word_t: array [flow_t] of flow_entry_t;

  -- U1 and U2 registers. The expect fields are the reference result,
  -- fixed at acceptance.
  stage_t: record
    valid: boolean;
    op: op_t;
    flow: flow_t;
    tenant: tenant_t;
    rate: rate_t;
    expect_error: boolean;
    expect_tenant: tenant_t;
    expect_delta: delta_t;
  end;

  queue_entry_t: record
    tenant: tenant_t;
    delta: delta_t;
  end;

  coal_entry_t: record
    valid: boolean;
    tenant: tenant_t;
    delta: delta_t;
  end;

  drain_t: record
    step: drain_step_t;
    entry: entry_t;
    tenant: tenant_t;
    delta: delta_t;
    sum: sum_t;
  end;

  state_t: record
    -- update pipeline and flow table
    u1: stage_t;
    u2: stage_t;
    flow_table: flow_word_t;
    flow_data: flow_word_t;

    -- merge queue and coalescing file
    queue: array [slot_t] of queue_entry_t;
    queue_count: queue_count_t;
    file: array [entry_t] of coal_entry_t;

    -- drain engine and sum bank 0
    drain: drain_t;
    pointer: entry_t;
    bank: array [tenant_t] of sum_t;
    bank_data: sum_t;

    -- sweep pass 1
    pass1: boolean;
    pass_index: pass_index_t;
    stall_history: array [0..1] of boolean;
    capture_valid: boolean;
    capture_tenant: tenant_t;

    -- reference
    reference: flow_word_t;
    merged: array [tenant_t] of sum_t;
    wait: array [entry_t] of wait_t;
    updates: update_count_t;
  end;

var
  now: state_t;

-- Helpers on one state

function held(var s: state_t; tenant: tenant_t): delta_t;
var total: delta_t;
begin
  total := 0;
  for entry: entry_t do
    if s.file[entry].valid & s.file[entry].tenant = tenant then
      total := total + s.file[entry].delta;
    end;
  end;
  return total;
end;

function queued(var s: state_t; tenant: tenant_t): delta_t;
var total: delta_t;
begin
  total := 0;
  for slot: slot_t do
    if slot < s.queue_count then
      if s.queue[slot].tenant = tenant then
        total := total + s.queue[slot].delta;
      end;
    end;
  end;
  return total;
end;

function stage_delta(var stage: stage_t; tenant: tenant_t): delta_t;
begin
  if stage.valid then
    if !stage.expect_error & stage.expect_tenant = tenant then
      return stage.expect_delta;
    end;
  end;
  return 0;
end;

function reference_sum(var s: state_t; tenant: tenant_t): sum_t;
var total: sum_t;
begin
  total := 0;
  for flow: flow_t do
    if s.reference[flow].valid & s.reference[flow].tenant = tenant then
      total := total + s.reference[flow].rate;
    end;
  end;
  return total;
end;

-- Sum of the updates whose delta has been formed at U3, which are exactly
-- those accepted three or more edges before the next edge.
function formed_sum(var s: state_t; tenant: tenant_t): sum_t;
begin
  return reference_sum(s, tenant) - stage_delta(s.u1, tenant) - stage_delta(s.u2, tenant);
end;

function free_count(var s: state_t): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for entry: entry_t do
    if !s.file[entry].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function matching(var s: state_t; tenant: tenant_t): boolean;
begin
  return exists entry: entry_t do s.file[entry].valid & s.file[entry].tenant = tenant end;
end;

-- The queue head leaves at the next edge unless U4 holds.
function head_leaves(var s: state_t): boolean;
begin
  if s.queue_count = 0 then
    return false;
  end;
  return matching(s, s.queue[0].tenant) | s.queue[0].delta = 0 | free_count(s) > 0;
end;

function draining(var s: state_t; entry: entry_t): boolean;
begin
  return s.drain.step != DRAIN_IDLE & s.drain.entry = entry;
end;

function eligible(var s: state_t; entry: entry_t): boolean;
begin
  return s.file[entry].valid & !draining(s, entry)
       & (PICK_ZERO_ENTRY | s.file[entry].delta != 0);
end;

-- A place is taken by an update in U1 or U2 (U3 at the next edge) and by a
-- queue entry that does not leave at the next edge.
function upd_ready(var s: state_t): boolean;
begin
  return !s.u1.valid
       & (s.u2.valid ? 1 : 0) + s.queue_count - (head_leaves(s) ? 1 : 0) <= 1;
end;

function quiescent(var s: state_t): boolean;
begin
  return !s.u1.valid & !s.u2.valid & s.queue_count = 0 & s.drain.step = DRAIN_IDLE
       & forall entry: entry_t do !s.file[entry].valid end;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_drain(var drain: drain_t);
begin
  undefine drain;
  drain.step := DRAIN_IDLE;
end;

procedure clear_entry(var entry: coal_entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_flow(var entry: flow_entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

-- Protocol of one flow: the new entry, or an error.
procedure apply(var entry: flow_entry_t; var failed: boolean; var tenant: tenant_t;
                var delta: delta_t; op: op_t; message_tenant: tenant_t; rate: rate_t);
begin
  failed := false;
  delta := 0;
  switch op
  case OP_INSTALL:
    if entry.valid then
      failed := true;
    else
      entry.valid := true;
      entry.tenant := message_tenant;
      entry.rate := rate;
      tenant := message_tenant;
      delta := rate;
    end;
  case OP_UPDATE:
    if entry.valid then
      tenant := entry.tenant;
      delta := rate - entry.rate;
      entry.rate := rate;
    else
      failed := true;
    end;
  case OP_REMOVE:
    if entry.valid then
      tenant := entry.tenant;
      delta := -entry.rate;
      clear_flow(entry);
    else
      failed := true;
    end;
  end;
end;

-- One clock edge
-- Every decision reads the state before the edge (now) and writes the state
-- after it (next), so all registers change together.
procedure clock_edge(offer: boolean; op: op_t; flow: flow_t; tenant: tenant_t;
                     rate: rate_t; start: boolean);
var
  next: state_t;
  failed: boolean;
  new_tenant: tenant_t;
  delta: delta_t;
  entry_value: flow_entry_t;
  pop: boolean;
  push: boolean;
  pushed: queue_entry_t;
  merge_valid: boolean;
  merge_entry: entry_t;
  allocate_valid: boolean;
  allocate_entry: entry_t;
  write_valid: boolean;
  stall: boolean;
  sweep_read: boolean;
  read_tenant: tenant_t;
  snapshot: sum_t;
  candidate: entry_t;
  written: delta_t;
begin
  next := now;

  -- With the drain data held in its own register, the macro output is only
  -- read at the edge after a sweep read, so it is dropped from the state.
  if HOLD_DRAIN_DATA then
    undefine next.bank_data;
  end;

  -- U1 accept
  clear_stage(next.u1);
  if offer then
    assert upd_ready(now) "update accepted without upd_ready";
    next.u1.valid := true;
    next.u1.op := op;
    next.u1.flow := flow;
    next.u1.tenant := tenant;
    next.u1.rate := rate;
    undefine new_tenant;
    apply(next.reference[flow], failed, new_tenant, delta, op, tenant, rate);
    next.u1.expect_error := failed;
    if !failed then
      next.u1.expect_tenant := new_tenant;
      next.u1.expect_delta := delta;
    end;
    next.updates := now.updates + 1;
  end;

  -- U2 flow-table read
  clear_stage(next.u2);
  undefine next.flow_data;
  if now.u1.valid then
    assert !now.u2.valid "flow-table read and write at one edge";
    next.u2 := now.u1;
    next.flow_data := now.flow_table;
  end;

  -- U3 delta and write-back
  -- An update in error writes nothing and sends no delta.
  push := false;
  undefine pushed;
  if now.u2.valid then
    alias stage: now.u2 do
      entry_value := now.flow_data[stage.flow];
      undefine new_tenant;
      apply(entry_value, failed, new_tenant, delta, stage.op, stage.tenant, stage.rate);
      assert failed = stage.expect_error "error decided against acceptance order";
      if !failed then
        assert new_tenant = stage.expect_tenant & delta = stage.expect_delta
          "delta formed against acceptance order";
        push := true;
        pushed.tenant := new_tenant;
        pushed.delta := delta;
        next.flow_table := now.flow_data;
        next.flow_table[stage.flow] := entry_value;
      end;
    end;
  end;

  -- U4 merge
  pop := head_leaves(now);
  merge_valid := false;
  allocate_valid := false;
  undefine merge_entry;
  undefine allocate_entry;
  if pop then
    alias head: now.queue[0] do
      -- A zero delta that matches leaves the entry as it is, so it is no
      -- merge for the free rule at D3.
      for entry: entry_t do
        if now.file[entry].valid & now.file[entry].tenant = head.tenant & head.delta != 0 then
          merge_valid := true;
          merge_entry := entry;
        end;
      end;
      if !matching(now, head.tenant) & head.delta != 0 then
        for entry: entry_t do
          if !allocate_valid & !now.file[entry].valid then
            allocate_valid := true;
            allocate_entry := entry;
          end;
        end;
      end;
      next.merged[head.tenant] := now.merged[head.tenant] + head.delta;
    end;
  end;

  -- merge queue
  if pop then
    for slot: slot_t do
      if slot + 1 < now.queue_count then
        next.queue[slot] := now.queue[slot + 1];
      end;
    end;
    next.queue_count := now.queue_count - 1;
    undefine next.queue[next.queue_count];
  end;
  if push then
    assert next.queue_count < QUEUE_DEPTH "merge queue overflow";
    next.queue[next.queue_count] := pushed;
    next.queue_count := next.queue_count + 1;
  end;

  -- bank 0 slot
  stall := now.pass1 & !now.stall_history[0] & !now.stall_history[1]
         & free_count(now) <= STALL_FREE;
  sweep_read := now.pass1 & !stall & now.pass_index % 2 = 0;

  -- D2 and D3 on free edges
  write_valid := false;
  if !sweep_read then
    switch now.drain.step
    case DRAIN_READ:
      if HOLD_DRAIN_DATA then
        next.bank[now.drain.tenant] := now.drain.sum + now.drain.delta;
      else
        next.bank[now.drain.tenant] := now.bank_data + now.drain.delta;
      end;
      write_valid := true;
      clear_drain(next.drain);
    case DRAIN_PICKED:
      next.drain.step := DRAIN_READ;
      next.drain.sum := now.bank[now.drain.tenant];
      next.bank_data := now.bank[now.drain.tenant];
    end;
  end;

  -- D1 pick, round robin from the entry after the last pick
  if now.drain.step = DRAIN_IDLE | write_valid then
    for step: entry_t do
      candidate := (now.pointer + step) % ENTRY_COUNT;
      if next.drain.step = DRAIN_IDLE & eligible(now, candidate) then
        next.drain.step := DRAIN_PICKED;
        next.drain.entry := candidate;
        next.drain.tenant := now.file[candidate].tenant;
        next.drain.delta := now.file[candidate].delta;
        undefine next.drain.sum;
        next.pointer := (candidate + 1) % ENTRY_COUNT;
      end;
    end;
  end;

  -- file writes
  -- Merge and drain writes to one entry at one edge give delta + d_in - d0.
  for entry: entry_t do
    if allocate_valid & allocate_entry = entry then
      next.file[entry].valid := true;
      next.file[entry].tenant := now.queue[0].tenant;
      next.file[entry].delta := now.queue[0].delta;
    elsif now.file[entry].valid then
      written := now.file[entry].delta;
      if merge_valid & merge_entry = entry then
        written := written + now.queue[0].delta;
      end;
      if write_valid & now.drain.entry = entry then
        written := written - now.drain.delta;
        if written = 0 & !(merge_valid & merge_entry = entry) then
          clear_entry(next.file[entry]);
        else
          next.file[entry].delta := written;
        end;
      else
        next.file[entry].delta := written;
      end;
    end;
  end;

  -- snapshot at the read edge
  if sweep_read then
    read_tenant := now.pass_index / 2;
    snapshot := now.bank[read_tenant] + held(now, read_tenant);
    if SEARCH_QUEUE then
      snapshot := snapshot + queued(now, read_tenant);
    end;
    assert snapshot = formed_sum(now, read_tenant)
      "snapshot differs from the updates accepted three edges before the read";
  end;

  -- snapshot at the edge after the read
  if now.capture_valid then
    snapshot := now.bank_data + held(now, now.capture_tenant);
    if SEARCH_QUEUE then
      snapshot := snapshot + queued(now, now.capture_tenant);
    end;
    assert snapshot = formed_sum(now, now.capture_tenant)
      "snapshot differs from the updates accepted three edges before capture";
  end;
  next.capture_valid := false;
  undefine next.capture_tenant;

  -- sweep pass 1
  if !now.pass1 then
    if start then
      next.pass1 := true;
      next.pass_index := 0;
      next.stall_history[0] := false;
      next.stall_history[1] := false;
    end;
  else
    next.stall_history[0] := stall;
    next.stall_history[1] := now.stall_history[0];
    if sweep_read then
      next.bank_data := now.bank[now.pass_index / 2];
      next.capture_valid := true;
      next.capture_tenant := now.pass_index / 2;
    end;
    if !stall then
      if now.pass_index = PASS_LENGTH - 1 then
        next.pass1 := false;
        undefine next.pass_index;
        undefine next.stall_history;
      else
        next.pass_index := now.pass_index + 1;
      end;
    end;
  end;

  -- wait of eligible entries for D1
  for entry: entry_t do
    if eligible(next, entry) then
      assert now.wait[entry] < WAIT_LIMIT "entry waits too long for D1";
      next.wait[entry] := now.wait[entry] + 1;
    else
      next.wait[entry] := 0;
    end;
  end;

  now := next;
end;

startstate "after initialisation"
begin
  undefine now;
  clear_stage(now.u1);
  clear_stage(now.u2);
  for flow: flow_t do
    clear_flow(now.flow_table[flow]);
    clear_flow(now.reference[flow]);
  end;
  now.queue_count := 0;
  for entry: entry_t do
    clear_entry(now.file[entry]);
    now.wait[entry] := 0;
  end;
  clear_drain(now.drain);
  now.pointer := 0;
  for tenant: tenant_t do
    now.bank[tenant] := 0;
    now.merged[tenant] := 0;
  end;
  now.pass1 := false;
  now.capture_valid := false;
  now.updates := 0;
end;

-- Inputs at one edge
-- Update and remove ignore the tenant field and remove ignores the rate, so
-- those fields stay at 0 to keep the rule count down.
ruleset op: op_t; flow: flow_t; tenant: tenant_t; rate: rate_t; start: boolean do
  rule "edge with an update accepted"
    upd_ready(now) & now.updates < UPDATE_LIMIT
    & (op = OP_INSTALL | tenant = 0)
    & (op != OP_REMOVE | rate = 0)
    & (!start | !now.pass1)
  ==>
  begin
    clock_edge(true, op, flow, tenant, rate, start);
  end;
end;

ruleset start: boolean do
  rule "edge without an update"
    !start | !now.pass1
  ==>
  begin
    clock_edge(false, OP_INSTALL, 0, 0, 0, start);
  end;
end;

-- Ownership
invariant "a tenant owns at most one entry"
  forall first: entry_t do forall second: entry_t do
    (first != second & now.file[first].valid & now.file[second].valid)
      -> now.file[first].tenant != now.file[second].tenant
  end end;

-- Data
invariant "bank, file and merge queue hold every formed delta"
  forall tenant: tenant_t do
    now.bank[tenant] + held(now, tenant) + queued(now, tenant) = formed_sum(now, tenant)
  end;

invariant "bank and file hold every merged delta"
  forall tenant: tenant_t do
    now.bank[tenant] + held(now, tenant) = now.merged[tenant]
  end;

-- Order
invariant "flow table matches acceptance order when no update is in flight"
  forall flow: flow_t do
    ((now.u1.valid -> now.u1.flow != flow) & (now.u2.valid -> now.u2.flow != flow))
      -> now.flow_table[flow] = now.reference[flow]
  end;

-- U4 holds only when there are more tenants than entries. The one-entry
-- run reaches the full merge queue, and the two-entry run shows that the
-- queue then never holds more than one delta.
invariant "U4 never holds while every tenant can own an entry"
  ENTRY_COUNT >= TENANT_COUNT -> now.queue_count <= 1;

-- Deadlock
liveness "pipeline, queue, drain and file empty"
  quiescent(now);

-- Reached cases
cover "merge and D3 on one entry at one edge"
  now.drain.step = DRAIN_READ & !now.pass1 & now.queue_count > 0
  & now.queue[0].tenant = now.drain.tenant & now.queue[0].delta != 0;

cover "drain read done while pass 1 reads the bank"
  now.pass1 & now.drain.step = DRAIN_READ & now.pass_index % 2 = 0
  & !(now.stall_history[0] | now.stall_history[1]);

cover "pass 1 stalled"
  now.pass1 & now.stall_history[0];

cover "every entry held"
  forall entry: entry_t do now.file[entry].valid end;

cover "merge queue full"
  ENTRY_COUNT >= TENANT_COUNT | now.queue_count = QUEUE_DEPTH;
