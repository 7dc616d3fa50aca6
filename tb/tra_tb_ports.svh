// Drivers, monitors and register access

  // Inputs that the class tasks drive. Verilator does not settle the logic behind a
  // variable written only from class code, so each change is copied to the port here.
  logic        next_rst_n = 1'b0;
  logic        next_prst_n = 1'b0;
  logic        next_apb_psel = 1'b0;
  logic        next_apb_penable = 1'b0;
  logic        next_apb_pwrite = 1'b0;
  logic [11:0] next_apb_paddr = 12'd0;
  logic [31:0] next_apb_pwdata = 32'd0;
  logic [3:0]  next_apb_pstrb = 4'd0;
  logic [2:0]  next_apb_pprot = 3'd0;
  event        drive_inputs;

  always @(drive_inputs) begin
    rst_n = next_rst_n;
    prst_n = next_prst_n;
    apb_psel = next_apb_psel;
    apb_penable = next_apb_penable;
    apb_pwrite = next_apb_pwrite;
    apb_paddr = next_apb_paddr;
    apb_pwdata = next_apb_pwdata;
    apb_pstrb = next_apb_pstrb;
    apb_pprot = next_apb_pprot;
  end

  bit     monitors_on = 1'b0;

  // core reset and initialisation
  bit     core_initialising = 1'b1;
  int     reset_edges = 0;
  int     core_reset_count = 0;
  longint core_release_cycle = 0;
  longint init_end_cycle = 0;
  bit     core_reset_for_allowance = 1'b0;
  bit     core_reset_for_update = 1'b0;

  // APB reset
  int     apb_reset_count = 0;
  int     apb_reset_edges = 0;

  always @(posedge clk)
    if (core_initialising && reset_edges < 100000)
      reset_edges = reset_edges + 1;

  always @(posedge pclk)
    apb_reset_edges <= prst_n === 1'b1 ? 0 : apb_reset_edges + 1;

  // Outputs are quiet from the second edge after rst_n falls until initialisation ends,
  // which upd_ready shows by rising.
  always @(negedge clk) begin : core_reset_monitor
    if (monitors_on && core_initialising) begin
      if (reset_edges >= 2 && rst_n !== 1'b1 && upd_ready !== 1'b0)
        fail("upd_ready is not low while rst_n is asserted");
      if (reset_edges >= 2 && alw_valid !== 1'b0)
        fail("alw_valid is not low during reset or initialisation");
      if (rst_n === 1'b1 && upd_ready === 1'b1) begin
        core_initialising = 1'b0;
        init_end_cycle = cycle;
        if (cycle - core_release_cycle > 271)
          fail($sformatf("initialisation ended %0d cycles after rst_n rose, more than 270", cycle - core_release_cycle));
      end else if (rst_n === 1'b1 && cycle - core_release_cycle > 271) begin
        fail("initialisation did not end within 270 cycles of rst_n rising");
        core_initialising = 1'b0;
      end
    end
    if (monitors_on && !core_initialising && rst_n === 1'b1 && (upd_ready !== 1'b0 && upd_ready !== 1'b1))
      fail("upd_ready is unknown");
  end

  always @(negedge pclk) begin : apb_reset_monitor
    if (monitors_on && apb_reset_edges >= 2) begin
      if (apb_pready !== 1'b0)
        fail("apb_pready is not low while prst_n is asserted");
      if (irq !== 1'b0)
        fail("irq is not low while prst_n is asserted");
    end
  end

  // irq against the model. The level crosses from the core, so only a difference that
  // outlasts 16 pclk cycles with the model unchanged counts.
  bit irq_checks = 1'b1;
  bit irq_expected = 1'b0;
  int irq_wrong = 0;
  int irq_quiet = 0;

  always @(negedge pclk) begin : irq_monitor
    if (irq_expected != |(int_status & int_enable) || prst_n !== 1'b1 || core_initialising) begin
      irq_expected = |(int_status & int_enable);
      irq_wrong = 0;
      irq_quiet = 0;
    end else if (irq_quiet < 8)
      irq_quiet++;
    else if (monitors_on && irq_checks && irq !== irq_expected) begin
      irq_wrong++;
      if (irq_wrong == 16)
        fail($sformatf("irq is %b for 16 pclk cycles with INT_STATUS %b and INT_ENABLE %b", irq, int_status, int_enable));
    end else
      irq_wrong = 0;
  end

  // update port
  logic [39:0] update_queue [$];
  int          update_gap_percent = 0;
  bit          update_taken_last = 1'b0;
  bit          record_takes = 1'b0;
  longint      take_cycles [$];

  always @(negedge clk) begin : update_port
    if (update_taken_last) begin
      upd_valid = 1'b0;
      if (monitors_on && rst_n === 1'b1 && !core_reset_for_update && upd_ready !== 1'b0)
        fail("upd_ready is not low in the cycle after a taken update");
    end
    update_taken_last = 1'b0;
    core_reset_for_update = 1'b0;
    if (!upd_valid && update_queue.size() != 0 && random_below(100) >= update_gap_percent) begin
      upd_data = update_queue.pop_front();
      upd_valid = 1'b1;
    end
    if (upd_valid && upd_ready === 1'b1 && rst_n === 1'b1 && monitors_on) begin
      apply_update(upd_data, cycle + 1);
      update_taken_last = 1'b1;
      if (record_takes)
        take_cycles.push_back(cycle + 1);
    end
  end

  function automatic void queue_update(logic [39:0] data);
    plan_update(data);
    update_queue.push_back(data);
  endfunction

  function automatic void queue_install(int flow, int tenant, int rate);
    queue_update(update_word(OP_INSTALL, flow, tenant, rate));
  endfunction

  function automatic void queue_change(int flow, int rate);
    queue_update(update_word(OP_UPDATE, flow, plan_tenant[flow], rate));
  endfunction

  function automatic void queue_remove(int flow);
    queue_update(update_word(OP_REMOVE, flow, plan_tenant[flow], 0));
  endfunction

  // one legal update of a tenant: a new flow, a new rate or a removal
  function automatic void queue_traffic(int tenant, int rate_limit);
    int flow;
    int choice = random_below(100);
    int count = plan_flows[tenant].size();
    if (count == 0 || (choice < 25 && count < 12)) begin
      flow = unused_flow();
      queue_install(flow, tenant, random_below(rate_limit + 1));
    end else begin
      flow = plan_flows[tenant][random_below(count)];
      if (choice < 85 || count == 1)
        queue_change(flow, random_below(rate_limit + 1));
      else
        queue_remove(flow);
    end
  endfunction

  // allowance port
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  int          ready_mode = READY_HIGH;
  int          ready_percent = 50;
  int          burst_left = 0;
  bit          burst_level = 1'b0;
  bit          word_waiting = 1'b0;
  logic [39:0] word_waiting_data = 40'd0;

  bit          stream_open = 1'b0;
  bit          stream_broken = 1'b0;
  int          stream_next = 0;
  int          stream_epoch = 0;
  longint      stream_first_cycle = 0;
  longint      stream_lower = 0;
  longint      stream_end_cycle = 0;
  longint      start_floor = 0;
  longint      start_write_cycle = 0;
  longint      realloc_measured = 0;
  longint      last_word_cycle = 0;
  bit          allocation_checks = 1'b1;
  bit          epoch_checks = 1'b1;
  bit          measure_realloc = 1'b0;
  longint      longest_realloc = 0;
  longint      previous_last_cycle = 0;
  bit          keep_taken_words = 1'b0;
  logic [39:0] taken_words [$];

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return random_below(100) < ready_percent;
      default: begin
        if (burst_left == 0) begin
          burst_left = 1 + random_below(40);
          burst_level = !burst_level;
        end
        burst_left--;
        return burst_level;
      end
    endcase
  endfunction

  function automatic void stream_complete(longint at);
    stream_open = 1'b0;
    streams_done++;
    stream_end_cycle = at;
    realloc_measured = at - start_write_cycle;
    for (int t = 0; t < TENANTS; t++)
      finished_word[t] = stream_word[t];
    if (allocation_checks) begin
      check_allocation(stream_lower, stream_first_cycle);
      trim_log(min_of(stream_lower, cycle - 4000));
    end
    if (measure_realloc && previous_last_cycle != 0)
      longest_realloc = max_of(longest_realloc, at - previous_last_cycle);
    previous_last_cycle = at;
    int_status[DONE] = 1'b1;
    apply_pending();
    if (start_held) begin
      start_held = 1'b0;
      aborted = 1'b0;
      epoch = (epoch + 1) % 16;
    end else if (!timer_enable)
      busy = 1'b0;
  endfunction

  function automatic void word_taken(logic [39:0] word, longint at);
    int tenant = int'(word[32:24]);
    int word_epoch = int'(word[39:36]);

    words_taken++;
    last_word_cycle = at;
    if (keep_taken_words)
      taken_words.push_back(word);
    if (tenant == 0 && stream_open && !stream_broken)
      fail($sformatf("a new stream (epoch %0d) began after tenant %0d of epoch %0d without last", word_epoch, stream_next - 1, stream_epoch));
    if (tenant == 0) begin
      stream_open = 1'b1;
      stream_broken = 1'b0;
      stream_next = 0;
      stream_epoch = word_epoch;
      stream_first_cycle = at;
      stream_lower = max_of(start_floor, stream_end_cycle);
      start_floor = 0;
      if (timer_epochs)
        aborted = 1'b0;
      if (epoch_checks) begin
        if (timer_epochs)
          epoch = (epoch + 1) % 16;
        if (word_epoch != epoch)
          fail($sformatf("stream has epoch %0d, expected %0d", word_epoch, epoch));
      end
    end else if (!stream_open) begin
      fail($sformatf("word for tenant %0d taken outside a reallocation", tenant));
      return;
    end
    if (stream_broken)
      return;
    if (tenant != stream_next) begin
      fail($sformatf("word for tenant %0d taken where tenant %0d was due (epoch %0d)", tenant, stream_next, stream_epoch));
      stream_broken = 1'b1;
      return;
    end
    if (word_epoch != stream_epoch)
      fail($sformatf("tenant %0d has epoch %0d inside a stream of epoch %0d", tenant, word_epoch, stream_epoch));
    if (word[35] != (tenant == TENANTS - 1))
      fail($sformatf("tenant %0d has last = %0d", tenant, word[35]));
    stream_word[tenant] = word;
    stream_next++;
    if (tenant == TENANTS - 1)
      stream_complete(at);
  endfunction

  // Ready is driven at the falling edge, so the rising edge that follows sees valid and
  // ready together and the take is known here.
  always @(negedge clk) begin : allowance_port
    if (monitors_on) begin
      if (rst_n !== 1'b1 || core_reset_for_allowance)
        word_waiting = 1'b0;
      else begin
        if (word_waiting && alw_valid !== 1'b1)
          fail($sformatf("alw_valid fell before the offered word %h was taken", word_waiting_data));
        else if (word_waiting && alw_data !== word_waiting_data)
          fail($sformatf("alw_data changed from %h to %h while offered", word_waiting_data, alw_data));
        if (!core_initialising && alw_valid !== 1'b0 && alw_valid !== 1'b1)
          fail("alw_valid is unknown");
      end
    end
    core_reset_for_allowance = 1'b0;
    alw_ready = next_ready();
    word_waiting = alw_valid === 1'b1 && !alw_ready && rst_n === 1'b1;
    word_waiting_data = alw_data;
    if (monitors_on && alw_valid === 1'b1 && alw_ready && rst_n === 1'b1)
      word_taken(alw_data, cycle + 1);
  end

  // APB
  bit     apb_lock = 1'b0;
  longint apb_began = 0;
  longint apb_ended = 0;
  int     apb_waits = 0;
  longint apb_limit = 1072;

  // Signals change at the falling edge of pclk and are sampled there, half a period from
  // the edges that the design uses.

  function automatic bit read_only(logic [11:0] address);
    return address == ADDR_STATUS || address == ADDR_REMAINDER || address == ADDR_TENANT_SUM
        || address == ADDR_TENANT_DEMAND || address == ADDR_SHARE || address == ADDR_REALLOC_CYCLES;
  endfunction

  function automatic bit mapped(logic [11:0] address);
    if (address[1:0] != 2'd0)
      return 1'b0;
    return address >= ADDR_PARAM || address <= ADDR_REALLOC_CYCLES;
  endfunction

  function automatic bit write_error(logic [11:0] address);
    if (!mapped(address) || read_only(address))
      return 1'b1;
    return address >= ADDR_PARAM && busy && pending_full;
  endfunction

  // effect of a completed write on the reference state
  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    int          tenant;

    if (address >= ADDR_PARAM) begin
      tenant = int'(address[10:2]);
      merged = merge_bytes(param_word(tenant), data, strobe);
      if (busy && pending_full)
        int_status[PARAM_DROP] = 1'b1;
      else if (busy) begin
        pending_full = 1'b1;
        pending_tenant = tenant;
        pending_value = merged;
      end else begin
        param_cap[tenant] = int'(merged[23:0]);
        param_weight[tenant] = int'(merged[31:24]);
      end
      return;
    end

    case (address)
      ADDR_CTRL: begin
        if (strobe[0]) begin
          if (data[0] && !timer_enable)
            timer_epochs = 1'b1;
          timer_enable = data[0];
        end
        if (strobe[1] && data[8]) begin
          if (!busy) begin
            busy = 1'b1;
            aborted = 1'b0;
            epoch = (epoch + 1) % 16;
          end else if (!start_held)
            start_held = 1'b1;
        end
      end
      ADDR_INT_STATUS:
        if (strobe[0])
          int_status = int_status & ~data[5:0];
      ADDR_INT_ENABLE:
        if (strobe[0])
          int_enable = data[5:0];
      ADDR_ERR_COUNT:
        error_count = 0;
      ADDR_CAPACITY:
        capacity = int'(merge_bytes(32'(capacity), data, strobe) & 32'hFF_FFFF);
      ADDR_PERIOD:
        timer_period = int'(merge_bytes(32'(timer_period), data, strobe) & 32'hF_FFFF);
      ADDR_TENANT_SEL:
        tenant_select = int'(merge_bytes(32'(tenant_select), data, strobe) & 32'h1FF);
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] expected_param(int tenant);
    if (pending_full && pending_tenant == tenant)
      return pending_value;
    return param_word(tenant);
  endfunction

  // registers that the reference state gives exactly when the block is idle

  // irq follows INT_STATUS and INT_ENABLE within a few pclk cycles

  // resets

  // background traffic
  localparam int TRAFFIC_MIXED = 0;
  localparam int TRAFFIC_ROTATE = 1;
  localparam int TRAFFIC_CHANGE = 2;

  bit traffic_on = 1'b0;
  int traffic_kind = TRAFFIC_MIXED;
  int traffic_pool [$];
  int traffic_rate_limit = 2000;
  int traffic_turn = 0;

  // Traffic is queued at the rising edge and offered at the falling edge, so the queue
  // never runs dry while traffic is on.
  always @(posedge clk)
    if (traffic_on && traffic_pool.size() != 0)
      while (update_queue.size() < 4) begin
        int tenant;
        int flow;
        if (traffic_kind == TRAFFIC_ROTATE) begin
          tenant = traffic_pool[traffic_turn % traffic_pool.size()];
          traffic_turn++;
        end else
          tenant = traffic_pool[random_below(traffic_pool.size())];
        if (traffic_kind == TRAFFIC_CHANGE && plan_flows[tenant].size() != 0) begin
          flow = plan_flows[tenant][random_below(plan_flows[tenant].size())];
          queue_change(flow, random_below(traffic_rate_limit + 1));
        end else
          queue_traffic(tenant, traffic_rate_limit);
      end

  function automatic void pool_range(int first, int last, int step = 1);
    traffic_pool.delete();
    for (int t = first; t <= last; t += step)
      traffic_pool.push_back(t);
  endfunction

  function automatic void take_rate_check(longint first, longint last, string what);
    longint previous = -1;
    int     gaps = 0;
    foreach (take_cycles[i]) begin
      if (take_cycles[i] < first || take_cycles[i] > last)
        continue;
      if (previous >= 0 && take_cycles[i] - previous != 2) begin
        if (gaps < 4)
          fail($sformatf("%s: updates taken at cycles %0d and %0d, not one every two cycles", what, previous, take_cycles[i]));
        gaps++;
      end
      previous = take_cycles[i];
    end
  endfunction

  function automatic void note_abort();
    if (start_held) begin
      start_held = 1'b0;
      epoch = (epoch + 1) % 16;
    end else
      busy = 1'b0;
    aborted = 1'b1;
    aborted_known = 1'b1;
    int_status[DONE] = 1'b1;
    apply_pending();
    stream_open = 1'b0;
    stream_end_cycle = cycle;
  endfunction

  function automatic int taken_tenant_last();
    return stream_open ? stream_next - 1 : 0;
  endfunction

  // replay case
  logic [63:0] replay_memory [0:131071];
