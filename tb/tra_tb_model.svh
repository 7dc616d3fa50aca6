// Reference state of the block and the checks built on it

  localparam int     TENANTS = 512;
  localparam int     FLOWS = 4096;
  localparam int     RATE_MAX = 131071;
  localparam longint DEMAND_LIMIT = 64'hFF_FFFF;
  localparam longint UNBOUNDED = 64'h1_0000_0000_0000;
  localparam int     COAL_ENTRIES = 32;
  localparam int     HOT_TENANTS = 16;

  localparam logic [11:0] ADDR_CTRL           = 12'h000;
  localparam logic [11:0] ADDR_STATUS         = 12'h004;
  localparam logic [11:0] ADDR_INT_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_INT_ENABLE     = 12'h00C;
  localparam logic [11:0] ADDR_ERR_COUNT      = 12'h010;
  localparam logic [11:0] ADDR_CAPACITY       = 12'h014;
  localparam logic [11:0] ADDR_PERIOD         = 12'h018;
  localparam logic [11:0] ADDR_REMAINDER      = 12'h01C;
  localparam logic [11:0] ADDR_TENANT_SEL     = 12'h020;
  localparam logic [11:0] ADDR_TENANT_SUM     = 12'h024;
  localparam logic [11:0] ADDR_TENANT_DEMAND  = 12'h028;
  localparam logic [11:0] ADDR_SHARE          = 12'h02C;
  localparam logic [11:0] ADDR_REALLOC_CYCLES = 12'h030;
  localparam logic [11:0] ADDR_PARAM          = 12'h800;

  localparam int OP_ILLEGAL = 0;
  localparam int OP_INSTALL = 1;
  localparam int OP_UPDATE  = 2;
  localparam int OP_REMOVE  = 3;

  localparam int ERR_INSTALL = 0;
  localparam int ERR_UPDATE  = 1;
  localparam int ERR_REMOVE  = 2;
  localparam int ERR_OP      = 3;
  localparam int PARAM_DROP  = 4;
  localparam int DONE        = 5;

  typedef struct {
    longint cycle;
    int     tenant;
    int     flow;
    longint delta;
  } update_record_t;

  int seed = 1;
  int failures = 0;
  int apb_transfers = 0;
  int register_checks = 0;
  int words_taken = 0;
  int streams_done = 0;

  // flow table and sums after every taken update
  bit             flow_valid [FLOWS];
  int             flow_tenant [FLOWS];
  int             flow_rate [FLOWS];
  longint         tenant_sum [TENANTS];
  update_record_t update_log [$];
  longint         updates_taken = 0;
  longint         errors_taken = 0;

  // flow table after every queued update, used to make legal traffic
  bit             plan_valid [FLOWS];
  int             plan_tenant [FLOWS];
  int             plan_rate [FLOWS];
  int             plan_flows [TENANTS][$];

  // registers
  int             param_cap [TENANTS];
  int             param_weight [TENANTS];
  bit             pending_full = 1'b0;
  int             pending_tenant = 0;
  logic [31:0]    pending_value = 32'd0;
  int             error_count = 0;
  logic [5:0]     int_status = 6'd0;
  logic [5:0]     int_enable = 6'd0;
  int             capacity = 100000;
  int             timer_period = 4096;
  int             tenant_select = 0;
  bit             timer_enable = 1'b0;
  int             epoch = 0;
  bit             busy = 1'b0;
  bit             start_held = 1'b0;
  bit             converged = 1'b0;
  bit             aborted = 1'b0;
  bit             aborted_known = 1'b1;
  longint         share = 0;
  longint         remainder = 0;
  bit             timer_epochs = 1'b0;

  // last snapshot, from the last completed reallocation
  bit             demand_known [TENANTS];
  longint         demand_value [TENANTS];
  bit             demand_observed [TENANTS];
  longint         demand_observation [TENANTS];

  // allocation scratch
  longint         alloc_demand [TENANTS];
  bit             alloc_open [TENANTS];
  longint         alloc_allowance [TENANTS];
  bit             alloc_capped [TENANTS];
  bit             alloc_satisfied [TENANTS];
  longint         alloc_share = 0;
  longint         alloc_remainder = 0;
  bit             alloc_converged = 1'b0;

  // words of the stream being taken, and of the last completed one
  logic [39:0]    stream_word [TENANTS];
  logic [39:0]    finished_word [TENANTS];

  function automatic void fail(string what);
    failures++;
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, what);
    if (failures >= 20) begin
      $display("BENCH FAIL: stopped after %0d failed checks", failures);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("hosta_tra_tb: %0d updates taken (%0d errors), %0d allowance words, %0d reallocations checked, %0d APB transfers, %0d register checks",
             updates_taken, errors_taken, words_taken, streams_done, apb_transfers, register_checks);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  endtask

  function automatic longint min_of(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint max_of(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'($urandom_range(limit - 1, 0));
  endfunction

  // core reset state
  function automatic void model_core_reset();
    for (int f = 0; f < FLOWS; f++) begin
      flow_valid[f] = 1'b0;
      flow_tenant[f] = 0;
      flow_rate[f] = 0;
      plan_valid[f] = 1'b0;
      plan_tenant[f] = 0;
      plan_rate[f] = 0;
    end
    for (int t = 0; t < TENANTS; t++) begin
      tenant_sum[t] = 0;
      param_cap[t] = 0;
      param_weight[t] = 0;
      plan_flows[t].delete();
      demand_known[t] = 1'b1;
      demand_value[t] = 0;
      demand_observed[t] = 1'b0;
    end
    update_log.delete();
    pending_full = 1'b0;
    error_count = 0;
    int_status = 6'd0;
    int_enable = 6'd0;
    capacity = 100000;
    timer_period = 4096;
    tenant_select = 0;
    timer_enable = 1'b0;
    epoch = 0;
    busy = 1'b0;
    start_held = 1'b0;
    converged = 1'b0;
    aborted = 1'b0;
    aborted_known = 1'b1;
    share = 0;
    remainder = 0;
    timer_epochs = 1'b0;
  endfunction

  // taken update
  function automatic void note_error(int which);
    if (error_count < 65535)
      error_count++;
    int_status[which] = 1'b1;
    errors_taken++;
  endfunction

  function automatic void log_delta(longint at, int tenant, int flow, longint delta);
    update_record_t record;
    record.cycle = at;
    record.tenant = tenant;
    record.flow = flow;
    record.delta = delta;
    update_log.push_back(record);
    tenant_sum[tenant] += delta;
  endfunction

  function automatic void apply_update(logic [39:0] data, longint at);
    int op = int'(data[39:38]);
    int flow = int'(data[37:26]);
    int tenant = int'(data[25:17]);
    int rate = int'(data[16:0]);
    updates_taken++;
    case (op)
      OP_INSTALL:
        if (flow_valid[flow])
          note_error(ERR_INSTALL);
        else begin
          flow_valid[flow] = 1'b1;
          flow_tenant[flow] = tenant;
          flow_rate[flow] = rate;
          log_delta(at, tenant, flow, rate);
        end
      OP_UPDATE:
        if (!flow_valid[flow])
          note_error(ERR_UPDATE);
        else begin
          log_delta(at, flow_tenant[flow], flow, longint'(rate) - flow_rate[flow]);
          flow_rate[flow] = rate;
        end
      OP_REMOVE:
        if (!flow_valid[flow])
          note_error(ERR_REMOVE);
        else begin
          log_delta(at, flow_tenant[flow], flow, -longint'(flow_rate[flow]));
          flow_valid[flow] = 1'b0;
        end
      default:
        note_error(ERR_OP);
    endcase
  endfunction

  // Old records are dropped only once no reallocation or sum read can reach back to them.
  function automatic void trim_log(longint oldest);
    while (update_log.size() != 0 && update_log[0].cycle < oldest)
      void'(update_log.pop_front());
  endfunction

  // planned flow table
  function automatic logic [39:0] update_word(int op, int flow, int tenant, int rate);
    logic [39:0] word;
    word[39:38] = op[1:0];
    word[37:26] = flow[11:0];
    word[25:17] = tenant[8:0];
    word[16:0] = rate[16:0];
    return word;
  endfunction

  function automatic void plan_update(logic [39:0] data);
    int op = int'(data[39:38]);
    int flow = int'(data[37:26]);
    int tenant = int'(data[25:17]);
    case (op)
      OP_INSTALL:
        if (!plan_valid[flow]) begin
          plan_valid[flow] = 1'b1;
          plan_tenant[flow] = tenant;
          plan_rate[flow] = int'(data[16:0]);
          plan_flows[tenant].push_back(flow);
        end
      OP_UPDATE:
        if (plan_valid[flow])
          plan_rate[flow] = int'(data[16:0]);
      OP_REMOVE:
        if (plan_valid[flow]) begin
          plan_valid[flow] = 1'b0;
          foreach (plan_flows[plan_tenant[flow]][i])
            if (plan_flows[plan_tenant[flow]][i] == flow) begin
              plan_flows[plan_tenant[flow]].delete(i);
              break;
            end
        end
      default: ;
    endcase
  endfunction

  function automatic void plan_from_model();
    for (int t = 0; t < TENANTS; t++)
      plan_flows[t].delete();
    for (int f = 0; f < FLOWS; f++) begin
      plan_valid[f] = flow_valid[f];
      plan_tenant[f] = flow_tenant[f];
      plan_rate[f] = flow_rate[f];
      if (flow_valid[f])
        plan_flows[flow_tenant[f]].push_back(f);
    end
  endfunction

  function automatic int unused_flow();
    int flow;
    repeat (64) begin
      flow = random_below(FLOWS);
      if (!plan_valid[flow])
        return flow;
    end
    for (int f = 0; f < FLOWS; f++)
      if (!plan_valid[f])
        return f;
    return -1;
  endfunction

  // allocation of the four passes, from alloc_demand and alloc_open
  function automatic void allocate(longint limit);
    longint base [TENANTS];
    longint excess [TENANTS];
    bit     settled [TENANTS];
    longint base_total = 0;
    longint left;
    longint weights = 0;
    longint level;
    longint total = 0;
    bit     again;
    bit     fresh;
    longint offered;

    for (int t = 0; t < TENANTS; t++) begin
      if (alloc_open[t]) begin
        base[t] = param_cap[t];
        excess[t] = UNBOUNDED;
      end else begin
        base[t] = min_of(alloc_demand[t], param_cap[t]);
        excess[t] = alloc_demand[t] - base[t];
      end
      base_total += base[t];
      if (excess[t] > 0)
        weights += param_weight[t];
      settled[t] = 1'b0;
    end
    left = limit > base_total ? limit - base_total : 0;
    level = weights != 0 ? left / weights : 0;
    again = weights != 0;

    for (int pass = 2; pass <= 3 && again; pass++) begin
      offered = level;
      fresh = 1'b0;
      for (int t = 0; t < TENANTS; t++)
        if (!settled[t] && excess[t] > 0 && excess[t] <= longint'(param_weight[t]) * offered) begin
          settled[t] = 1'b1;
          fresh = 1'b1;
          left -= excess[t];
          weights -= param_weight[t];
        end
      if (weights != 0)
        level = left / weights;
      again = fresh && weights != 0;
    end

    alloc_converged = 1'b1;
    for (int t = 0; t < TENANTS; t++) begin
      offered = longint'(param_weight[t]) * level;
      alloc_allowance[t] = base[t] + min_of(excess[t], offered);
      alloc_capped[t] = excess[t] > 0;
      alloc_satisfied[t] = !alloc_open[t] && alloc_allowance[t] == alloc_demand[t];
      if (!settled[t] && excess[t] > 0 && excess[t] <= offered)
        alloc_converged = 1'b0;
      total += alloc_allowance[t];
    end
    alloc_share = level;
    alloc_remainder = limit > total ? limit - total : 0;
  endfunction

  // Sums that a TENANT_SUM read may return: every update taken 8 cycles before the read started,
  // and for each flow a prefix of its later updates up to the end of the read.
  function automatic void check_sum_read(int tenant, longint value, longint read_start, longint read_end, string what);
    longint base = tenant_sum[tenant];
    longint later [int][$];
    longint deltas [$];
    longint reachable [$];
    longint next [$];
    bit     seen [longint];
    longint step;
    bit     found = 1'b0;

    for (int i = update_log.size() - 1; i >= 0 && update_log[i].cycle > read_start - 8; i--)
      if (update_log[i].tenant == tenant) begin
        base -= update_log[i].delta;
        if (update_log[i].cycle <= read_end)
          later[update_log[i].flow].push_front(update_log[i].delta);
      end

    reachable.push_back(base);
    foreach (later[flow]) begin
      deltas = later[flow];
      next.delete();
      seen.delete();
      foreach (reachable[i]) begin
        step = reachable[i];
        if (!seen.exists(step)) begin
          seen[step] = 1'b1;
          next.push_back(step);
        end
        foreach (deltas[k]) begin
          step += deltas[k];
          if (!seen.exists(step)) begin
            seen[step] = 1'b1;
            next.push_back(step);
          end
        end
      end
      reachable = next;
      if (reachable.size() > 20000)
        break;
    end

    foreach (reachable[i])
      if (reachable[i] == value)
        found = 1'b1;
    if (!found) begin
      if (reachable.size() == 1)
        fail($sformatf("%s: TENANT_SUM of tenant %0d read %0d, expected %0d", what, tenant, value, reachable[0]));
      else
        fail($sformatf("%s: TENANT_SUM of tenant %0d read %0d, which no order of its %0d recent updates gives (settled part %0d)",
                       what, tenant, value, later.num(), base));
    end
  endfunction

  // snapshot rule: each demand is the tenant's sum after a prefix, in the order taken, of the
  // updates taken between the start and the first word, with cuts non-decreasing in tenant order
  function automatic void check_snapshot(longint lower, longint upper, int stream_epoch);
    longint base [TENANTS];
    int     member_index [TENANTS][$];
    longint member_delta [TENANTS][$];
    int     count = 0;
    int     cut = 0;
    int     first_member;
    longint value;
    longint limited;
    int     segment_start;
    int     segment_end;
    bit     matched;

    for (int t = 0; t < TENANTS; t++)
      base[t] = tenant_sum[t];
    foreach (update_log[i])
      if (update_log[i].cycle > lower) begin
        base[update_log[i].tenant] -= update_log[i].delta;
        if (update_log[i].cycle < upper) begin
          count++;
          member_index[update_log[i].tenant].push_back(count);
          member_delta[update_log[i].tenant].push_back(update_log[i].delta);
        end
      end

    for (int t = 0; t < TENANTS; t++) begin
      value = base[t];
      matched = 1'b0;
      for (int j = 0; j <= member_index[t].size(); j++) begin
        segment_start = j == 0 ? 0 : member_index[t][j - 1];
        segment_end = j == member_index[t].size() ? count : member_index[t][j] - 1;
        if (j > 0)
          value += member_delta[t][j - 1];
        if (segment_end < cut)
          continue;
        limited = min_of(value, DEMAND_LIMIT);
        if (alloc_open[t] ? limited > alloc_allowance[t] : limited == alloc_demand[t]) begin
          cut = segment_start > cut ? segment_start : cut;
          matched = 1'b1;
          break;
        end
      end
      if (!matched) begin
        if (alloc_open[t])
          fail($sformatf("epoch %0d tenant %0d: allowance %0d is below its cap plus share, but no snapshot of its sum (%0d before the start, %0d updates in the first pass) exceeds it",
                         stream_epoch, t, alloc_allowance[t], base[t], member_index[t].size()));
        else
          fail($sformatf("epoch %0d tenant %0d: demand %0d is not its sum after a prefix of its updates in the first pass consistent with lower tenants (%0d before the start, %0d updates in the first pass, %0d in all)",
                         stream_epoch, t, alloc_demand[t], base[t], member_index[t].size(), count));
      end
    end
  endfunction

  // A completed stream of 512 words. Tenants whose word shows their demand (not capped, or
  // satisfied) give D exactly; the others are over cap and short of it, and only enter the
  // passes through their cap and weight, so the whole result can be recomputed from the words.
  function automatic void check_allocation(longint lower, longint upper);
    longint got;
    bit     got_capped;
    bit     got_satisfied;
    int     shown = 0;
    int     stream_epoch = int'(finished_word[0][39:36]);

    for (int t = 0; t < TENANTS; t++) begin
      got = longint'(finished_word[t][23:0]);
      got_capped = finished_word[t][33];
      got_satisfied = finished_word[t][34];
      if (demand_observed[t]) begin
        alloc_demand[t] = demand_observation[t];
        alloc_open[t] = 1'b0;
      end else if (!got_capped || got_satisfied) begin
        alloc_demand[t] = got;
        alloc_open[t] = 1'b0;
      end else begin
        alloc_demand[t] = 0;
        alloc_open[t] = 1'b1;
      end
    end

    allocate(capacity);

    for (int t = 0; t < TENANTS; t++) begin
      got = longint'(finished_word[t][23:0]);
      if (got != alloc_allowance[t] || finished_word[t][33] != alloc_capped[t] || finished_word[t][34] != alloc_satisfied[t]) begin
        if (shown < 8)
          fail($sformatf("epoch %0d tenant %0d: allowance %0d capped %0d satisfied %0d, expected %0d capped %0d satisfied %0d (cap %0d, weight %0d, demand %s, share %0d)",
                         stream_epoch, t, got, finished_word[t][33], finished_word[t][34], alloc_allowance[t], alloc_capped[t], alloc_satisfied[t],
                         param_cap[t], param_weight[t], alloc_open[t] ? "above allowance" : $sformatf("%0d", alloc_demand[t]), alloc_share));
        shown++;
      end
    end
    if (shown > 8)
      fail($sformatf("epoch %0d: %0d allowances differ in all", stream_epoch, shown));

    check_snapshot(lower, upper, stream_epoch);

    for (int t = 0; t < TENANTS; t++) begin
      demand_known[t] = !alloc_open[t];
      demand_value[t] = alloc_open[t] ? alloc_allowance[t] : alloc_demand[t];
      demand_observed[t] = 1'b0;
    end
    share = alloc_share;
    remainder = alloc_remainder;
    converged = alloc_converged;
  endfunction

  // expected word of one tenant, for directed cases
  function automatic void expect_word(int tenant, longint allowance, bit capped, bit satisfied);
    logic [39:0] word = finished_word[tenant];
    if (longint'(word[23:0]) != allowance || word[33] != capped || word[34] != satisfied)
      fail($sformatf("tenant %0d: allowance %0d capped %0d satisfied %0d, expected %0d capped %0d satisfied %0d",
                     tenant, word[23:0], word[33], word[34], allowance, capped, satisfied));
  endfunction

  function automatic logic [31:0] param_word(int tenant);
    return {param_weight[tenant][7:0], param_cap[tenant][23:0]};
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8 * b +: 8] = data[8 * b +: 8];
    return merged;
  endfunction

  function automatic void apply_pending();
    if (pending_full) begin
      param_cap[pending_tenant] = int'(pending_value[23:0]);
      param_weight[pending_tenant] = int'(pending_value[31:24]);
      pending_full = 1'b0;
    end
  endfunction

  function automatic logic [31:0] status_word();
    return {20'd0, epoch[3:0], 3'd0, start_held, aborted, converged, pending_full, busy};
  endfunction
