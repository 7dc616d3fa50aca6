// Sweep, parameter banks and output queue against a reference allocation
`timescale 1ns/1ps
module sweep_tb;

  localparam TENANTS = 512;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg         core_reset = 1'b1;
  reg         init_busy = 1'b0;
  reg  [7:0]  init_address = 8'd0;
  reg         start = 1'b0;
  reg         abort = 1'b0;
  reg  [23:0] capacity = 24'd100000;

  wire        first_pass;
  wire        snap_request;
  wire [8:0]  snap_tenant;
  reg         snap_stall = 1'b0;
  reg         snap_valid = 1'b0;
  reg  [23:0] snap_demand = 24'd0;
  reg  [8:0]  snap_demand_tenant = 9'd0;

  wire        param_read;
  wire [8:0]  param_read_tenant;
  wire [63:0] param_read_data;
  wire        snap_write;
  wire [8:0]  snap_write_tenant;
  wire [23:0] snap_write_demand;
  wire        push;
  wire [39:0] push_data;
  wire        flush;
  wire [4:0]  queue_count;
  wire        last_taken;
  wire        holds_word;
  wire        busy;
  wire [3:0]  epoch;
  wire        aborted;
  wire        converged;
  wire [23:0] remainder;
  wire [23:0] last_share;
  wire [15:0] realloc_cycles;
  wire        clock_request;

  reg         access_request = 1'b0;
  reg         access_write = 1'b0;
  reg         access_demand = 1'b0;
  reg  [8:0]  access_tenant = 9'd0;
  reg  [31:0] access_data = 32'd0;
  reg  [3:0]  access_strb = 4'hf;
  wire        access_ack;
  wire        access_drop;
  wire [31:0] access_read_data;
  wire        pending;
  wire        param_busy;
  wire        param_clock_request;

  wire        alw_valid;
  reg         alw_ready = 1'b1;
  wire [39:0] alw_data;

  tra_sweep u_sweep (
    .clk                (clk),
    .core_reset         (core_reset),
    .start              (start),
    .abort              (abort),
    .capacity           (capacity),
    .first_pass         (first_pass),
    .snap_request       (snap_request),
    .snap_tenant        (snap_tenant),
    .snap_stall         (snap_stall),
    .snap_valid         (snap_valid),
    .snap_demand        (snap_demand),
    .snap_demand_tenant (snap_demand_tenant),
    .param_read         (param_read),
    .param_read_tenant  (param_read_tenant),
    .param_read_data    (param_read_data),
    .snap_write         (snap_write),
    .snap_write_tenant  (snap_write_tenant),
    .snap_write_demand  (snap_write_demand),
    .push               (push),
    .push_data          (push_data),
    .flush              (flush),
    .queue_count        (queue_count),
    .last_taken         (last_taken),
    .busy               (busy),
    .epoch              (epoch),
    .aborted            (aborted),
    .converged          (converged),
    .remainder          (remainder),
    .last_share         (last_share),
    .realloc_cycles     (realloc_cycles),
    .clock_request      (clock_request)
  );

  tra_param_banks u_param (
    .clk               (clk),
    .core_reset        (core_reset),
    .init_busy         (init_busy),
    .init_address      (init_address),
    .realloc_busy      (busy),
    .first_pass        (first_pass),
    .sweep_read        (param_read),
    .sweep_read_tenant (param_read_tenant),
    .sweep_read_data   (param_read_data),
    .snap_write        (snap_write),
    .snap_write_tenant (snap_write_tenant),
    .snap_write_demand (snap_write_demand),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_demand     (access_demand),
    .access_tenant     (access_tenant),
    .access_data       (access_data),
    .access_strb       (access_strb),
    .access_ack        (access_ack),
    .access_drop       (access_drop),
    .access_read_data  (access_read_data),
    .pending           (pending),
    .param_busy        (param_busy),
    .clock_request     (param_clock_request)
  );

  tra_alw_out u_out (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (push),
    .push_data  (push_data),
    .flush      (flush),
    .count      (queue_count),
    .last_taken (last_taken),
    .holds_word (holds_word),
    .alw_valid  (alw_valid),
    .alw_ready  (alw_ready),
    .alw_data   (alw_data)
  );

  // Test state
  integer     errors = 0;
  longint     demand [0:TENANTS-1];
  longint     cap [0:TENANTS-1];
  longint     weight [0:TENANTS-1];
  longint     expect_alw [0:TENANTS-1];
  bit         expect_sat [0:TENANTS-1];
  bit         expect_cap [0:TENANTS-1];
  longint     expect_share;
  longint     expect_remainder;
  bit         expect_converged;
  integer     snap_latency = 3;
  integer     stall_percent = 0;
  integer     ready_percent = 100;
  integer     stall_count;
  integer     received;
  integer     cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Demand source with a fixed latency and random stalls
  reg [8:0]  pipe_tenant [0:15];
  reg        pipe_valid [0:15];

  initial begin
    for (int i = 0; i < 16; i = i + 1) begin
      pipe_valid[i] = 1'b0;
      pipe_tenant[i] = 9'd0;
    end
  end

  always @(posedge clk) begin
    for (int i = 15; i > 0; i = i - 1) begin
      pipe_valid[i] <= pipe_valid[i-1];
      pipe_tenant[i] <= pipe_tenant[i-1];
    end
    pipe_valid[0] <= snap_request & ~snap_stall;
    pipe_tenant[0] <= snap_tenant;
    snap_valid <= pipe_valid[snap_latency-1];
    snap_demand_tenant <= pipe_tenant[snap_latency-1];
    snap_demand <= demand[pipe_tenant[snap_latency-1]][23:0];
    snap_stall <= snap_request & ~snap_stall & (($urandom % 100) < stall_percent);
    if (snap_stall) stall_count <= stall_count + 1;
    alw_ready <= (($urandom % 100) < ready_percent);
  end

  // Reference allocation
  task automatic reference(input longint p);
    longint base [0:TENANTS-1];
    longint excess [0:TENANTS-1];
    bit     done [0:TENANTS-1];
    longint level;
    longint wsum;
    longint share;
    longint total;
    integer pass;
    integer t;
    integer newly;
    begin
      level = p;
      wsum = 0;
      for (t = 0; t < TENANTS; t = t + 1) begin
        base[t] = (demand[t] < cap[t]) ? demand[t] : cap[t];
        excess[t] = demand[t] - base[t];
        level = level - base[t];
        if (excess[t] > 0) wsum = wsum + weight[t];
        done[t] = 0;
      end
      if (level < 0) level = 0;
      share = (wsum != 0) ? level / wsum : 0;
      pass = 1;
      while (wsum != 0 && pass < 3) begin
        pass = pass + 1;
        newly = 0;
        for (t = 0; t < TENANTS; t = t + 1) begin
          if (!done[t] && excess[t] > 0 && excess[t] <= weight[t] * share) begin
            done[t] = 1;
            newly = newly + 1;
            level = level - excess[t];
            wsum = wsum - weight[t];
          end
        end
        if (wsum != 0) share = level / wsum;
        if (newly == 0) break;
      end
      expect_converged = 1;
      total = 0;
      for (t = 0; t < TENANTS; t = t + 1) begin
        if (!done[t] && excess[t] > 0 && excess[t] <= weight[t] * share) expect_converged = 0;
        expect_alw[t] = base[t] + ((excess[t] < weight[t] * share) ? excess[t] : weight[t] * share);
        expect_sat[t] = (expect_alw[t] == demand[t]);
        expect_cap[t] = (excess[t] > 0);
        total = total + expect_alw[t];
      end
      expect_share = share;
      expect_remainder = (p > total) ? p - total : 0;
    end
  endtask

  // Register-side parameter access
  task automatic param_access(input bit write, input bit demand_read, input [8:0] tenant,
                              input [31:0] data, input [3:0] strb, output [31:0] result, output bit drop);
    begin
      @(negedge clk);
      access_request = 1'b1;
      access_write = write;
      access_demand = demand_read;
      access_tenant = tenant;
      access_data = data;
      access_strb = strb;
      @(posedge clk);
      while (!access_ack) @(posedge clk);
      result = access_read_data;
      drop = access_drop;
      @(negedge clk);
      access_request = 1'b0;
    end
  endtask

  task automatic load_params;
    integer t;
    reg [31:0] value;
    bit drop;
    begin
      for (t = 0; t < TENANTS; t = t + 1) begin
        param_access(1, 0, t, {weight[t][7:0], cap[t][23:0]}, 4'hf, value, drop);
      end
    end
  endtask

  // Run one reallocation and check every word
  task automatic run_case(input string name, input longint p);
    integer t;
    integer words;
    integer begin_cycle;
    begin
      load_params();
      reference(p);
      capacity = p[23:0];
      stall_count = 0;
      @(negedge clk);
      start = 1'b1;
      begin_cycle = cycle;
      @(negedge clk);
      start = 1'b0;
      words = 0;
      while (words < TENANTS) begin
        @(posedge clk);
        if (alw_valid & alw_ready) begin
          t = alw_data[32:24];
          if (t != words || alw_data[23:0] != expect_alw[t][23:0] || alw_data[34] != expect_sat[t]
              || alw_data[33] != expect_cap[t] || alw_data[35] != (t == 511) || alw_data[39:36] != epoch) begin
            if (errors < 10) $display("%s: word %0d tenant %0d got %0d sat %0d cap %0d, want %0d %0d %0d",
              name, words, t, alw_data[23:0], alw_data[34], alw_data[33], expect_alw[t], expect_sat[t], expect_cap[t]);
            errors = errors + 1;
          end
          words = words + 1;
        end
      end
      @(posedge clk);
      #0.1;
      if (busy || converged != expect_converged || remainder != expect_remainder[23:0] || last_share != expect_share[23:0]) begin
        $display("%s: busy %0d converged %0d/%0d remainder %0d/%0d share %0d/%0d", name, busy,
          converged, expect_converged, remainder, expect_remainder, last_share, expect_share);
        errors = errors + 1;
      end
      $display("%s: %0d cycles (%0d counted), %0d stalls, share %0d, converged %0d, remainder %0d",
        name, cycle - begin_cycle, realloc_cycles, stall_count, last_share, converged, remainder);
    end
  endtask

  task automatic clear_tenants;
    integer t;
    begin
      for (t = 0; t < TENANTS; t = t + 1) begin
        demand[t] = 0;
        cap[t] = 0;
        weight[t] = 0;
      end
    end
  endtask

  integer t;
  integer k;
  reg [31:0] value;
  bit drop;

  initial begin
    clear_tenants();
    repeat (4) @(posedge clk);
    #0.1 core_reset = 1'b0;
    init_busy = 1'b1;
    for (t = 0; t < 256; t = t + 1) begin
      init_address = t;
      @(posedge clk);
      #0.1;
    end
    init_busy = 1'b0;

    // The example of the interface
    demand[0] = 20; cap[0] = 10; weight[0] = 1;
    demand[1] = 70; cap[1] = 10; weight[1] = 1;
    run_case("example", 100);
    if (expect_alw[0] != 20 || expect_alw[1] != 70 || !expect_converged || expect_remainder != 10) begin
      $display("reference disagrees with the example");
      errors = errors + 1;
    end

    // Four passes short of water-filling
    clear_tenants();
    demand[0] = 100;   weight[0] = 100;
    demand[1] = 3400;  weight[1] = 100;
    demand[2] = 5000;  weight[2] = 100;
    demand[3] = 50000; weight[3] = 1;
    run_case("four_pass", 10000);
    if (expect_converged || expect_share != 64 || expect_alw[3] != 64) begin
      $display("reference disagrees with the four-pass case");
      errors = errors + 1;
    end

    // Every tenant at or under its cap
    clear_tenants();
    for (t = 0; t < TENANTS; t = t + 1) begin
      cap[t] = $urandom % 5000;
      demand[t] = $urandom % (cap[t] + 1);
      weight[t] = $urandom % 256;
    end
    run_case("under_cap", 100000);

    // Over the cap with zero weights only
    clear_tenants();
    for (t = 0; t < TENANTS; t = t + 1) begin
      cap[t] = 100;
      demand[t] = 150;
    end
    run_case("zero_weight", 100000);

    // Random mixes, with stalls and a slow output
    snap_latency = 5;
    stall_percent = 40;
    for (k = 0; k < 4; k = k + 1) begin
      clear_tenants();
      for (t = 0; t < TENANTS; t = t + 1) begin
        cap[t] = $urandom % 400;
        demand[t] = (k == 3) ? 24'hffffff - ($urandom % 4) : $urandom % 900;
        weight[t] = $urandom % 256;
      end
      ready_percent = (k == 1) ? 30 : 100;
      run_case($sformatf("random%0d", k), (k == 2) ? 24'hffffff : 100000);
    end

    // Longest with stalls on two requests in three
    stall_percent = 100;
    snap_latency = 8;
    ready_percent = 100;
    clear_tenants();
    for (t = 0; t < TENANTS; t = t + 1) begin
      cap[t] = 10 + t;
      demand[t] = 20 + 3 * t;
      weight[t] = 1 + (t % 7);
    end
    run_case("stalled", 150000);

    // Snapshot is readable after pass 1
    param_access(0, 1, 9'd300, 32'd0, 4'h0, value, drop);
    if (value != demand[300]) begin
      $display("demand read %0d, want %0d", value, demand[300]);
      errors = errors + 1;
    end

    // Abort with the output held, a pending write and a dropped one
    ready_percent = 0;
    stall_percent = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    param_access(1, 0, 9'd7, 32'h0500_0123, 4'b1001, value, drop);
    if (drop || !pending) begin
      $display("pending write: drop %0d pending %0d", drop, pending);
      errors = errors + 1;
    end
    param_access(1, 0, 9'd8, 32'h0600_0456, 4'hf, value, drop);
    if (!drop) begin
      $display("second pending write was not dropped");
      errors = errors + 1;
    end
    param_access(0, 0, 9'd7, 32'd0, 4'h0, value, drop);
    if (value != {8'h05, cap[7][23:8], 8'h23}) begin
      $display("read with pending merge %h", value);
      errors = errors + 1;
    end
    while (!alw_valid) @(posedge clk);
    repeat (20) @(posedge clk);
    value = alw_data[31:0];
    @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    if (busy || !aborted || !alw_valid || alw_data[31:0] != value || pending) begin
      $display("abort: busy %0d aborted %0d valid %0d pending %0d", busy, aborted, alw_valid, pending);
      errors = errors + 1;
    end
    ready_percent = 100;
    repeat (3) @(posedge clk);
    #0.1;
    if (alw_valid || holds_word) begin
      $display("words left after abort");
      errors = errors + 1;
    end
    param_access(0, 0, 9'd7, 32'd0, 4'h0, value, drop);
    if (value != {8'h05, cap[7][23:8], 8'h23}) begin
      $display("pending write not applied %h", value);
      errors = errors + 1;
    end
    cap[7] = {cap[7][23:8], 8'h23};
    weight[7] = 5;
    run_case("after_abort", 150000);

    if (errors == 0) begin
      $display("UNIT PASS sweep");
    end else begin
      $display("UNIT FAIL sweep %0d", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL sweep timeout");
    $finish;
  end

endmodule
