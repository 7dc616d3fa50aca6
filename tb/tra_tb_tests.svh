// Runs of the testbench, one task each

  task automatic traffic_start(int kind, int rate_limit);
    traffic_kind = kind;
    traffic_rate_limit = rate_limit;
    traffic_turn = 0;
    traffic_on = 1'b1;
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    wait_updates_taken();
  endtask

  task automatic expect_ready_idle(string what);
    int low = 0;
    repeat (32) begin
      @(negedge clk);
      if (upd_ready !== 1'b1)
        low++;
    end
    if (low != 0)
      fail($sformatf("%s: upd_ready is low in %0d of 32 cycles with no update offered", what, low));
  endtask

  // demands and parameters
  task automatic give_demand(int tenant, longint demand);
    longint left = demand;
    while (left > 0) begin
      queue_install(unused_flow(), tenant, int'(min_of(left, RATE_MAX)));
      left -= min_of(left, RATE_MAX);
    end
  endtask

  task automatic clear_tenant(int tenant);
    while (plan_flows[tenant].size() != 0)
      queue_remove(plan_flows[tenant][0]);
    if (param_cap[tenant] != 0 || param_weight[tenant] != 0)
      set_param(tenant, 0, 0);
  endtask

  task automatic check_sums(int tenants [$], string what);
    foreach (tenants[i])
      check_sum(tenants[i], what);
  endtask

  task automatic wait_busy_clear(int limit = 20000);
    logic [31:0] value;
    longint      began = cycle;
    do begin
      read_register(ADDR_STATUS, value);
      if (cycle - began > limit) begin
        fail($sformatf("STATUS.BUSY still set after %0d cycles", limit));
        break;
      end
    end while (value[0]);
    busy = 1'b0;
    start_held = 1'b0;
    timer_epochs = 1'b0;
    if (value[11:8] != epoch[3:0])
      fail($sformatf("STATUS.EPOCH is %0d after the timer stopped, expected %0d", value[11:8], epoch));
  endtask

  // A reallocation with no traffic, checked word by word against the reference state.
  task automatic realloc_quiet(string what);
    int expected = streams_done + 1;
    quiesce(16);
    start_reallocation();
    wait_streams(expected);
    quiesce(16);
    check_status(what);
    expect_register(ADDR_SHARE, 32'(share), {what, ": SHARE"});
    expect_register(ADDR_REMAINDER, 32'(remainder), {what, ": REMAINDER"});

    // An empty coalescing file gives the first pass no reason to stall.
    check_realloc_cycles(what, 2170);
  endtask

  // offer one update so that it is taken at a chosen cycle
  task automatic offer_at(logic [39:0] data, longint at);
    while (cycle < at - 1) begin
      @(posedge clk);
      #(clk_period * 0.25);
    end
    queue_update(data);
  endtask

  //--------------------------------------------------------------------------
  // workload (R2, R9): sustained updates with reallocations back to back

  task automatic test_workload();
    int     hot [$];
    int     tenant;
    longint first_take;
    longint last_take;
    int     takes = 0;
    real    rate;

    // demands and parameters of every tenant
    write_register(ADDR_CAPACITY, 32'd400000);
    fork
      for (int t = 0; t < TENANTS; t++) begin
        queue_install(unused_flow(), t, random_below(1500));
        queue_install(unused_flow(), t, random_below(1500));
      end
      for (int t = 0; t < TENANTS; t++)
        set_param(t, random_below(600), random_below(256));
    join
    quiesce(32);

    // sixteen tenants in flight, half in each bank
    while (hot.size() < HOT_TENANTS) begin
      tenant = 2 * random_below(TENANTS / 2) + hot.size() % 2;
      if (!(tenant inside {hot}))
        hot.push_back(tenant);
    end
    traffic_pool = hot;

    record_takes = 1'b1;
    take_cycles.delete();
    measure_realloc = 1'b1;
    traffic_start(TRAFFIC_CHANGE, 1500);
    write_register(ADDR_PERIOD, 32'd0);
    write_register(ADDR_CTRL, 32'd1);
    start_floor = apb_began;
    wait_streams(4, 4 * 3000);
    traffic_on = 1'b0;
    first_take = take_cycles.size() != 0 ? take_cycles[0] : 0;
    last_take = take_cycles.size() != 0 ? take_cycles[take_cycles.size() - 1] : 0;
    takes = take_cycles.size();
    write_register(ADDR_CTRL, 32'd0);
    measure_realloc = 1'b0;
    wait_updates_taken();
    wait_busy_clear();
    record_takes = 1'b0;

    if (takes < 1000)
      fail($sformatf("only %0d updates taken in the sustained phase", takes));
    else begin
      rate = 100.0 * real'(last_take - first_take) / real'(takes - 1);
      $display("FIGURE cycles_per_100_updates %0.2f", rate);
      if (rate > 200.0)
        fail($sformatf("sustained rate of %0.2f cycles per 100 updates, more than 200", rate));
    end
    $display("FIGURE realloc_cycles %0d", longest_realloc);
    if (longest_realloc > 2600 || longest_realloc == 0)
      fail($sformatf("longest reallocation of %0d cycles, outside 1 to 2,600", longest_realloc));

    quiesce(16);
    check_sums(hot, "after the sustained phase");
    expect_register(ADDR_ERR_COUNT, 32'(error_count), "after the sustained phase: ERR_COUNT");
    expect_register(ADDR_INT_STATUS, 32'(int_status), "after the sustained phase: INT_STATUS");

    // idle window for power: no updates, timer off, sweep parked, no APB traffic
    wait_cycles(64);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(2000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    check_sums('{hot[0], hot[1], 0, 511}, "after the idle window");
    realloc_quiet("after the idle window");
  endtask

  //--------------------------------------------------------------------------
  // updates (R5): semantics, errors, back-to-back on one SRAM word and on one flow

  task automatic test_updates();
    int          flows [$];
    logic [31:0] value;
    int          expected_errors;

    write_register(ADDR_INT_ENABLE, 32'h0F);

    // install, update and remove
    queue_install(10, 3, 1000);
    queue_install(11, 3, 2000);
    queue_install(4095, 4, RATE_MAX);
    queue_install(2048, 300, 5);
    queue_install(12, 3, 0);
    quiesce(16);
    check_sums('{3, 4, 300, 0, 511}, "after installs");
    queue_change(10, 500);
    queue_remove(11);
    queue_install(11, 4, 7);
    queue_change(12, 0);
    queue_change(4095, 0);
    quiesce(16);
    check_sums('{3, 4, 300}, "after updates and removes");
    check_irq("no error yet");

    // each error alone
    queue_update(update_word(OP_INSTALL, 10, 300, 99));
    quiesce(16);
    expect_register(ADDR_ERR_COUNT, 32'd1, "install of a valid flow: ERR_COUNT");
    expect_register(ADDR_INT_STATUS, 32'h01, "install of a valid flow: INT_STATUS");
    check_irq("install of a valid flow");
    check_sums('{3, 300}, "install of a valid flow");

    queue_update(update_word(OP_UPDATE, 13, 5, 77));
    quiesce(16);
    expect_register(ADDR_ERR_COUNT, 32'd2, "update of an invalid flow: ERR_COUNT");
    expect_register(ADDR_INT_STATUS, 32'h03, "update of an invalid flow: INT_STATUS");
    check_sums('{5}, "update of an invalid flow");

    queue_update(update_word(OP_REMOVE, 14, 5, 0));
    quiesce(16);
    expect_register(ADDR_ERR_COUNT, 32'd3, "remove of an invalid flow: ERR_COUNT");
    expect_register(ADDR_INT_STATUS, 32'h07, "remove of an invalid flow: INT_STATUS");

    queue_update(update_word(OP_ILLEGAL, 10, 3, 12345));
    quiesce(16);
    expect_register(ADDR_ERR_COUNT, 32'd4, "op 00: ERR_COUNT");
    expect_register(ADDR_INT_STATUS, 32'h0F, "op 00: INT_STATUS");
    check_sums('{3, 4, 300}, "after every kind of error");

    // the flow behind the errors is unchanged
    queue_change(10, 600);
    quiesce(16);
    check_sums('{3, 300}, "update after the errors");

    // W1C, ERR_COUNT clear and irq
    write_register(ADDR_INT_STATUS, 32'h01);
    expect_register(ADDR_INT_STATUS, 32'h0E, "after clearing ERR_INSTALL");
    check_irq("three error bits left");
    write_register(ADDR_INT_STATUS, 32'h0E, 4'b0000);
    expect_register(ADDR_INT_STATUS, 32'h0E, "W1C with no strobe");
    write_register(ADDR_INT_STATUS, 32'h3F);
    expect_register(ADDR_INT_STATUS, 32'h00, "after clearing every bit");
    check_irq("every bit cleared");
    write_register(ADDR_ERR_COUNT, 32'h0000_1234);
    expect_register(ADDR_ERR_COUNT, 32'd0, "after the ERR_COUNT write");

    // errors back to back among legal updates
    expected_errors = 0;
    for (int i = 0; i < 24; i++) begin
      case (i % 4)
        0: queue_update(update_word(OP_INSTALL, 10, 7, 1));
        1: queue_update(update_word(OP_UPDATE, 20 + i, 7, 1));
        2: queue_change(10, 100 + i);
        3: queue_update(update_word(OP_ILLEGAL, 4000, 7, 1));
      endcase
      if (i % 4 != 2)
        expected_errors++;
    end
    quiesce(16);
    expect_register(ADDR_ERR_COUNT, 32'(expected_errors), "errors back to back: ERR_COUNT");
    expect_register(ADDR_INT_STATUS, 32'h0B, "errors back to back: INT_STATUS");
    check_irq("errors back to back");
    check_sums('{3, 7}, "errors back to back");

    // R5: flows 0 and 1 share one SRAM word
    queue_install(0, 8, 100);
    queue_install(1, 9, 200);
    quiesce(16);
    record_takes = 1'b1;
    take_cycles.delete();
    for (int i = 0; i < 40; i++)
      queue_change(i % 2, random_below(RATE_MAX + 1));
    queue_remove(0);
    queue_install(0, 9, 55);
    queue_remove(1);
    queue_install(1, 8, 66);
    queue_change(0, 77);
    queue_change(1, 88);
    wait_updates_taken();
    take_rate_check(0, cycle, "flows 0 and 1 back to back");
    quiesce(16);
    check_sums('{8, 9}, "flows 0 and 1 back to back");

    // R5: one flow at one update every two cycles
    queue_install(4094, 200, 1);
    quiesce(16);
    take_cycles.delete();
    for (int i = 0; i < 60; i++)
      queue_change(4094, random_below(RATE_MAX + 1));
    wait_updates_taken();
    take_rate_check(0, cycle, "one flow back to back");
    record_takes = 1'b0;
    quiesce(16);
    check_sums('{200}, "one flow back to back");

    // flows across every SRAM and both halves of a word
    for (int i = 0; i < 16; i++)
      queue_install(256 * i + (i % 2), 100 + i, 1000 * i + 1);
    quiesce(16);
    for (int i = 0; i < 16; i++)
      queue_remove(256 * i + (i % 2));
    for (int i = 0; i < 16; i++)
      queue_install(256 * i + 1 - (i % 2), 100 + i, 7 * i);
    quiesce(16);
    check_sums('{100, 101, 107, 114, 115}, "flows across the SRAMs");
    check_registers("end of the update run");
    check_irq("end of the update run");

    // ERR_COUNT saturates at 65,535
    write_register(ADDR_ERR_COUNT, 32'd0);
    for (int i = 0; i < 65540; i++)
      queue_update(update_word(i % 2 == 0 ? OP_ILLEGAL : OP_REMOVE, 3000 + i % 50, 0, 0));
    wait_updates_taken(140000);
    quiesce(16);
    expect_register(ADDR_ERR_COUNT, 32'd65535, "after 65,540 errors: ERR_COUNT");
    check_registers("after 65,540 errors");
  endtask

  //--------------------------------------------------------------------------
  // coalesce (R2, R6, R8): collisions in the coalescing file

  task automatic test_coalesce();
    int     flows [$];
    int     even [$];
    longint began;
    int     count;
    int     flow;
    longint taken;
    real    rate;
    int     target = 100;
    int     tenant;

    // Zero entry without a reallocation. The same rate three edges after the install gives a
    // zero delta at the entry's D3 edge. Under the first drain rule each tenant here would
    // keep a dead entry, and 40 of them would hold U4 for good.
    for (int i = 0; i < 40; i++) begin
      flow = i == 0 ? 1 : unused_flow();
      tenant = i == 0 ? 0 : 400 + i;
      record_takes = 1'b1;
      take_cycles.delete();
      queue_install(flow, tenant, 3);
      wait_updates_taken();
      taken = take_cycles[0];
      offer_at(update_word(OP_UPDATE, flow, tenant, 3), taken + 3);
      wait_updates_taken();
      if (take_cycles.size() != 2 || take_cycles[1] != taken + 3)
        fail($sformatf("zero entry: the repeated rate of flow %0d was not taken three edges after its install", flow));
      wait_cycles(12);
    end
    expect_ready_idle("after 40 zero entries");
    check_sums('{0, 401, 420, 439}, "after 40 zero entries");

    // many updates for one tenant
    record_takes = 1'b1;
    take_cycles.delete();
    for (int i = 0; i < 40; i++)
      queue_install(100 + i, 21, random_below(RATE_MAX + 1));
    for (int i = 0; i < 120; i++)
      queue_change(100 + random_below(40), random_below(RATE_MAX + 1));
    for (int i = 0; i < 10; i++)
      queue_remove(100 + 3 * i);
    wait_updates_taken();
    take_rate_check(0, cycle, "many updates of one tenant");
    quiesce(16);
    check_sums('{21}, "many updates of one tenant");

    // R6: a second update timed to meet the first at each drain stage
    queue_install(300, 30, 1000);
    queue_install(301, 30, 2000);
    queue_install(302, 31, 3000);
    quiesce(16);
    for (int spacing = 2; spacing <= 12; spacing++) begin
      take_cycles.delete();
      queue_change(300, 1000 + 37 * spacing);
      while (take_cycles.size() == 0) begin
        @(posedge clk);
        #(clk_period * 0.25);
      end
      taken = take_cycles[0];
      offer_at(update_word(OP_UPDATE, 301, 30, 5 * spacing), taken + spacing);
      offer_at(update_word(OP_UPDATE, 300, 30, 999 - spacing), taken + spacing + 3);
      wait_updates_taken();
      if (take_cycles.size() != 3 || take_cycles[1] != taken + spacing || take_cycles[2] != taken + spacing + 3)
        fail($sformatf("updates offered for cycles %0d, %0d and %0d were taken at other cycles", taken, taken + spacing, taken + spacing + 3));
      wait_cycles(9);
      check_sum(30, $sformatf("second update %0d cycles after the first", spacing));
    end

    // R6: an unchanged rate, and a change undone words_before it drains
    for (int i = 0; i < 8; i++)
      queue_change(300 + i % 3, plan_rate[300 + i % 3]);
    queue_change(302, 3500);
    queue_change(302, 3000);
    quiesce(16);
    check_sums('{30, 31}, "unchanged rates");

    // The file must be empty again: as many new tenants as entries go at one update every two cycles.
    for (int i = 0; i < COAL_ENTRIES; i++)
      queue_install(600 + i, 64 + i, 10);
    quiesce(16);
    take_cycles.delete();
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < COAL_ENTRIES; i++)
        queue_change(600 + i, random_below(RATE_MAX + 1));
    wait_updates_taken();
    take_rate_check(0, cycle, "a full file of tenants after zero deltas");
    quiesce(16);

    // more distinct tenants than entries, outside a reallocation
    pool_range(128, 255);
    traffic_start(TRAFFIC_ROTATE, 5000);
    wait_cycles(600);
    traffic_stop();
    quiesce(16);
    check_sums('{128, 129, 200, 254, 255}, "128 tenants in rotation");

    // every demand visible in the words of the reallocations below
    for (int t = 0; t < 64; t += 2)
      set_param(t, 24'hFF_FFFF, 0);
    for (int t = 256; t < 384; t += 2)
      set_param(t, 24'hFF_FFFF, 0);
    set_param(target, 24'hFF_FFFF, 0);

    // R2: a one-bank stream of distinct tenants during the first pass, rate measured
    pool_range(256, 382, 2);
    take_cycles.delete();
    start_reallocation();
    began = apb_ended;
    traffic_start(TRAFFIC_ROTATE, 3000);
    wait_cycles(420);
    traffic_stop();
    count = 0;
    foreach (take_cycles[i])
      if (take_cycles[i] > began + 20 && take_cycles[i] <= began + 420)
        count++;
    if (count == 0)
      fail("no update taken during the first pass");
    else begin
      rate = 100.0 * 400.0 / real'(count);
      $display("one-bank stream in the first pass: %0d updates in 400 cycles", count);
      $display("FIGURE pass1_one_bank_cycles_per_100_updates %0.1f", rate);
      if (rate > 300.0)
        fail($sformatf("one-bank stream in the first pass at %0.1f cycles per 100 updates, more than 300", rate));
    end
    wait_streams(streams_done + 1);
    quiesce(16);
    check_sums('{256, 258, 320, 382}, "one-bank stream in the first pass");

    // R8: installs at the maximum rate into one tenant while the file is full of
    // one-bank tenants in the first pass
    pool_range(2, 2 * COAL_ENTRIES - 2, 2);
    take_cycles.delete();
    start_reallocation();
    traffic_start(TRAFFIC_ROTATE, RATE_MAX);
    wait_cycles(60);
    traffic_on = 1'b0;
    for (int i = 0; i < 60; i++) begin
      queue_install(unused_flow(), target, RATE_MAX);
      queue_traffic(traffic_pool[i % traffic_pool.size()], RATE_MAX);
    end
    wait_updates_taken();
    for (int i = 0; i < 60; i++)
      queue_install(unused_flow(), target, RATE_MAX);
    wait_updates_taken();
    wait_streams(streams_done + 1);
    quiesce(16);
    check_sums('{target, 2, 4, 30}, "installs at the maximum rate into one tenant");
    check_demand(target, "installs at the maximum rate into one tenant");

    // sums after traffic stops
    check_sums('{21, 30, 31, 64, 79, 128, 200, 255, 256, 300, 382, 2, 62}, "after traffic stops");
    realloc_quiet("after traffic stops");
    record_takes = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // sweep (R1, R4, S1): directed allocations

  task automatic expect_result(string what, longint expected_share, longint expected_remainder, bit expected_converged);
    if (share != expected_share || remainder != expected_remainder || converged != expected_converged)
      fail($sformatf("%s: the words give share %0d, remainder %0d, converged %0d; the case has %0d, %0d, %0d",
                     what, share, remainder, converged, expected_share, expected_remainder, expected_converged));
    expect_register(ADDR_SHARE, 32'(expected_share), {what, ": SHARE"});
    expect_register(ADDR_REMAINDER, 32'(expected_remainder), {what, ": REMAINDER"});
    expect_register(ADDR_STATUS, 32'(expected_converged) << 2, {what, ": STATUS.CONVERGED"}, 32'h4);
  endtask

  task automatic sweep_case(string what);
    realloc_quiet(what);
    check_status(what);
  endtask

  task automatic clear_case(int tenants [$]);
    foreach (tenants[i])
      clear_tenant(tenants[i]);
    quiesce(16);
  endtask

  task automatic test_sweep();
    int     expected_streams;
    int     tenants [$];
    longint total;
    int     demand;
    int     cap;

    // R1: every tenant at or under its cap, so W1 = 0 and no share
    total = 0;
    for (int i = 0; i < 40; i++) begin
      demand = random_below(4000);
      cap = demand + random_below(1000);
      give_demand(12 * i + 1, demand);
      set_param(12 * i + 1, cap, random_below(256));
      tenants.push_back(12 * i + 1);
      total += demand;
    end
    sweep_case("all under cap");
    for (int i = 0; i < 40; i++)
      expect_word(12 * i + 1, tenant_sum[12 * i + 1], 1'b0, 1'b1);
    expect_result("all under cap", 0, total < 100000 ? 100000 - total : 0, 1'b1);
    foreach (tenants[i])
      if (i % 8 == 0)
        check_demand(tenants[i], "all under cap");
    clear_case(tenants);
    tenants.delete();

    // R1: one tenant under its cap and one over
    give_demand(0, 10000);
    set_param(0, 50000, 10);
    give_demand(1, 200000);
    set_param(1, 20000, 10);
    sweep_case("one under and one over");
    expect_word(0, 10000, 1'b0, 1'b1);
    expect_word(1, 90000, 1'b1, 1'b0);
    expect_result("one under and one over", 7000, 0, 1'b1);
    clear_case('{0, 1});

    // R1: zero weights leave W1 at 0
    give_demand(5, 1000);
    set_param(5, 100, 0);
    give_demand(6, 50);
    set_param(6, 0, 0);
    give_demand(7, 400);
    set_param(7, 500, 3);
    sweep_case("zero weights");
    expect_word(5, 100, 1'b1, 1'b0);
    expect_word(6, 0, 1'b1, 1'b0);
    expect_word(7, 400, 1'b0, 1'b1);
    expect_result("zero weights", 0, 99500, 1'b1);
    clear_case('{5, 6, 7});

    // a zero weight beside a weighted tenant that W2 = 0 settles
    write_register(ADDR_CAPACITY, 32'd1000);
    give_demand(8, 1000);
    set_param(8, 0, 0);
    give_demand(9, 1000);
    set_param(9, 0, 2);
    sweep_case("zero and non-zero weights");
    expect_word(8, 0, 1'b1, 1'b0);
    expect_word(9, 1000, 1'b1, 1'b1);
    expect_result("zero and non-zero weights", 500, 0, 1'b1);
    clear_case('{8, 9});

    // P smaller than the sum of caps
    write_register(ADDR_CAPACITY, 32'd100000);
    for (int t = 20; t < 23; t++) begin
      give_demand(t, 50000);
      set_param(t, 40000, 1);
    end
    sweep_case("P below the sum of caps");
    for (int t = 20; t < 23; t++)
      expect_word(t, 40000, 1'b1, 1'b0);
    expect_result("P below the sum of caps", 0, 0, 1'b1);
    clear_case('{20, 21, 22});

    // R4: four passes stop short of water-filling
    write_register(ADDR_CAPACITY, 32'd14000);
    give_demand(40, 1100);
    set_param(40, 1000, 100);
    give_demand(41, 4400);
    set_param(41, 1000, 100);
    give_demand(42, 6000);
    set_param(42, 1000, 100);
    give_demand(43, 51000);
    set_param(43, 1000, 1);
    sweep_case("R4 case");
    expect_word(40, 1100, 1'b1, 1'b1);
    expect_word(41, 4400, 1'b1, 1'b1);
    expect_word(42, 6000, 1'b1, 1'b1);
    expect_word(43, 1064, 1'b1, 1'b0);
    expect_result("R4 case", 64, 1436, 1'b0);
    clear_case('{40, 41, 42, 43});

    // example of the interface: pass 3 settles the last tenant, so s3 keeps s2
    write_register(ADDR_CAPACITY, 32'd100);
    give_demand(0, 20);
    set_param(0, 10, 1);
    give_demand(1, 70);
    set_param(1, 10, 1);
    sweep_case("interface example");
    expect_word(0, 20, 1'b1, 1'b1);
    expect_word(1, 70, 1'b1, 1'b1);
    expect_result("interface example", 70, 10, 1'b1);
    clear_case('{0, 1});

    // W reaches 0 after pass 2
    write_register(ADDR_CAPACITY, 32'd1000);
    give_demand(60, 10);
    set_param(60, 0, 1);
    give_demand(61, 20);
    set_param(61, 0, 2);
    give_demand(62, 100);
    set_param(62, 5, 0);
    sweep_case("W2 = 0");
    expect_word(60, 10, 1'b1, 1'b1);
    expect_word(61, 20, 1'b1, 1'b1);
    expect_word(62, 5, 1'b1, 1'b0);
    expect_result("W2 = 0", 331, 965, 1'b1);
    clear_case('{60, 61, 62});

    // W reaches 0 after pass 3
    write_register(ADDR_CAPACITY, 32'd400);
    give_demand(70, 10);
    set_param(70, 0, 1);
    give_demand(71, 300);
    set_param(71, 0, 1);
    sweep_case("W3 = 0");
    expect_word(70, 10, 1'b1, 1'b1);
    expect_word(71, 300, 1'b1, 1'b1);
    expect_result("W3 = 0", 390, 90, 1'b1);
    clear_case('{70, 71});

    // w x s = 16 x 4096 comes from the upper half of the weight alone
    write_register(ADDR_CAPACITY, 32'd65536);
    give_demand(80, 100000);
    set_param(80, 0, 16);
    sweep_case("weight 16, share 4096");
    expect_word(80, 65536, 1'b1, 1'b0);
    expect_result("weight 16, share 4096", 4096, 0, 1'b1);
    clear_case('{80});

    // D saturates at 2^24 - 1 and the sum of B needs 33 bits
    write_register(ADDR_CAPACITY, 32'hFF_FFFF);
    for (int i = 0; i < 130; i++) begin
      queue_install(unused_flow(), 300, RATE_MAX);
      queue_install(unused_flow(), 301, RATE_MAX);
      queue_install(unused_flow(), 302, RATE_MAX);
    end
    set_param(300, 24'hFF_FFFF, 7);
    set_param(301, 1000, 255);
    set_param(302, 24'hFF_FFFF, 0);
    sweep_case("saturated demands");
    expect_word(300, 24'hFF_FFFF, 1'b0, 1'b1);
    expect_word(301, 1000, 1'b1, 1'b0);
    expect_word(302, 24'hFF_FFFF, 1'b0, 1'b1);
    expect_result("saturated demands", 0, 0, 1'b1);
    check_sums('{300, 301}, "saturated demands");
    check_demand(300, "saturated demands");
    check_demand(301, "saturated demands");
    clear_case('{300, 301, 302});

    // random tenants against the reference arithmetic
    write_register(ADDR_CAPACITY, 32'(200000 + random_below(200000)));
    tenants.delete();
    for (int i = 0; i < 96; i++) begin
      tenants.push_back(5 * i + random_below(5));
      give_demand(tenants[i], random_below(8000));
      set_param(tenants[i], random_below(3000), random_below(256));
    end
    sweep_case("random tenants");

    // parameter reads of bank 1 throughout the later passes
    quiesce(16);
    start_reallocation();
    expected_streams = streams_done + 1;
    while (streams_done < expected_streams)
      check_param(2 * random_below(TENANTS / 2) + 1, "read during a reallocation");
    quiesce(16);
    check_status("random tenants again");
    clear_case(tenants);

    // large shares, so that w x s uses the upper bits of the multiplier
    write_register(ADDR_CAPACITY, 32'hFF_FFFF);
    tenants.delete();
    for (int i = 0; i < 48; i++) begin
      tenants.push_back(10 * i + random_below(10));
      give_demand(tenants[i], random_below(3000000));
      set_param(tenants[i], random_below(20000), 1 + random_below(255));
    end
    sweep_case("large shares");
    check_registers("end of the sweep run");
  endtask

  //--------------------------------------------------------------------------
  // snapshot (S4): updates during the first pass

  task automatic snapshot_round(string what, int kind, int tenant_read);
    logic [31:0] value;
    int          expected = streams_done + 1;

    select_tenant(tenant_read);
    traffic_start(kind, 4000);
    wait_cycles(100 + random_below(100));
    start_reallocation();
    read_register(ADDR_TENANT_DEMAND, value);
    demand_observed[tenant_read] = 1'b1;
    demand_observation[tenant_read] = longint'(value);
    wait (stream_open || streams_done >= expected);
    traffic_stop();
    wait_streams(expected);
    quiesce(16);
    check_demand(tenant_read, what);
    for (int i = 0; i < 6; i++)
      check_demand(traffic_pool[random_below(traffic_pool.size())], what);
    check_sums('{traffic_pool[0], traffic_pool[traffic_pool.size() - 1]}, what);
  endtask

  // Edges are placed against r, the edge at which pass 1 reads tenant 0. The start is
  // REALLOC_CYCLES edges before the last word is taken, the fence fills the next 8 cycles
  // and tenant 0 is taken at the end of the ninth, so r = last word - REALLOC_CYCLES + 9.
  // The distance from the setup phase of the START write to r moves with the pclk phase,
  // so every case measures r afterwards and is repeated until its edges fall as planned.
  // The cases keep that outcome in a queue, because Verilator 5.046 lost a bit local of
  // these tasks across their waits.
  longint pass1_lead = 0;

  task automatic offer_from_setup(logic [39:0] words [$], int offsets [$], output longint setup);
    @(posedge apb_psel);
    setup = cycle;
    foreach (words[i])
      offer_at(words[i], setup + pass1_lead + offsets[i]);
  endtask

  task automatic measure_pass1(longint setup, output longint r);
    logic [31:0] value;
    read_register(ADDR_REALLOC_CYCLES, value);
    r = stream_end_cycle - longint'(value[15:0]) + 9;
    pass1_lead = r - setup;
  endtask

  task automatic place_around_pass1(logic [39:0] words [$], int offsets [$], output longint r, output int placed [$]);
    longint setup;
    int     expected = streams_done + 1;

    quiesce(16);
    record_takes = 1'b1;
    take_cycles.delete();
    fork
      start_reallocation();
      offer_from_setup(words, offsets, setup);
    join
    wait_updates_taken();
    wait_streams(expected);
    quiesce(16);
    record_takes = 1'b0;
    measure_pass1(setup, r);
    placed.delete();
    foreach (take_cycles[i])
      placed.push_back(int'(take_cycles[i] - r));
  endtask

  // snapshot point, r - 3 in and r - 2 out
  task automatic snapshot_point_case();
    int          targets [$] = '{-4, -3, -2, -1};
    int          placed [$];
    bit          done [$];
    longint      r;
    longint      base;
    longint      expected;
    logic [31:0] value;

    foreach (targets[k]) begin
      done.delete();
      repeat (8)
        if (done.size() == 0) begin
          base = tenant_sum[0];
          place_around_pass1('{update_word(OP_INSTALL, 0, 0, 2)}, '{targets[k]}, r, placed);
          if (placed.size() != 1)
            fail($sformatf("snapshot point: %0d takes for one install", placed.size()));
          else begin
            if (placed[0] == targets[k])
              done.push_back(1'b1);
            expected = base + (placed[0] <= -3 ? 2 : 0);
            if (longint'(finished_word[0][23:0]) != expected)
              fail($sformatf("snapshot point: install taken at r%0d, tenant 0 has allowance %0d, expected demand %0d",
                             placed[0], finished_word[0][23:0], expected));
            select_tenant(0);
            read_register(ADDR_TENANT_DEMAND, value);
            if (longint'(value) != expected)
              fail($sformatf("snapshot point: install taken at r%0d, TENANT_DEMAND of tenant 0 reads %0d, expected %0d",
                             placed[0], value, expected));
          end
          queue_remove(0);
          quiesce(16);
        end
      if (done.size() == 0)
        fail($sformatf("snapshot point: no install could be placed at r%0d in 8 reallocations", targets[k]));
    end
  endtask

  // drain adder fed by a stale bank read
  task automatic drain_adder_case();
    longint setup;
    longint r;
    longint taken;
    int     expected;
    bit     done [$];

    queue_install(0, 0, 1);
    for (int t = 4; t < TENANTS; t += 2)
      queue_install(unused_flow(), t, 1000 + t);
    quiesce(16);
    pool_range(4, TENANTS - 2, 2);

    repeat (8)
      if (done.size() == 0) begin
        expected = streams_done + 1;
        record_takes = 1'b1;
        take_cycles.delete();
        fork
          start_reallocation();
          begin
            offer_from_setup('{update_word(OP_INSTALL, 1, 2, 1)}, '{-6}, setup);
            wait_updates_taken();
            taken = take_cycles[0];
            traffic_start(TRAFFIC_CHANGE, 5000);
            wait_cycles(560);
            traffic_stop();
          end
        join
        wait_streams(expected);
        quiesce(16);
        record_takes = 1'b0;
        measure_pass1(setup, r);
        check_sums('{2, 0, 4, 6, 100, 256, 510}, $sformatf("drain adder, flow 1 taken at r%0d", taken - r));
        if (taken == r - 6)
          done.push_back(1'b1);
        else begin
          queue_remove(1);
          quiesce(16);
        end
      end
    if (done.size() == 0)
      fail("drain adder: flow 1 could not be placed at r-6 in 8 reallocations");

    // every sum exactly, through the demands of a quiet reallocation
    realloc_quiet("after drains in the first pass");
    queue_remove(0);
    queue_remove(1);
    quiesce(16);
  endtask

  // zero entry merged at its D3 edge
  task automatic zero_entry_pass1_case();
    int     placed [$];
    longint r;
    bit     done [$];

    repeat (8)
      if (done.size() == 0) begin
        place_around_pass1('{update_word(OP_INSTALL, 0, 2, 3), update_word(OP_INSTALL, 1, 2, 1), update_word(OP_UPDATE, 0, 2, 2)},
                           '{-4, -2, 0}, r, placed);
        if (placed.size() == 3 && placed[0] == -4 && placed[1] == -2 && placed[2] == 0)
          done.push_back(1'b1);
        expect_ready_idle("zero entry in the first pass");
        check_sums('{2}, "zero entry in the first pass");
        queue_remove(0);
        queue_remove(1);
        quiesce(16);
      end
    if (done.size() == 0)
      fail("zero entry in the first pass: the three updates could not be placed at r-4, r-2 and r in 8 reallocations");
  endtask

  task automatic test_snapshot();
    // every tenant shows its demand, but for a few that are over their caps
    for (int t = 0; t < TENANTS; t++)
      if (t >= 64 && t < 72)
        set_param(t, 100, t - 63);
      else
        set_param(t, 24'hFF_FFFF, 0);

    // update-pipeline model cases, after a quiet reallocation that measures r
    begin
      int     placed [$];
      longint r;
      place_around_pass1('{}, '{}, r, placed);
    end
    snapshot_point_case();
    drain_adder_case();
    zero_entry_pass1_case();

    for (int t = 0; t < TENANTS; t++)
      if (t >= 64 && t < 72)
        queue_install(unused_flow(), t, 1000 + random_below(4000));
      else if (t < 64 || t >= TENANTS - 64)
        queue_install(unused_flow(), t, random_below(4000));
    quiesce(16);

    pool_range(0, 71);
    for (int t = TENANTS - 64; t < TENANTS; t++)
      traffic_pool.push_back(t);
    snapshot_round("updates across the first pass", TRAFFIC_MIXED, 70);
    snapshot_round("updates across the first pass again", TRAFFIC_MIXED, TENANTS - 1);

    // the file full during the first pass
    pool_range(0, 62, 2);
    for (int t = TENANTS - 64; t < TENANTS; t += 2)
      traffic_pool.push_back(t);
    snapshot_round("one-bank tenants filling the file", TRAFFIC_ROTATE, 2);

    pool_range(1, 63, 2);
    snapshot_round("odd tenants filling the file", TRAFFIC_ROTATE, 63);

    pool_range(128, 254, 2);
    snapshot_round("even tenants 128 to 254 filling the file", TRAFFIC_ROTATE, 200);

    pool_range(257, 383, 2);
    snapshot_round("odd tenants 257 to 383 filling the file", TRAFFIC_ROTATE, 301);

    pool_range(384, 510, 2);
    snapshot_round("even tenants 384 to 510 filling the file", TRAFFIC_ROTATE, 510);

    realloc_quiet("after the snapshot rounds");
    check_registers("end of the snapshot run");
  endtask

  //--------------------------------------------------------------------------
  // apb (R7, S2, S6): register map and accesses that meet a reallocation

  task automatic wait_word_offered(int limit = 6000);
    longint began = cycle;
    while (alw_valid !== 1'b1) begin
      @(negedge clk);
      if (cycle - began > limit) begin
        fail($sformatf("no allowance word offered within %0d cycles", limit));
        break;
      end
    end
  endtask

  task automatic test_apb();
    logic [31:0] value;
    bit          error;
    longint      began;
    int          unmapped [$] = '{12'h034, 12'h038, 12'h100, 12'h400, 12'h7FC, 12'h001, 12'h016, 12'h803, 12'hFFE};
    int          written [$] = '{5, 511, 256, 0, 1, 255, 257};
    longint      first_words [$];

    // reset values
    check_registers("after reset");
    expect_register(ADDR_REALLOC_CYCLES, 32'd0, "after reset: REALLOC_CYCLES");
    expect_register(ADDR_TENANT_SUM, 32'd0, "after reset: TENANT_SUM");
    expect_register(ADDR_TENANT_DEMAND, 32'd0, "after reset: TENANT_DEMAND");
    check_param(0, "after reset");
    check_param(511, "after reset");

    // widths of the read-write registers
    write_register(ADDR_PERIOD, 32'hFFFF_FFFF);
    write_register(ADDR_CAPACITY, 32'hFFFF_FFFF);
    write_register(ADDR_TENANT_SEL, 32'hFFFF_FFFF);
    write_register(ADDR_INT_ENABLE, 32'hFFFF_FFFF);
    write_register(ADDR_CTRL, 32'hFFFF_FCFE);
    check_registers("all ones written");
    check_irq("all interrupts enabled, none set");
    write_register(ADDR_CTRL, 32'h0000_0001);
    expect_register(ADDR_CTRL, 32'd1, "TIMER_EN set");
    write_register(ADDR_CTRL, 32'h0000_0000);
    timer_epochs = 1'b0;
    expect_register(ADDR_CTRL, 32'd0, "TIMER_EN cleared");
    write_register(ADDR_PARAM + 12'd20, 32'hFFFF_FFFF);
    write_register(ADDR_PARAM + 12'd2044, 32'h1234_5678);
    write_register(ADDR_PARAM + 12'd1024, 32'h9ABC_DEF0);
    write_register(ADDR_PARAM, 32'h0102_0304);
    foreach (written[i])
      check_param(written[i], "PARAM written");

    // byte strobes
    write_register(ADDR_CAPACITY, 32'h0000_0000);
    write_register(ADDR_CAPACITY, 32'h00AA_BBCC, 4'b0001);
    write_register(ADDR_CAPACITY, 32'h00DD_EEFF, 4'b0100);
    write_register(ADDR_PERIOD, 32'h0001_2345, 4'b0010);
    write_register(ADDR_TENANT_SEL, 32'h0000_0100, 4'b0010);
    write_register(ADDR_INT_ENABLE, 32'h0000_0000, 4'b1110);
    for (int b = 0; b < 4; b++)
      write_register(ADDR_PARAM + 12'd28, 32'h1122_3344 << (b * 2), 4'b0001 << b);
    write_register(ADDR_PARAM + 12'd32, 32'hFFFF_FFFF, 4'b0000);
    check_param(7, "strobes");
    check_param(8, "no strobe");
    write_register(ADDR_CTRL, 32'h0000_0100, 4'b0001);
    check_registers("strobes");

    // read-only registers refuse writes
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_REMAINDER, 32'hFFFF_FFFF);
    write_register(ADDR_TENANT_SUM, 32'hFFFF_FFFF);
    write_register(ADDR_TENANT_DEMAND, 32'hFFFF_FFFF);
    write_register(ADDR_SHARE, 32'hFFFF_FFFF);
    write_register(ADDR_REALLOC_CYCLES, 32'hFFFF_FFFF);
    expect_register(ADDR_TENANT_SUM, 32'd0, "TENANT_SUM after a write");
    expect_register(ADDR_REALLOC_CYCLES, 32'd0, "REALLOC_CYCLES after a write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_register(12'(unmapped[i]), 32'd0, "unmapped address");
      write_register(12'(unmapped[i]), 32'hFFFF_FFFF);
    end
    check_registers("unmapped writes");

    // W1C and the write that clears ERR_COUNT
    write_register(ADDR_INT_ENABLE, 32'h3F);
    queue_update(update_word(OP_ILLEGAL, 5, 5, 5));
    queue_update(update_word(OP_REMOVE, 6, 5, 0));
    quiesce(16);
    expect_register(ADDR_INT_STATUS, 32'h0C, "two errors");
    check_irq("two errors");
    write_register(ADDR_INT_STATUS, 32'h04);
    expect_register(ADDR_INT_STATUS, 32'h08, "one error bit cleared");
    write_register(ADDR_ERR_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_INT_STATUS, 32'h3F);
    check_registers("cleared");
    check_irq("cleared");

    // accesses that start during initialisation wait and complete after it
    core_reset(8, 1'b0);
    fork
      begin
        write_register(ADDR_CAPACITY, 32'd54321);
        if (apb_ended < init_end_cycle || core_initialising)
          fail("a write started during initialisation completed before initialisation ended");
        write_register(ADDR_PARAM + 12'd36, 32'h0500_0777);
        expect_register(ADDR_TENANT_SUM, 32'd0, "sum read after initialisation");
      end
      wait_initialisation();
    join
    check_registers("after accesses during initialisation");
    check_param(9, "written during initialisation");

    // parameter and sum accesses during a reallocation, held by alw_ready
    for (int t = 0; t < 8; t++) begin
      give_demand(2 * t, 5000 + 1000 * t);
      set_param(2 * t, 3000, t + 1);
    end
    quiesce(16);
    select_tenant(6);
    ready_mode = READY_LOW;
    start_reallocation();
    read_register(ADDR_TENANT_SUM, value);
    check_sum_read(6, longint'(value), apb_began, apb_ended, "sum read in the first pass");
    check_param(4, "read in the first pass");
    write_register(ADDR_PARAM + 12'd8, 32'h0300_0123);
    if (apb_waits > 16)
      fail($sformatf("PARAM write during a reallocation waited %0d pclk cycles", apb_waits));
    check_status("parameter write pending");
    check_param(2, "pending write merged into the read");
    began = cycle;
    write_register(ADDR_PARAM + 12'd12, 32'h0400_0456);
    if (apb_waits > 16)
      fail($sformatf("second PARAM write during a reallocation waited %0d pclk cycles", apb_waits));
    expect_register(ADDR_INT_STATUS, 32'(int_status), "after the dropped write");
    check_irq("after the dropped write");
    check_param(3, "dropped write");
    wait_word_offered();
    wait_cycles(40);
    write_register(ADDR_CTRL, 32'h0000_0200, 4'b0010);
    ready_mode = READY_HIGH;
    wait_cycles(40);
    note_abort();
    check_status("after the abort");
    check_param(2, "pending write applied at the abort");
    check_param(3, "dropped write after the abort");
    write_register(ADDR_INT_STATUS, 32'h3F);

    // a start while one runs is held, and a third is dropped
    ready_mode = READY_LOW;
    start_reallocation();
    start_reallocation();
    start_reallocation();
    check_status("start held");
    ready_mode = READY_HIGH;
    wait_streams(streams_done + 2);
    quiesce(16);
    check_status("held start done");
    wait_cycles(3000);
    if (stream_open)
      fail("a third start, given while one was held, was not dropped");

    // a PARAM write with no strobe still takes the pending register
    ready_mode = READY_LOW;
    start_reallocation();
    write_register(ADDR_PARAM + 12'd40, 32'hFFFF_FFFF, 4'b0000);
    check_status("write with no strobe pending");
    write_register(ADDR_PARAM + 12'd44, 32'h0000_0044);
    write_register(ADDR_CTRL, 32'h0000_0200, 4'b0010);
    note_abort();
    ready_mode = READY_HIGH;
    check_param(10, "write with no strobe");
    check_param(11, "write dropped behind a write with no strobe");
    check_status("after the abort of the strobe case");
    write_register(ADDR_INT_STATUS, 32'h3F);

    // the timer starts a reallocation every PERIOD cycles
    quiesce(16);
    write_register(ADDR_PERIOD, 32'd3000);
    write_register(ADDR_CTRL, 32'd1);
    start_floor = apb_began;
    wait_streams(streams_done + 1, 8000);
    first_words.push_back(stream_first_cycle);
    wait_streams(streams_done + 1, 8000);
    first_words.push_back(stream_first_cycle);
    wait_streams(streams_done + 1, 8000);
    first_words.push_back(stream_first_cycle);
    write_register(ADDR_CTRL, 32'd0);
    wait_busy_clear();
    for (int i = 1; i < first_words.size(); i++)
      if (first_words[i] - first_words[i - 1] < 3000 || first_words[i] - first_words[i - 1] > 3004)
        fail($sformatf("reallocations %0d cycles apart with PERIOD 3000", first_words[i] - first_words[i - 1]));
    write_register(ADDR_INT_STATUS, 32'h3F);
    check_registers("after the timer");

    // S6: a sum read while a delta is held in the first pass
    pool_range(0, 30, 2);
    start_reallocation();
    traffic_start(TRAFFIC_ROTATE, 3000);
    wait_cycles(120);
    traffic_stop();
    wait_cycles(8);
    check_sum(14, "sum read with a held delta in the first pass");
    check_sum(0, "sum read with a held delta in the first pass");
    wait_streams(streams_done + 1);
    quiesce(16);

    // R7: no access starves during a one-bank stream outside the first pass
    pool_range(0, 126, 2);
    traffic_start(TRAFFIC_ROTATE, 3000);
    for (int i = 0; i < 12; i++) begin
      check_sum(200, "sum read during a one-bank stream");
      check_param(2, "PARAM read during a one-bank stream");
    end
    traffic_stop();
    quiesce(16);
    check_sums('{0, 2, 126}, "after the one-bank stream");
    realloc_quiet("end of the apb run");
    check_registers("end of the apb run");
  endtask

  //--------------------------------------------------------------------------
  // abort (R7, S2, S5)

  // START and ABORT written together early in pass 1, over and over, while one-bank
  // traffic keeps the coalescing file nearly full. The new fence then opens while the
  // aborted pass still has demands on their way, and the stalls make some aborts leave
  // their last request up for one more edge, which is the latest such demand can come.
  // Only the last reallocation completes, and its words are checked.
  localparam int RESTARTS = 16;

  task automatic restart_in_pass1();
    logic [31:0] value;
    bit          error;
    int          expected;

    ready_mode = READY_HIGH;
    pool_range(256, 382, 2);
    traffic_start(TRAFFIC_ROTATE, 4000);
    wait_cycles(100);
    expected = streams_done + 1;
    start_reallocation();
    wait_cycles(150);
    repeat (RESTARTS) begin
      wait_cycles(random_below(24));
      apb_transfer(1'b1, ADDR_CTRL, 32'h0000_0300, 4'b0010, value, error);
      if (error)
        fail("START and ABORT written together in pass 1 completed with pslverr");
      int_status[DONE] = 1'b1;
      apply_pending();
      epoch = (epoch + 1) % 16;
      start_floor = apb_began;
      start_write_cycle = apb_began;
    end
    aborted_known = 1'b0;
    traffic_stop();
    wait_streams(expected);
    quiesce(16);
    aborted_known = 1'b1;
    check_status("after restarts in pass 1");
    check_sums('{0, 3, 256, 382}, "after restarts in pass 1");
  endtask

  task automatic test_abort();
    logic [39:0] offered;
    int          words_before;
    logic [31:0] value;
    bit          error;

    for (int t = 0; t < 16; t++) begin
      give_demand(3 * t, 2000 + 700 * t);
      set_param(3 * t, 1500, 1 + t);
    end
    write_register(ADDR_CAPACITY, 32'd30000);
    realloc_quiet("before the aborts");

    // S5: abort with a word offered and alw_ready low
    ready_mode = READY_LOW;
    start_reallocation();
    wait_word_offered();
    wait_cycles(60);
    offered = alw_data;
    words_before = words_taken;
    write_register(ADDR_CTRL, 32'h0000_0200, 4'b0010);
    wait_cycles(200);
    if (alw_valid !== 1'b1 || alw_data !== offered)
      fail("the word offered at the abort was withdrawn");
    note_abort();
    stream_open = 1'b0;
    check_status("abort with a word offered");
    check_registers("abort with a word offered");
    ready_mode = READY_HIGH;
    wait_cycles(300);
    if (words_taken - words_before != 1)
      fail($sformatf("%0d words taken after the abort, expected the one offered", words_taken - words_before));
    if (taken_tenant_last() != int'(offered[32:24]))
      fail("the word taken after the abort is not the one offered");
    stream_open = 1'b0;
    expect_register(ADDR_INT_STATUS, 32'(int_status), "abort with a word offered: INT_STATUS");

    // the next reallocation afterwards
    realloc_quiet("after an abort");

    // abort with words flowing
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    words_before = words_taken;
    start_reallocation();
    wait (words_taken > words_before + 120);
    write_register(ADDR_CTRL, 32'h0000_0200, 4'b0010);
    offered = alw_data;
    words_before = words_taken + (alw_valid === 1'b1 ? 1 : 0);
    ready_mode = READY_HIGH;
    wait_cycles(300);
    if (words_taken != words_before)
      fail($sformatf("%0d words taken after the abort, expected %0d", words_taken, words_before));
    note_abort();
    check_status("abort with words flowing");

    // START and ABORT together: the running reallocation ends and a new one starts
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    words_before = words_taken;
    start_reallocation();
    wait (words_taken > words_before + 40);
    ready_mode = READY_LOW;
    wait_cycles(2);
    wait_word_offered();
    wait_cycles(2);
    offered = alw_data;
    words_before = words_taken;
    apb_transfer(1'b1, ADDR_CTRL, 32'h0000_0300, 4'b0010, value, error);
    if (error)
      fail("START and ABORT written together completed with pslverr");
    int_status[DONE] = 1'b1;
    apply_pending();
    aborted_known = 1'b0;
    epoch = (epoch + 1) % 16;
    start_write_cycle = apb_began;
    wait_cycles(100);
    if (alw_valid !== 1'b1 || alw_data !== offered)
      fail("the word offered at START and ABORT was withdrawn");
    ready_mode = READY_HIGH;
    wait_cycles(20);
    if (words_taken - words_before != 1)
      fail($sformatf("%0d words taken right after START and ABORT, expected the one offered", words_taken - words_before));
    stream_open = 1'b0;
    stream_end_cycle = cycle;
    wait_streams(streams_done + 1);
    quiesce(16);
    aborted_known = 1'b1;
    check_status("after START and ABORT together");

    // abort with no reallocation does nothing
    read_register(ADDR_STATUS, value);
    write_register(ADDR_CTRL, 32'h0000_0200, 4'b0010);
    words_before = words_taken;
    wait_cycles(200);
    expect_register(ADDR_STATUS, value, "abort with no reallocation");
    if (words_taken != words_before)
      fail("words sent after an abort with no reallocation");

    // abort in the first pass, then a pending write applied by the abort
    ready_mode = READY_LOW;
    start_reallocation();
    set_param(9, 2222, 9);
    check_status("pending write before the abort");
    write_register(ADDR_CTRL, 32'h0000_0200, 4'b0010);
    words_before = words_taken;
    note_abort();
    check_param(9, "pending write applied by the abort");
    check_status("abort in the first pass");
    ready_mode = READY_HIGH;
    wait_cycles(3000);
    if (words_taken != words_before)
      fail("words sent after an abort in the first pass");

    restart_in_pass1();
    realloc_quiet("after the aborts");
    check_registers("end of the abort run");
  endtask

  //--------------------------------------------------------------------------
  // backpressure: random ready patterns and update gaps

  task automatic test_backpressure();
    int modes [4] = '{READY_RANDOM, READY_RANDOM, READY_BURSTS, READY_RANDOM};
    int percents [4] = '{50, 10, 50, 90};

    for (int t = 0; t < 96; t++) begin
      queue_install(unused_flow(), 5 * t, random_below(6000));
      set_param(5 * t, random_below(3000), random_below(256));
    end
    write_register(ADDR_CAPACITY, 32'(150000 + random_below(100000)));
    quiesce(16);

    pool_range(0, 475, 5);
    update_gap_percent = 30;
    traffic_start(TRAFFIC_MIXED, 6000);
    for (int i = 0; i < 4; i++) begin
      ready_mode = modes[i];
      ready_percent = percents[i];
      start_reallocation();
      wait_streams(streams_done + 1, 12000);
    end
    traffic_stop();
    update_gap_percent = 0;
    ready_mode = READY_HIGH;
    quiesce(16);
    check_sums('{0, 5, 100, 475}, "after backpressure");
    realloc_quiet("after backpressure");

    // REALLOC_CYCLES saturates
    ready_mode = READY_LOW;
    start_reallocation();
    wait_cycles(66000);
    ready_mode = READY_HIGH;
    wait_streams(streams_done + 1);
    quiesce(16);
    expect_register(ADDR_REALLOC_CYCLES, 32'hFFFF, "reallocation held for 66,000 cycles: REALLOC_CYCLES");
    check_registers("end of the backpressure run");
  endtask

  //--------------------------------------------------------------------------
  // reset_core (R3): rst_n alone

  task automatic random_state(int tenants);
    for (int i = 0; i < tenants; i++) begin
      queue_install(unused_flow(), random_below(TENANTS), random_below(RATE_MAX + 1));
      if (i % 2 == 0)
        set_param(random_below(TENANTS), $urandom(), 0);
    end
    write_register(ADDR_CAPACITY, $urandom());
    write_register(ADDR_INT_ENABLE, 32'h3F);
    write_register(ADDR_PERIOD, 32'(100 + random_below(9000)));
    queue_update(update_word(OP_ILLEGAL, 0, 0, 0));
    quiesce(16);
  endtask

  task automatic check_cleared(int step, string what);
    // An update offered across the reset is taken after initialisation, so sums follow the model.
    for (int t = random_below(step); t < TENANTS; t += step) begin
      check_sum(t, what);
      expect_register(ADDR_TENANT_DEMAND, 32'd0, $sformatf("%s: TENANT_DEMAND of %0d", what, t));
      expect_register(ADDR_PARAM + 12'(4 * t), 32'd0, $sformatf("%s: PARAM[%0d]", what, t));
    end
  endtask

  task automatic check_reset_values(string what);
    check_registers(what);
    expect_register(ADDR_REALLOC_CYCLES, 32'd0, {what, ": REALLOC_CYCLES"});
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    bit          error;
    longint      taken;

    // mid-traffic with a sum read waiting in the first pass
    random_state(64);
    pool_range(0, 511, 7);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    traffic_start(TRAFFIC_MIXED, RATE_MAX);
    start_reallocation();
    fork
      apb_transfer(1'b0, ADDR_TENANT_SUM, 32'd0, 4'd0, value, error);
      begin
        wait_cycles(150);
        traffic_on = 1'b0;
        core_reset(4);
      end
    join
    if (!error)
      fail("a sum read in progress when rst_n fell completed without pslverr");
    ready_mode = READY_HIGH;
    check_reset_values("after rst_n in mid-traffic");
    check_cleared(1, "after rst_n in mid-traffic");

    // an update offered through initialisation and a write that waits for it
    random_state(32);
    core_reset(4, 1'b0);
    record_takes = 1'b1;
    take_cycles.delete();
    queue_install(77, 33, 4321);
    fork
      write_register(ADDR_PERIOD, 32'd777);
      wait_initialisation();
    join
    if (take_cycles.size() != 1 || take_cycles[0] != init_end_cycle + 1)
      fail($sformatf("update offered through initialisation taken at cycle %0d, initialisation ended at %0d",
                     take_cycles.size() != 0 ? take_cycles[0] : 0, init_end_cycle));
    record_takes = 1'b0;
    quiesce(16);
    check_sums('{33}, "update offered through initialisation");
    check_reset_values("after a write during initialisation");

    // an access in the first cycle after initialisation
    random_state(16);
    core_reset(4);
    read_register(ADDR_STATUS, value);
    if (apb_began > init_end_cycle + 6)
      fail("the read after initialisation did not start in its first pclk cycle");
    if (value != 32'd0)
      fail($sformatf("STATUS reads %h in the first cycle after initialisation", value));
    check_reset_values("after an access in the first cycle after initialisation");

    // minimum length from random states, in mid-traffic and mid-reallocation
    for (int round = 0; round < 3; round++) begin
      random_state(24);
      ready_mode = READY_RANDOM;
      traffic_start(TRAFFIC_MIXED, RATE_MAX);
      start_reallocation();
      wait_cycles(200 + random_below(1800));
      traffic_on = 1'b0;
      core_reset(4);
      ready_mode = READY_HIGH;
      check_reset_values($sformatf("after minimum rst_n, round %0d", round));
      check_cleared(37, $sformatf("after minimum rst_n, round %0d", round));
    end

    // rst_n in the first pass with the coalescing file full, so deltas are held in every
    // entry when the reset comes
    pool_range(256, 382, 2);
    start_reallocation();
    traffic_start(TRAFFIC_ROTATE, RATE_MAX);
    wait_cycles(300);
    traffic_on = 1'b0;
    core_reset(4);
    check_reset_values("after rst_n with the file full");
    check_sums(traffic_pool, "after rst_n with the file full");

    // the block still works
    give_demand(3, 700);
    set_param(3, 500, 4);
    realloc_quiet("after the core resets");
  endtask

  //--------------------------------------------------------------------------
  // reset_apb (R7, S3): prst_n alone

  task automatic test_reset_apb();
    int          tenant;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int          normal;
    int          waited;
    bit          hold;
    bit          completed;
    bit          reset_seen;
    bit          error;
    real         phase;
    int          expected;

    // an interrupt that stays set through every APB reset
    write_register(ADDR_INT_ENABLE, 32'h08);
    queue_update(update_word(OP_ILLEGAL, 0, 0, 0));
    quiesce(16);
    check_irq("before the APB resets");

    // update traffic that the APB resets must not disturb
    for (int t = 0; t < 64; t++)
      queue_install(unused_flow(), 8 * t, random_below(5000));
    pool_range(0, 511, 8);
    traffic_start(TRAFFIC_MIXED, 5000);

    // length of an undisturbed PARAM write
    write_register(ADDR_PARAM + 12'd4, 32'h0101_0101);
    normal = apb_waits + 2;

    // prst_n falls in each cycle of a PARAM write, at a random phase of pclk. In even
    // rounds the master holds the transfer through the reset, in odd ones it drops it.
    for (int k = 0; k <= normal + 1; k++) begin
      tenant = (173 * k + 29) % TENANTS;
      old_value = param_word(tenant);
      new_value = $urandom();
      hold = k % 2 == 0;
      phase = 0.1 + 0.8 * real'(random_below(1000)) / 1000.0;
      completed = 1'b0;
      reset_seen = 1'b0;
      error = 1'b0;
      waited = 0;

      while (apb_lock)
        @(negedge pclk);
      apb_lock = 1'b1;
      @(negedge pclk);
      next_apb_psel = 1'b1;
      next_apb_penable = 1'b0;
      next_apb_pwrite = 1'b1;
      next_apb_paddr = ADDR_PARAM + 12'(4 * tenant);
      next_apb_pwdata = new_value;
      next_apb_pstrb = 4'hF;
      -> drive_inputs;

      fork
        begin
          repeat (k) @(posedge pclk);
          #(pclk_period * phase);
          apb_reset(4);
        end
        begin
          @(negedge pclk);
          next_apb_penable = 1'b1;
          -> drive_inputs;
          #0.01;
          while (!completed && waited < 400) begin
            if (prst_n !== 1'b1) begin
              reset_seen = 1'b1;
              if (!hold) begin
                next_apb_psel = 1'b0;
                next_apb_penable = 1'b0;
                -> drive_inputs;
                break;
              end
            end else if (apb_pready === 1'b1) begin
              completed = 1'b1;
              error = apb_pslverr;
              break;
            end
            @(negedge pclk);
            waited++;
          end
        end
      join
      if (hold && !completed)
        fail($sformatf("write held through prst_n (cycle %0d of the transfer) never completed", k));
      else if (hold && reset_seen && !error)
        fail($sformatf("write held through prst_n (cycle %0d of the transfer) completed without pslverr", k));
      else if (!hold && !reset_seen && !completed)
        fail($sformatf("write before prst_n (cycle %0d of the transfer) never completed", k));
      @(negedge pclk);
      next_apb_psel = 1'b0;
      next_apb_penable = 1'b0;
      next_apb_pwrite = 1'b0;
      -> drive_inputs;
      apb_lock = 1'b0;

      // the write is whole or absent, on its own tenant
      read_register(ADDR_PARAM + 12'(4 * tenant), value);
      if (value == new_value) begin
        param_cap[tenant] = int'(value[23:0]);
        param_weight[tenant] = int'(value[31:24]);
      end else if (value != old_value)
        fail($sformatf("prst_n in cycle %0d of a PARAM[%0d] write: reads %h, neither the old %h nor the new %h",
                       k, tenant, value, old_value, new_value));
      if (completed && !error && value != new_value)
        fail($sformatf("PARAM[%0d] write completed without error before prst_n but was lost", tenant));
      check_irq($sformatf("after prst_n in cycle %0d", k));
    end

    // an access in the first cycle after prst_n ends
    for (int i = 0; i < 3; i++) begin
      @(posedge pclk);
      #0.2;
      apb_reset(4);
      read_register(ADDR_PARAM + 12'd4, value);
      if (value != param_word(1))
        fail($sformatf("PARAM[1] reads %h in the first cycle after prst_n, expected %h", value, param_word(1)));
      write_register(ADDR_PARAM + 12'd8, 32'(i));
      check_param(2, "write in the first cycle after prst_n");
    end

    // APB resets during a reallocation held by alw_ready
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    expected = streams_done + 1;
    start_reallocation();
    for (int i = 0; i < 6; i++) begin
      wait_cycles(200 + random_below(200));
      #(pclk_period * real'(random_below(1000)) / 1000.0);
      apb_reset(4 + random_below(3));
    end
    traffic_stop();
    wait_streams(expected);
    ready_mode = READY_HIGH;
    quiesce(16);
    check_irq("after the APB resets");

    for (int t = 0; t < TENANTS; t++)
      check_param(t, "after the APB resets");
    check_sums('{0, 8, 256, 504}, "after the APB resets");
    realloc_quiet("after the APB resets");
    expect_register(ADDR_INT_STATUS, 32'(int_status), "end of the reset_apb run: INT_STATUS");
  endtask

  //--------------------------------------------------------------------------
  // reset_both (S3): both resets together and overlapping

  task automatic core_reset_assert();
    next_rst_n = 1'b0;
    -> drive_inputs;
    core_reset_count++;
    core_initialising = 1'b1;
    reset_edges = 0;
    core_reset_for_allowance = 1'b1;
    core_reset_for_update = 1'b1;
    model_core_reset();
    update_queue.delete();
    stream_open = 1'b0;
    stream_end_cycle = cycle;
    start_floor = 0;
  endtask

  task automatic core_reset_release();
    next_rst_n = 1'b1;
    -> drive_inputs;
    core_release_cycle = cycle;
  endtask

  task automatic test_reset_both();
    real         core_length;
    real         apb_length;
    real         gap;
    logic [31:0] value;
    bit          error;

    core_length = clk_period * 4.0;
    apb_length = pclk_period * 4.0;
    for (int scenario = 0; scenario < 5; scenario++) begin
      random_state(32);
      pool_range(0, 511, 3);
      ready_mode = READY_RANDOM;
      traffic_start(TRAFFIC_MIXED, RATE_MAX);
      start_reallocation();
      wait_cycles(100 + random_below(2000));
      traffic_on = 1'b0;
      #(pclk_period * real'(random_below(1000)) / 1000.0);
      gap = clk_period * (0.5 + real'(random_below(1000)) / 1000.0);
      case (scenario)
        0: begin
          core_reset_assert();
          next_prst_n = 1'b0;
          -> drive_inputs;
          apb_reset_count++;
          #(core_length);
          core_reset_release();
          #(apb_length - core_length);
          next_prst_n = 1'b1;
          -> drive_inputs;
        end
        1: begin
          core_reset_assert();
          #(gap);
          next_prst_n = 1'b0;
          -> drive_inputs;
          apb_reset_count++;
          #(core_length - gap + 0.1);
          core_reset_release();
          #(apb_length);
          next_prst_n = 1'b1;
          -> drive_inputs;
        end
        2: begin
          next_prst_n = 1'b0;
          -> drive_inputs;
          apb_reset_count++;
          #(apb_length - gap);
          core_reset_assert();
          #(gap);
          next_prst_n = 1'b1;
          -> drive_inputs;
          #(core_length);
          core_reset_release();
        end
        3: begin
          next_prst_n = 1'b0;
          -> drive_inputs;
          apb_reset_count++;
          #(gap);
          core_reset_assert();
          #(core_length);
          core_reset_release();
          #(apb_length);
          next_prst_n = 1'b1;
          -> drive_inputs;
        end
        default: begin
          core_reset_assert();
          #(gap);
          next_prst_n = 1'b0;
          -> drive_inputs;
          apb_reset_count++;
          #(apb_length);
          next_prst_n = 1'b1;
          -> drive_inputs;
          #(core_length);
          core_reset_release();
        end
      endcase
      ready_mode = READY_HIGH;

      // an access in the first cycle after both resets end
      read_register(ADDR_CAPACITY, value);
      if (value != 32'd100000)
        fail($sformatf("scenario %0d: CAPACITY reads %0d right after the resets", scenario, value));
      wait_initialisation();
      check_reset_values($sformatf("after both resets, scenario %0d", scenario));
      check_cleared(41, $sformatf("after both resets, scenario %0d", scenario));
    end

    // prst_n drops a PARAM read that waits in the core for the first pass, and a new read
    // follows at once. rst_n then comes while the core still runs the dropped access, so the
    // new read has not been taken and must complete normally after initialisation.
    ready_mode = READY_LOW;
    start_reallocation();
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1'b1;
    @(negedge pclk);
    next_apb_psel = 1'b1;
    next_apb_penable = 1'b0;
    next_apb_pwrite = 1'b0;
    next_apb_paddr = ADDR_PARAM + 12'd20;
    next_apb_pstrb = 4'd0;
    -> drive_inputs;
    @(negedge pclk);
    next_apb_penable = 1'b1;
    -> drive_inputs;
    repeat (20) @(negedge pclk);
    if (apb_pready !== 1'b0)
      fail("a PARAM read in the first pass did not wait");
    next_prst_n = 1'b0;
    next_apb_psel = 1'b0;
    next_apb_penable = 1'b0;
    -> drive_inputs;
    apb_reset_count++;
    #(pclk_period * 4.0);
    next_prst_n = 1'b1;
    -> drive_inputs;
    apb_lock = 1'b0;
    fork
      apb_transfer(1'b0, ADDR_CAPACITY, 32'd0, 4'd0, value, error);
      begin
        wait_cycles(40);
        core_reset(4);
      end
    join
    if (error || value != 32'd100000)
      fail($sformatf("a read raised behind a dropped access and held over rst_n gave %h with pslverr %0d", value, error));
    ready_mode = READY_HIGH;
    check_reset_values("after a dropped access and both resets");

    give_demand(10, 900);
    set_param(10, 300, 2);
    realloc_quiet("after both resets");
  endtask

  //--------------------------------------------------------------------------
  // replay of a case written by the reference model

  task automatic test_replay();
    string       name;
    int          file;
    logic [63:0] entry;
    logic [31:0] value;
    bit          error;
    longint      began;
    int          compared = 0;

    if (!$value$plusargs("case=%s", name)) begin
      fail("the replay run needs +case=FILE");
      return;
    end
    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be opened", name));
      return;
    end
    $fclose(file);
    $readmemh(name, replay_memory);

    // The case's own expectations stand in for the register model here.
    allocation_checks = 1'b0;
    epoch_checks = 1'b0;
    irq_checks = 1'b0;
    keep_taken_words = 1'b1;
    ready_mode = READY_HIGH;

    for (int line = 0; line <= 131071; line++) begin
      entry = replay_memory[line];
      if ($isunknown(entry)) begin
        fail($sformatf("%s: line %0d is missing or unreadable, and no END came before it", name, line + 1));
        return;
      end
      case (entry[63:60])
        4'd0: begin
          $display("replay of %s: %0d lines, %0d allowance words compared", name, line + 1, compared);
          return;
        end
        4'd1: begin
          update_queue.push_back(entry[39:0]);
          wait_updates_taken();
        end
        4'd2: begin
          wait_updates_taken();
          repeat (entry[31:0]) @(negedge clk);
        end
        4'd3: begin
          apb_transfer(1'b1, entry[43:32], entry[31:0], 4'hF, value, error);
          if (error != entry[56])
            fail($sformatf("%s line %0d: write of %h to %h: pslverr %0d, expected %0d", name, line + 1, entry[31:0], entry[43:32], error, entry[56]));
        end
        4'd4: begin
          apb_transfer(1'b0, entry[43:32], 32'd0, 4'd0, value, error);
          if (error != entry[56] || value != entry[31:0])
            fail($sformatf("%s line %0d: read of %h gives %h pslverr %0d, expected %h pslverr %0d",
                           name, line + 1, entry[43:32], value, error, entry[31:0], entry[56]));
        end
        4'd5: begin
          began = cycle;
          while (taken_words.size() == 0 && cycle - began < 40000)
            @(negedge clk);
          if (taken_words.size() == 0) begin
            fail($sformatf("%s line %0d: no allowance word taken within 40,000 cycles", name, line + 1));
            return;
          end
          if (taken_words[0] != entry[39:0])
            fail($sformatf("%s line %0d: allowance word %h, expected %h", name, line + 1, taken_words[0], entry[39:0]));
          void'(taken_words.pop_front());
          compared++;
        end
        4'd6: begin
          wait_updates_taken();
          repeat (64) @(negedge clk);
        end
        4'd7: begin
          core_reset(8, 1'b0);
          repeat (300) @(negedge clk);
          if (core_initialising)
            fail($sformatf("%s line %0d: initialisation still running 300 cycles after the reset", name, line + 1));
        end
        default: begin
          fail($sformatf("%s line %0d: unknown command %0d", name, line + 1, entry[63:60]));
          return;
        end
      endcase
    end
    fail($sformatf("%s: no END within %0d lines", name, 131072));
  endtask

  //--------------------------------------------------------------------------
  // merge_tail: the second place of the merge queue

  // In the first pass, with the file full of even tenants, engine 0 frees one entry every
  // three edges and each new tenant waits at the head for it. A change of the tenant that
  // engine 0 picks at that free keeps its entry valid at D3, so no entry is freed for six
  // edges, and the update taken two cycles after the next new tenant is pushed behind it.
  // Entries are refilled and drained in index order, so the entry picked holds the tenant
  // installed 31 new tenants before the last one. With the first install taken at r - 6,
  // pass 1 reads tenant 295 at the one edge where that update waits in the second place.
  localparam int TAIL_FILL = 150;
  localparam int TAIL_JOIN_BACK = 31;
  localparam int TAIL_FIRST_TAKE = -6;
  localparam int TAIL_JOIN_TAKE = 379;
  localparam int TAIL_TENANT = 295;

  task automatic offer_stream_from_setup(logic [39:0] words [$], int offset, output longint setup);
    @(posedge apb_psel);
    setup = cycle;
    offer_at(words[0], setup + pass1_lead + offset);
    for (int i = 1; i < words.size(); i++)
      queue_update(words[i]);
  endtask

  // TENANT_SUM read raised while the last update of the stream is still in the merge queue
  task automatic read_behind_stream(int count);
    logic [31:0] value;
    while (take_cycles.size() < count)
      @(negedge clk);
    read_register(ADDR_TENANT_SUM, value);
    check_sum_read(TAIL_TENANT, longint'(value), apb_began, apb_ended, "sum read with the merge queue full");

    // The read waits for the end of pass 1, hundreds of edges after the update, so it holds it.
    if (longint'(value) != tenant_sum[TAIL_TENANT])
      fail($sformatf("sum read with the merge queue full: TENANT_SUM of tenant %0d reads %0d, expected %0d",
                     TAIL_TENANT, value, tenant_sum[TAIL_TENANT]));
  endtask

  // A TENANT_SUM read that waits for pass 1 is taken nine edges after the last snapshot
  // request. From that request on, engine 0 has its bank at every edge and frees an entry
  // every other edge, unless a merge joins the entry it drains. The stream fills the file
  // with new even tenants during pass 1 and then sends changes, each to the tenant whose
  // entry engine 0 drains when the change merges, so no entry is freed from there on. The
  // next new tenant then waits at the head and the install of tenant 295 is pushed behind
  // it. Holding the eleventh change back by one cycle moves the merges onto the edges at
  // which engine 0 picks, the one phase in which the second place is still full at the
  // read's edge, r + 720. The install behind is taken at r + 717, three edges before the
  // read, so the read must hold it.
  localparam int CHAIN_FILL = 250;
  localparam int CHAIN_HELD = 10;
  localparam int CHAIN_HELD_TAKE = 701;
  localparam int CHAIN_WAIT_TAKE = 715;
  localparam int CHAIN_BEHIND_TAKE = 717;

  // install changed by each change, counted back from the last install of the fill
  localparam int CHAIN_BACK [17] = '{31, 30, 29, 28, 28, 27, 26, 26, 25, 24, 23, 23, 22, 21, 20, 19, 18};

  task automatic read_behind_chain();
    logic [39:0] words [$];
    logic [39:0] held [$];
    int          flows [$];
    int          rates [$];
    int          placed [$];
    logic [31:0] read_values [$];
    longint      read_began [$];
    longint      read_ended [$];
    longint      setup;
    longint      r;
    int          install;
    int          expected;
    bit          done [$];

    select_tenant(TAIL_TENANT);
    repeat (8)
      if (done.size() == 0) begin
        // fill, changes, the tenant that waits and the install behind it
        words.delete();
        flows.delete();
        rates.delete();
        for (int i = 0; i <= CHAIN_FILL; i++) begin
          flows.push_back(unused_flow());
          rates.push_back(1 + random_below(1000));
          plan_valid[flows[i]] = 1'b1;
          words.push_back(update_word(OP_INSTALL, flows[i], 256 + 2 * (i % 128), rates[i]));
        end
        foreach (CHAIN_BACK[j]) begin
          install = CHAIN_FILL - 1 - CHAIN_BACK[j];
          rates[install]++;
          words.insert(CHAIN_FILL + j, update_word(OP_UPDATE, flows[install], 256 + 2 * (install % 128), rates[install]));
        end
        flows.push_back(unused_flow());
        words.push_back(update_word(OP_INSTALL, flows[CHAIN_FILL + 1], TAIL_TENANT, 1 + random_below(RATE_MAX)));
        foreach (flows[i])
          plan_valid[flows[i]] = 1'b0;
        held.delete();
        for (int i = CHAIN_FILL + CHAIN_HELD; i < words.size(); i++)
          held.push_back(words[i]);
        words = words[0:CHAIN_FILL + CHAIN_HELD - 1];

        expected = streams_done + 1;
        quiesce(16);
        record_takes = 1'b1;
        take_cycles.delete();
        read_values.delete();
        read_began.delete();
        read_ended.delete();
        fork
          start_reallocation();
          begin
            offer_stream_from_setup(words, TAIL_FIRST_TAKE, setup);
            while (take_cycles.size() < words.size())
              @(negedge clk);
            // one cycle later than the port would take it
            repeat (2)
              @(negedge clk);
            foreach (held[i])
              queue_update(held[i]);
          end
          begin
            logic [31:0] value;
            while (take_cycles.size() < 20)
              @(negedge clk);
            read_register(ADDR_TENANT_SUM, value);
            read_values.push_back(value);
            read_began.push_back(apb_began);
            read_ended.push_back(apb_ended);
          end
        join
        wait_updates_taken();
        wait_streams(expected);
        quiesce(16);
        record_takes = 1'b0;
        measure_pass1(setup, r);
        placed.delete();
        foreach (take_cycles[i])
          placed.push_back(int'(take_cycles[i] - r));

        check_sum_read(TAIL_TENANT, longint'(read_values[0]), read_began[0], read_ended[0], "sum read behind the change chain");
        if (placed.size() != words.size() + held.size())
          fail($sformatf("change chain: %0d takes for %0d updates", placed.size(), words.size() + held.size()));
        else if (placed[0] == TAIL_FIRST_TAKE) begin
          done.push_back(1'b1);
          if (placed[words.size()] != CHAIN_HELD_TAKE || placed[placed.size() - 2] != CHAIN_WAIT_TAKE
              || placed[placed.size() - 1] != CHAIN_BEHIND_TAKE)
            fail($sformatf("change chain: held change, waiting tenant and install behind taken at r+%0d, r+%0d and r+%0d, planned r+%0d, r+%0d and r+%0d",
                           placed[words.size()], placed[placed.size() - 2], placed[placed.size() - 1],
                           CHAIN_HELD_TAKE, CHAIN_WAIT_TAKE, CHAIN_BEHIND_TAKE));
          else if (longint'(read_values[0]) != tenant_sum[TAIL_TENANT])
            fail($sformatf("sum read with the second place full: TENANT_SUM of tenant %0d reads %0d, expected %0d",
                           TAIL_TENANT, read_values[0], tenant_sum[TAIL_TENANT]));
        end
      end
    if (done.size() == 0)
      fail($sformatf("change chain: the first install could not be taken at r%0d in 8 reallocations", TAIL_FIRST_TAKE));
  endtask

  task automatic test_merge_tail();
    logic [39:0] words [$];
    int          flows [$];
    int          rates [$];
    int          placed [$];
    longint      setup;
    longint      r;
    int          join_flow;
    int          expected;
    bit          done [$];

    for (int t = 256; t < TENANTS; t += 2)
      set_param(t, 24'hFF_FFFF, 0);
    set_param(TAIL_TENANT, 24'hFF_FFFF, 0);
    select_tenant(TAIL_TENANT);
    place_around_pass1('{}, '{}, r, placed);

    repeat (8)
      if (done.size() == 0) begin
        // New even tenants, the change, the tenant that waits, and the update behind it.
        // Flows are held as used while the words are built, and planned as they are queued.
        words.delete();
        flows.delete();
        rates.delete();
        for (int i = 0; i <= TAIL_FILL; i++) begin
          flows.push_back(unused_flow());
          rates.push_back(1 + random_below(1000));
          plan_valid[flows[i]] = 1'b1;
          words.push_back(update_word(OP_INSTALL, flows[i], 256 + 2 * (i % 128), rates[i]));
        end
        join_flow = TAIL_FILL - 1 - TAIL_JOIN_BACK;
        words.insert(TAIL_FILL, update_word(OP_UPDATE, flows[join_flow], 256 + 2 * (join_flow % 128), rates[join_flow] + 1));
        flows.push_back(unused_flow());
        words.push_back(update_word(OP_INSTALL, flows[TAIL_FILL + 1], TAIL_TENANT, 1 + random_below(RATE_MAX)));
        foreach (flows[i])
          plan_valid[flows[i]] = 1'b0;

        expected = streams_done + 1;
        quiesce(16);
        record_takes = 1'b1;
        take_cycles.delete();
        fork
          start_reallocation();
          offer_stream_from_setup(words, TAIL_FIRST_TAKE, setup);
          read_behind_stream(words.size());
        join
        wait_updates_taken();
        wait_streams(expected);
        quiesce(16);
        record_takes = 1'b0;
        measure_pass1(setup, r);
        placed.delete();
        foreach (take_cycles[i])
          placed.push_back(int'(take_cycles[i] - r));

        if (placed.size() != words.size())
          fail($sformatf("merge tail: %0d takes for %0d updates", placed.size(), words.size()));
        else if (placed[0] == TAIL_FIRST_TAKE) begin
          done.push_back(1'b1);

          // change, waiting tenant and the update behind it, as planned
          if (placed[TAIL_FILL] != TAIL_JOIN_TAKE || placed[TAIL_FILL + 1] != TAIL_JOIN_TAKE + 3
              || placed[TAIL_FILL + 2] != TAIL_JOIN_TAKE + 5)
            fail($sformatf("merge tail: last three updates taken at r+%0d, r+%0d and r+%0d, planned r+%0d, r+%0d and r+%0d",
                           placed[TAIL_FILL], placed[TAIL_FILL + 1], placed[TAIL_FILL + 2],
                           TAIL_JOIN_TAKE, TAIL_JOIN_TAKE + 3, TAIL_JOIN_TAKE + 5));

          // The snapshot edge is three edges after the last take, so the demand holds it.
          if (longint'(finished_word[TAIL_TENANT][23:0]) != tenant_sum[TAIL_TENANT])
            fail($sformatf("merge tail: tenant %0d has allowance %0d, expected its whole sum %0d",
                           TAIL_TENANT, finished_word[TAIL_TENANT][23:0], tenant_sum[TAIL_TENANT]));
          check_demand(TAIL_TENANT, "merge tail");
        end
      end
    if (done.size() == 0)
      fail($sformatf("merge tail: the first install could not be taken at r%0d in 8 reallocations", TAIL_FIRST_TAKE));

    read_behind_chain();
    check_sums('{TAIL_TENANT, 256, 258, 294, 300, 492, 510}, "after the merge tail");
    realloc_quiet("after the merge tail");
  endtask
