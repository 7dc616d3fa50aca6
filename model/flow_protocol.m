-- Rate-update messages against the flow table

const
  FLOW_COUNT: 2;
  TENANT_COUNT: 2;
  RATE_MAX: 3;
  QUEUE_DEPTH: 2;
  ERROR_COUNT_MAX: 3;

type
  flow_t: 0..FLOW_COUNT - 1;
  tenant_t: 0..TENANT_COUNT - 1;
  rate_t: 0..RATE_MAX;
  sum_t: -2 * FLOW_COUNT * RATE_MAX..2 * FLOW_COUNT * RATE_MAX;
  error_count_t: 0..ERROR_COUNT_MAX;
  queue_count_t: 0..QUEUE_DEPTH;
  slot_t: 0..QUEUE_DEPTH - 1;

  op_t: enum { OP_ILLEGAL, OP_INSTALL, OP_UPDATE, OP_REMOVE };
  status_t: array [op_t] of boolean;

  flow_entry_t: record
    valid: boolean;
    tenant: tenant_t;
    rate: rate_t;
  end;

  message_t: record
    op: op_t;
    flow: flow_t;
    tenant: tenant_t;
    rate: rate_t;
  end;

var
  flow_table: array [flow_t] of flow_entry_t;
  tenant_sum: array [tenant_t] of sum_t;
  error_count: error_count_t;
  error_status: status_t;

  queue: array [slot_t] of message_t;
  queue_count: queue_count_t;

  -- The sender's own record of what it sent, ahead of the table by the queue.
  sender_view: array [flow_t] of flow_entry_t;
  sender_errors: error_count_t;
  sender_status: status_t;

function expected(op: op_t; valid: boolean): boolean;
begin
  return (op = OP_INSTALL & !valid)
       | (op = OP_UPDATE & valid)
       | (op = OP_REMOVE & valid);
end;

procedure clear_entry(var entry: flow_entry_t);
begin
  entry.valid := false;
  undefine entry.tenant;
  undefine entry.rate;
end;

procedure apply(var entry: flow_entry_t; message: message_t);
begin
  switch message.op
  case OP_INSTALL:
    entry.valid := true;
    entry.tenant := message.tenant;
    entry.rate := message.rate;
  case OP_UPDATE:
    entry.rate := message.rate;
  case OP_REMOVE:
    clear_entry(entry);
  else
    error "apply called for an unexpected message";
  end;
end;

procedure pop();
begin
  for slot: slot_t do
    if slot + 1 < queue_count then
      queue[slot] := queue[slot + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function rate_sum(tenant: tenant_t): sum_t;
var total: sum_t;
begin
  total := 0;
  for flow: flow_t do
    if flow_table[flow].valid & flow_table[flow].tenant = tenant then
      total := total + flow_table[flow].rate;
    end;
  end;
  return total;
end;

startstate "after initialisation"
begin
  for flow: flow_t do
    clear_entry(flow_table[flow]);
    clear_entry(sender_view[flow]);
  end;
  for tenant: tenant_t do
    tenant_sum[tenant] := 0;
  end;
  error_count := 0;
  sender_errors := 0;
  for op: op_t do
    error_status[op] := false;
    sender_status[op] := false;
  end;
  queue_count := 0;
  undefine queue;
end;

-- Sender
-- Every field carries a value in every message, so the model also checks
-- that update and remove ignore the tenant field and remove ignores the rate.
ruleset op: op_t; flow: flow_t; tenant: tenant_t; rate: rate_t do
  rule "send"
    queue_count < QUEUE_DEPTH
  ==>
  var message: message_t;
  begin
    message.op := op;
    message.flow := flow;
    message.tenant := tenant;
    message.rate := rate;
    queue[queue_count] := message;
    queue_count := queue_count + 1;

    if expected(op, sender_view[flow].valid) then
      apply(sender_view[flow], message);
    else
      sender_status[op] := true;
      if sender_errors < ERROR_COUNT_MAX then
        sender_errors := sender_errors + 1;
      end;
    end;
  end;
end;

-- Expected messages
rule "install of an invalid flow"
  queue_count > 0
  & queue[0].op = OP_INSTALL
  & !flow_table[queue[0].flow].valid
==>
begin
  alias message: queue[0] do
    tenant_sum[message.tenant] := tenant_sum[message.tenant] + message.rate;
    apply(flow_table[message.flow], message);
  end;
  pop();
end;

rule "update of a valid flow"
  queue_count > 0
  & queue[0].op = OP_UPDATE
  & flow_table[queue[0].flow].valid
==>
begin
  alias message: queue[0]; entry: flow_table[queue[0].flow] do
    tenant_sum[entry.tenant] := tenant_sum[entry.tenant] + message.rate - entry.rate;
    apply(entry, message);
  end;
  pop();
end;

rule "remove of a valid flow"
  queue_count > 0
  & queue[0].op = OP_REMOVE
  & flow_table[queue[0].flow].valid
==>
begin
  alias entry: flow_table[queue[0].flow] do
    tenant_sum[entry.tenant] := tenant_sum[entry.tenant] - entry.rate;
    apply(entry, queue[0]);
  end;
  pop();
end;

-- Unexpected messages
-- Install of a valid flow, update or remove of an invalid flow, and op 00.
-- Each sets the status bit of its own op and adds one to the saturating count.
rule "protocol error"
  queue_count > 0
  & !expected(queue[0].op, flow_table[queue[0].flow].valid)
==>
begin
  if error_count < ERROR_COUNT_MAX then
    error_count := error_count + 1;
  end;
  error_status[queue[0].op] := true;
  pop();
end;

-- Properties
invariant "tenant sum equals the sum of issued deltas"
  forall tenant: tenant_t do
    tenant_sum[tenant] = rate_sum(tenant)
  end;

invariant "table follows the sender once the queue is empty"
  queue_count = 0 ->
    forall flow: flow_t do
      flow_table[flow] = sender_view[flow]
    end;

invariant "errors counted once the queue is empty"
  queue_count = 0 -> (error_count = sender_errors & error_status = sender_status);

invariant "error count never runs ahead"
  error_count <= sender_errors;

invariant "a status bit for every counted error"
  (error_count > 0) = (exists op: op_t do error_status[op] end);

cover "tenant with two valid flows"
  flow_table[0].valid & flow_table[1].valid
  & flow_table[0].tenant = flow_table[1].tenant;

cover "error count saturated"
  error_count = ERROR_COUNT_MAX;

cover "every kind of error seen"
  forall op: op_t do error_status[op] end;
