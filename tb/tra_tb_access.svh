// Timed access to the block: waits, APB transfers, resets

  task automatic wait_updates_taken(int limit = 40000);
    longint began = cycle;
    while (update_queue.size() != 0 || upd_valid) begin
      @(negedge clk);
      if (cycle - began > limit) begin
        fail($sformatf("%0d updates still waiting after %0d cycles", update_queue.size() + 1, limit));
        update_queue.delete();
        upd_valid = 1'b0;
        break;
      end
    end
  endtask

  task automatic quiesce(int cycles = 64);
    wait_updates_taken();
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_streams(int count, int limit = 20000);
    longint began = cycle;
    while (streams_done < count) begin
      @(negedge clk);
      if (cycle - began > limit) begin
        fail($sformatf("reallocation %0d did not complete within %0d cycles (%0d words of the stream taken)", count, limit, stream_next));
        break;
      end
    end
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [31:0] read_data, output bit error);
    longint began;
    int     core_resets = core_reset_count;
    int     apb_resets = apb_reset_count;
    bit     initialising;
    int     waited = 0;

    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1'b1;
    @(negedge pclk);
    next_apb_psel = 1'b1;
    next_apb_penable = 1'b0;
    next_apb_pwrite = write;
    next_apb_paddr = address;
    next_apb_pwdata = write ? data : $urandom();
    next_apb_pstrb = write ? strobe : 4'd0;
    next_apb_pprot = 3'($urandom());
    -> drive_inputs;
    began = cycle;
    initialising = core_initialising;

    @(negedge pclk);
    next_apb_penable = 1'b1;
    -> drive_inputs;
    #0.01;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("APB %s of %h got no apb_pready in 4000 pclk cycles", write ? "write" : "read", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (waited <= 4000 && (^{read_data, error} === 1'bx))
      fail($sformatf("APB %s of %h completed with unknown data or pslverr", write ? "write" : "read", address));

    @(negedge pclk);
    next_apb_psel = 1'b0;
    next_apb_penable = 1'b0;
    next_apb_pwrite = 1'b0;
    -> drive_inputs;
    apb_began = began;
    apb_ended = cycle;
    apb_waits = waited;
    apb_transfers++;
    if (core_resets == core_reset_count && apb_resets == apb_reset_count && !initialising && !core_initialising
        && cycle - began > apb_limit)
      fail($sformatf("APB %s of %h took %0d clk cycles, more than 1,000 plus the crossing", write ? "write" : "read", address, cycle - began));
    apb_lock = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [31:0] ignored;
    bit          error;
    bit          expected = write_error(address);
    apb_transfer(1'b1, address, data, strobe, ignored, error);
    if (error != expected)
      fail($sformatf("write of %h to %h: pslverr %0d, expected %0d", data, address, error, expected));
    if (!expected)
      model_write(address, data, strobe);
    else if (mapped(address) && address >= ADDR_PARAM)
      int_status[PARAM_DROP] = 1'b1;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit error;
    bit expected = !mapped(address);
    apb_transfer(1'b0, address, 32'd0, 4'd0, value, error);
    if (error != expected)
      fail($sformatf("read of %h: pslverr %0d, expected %0d", address, error, expected));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    register_checks++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic set_param(int tenant, int cap, int weight);
    write_register(ADDR_PARAM + 12'(4 * tenant), {weight[7:0], cap[23:0]});
  endtask

  task automatic select_tenant(int tenant);
    if (tenant_select != tenant)
      write_register(ADDR_TENANT_SEL, 32'(tenant));
  endtask

  task automatic check_sum(int tenant, string what);
    logic [31:0] value;
    select_tenant(tenant);
    read_register(ADDR_TENANT_SUM, value);
    check_sum_read(tenant, longint'(value), apb_began, apb_ended, what);
  endtask

  task automatic check_demand(int tenant, string what);
    logic [31:0] value;
    select_tenant(tenant);
    read_register(ADDR_TENANT_DEMAND, value);
    if (value[31:24] != 0)
      fail($sformatf("%s: TENANT_DEMAND of tenant %0d has bits above 23 set (%h)", what, tenant, value));
    if (demand_known[tenant] && longint'(value) != demand_value[tenant])
      fail($sformatf("%s: TENANT_DEMAND of tenant %0d reads %0d, expected %0d", what, tenant, value, demand_value[tenant]));
    if (!demand_known[tenant] && longint'(value) <= demand_value[tenant])
      fail($sformatf("%s: TENANT_DEMAND of tenant %0d reads %0d, but its allowance %0d was short of its demand",
                     what, tenant, value, demand_value[tenant]));
  endtask

  task automatic check_param(int tenant, string what);
    expect_register(ADDR_PARAM + 12'(4 * tenant), expected_param(tenant), $sformatf("%s: PARAM[%0d]", what, tenant));
  endtask

  task automatic check_status(string what);
    expect_register(ADDR_STATUS, status_word(), {what, ": STATUS"}, aborted_known ? 32'hFFFF_FFFF : 32'hFFFF_FFF7);
  endtask

  task automatic check_registers(string what);
    check_status(what);
    expect_register(ADDR_CTRL, 32'(timer_enable), {what, ": CTRL"});
    expect_register(ADDR_INT_STATUS, 32'(int_status), {what, ": INT_STATUS"});
    expect_register(ADDR_INT_ENABLE, 32'(int_enable), {what, ": INT_ENABLE"});
    expect_register(ADDR_ERR_COUNT, 32'(error_count), {what, ": ERR_COUNT"});
    expect_register(ADDR_CAPACITY, 32'(capacity), {what, ": CAPACITY"});
    expect_register(ADDR_PERIOD, 32'(timer_period), {what, ": PERIOD"});
    expect_register(ADDR_REMAINDER, 32'(remainder), {what, ": REMAINDER"});
    expect_register(ADDR_TENANT_SEL, 32'(tenant_select), {what, ": TENANT_SEL"});
    expect_register(ADDR_SHARE, 32'(share), {what, ": SHARE"});
  endtask

  task automatic check_realloc_cycles(string what, longint budget = 0);
    logic [31:0] value;
    read_register(ADDR_REALLOC_CYCLES, value);
    if (value[31:16] != 0 || value < 1024 || longint'(value) > realloc_measured)
      fail($sformatf("%s: REALLOC_CYCLES reads %0d, outside 1,024 to the %0d cycles from the start write to the last word",
                     what, value, realloc_measured));
    if (budget != 0 && longint'(value) > budget)
      fail($sformatf("%s: REALLOC_CYCLES reads %0d, more than the %0d of a reallocation without first-pass stalls",
                     what, value, budget));
  endtask

  task automatic check_irq(string what);
    repeat (12) @(negedge pclk);
    if (irq !== |(int_status & int_enable))
      fail($sformatf("%s: irq is %b with INT_STATUS %b and INT_ENABLE %b", what, irq, int_status, int_enable));
  endtask

  task automatic start_reallocation();
    bit idle = !busy;
    write_register(ADDR_CTRL, {22'd0, 1'b0, 1'b1, 7'd0, timer_enable}, 4'b0011);
    if (idle) begin
      start_floor = apb_began;
      start_write_cycle = apb_began;
    end
  endtask

  task automatic core_reset(int length = 8, bit wait_for_init = 1'b1);
    #(clk_period * 0.05 + clk_period * 0.9 * real'(random_below(1000)) / 1000.0);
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
    #(clk_period * real'(length));
    next_rst_n = 1'b1;
    -> drive_inputs;
    core_release_cycle = cycle;
    if (wait_for_init)
      wait_initialisation();
  endtask

  task automatic wait_initialisation();
    while (core_initialising)
      @(negedge clk);
    plan_from_model();
  endtask

  task automatic apb_reset(int length = 4);
    next_prst_n = 1'b0;
    -> drive_inputs;
    apb_reset_count++;
    #(pclk_period * real'(length));
    next_prst_n = 1'b1;
    -> drive_inputs;
  endtask

  task automatic power_on();
    model_core_reset();
    next_rst_n = 1'b0;
    next_prst_n = 1'b0;
    -> drive_inputs;
    repeat (6) @(posedge pclk);
    #(pclk_period * real'(1 + random_below(8)) / 10.0);
    next_prst_n = 1'b1;
    -> drive_inputs;
    repeat (3) @(posedge clk);
    #(clk_period * real'(1 + random_below(8)) / 10.0);
    next_rst_n = 1'b1;
    -> drive_inputs;
    core_release_cycle = cycle;
    stream_end_cycle = cycle;
    monitors_on = 1'b1;
    wait_initialisation();
  endtask
