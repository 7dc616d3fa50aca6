// Unit testbench of the update side against a reference of flows and sums
`timescale 1ns/1ps

module update_side_tb;

  parameter  COAL_ENTRIES = 16;
  localparam DELTA_WIDTH = 18 + $clog2(2 * COAL_ENTRIES + 1);

  // clocks
  logic clk = 1'b0;

  always #0.5555 clk = ~clk;

  logic core_reset;
  logic init_busy;
  logic [7:0] init_address;

  logic first_pass;
  logic snap_request;
  logic [8:0] snap_tenant;
  logic sum_read_request;
  logic [8:0] sum_read_tenant;
  logic upd_valid;
  logic [39:0] upd_data;

  wire upd_ready;
  wire upd_busy;
  wire sum_busy;
  wire err_install;
  wire err_update;
  wire err_remove;
  wire err_op;
  wire snap_stall;
  wire snap_valid;
  wire [23:0] snap_demand;
  wire [8:0] snap_demand_tenant;
  wire sum_read_ack;
  wire [31:0] sum_read_data;

  // Root gates as the control unit builds them, enable taken while clk is low
  logic upd_gate;
  logic sum_gate;

  always @(negedge clk) begin
    upd_gate <= core_reset | init_busy | upd_busy;
    sum_gate <= core_reset | init_busy | sum_busy | first_pass | sum_read_request;
  end

  wire clk_upd = clk & upd_gate;
  wire clk_sum = clk & sum_gate;

  // update side, wired as in the top
  wire        table_read;
  wire        table_write;
  wire [11:0] table_flow;
  wire [31:0] table_write_entry;
  wire [31:0] table_read_entry;
  wire        merge_valid;
  wire [8:0]  merge_tenant;
  wire [17:0] merge_delta;
  wire        merge_done;
  wire [COAL_ENTRIES-1:0] merge_join;
  wire [1:0]  queue_valid;
  wire [17:0] queue_tenant;
  wire [35:0] queue_delta;
  wire [8:0]  search_tenant;
  wire [DELTA_WIDTH-1:0] search_delta;
  wire [COAL_ENTRIES-1:0] drain_read_select;
  wire [7:0]  drain_read_word;
  wire [DELTA_WIDTH-1:0] drain_read_delta;
  wire [COAL_ENTRIES-1:0] drain_write_select;
  wire [DELTA_WIDTH-1:0] drain_write_delta;
  wire [COAL_ENTRIES-1:0] entry_valid;
  wire [COAL_ENTRIES-1:0] entry_bank;
  wire        file_any_valid;
  wire        few_free;

  tra_upd_pipe u_upd_pipe (
    .clk               (clk),
    .clk_upd           (clk_upd),
    .core_reset        (core_reset),
    .init_busy         (init_busy),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready),
    .upd_data          (upd_data),
    .upd_busy          (upd_busy),
    .err_install       (err_install),
    .err_update        (err_update),
    .err_remove        (err_remove),
    .err_op            (err_op),
    .table_read        (table_read),
    .table_write       (table_write),
    .table_flow        (table_flow),
    .table_write_entry (table_write_entry),
    .table_read_entry  (table_read_entry),
    .merge_valid       (merge_valid),
    .merge_tenant      (merge_tenant),
    .merge_delta       (merge_delta),
    .merge_done        (merge_done),
    .file_any_valid    (file_any_valid),
    .queue_valid       (queue_valid),
    .queue_tenant      (queue_tenant),
    .queue_delta       (queue_delta)
  );

  tra_flow_table u_flow_table (
    .clk_upd           (clk_upd),
    .init_busy         (init_busy),
    .init_address      (init_address),
    .table_read        (table_read),
    .table_write       (table_write),
    .table_flow        (table_flow),
    .table_write_entry (table_write_entry),
    .table_read_entry  (table_read_entry)
  );

  tra_coal_file #(
    .COAL_ENTRIES (COAL_ENTRIES)
  ) u_coal_file (
    .clk_upd            (clk_upd),
    .core_reset         (core_reset),
    .merge_valid        (merge_valid),
    .merge_tenant       (merge_tenant),
    .merge_delta        (merge_delta),
    .merge_done         (merge_done),
    .merge_join         (merge_join),
    .search_tenant      (search_tenant),
    .search_delta       (search_delta),
    .drain_read_select  (drain_read_select),
    .drain_read_word    (drain_read_word),
    .drain_read_delta   (drain_read_delta),
    .drain_write_select (drain_write_select),
    .drain_write_delta  (drain_write_delta),
    .entry_valid        (entry_valid),
    .entry_bank         (entry_bank),
    .any_valid          (file_any_valid),
    .few_free           (few_free)
  );

  tra_sum_banks #(
    .COAL_ENTRIES (COAL_ENTRIES)
  ) u_sum_banks (
    .clk                (clk),
    .clk_sum            (clk_sum),
    .core_reset         (core_reset),
    .init_busy          (init_busy),
    .init_address       (init_address),
    .sum_busy           (sum_busy),
    .first_pass         (first_pass),
    .snap_request       (snap_request),
    .snap_tenant        (snap_tenant),
    .snap_stall         (snap_stall),
    .snap_valid         (snap_valid),
    .snap_demand        (snap_demand),
    .snap_demand_tenant (snap_demand_tenant),
    .sum_read_request   (sum_read_request),
    .sum_read_tenant    (sum_read_tenant),
    .sum_read_ack       (sum_read_ack),
    .sum_read_data      (sum_read_data),
    .search_tenant      (search_tenant),
    .search_delta       (search_delta),
    .drain_read_select  (drain_read_select),
    .drain_read_word    (drain_read_word),
    .drain_read_delta   (drain_read_delta),
    .drain_write_select (drain_write_select),
    .drain_write_delta  (drain_write_delta),
    .entry_valid        (entry_valid),
    .entry_bank         (entry_bank),
    .file_any_valid     (file_any_valid),
    .few_free           (few_free),
    .merge_delta        (merge_delta),
    .merge_join         (merge_join),
    .queue_valid        (queue_valid),
    .queue_tenant       (queue_tenant),
    .queue_delta        (queue_delta)
  );

  // reference
  localparam logic [1:0] OP_ILLEGAL = 2'b00;
  localparam logic [1:0] OP_INSTALL = 2'b01;
  localparam logic [1:0] OP_UPDATE  = 2'b10;
  localparam logic [1:0] OP_REMOVE  = 2'b11;

  bit      flow_valid [4096];
  int      flow_tenant [4096];
  int      flow_rate [4096];
  longint  committed [512];
  longint  accepted_sum [512];

  bit      line_valid [3];
  int      line_tenant [3];
  longint  line_delta [3];

  typedef struct {
    longint due;
    bit     snap;
    int     tenant;
    longint value;
  } answer_t;

  typedef struct {
    longint due;
    int     kind;
  } error_t;

  answer_t answers [$];
  error_t  errors [$];
  logic [39:0] offers [$];

  longint cycle;
  longint accepted;
  longint last_accept;
  int     failures;
  int     error_pulses;

  // coverage of the hazards
  int merge_at_pick;
  int merge_in_flight;
  int merge_at_write;
  int merge_holds;
  int zero_drops;
  int stalls;
  int writes_next_edge;
  int writes_later;
  int snapshots;
  int sum_reads;
  longint largest_delta;
  int     capture_age [COAL_ENTRIES];
  int     capture_merges [COAL_ENTRIES];
  int     longest_wait;
  int     most_merges;
  int     lost_edges;
  int     write_meets;
  int     stalls_withheld;

  // sweep stand-in
  logic sweep_run;

  // checks start after the reset has acted
  logic checking = 1'b0;
  logic reset_seen = 1'b0;

  task automatic fail(input string text);
    if (!checking) begin
      return;
    end
    failures++;
    $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [39:0] word(input logic [1:0] op, input int flow, input int tenant, input int rate);
    return {op, 12'(flow), 9'(tenant), 17'(rate)};
  endfunction

  function automatic longint signed_delta(input logic [DELTA_WIDTH-1:0] value);
    longint result;
    result = longint'(value);
    if (value[DELTA_WIDTH-1]) begin
      result = result - (longint'(1) << DELTA_WIDTH);
    end
    return result;
  endfunction

  // every edge: reference, checks and stand-ins
  always @(posedge clk) begin
    bit     accept_now;
    bit     snap_now;
    bit     read_now;
    int     tenant;
    longint delta;
    int     kind;

    cycle <= cycle + 1;
    checking <= checking | (reset_seen & ~core_reset);
    reset_seen <= core_reset;

    if (line_valid[2]) begin
      committed[line_tenant[2]] += line_delta[2];
    end

    // answers due at this edge
    if (snap_valid | sum_read_ack) begin
      if (answers.size() == 0) begin
        fail("answer without a request");
      end else begin
        answer_t expect_answer;
        longint  value;
        expect_answer = answers.pop_front();
        if (expect_answer.due != cycle) begin
          fail($sformatf("answer at %0d, due at %0d", cycle, expect_answer.due));
        end
        if (snap_valid) begin
          value = expect_answer.value > 64'hffffff ? 64'hffffff : expect_answer.value;
          if (!expect_answer.snap | snap_demand_tenant != 9'(expect_answer.tenant) | snap_demand != 24'(value)) begin
            fail($sformatf("snapshot of tenant %0d: %0d, expected %0d of tenant %0d", snap_demand_tenant, snap_demand, value, expect_answer.tenant));
          end
        end else begin
          if (expect_answer.snap | sum_read_data != 32'(expect_answer.value)) begin
            fail($sformatf("sum read: %0d, expected %0d", sum_read_data, expect_answer.value));
          end
        end
      end
    end

    // requests taken at this edge see updates accepted three edges ago
    snap_now = snap_request & ~snap_stall;
    read_now = u_sum_banks.read_take;
    if (snap_now) begin
      answers.push_back('{cycle + 3, 1'b1, int'(snap_tenant), committed[snap_tenant]});
      snapshots++;
    end
    if (read_now) begin
      answers.push_back('{cycle + 3, 1'b0, int'(sum_read_tenant), committed[sum_read_tenant]});
      sum_reads++;
    end
    if (snap_request & snap_stall) begin
      stalls++;
    end

    // error pulses
    kind = {err_op, err_remove, err_update, err_install};
    if (kind != 0 && checking) begin
      error_pulses++;
      if (errors.size() == 0) begin
        fail("error pulse without an error");
      end else begin
        error_t expect_error;
        expect_error = errors.pop_front();
        if (expect_error.due != cycle | expect_error.kind != kind) begin
          fail($sformatf("error pulse %b at %0d, expected %b at %0d", kind, cycle, expect_error.kind, expect_error.due));
        end
      end
    end else if (errors.size() != 0 && errors[0].due <= cycle) begin
      fail("missing error pulse");
      void'(errors.pop_front());
    end

    // port rules
    accept_now = upd_valid & upd_ready;
    if (upd_ready & (last_accept == cycle - 1)) begin
      fail("upd_ready high in the cycle after an accept");
    end
    if (upd_ready & (reset_seen | init_busy)) begin
      fail("upd_ready high in reset or initialisation");
    end

    // reference update at acceptance
    line_valid[2] = line_valid[1];
    line_tenant[2] = line_tenant[1];
    line_delta[2] = line_delta[1];
    line_valid[1] = line_valid[0];
    line_tenant[1] = line_tenant[0];
    line_delta[1] = line_delta[0];
    line_valid[0] = 1'b0;
    if (accept_now & ~core_reset) begin
      logic [1:0] op;
      int flow;
      op = upd_data[39:38];
      flow = int'(upd_data[37:26]);
      kind = 0;
      tenant = 0;
      delta = 0;
      case (op)
        OP_INSTALL: begin
          if (flow_valid[flow]) begin
            kind = 1;
          end else begin
            flow_valid[flow] = 1'b1;
            flow_tenant[flow] = int'(upd_data[25:17]);
            flow_rate[flow] = int'(upd_data[16:0]);
            tenant = flow_tenant[flow];
            delta = flow_rate[flow];
          end
        end
        OP_UPDATE: begin
          if (!flow_valid[flow]) begin
            kind = 2;
          end else begin
            tenant = flow_tenant[flow];
            delta = longint'(upd_data[16:0]) - flow_rate[flow];
            flow_rate[flow] = int'(upd_data[16:0]);
          end
        end
        OP_REMOVE: begin
          if (!flow_valid[flow]) begin
            kind = 4;
          end else begin
            flow_valid[flow] = 1'b0;
            tenant = flow_tenant[flow];
            delta = -flow_rate[flow];
          end
        end
        default: begin
          kind = 8;
        end
      endcase
      if (kind != 0) begin
        errors.push_back('{cycle + 3, kind});
      end else begin
        line_valid[0] = 1'b1;
        line_tenant[0] = tenant;
        line_delta[0] = delta;
        accepted_sum[tenant] += delta;
      end
      accepted++;
      last_accept <= cycle;
    end

    // update driver
    if (accept_now | ~upd_valid) begin
      if (offers.size() != 0) begin
        upd_valid <= 1'b1;
        upd_data <= offers.pop_front();
      end else begin
        upd_valid <= 1'b0;
      end
    end

    // sweep stand-in: tenants in order, one a cycle unless stalled
    if (sweep_run & ~first_pass) begin
      first_pass <= 1'b1;
      snap_request <= 1'b1;
      snap_tenant <= 9'd0;
    end else if (snap_now) begin
      if (snap_tenant == 9'd511) begin
        snap_request <= 1'b0;
        first_pass <= 1'b0;
        sweep_run <= 1'b0;
      end else begin
        snap_tenant <= snap_tenant + 9'd1;
      end
    end

    // hazard coverage and file checks
    for (int b = 0; b < 2; b++) begin
      if (u_sum_banks.pick_now[b] & (|(merge_join & u_sum_banks.choice[b]))) begin
        merge_at_pick++;
      end
      if ((u_sum_banks.engine_picked[b] | u_sum_banks.engine_read[b]) & ~u_sum_banks.write_now[b] & (|(merge_join & u_sum_banks.engine_entry[b]))) begin
        merge_in_flight++;
      end
      if (u_sum_banks.write_now[b]) begin
        if (u_sum_banks.read_last[b]) begin
          writes_next_edge++;
        end else begin
          writes_later++;
        end
      end
    end
    if (u_coal_file.same_entry & merge_valid) begin
      merge_at_write++;
    end
    if (merge_valid & ~merge_done) begin
      merge_holds++;
    end
    if (u_sum_banks.write_meet) begin
      write_meets++;
    end
    if (first_pass & snap_request & few_free & ~snap_stall & ~u_sum_banks.stall_previous & (&u_sum_banks.engine_read_next)) begin
      stalls_withheld++;
    end
    if (merge_valid & u_coal_file.merge_zero & ~u_coal_file.any_hit) begin
      zero_drops++;
    end
    if (u_sum_banks.write_now[0] & u_sum_banks.write_now[1]) begin
      fail("two drain writes at one edge");
    end

    // In pass 1 an engine with a pending access uses every free edge of its bank.
    for (int b = 0; b < 2; b++) begin
      if (first_pass & snap_request & u_sum_banks.drain_free[b] & u_sum_banks.engine_read[b] & ~u_sum_banks.write_now[b]) begin
        lost_edges++;
        fail($sformatf("engine %0d lost a free bank edge in pass 1", b));
      end
      if (u_sum_banks.write_now[b] & u_sum_banks.want_pick[b] & ~u_sum_banks.pick_now[b]) begin
        fail($sformatf("engine %0d did not pick at its write edge", b));
      end
    end

    // edges and merges between captures of one entry
    for (int i = 0; i < COAL_ENTRIES; i++) begin
      bit picked;
      picked = (u_sum_banks.pick_now[0] & u_sum_banks.choice[0][i]) | (u_sum_banks.pick_now[1] & u_sum_banks.choice[1][i]);
      if (!u_coal_file.valid[i] | picked) begin
        capture_age[i] = 0;
        capture_merges[i] = 0;
      end else begin
        capture_age[i]++;
      end
      if (merge_join[i] | (u_coal_file.merge_set[i] & ~u_coal_file.valid[i])) begin
        capture_merges[i]++;
      end
      if (capture_age[i] > longest_wait) begin
        longest_wait = capture_age[i];
      end
      if (capture_merges[i] > most_merges) begin
        most_merges = capture_merges[i];
      end
    end
    for (int i = 0; i < COAL_ENTRIES; i++) begin
      longint size;
      if (u_coal_file.valid[i]) begin
        size = signed_delta(u_coal_file.delta[i]);
        if (size < 0) begin
          size = -size;
        end
        if (size > largest_delta) begin
          largest_delta = size;
        end
        for (int j = i + 1; j < COAL_ENTRIES; j++) begin
          if (u_coal_file.valid[j] & (u_coal_file.tenant[i] == u_coal_file.tenant[j])) begin
            fail($sformatf("tenant %0d owns entries %0d and %0d", u_coal_file.tenant[i], i, j));
          end
        end
      end
    end
  end

  // APB sum read stand-in
  task automatic read_sum(input int tenant, output longint value);
    @(negedge clk);
    sum_read_tenant = 9'(tenant);
    sum_read_request = 1'b1;
    do begin
      @(negedge clk);
    end while (!sum_read_ack);
    value = longint'(sum_read_data);
    sum_read_request = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_offers;
    while (offers.size() != 0 || upd_valid) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_pass;
    while (sweep_run || first_pass) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // traffic stops, the file drains and both gated clocks stop
  task automatic check_idle(input string name);
    wait_offers();
    wait_cycles(60);
    if (file_any_valid | (|queue_valid)) begin
      fail($sformatf("%s: file or merge queue not empty after traffic stops", name));
    end
    if (upd_busy | sum_busy | upd_gate | sum_gate) begin
      fail($sformatf("%s: gated clocks still requested when idle", name));
    end
  endtask

  task automatic check_sums(input string name);
    longint value;
    int wrong;
    wrong = 0;
    for (int t = 0; t < 512; t++) begin
      read_sum(t, value);
      if (value != accepted_sum[t]) begin
        wrong++;
        if (wrong < 5) begin
          fail($sformatf("%s: tenant %0d sum %0d, expected %0d", name, t, value, accepted_sum[t]));
        end
      end
    end
    $display("%s: all 512 sums read back%s", name, wrong == 0 ? "" : ", with errors");
  endtask

  // The reference forgets everything once the reset has acted at one edge.
  task automatic reset_and_initialise;
    @(negedge clk);
    core_reset = 1'b1;
    init_busy = 1'b0;
    @(negedge clk);
    sweep_run = 1'b0;
    first_pass = 1'b0;
    snap_request = 1'b0;
    answers.delete();
    errors.delete();
    for (int f = 0; f < 4096; f++) begin
      flow_valid[f] = 1'b0;
    end
    for (int t = 0; t < 512; t++) begin
      committed[t] = 0;
      accepted_sum[t] = 0;
    end
    for (int k = 0; k < 3; k++) begin
      line_valid[k] = 1'b0;
    end
    wait_cycles(3);
    @(negedge clk);
    core_reset = 1'b0;
    init_busy = 1'b1;
    for (int a = 0; a < 256; a++) begin
      init_address = 8'(a);
      @(negedge clk);
    end
    init_busy = 1'b0;
    @(posedge clk);
  endtask

  // Rate of one stream while pass 1 runs, in cycles per 100 updates
  task automatic measure_pass(input string name, output real rate);
    longint start_cycle;
    longint start_accepted;
    @(negedge clk);
    sweep_run = 1'b1;
    wait_cycles(2);
    start_cycle = cycle;
    start_accepted = accepted;
    while (first_pass) begin
      @(posedge clk);
    end
    rate = 100.0 * real'(cycle - start_cycle) / real'(accepted - start_accepted);
    $display("%s: %0d updates in %0d cycles of pass 1, %.1f cycles per 100 updates", name, accepted - start_accepted, cycle - start_cycle, rate);
  endtask

  int next_flow;

  function automatic int new_flow();
    next_flow = next_flow + 1;
    return next_flow - 1;
  endfunction

  initial begin
    longint value;
    longint start_cycle;
    real rate;
    int stalls_before;
    int flow;

    if ($value$plusargs("seed=%d", flow)) begin
      void'($urandom(flow));
    end
    cycle = 0;
    failures = 0;
    last_accept = -10;
    next_flow = 64;
    core_reset = 1'b1;
    init_busy = 1'b0;
    init_address = 8'd0;
    first_pass = 1'b0;
    snap_request = 1'b0;
    snap_tenant = 9'd0;
    sum_read_request = 1'b0;
    sum_read_tenant = 9'd0;
    upd_valid = 1'b0;
    upd_data = 40'd0;
    sweep_run = 1'b0;
    for (int t = 0; t < 512; t++) begin
      committed[t] = 0;
      accepted_sum[t] = 0;
    end

    reset_and_initialise();
    check_sums("after initialisation");

    // Flows 0 and 1 share one SRAM word, and flow 2 is updated back to back.
    offers.push_back(word(OP_INSTALL, 0, 3, 100));
    offers.push_back(word(OP_INSTALL, 1, 3, 200));
    offers.push_back(word(OP_UPDATE, 0, 0, 150));
    offers.push_back(word(OP_UPDATE, 1, 0, 50));
    offers.push_back(word(OP_INSTALL, 2, 5, 1000));
    offers.push_back(word(OP_UPDATE, 2, 0, 999));
    offers.push_back(word(OP_UPDATE, 2, 0, 131071));
    offers.push_back(word(OP_UPDATE, 2, 0, 7));
    offers.push_back(word(OP_REMOVE, 0, 0, 0));
    offers.push_back(word(OP_INSTALL, 0, 4, 77));
    offers.push_back(word(OP_UPDATE, 1, 0, 51));
    offers.push_back(word(OP_REMOVE, 2, 0, 0));
    offers.push_back(word(OP_INSTALL, 2, 6, 12));
    offers.push_back(word(OP_UPDATE, 0, 0, 78));
    offers.push_back(word(OP_UPDATE, 1, 0, 52));
    start_cycle = cycle;
    wait_offers();
    if (cycle - start_cycle > 2 * 15 + 4) begin
      fail($sformatf("15 back-to-back updates took %0d cycles", cycle - start_cycle));
    end
    check_idle("one word");
    check_sums("one word");

    // errors change nothing
    offers.push_back(word(OP_INSTALL, 1, 9, 5));
    offers.push_back(word(OP_UPDATE, 40, 0, 5));
    offers.push_back(word(OP_REMOVE, 41, 0, 0));
    offers.push_back(word(OP_ILLEGAL, 1, 9, 5));
    offers.push_back(word(OP_UPDATE, 1, 0, 53));
    check_idle("errors");
    if (error_pulses != 4) begin
      fail($sformatf("%0d error pulses, expected 4", error_pulses));
    end
    check_sums("errors");

    // An unchanged rate allocates nothing.
    offers.push_back(word(OP_UPDATE, 1, 0, 53));
    offers.push_back(word(OP_INSTALL, 42, 11, 0));
    wait_offers();
    wait_cycles(2);
    repeat (6) begin
      if (file_any_valid) begin
        fail("zero delta allocated an entry");
      end
      @(posedge clk);
    end
    check_idle("zero delta");

    // One tenant at full rate merges at every drain stage.
    for (int i = 0; i < 120; i++) begin
      offers.push_back(word(OP_INSTALL, new_flow(), 20, 1 + $urandom_range(0, 131070)));
    end
    check_idle("one tenant");

    // Distinct tenants of both banks outside pass 1: one update every two cycles.
    start_cycle = cycle;
    for (int i = 0; i < 200; i++) begin
      offers.push_back(word(OP_INSTALL, new_flow(), 100 + (i % 40), $urandom_range(0, 131071)));
    end
    wait_offers();
    rate = 100.0 * real'(cycle - start_cycle) / 200.0;
    $display("distinct tenants, both banks: %.1f cycles per 100 updates", rate);
    if (rate > 201.0) begin
      fail("rate below one update every two cycles");
    end

    // Distinct even tenants outside pass 1: still one update every two cycles.
    start_cycle = cycle;
    for (int i = 0; i < 200; i++) begin
      offers.push_back(word(OP_INSTALL, new_flow(), 200 + 2 * (i % 32), $urandom_range(0, 131071)));
    end
    wait_offers();
    rate = 100.0 * real'(cycle - start_cycle) / 200.0;
    $display("distinct tenants, one bank: %.1f cycles per 100 updates", rate);
    if (rate > 201.0) begin
      fail("one-bank rate below one update every two cycles outside pass 1");
    end
    check_idle("streams");
    check_sums("streams");

    // pass 1 without traffic
    stalls_before = stalls;
    @(negedge clk);
    sweep_run = 1'b1;
    @(posedge clk);
    wait_pass();
    if (stalls != stalls_before) begin
      fail("pass 1 stalled without traffic");
    end

    // A one-bank stream of distinct tenants during pass 1 fills the file.
    stalls_before = stalls;
    for (int i = 0; i < 600; i++) begin
      offers.push_back(word(OP_INSTALL, new_flow(), 2 * (i % 32), $urandom_range(0, 131071)));
    end
    measure_pass("one-bank stream in pass 1", rate);
    $display("one-bank stream in pass 1: %0d stalls", stalls - stalls_before);
    if (stalls - stalls_before > 256) begin
      fail("more than 256 stalls in one pass");
    end
    offers.delete();
    check_idle("one-bank pass");
    check_sums("one-bank pass");

    // Full file of one-bank tenants, then installs at the highest rate into one
    // tenant. The tenant's delta must not overflow.
    largest_delta = 0;
    for (int i = 0; i < 2 * COAL_ENTRIES; i++) begin
      offers.push_back(word(OP_INSTALL, new_flow(), 300 + 2 * i, 131071));
    end
    for (int i = 0; i < 300; i++) begin
      offers.push_back(word(OP_INSTALL, new_flow(), 298, 131071));
    end
    measure_pass("installs into one tenant in pass 1", rate);
    offers.delete();
    check_idle("one tenant in pass 1");
    check_sums("one tenant in pass 1");

    // Distinct tenants of both banks during pass 1
    for (int i = 0; i < 600; i++) begin
      offers.push_back(word(OP_INSTALL, new_flow(), 400 + (i % 48), $urandom_range(0, 131071)));
    end
    measure_pass("two-bank stream in pass 1", rate);
    offers.delete();
    check_idle("two-bank pass");

    // Three updates in four for even tenants keep both engines busy while
    // pass 1 stalls for bank 0.
    for (int i = 0; i < 600; i++) begin
      offers.push_back(word(OP_INSTALL, new_flow(), (i % 4 == 3) ? 401 + 2 * (i % 24) : 400 + 2 * (i % 40), $urandom_range(0, 131071)));
    end
    measure_pass("mixed stream in pass 1", rate);
    offers.delete();
    check_idle("mixed pass");
    check_sums("mixed pass");

    // random traffic over few flows and tenants, with reads and passes
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 400; i++) begin
        logic [1:0] op;
        op = 2'($urandom_range(0, 3));
        if ($urandom_range(0, 15) == 0) begin
          op = OP_ILLEGAL;
        end else if (op == OP_ILLEGAL) begin
          op = OP_UPDATE;
        end
        flow = $urandom_range(0, 63);
        offers.push_back(word(op, flow, round < 3 ? $urandom_range(0, 24) : $urandom_range(0, 511), $urandom_range(0, 131071)));
      end
      if (round % 2 == 1) begin
        @(negedge clk);
        sweep_run = 1'b1;
      end
      while (offers.size() != 0) begin
        read_sum($urandom_range(0, 24), value);
        wait_cycles($urandom_range(0, 20));
      end
      wait_pass();
    end
    check_idle("random");
    check_sums("random");

    // Core reset in mid-traffic, during a pass, loses everything in flight.
    for (int i = 0; i < 300; i++) begin
      offers.push_back(word(OP_INSTALL, new_flow(), $urandom_range(0, 511), $urandom_range(1, 131071)));
    end
    @(negedge clk);
    sweep_run = 1'b1;
    wait_cycles(97);
    reset_and_initialise();
    check_idle("reset in traffic");
    check_sums("reset in traffic");

    wait_cycles(5);
    $display("hazards: merge at D1 %0d, between D1 and D3 %0d, at D3 %0d, U4 holds %0d, zero drops %0d",
             merge_at_pick, merge_in_flight, merge_at_write, merge_holds, zero_drops);
    $display("drain writes: next edge %0d, later %0d; snapshots %0d, sum reads %0d, stalls %0d",
             writes_next_edge, writes_later, snapshots, sum_reads, stalls);
    $display("write meetings %0d, stalls withheld %0d", write_meets, stalls_withheld);
    $display("largest held delta %0d, limit %0d", largest_delta, (longint'(1) << (DELTA_WIDTH - 1)) - 1);
    $display("longest wait between captures %0d edges (bound %0d), most merges %0d (bound %0d)", longest_wait, 4 * COAL_ENTRIES, most_merges, 2 * COAL_ENTRIES + 1);
    if (longest_wait > 4 * COAL_ENTRIES | most_merges > 2 * COAL_ENTRIES + 1) begin
      fail("an entry waited longer between captures than the bound");
    end
    if (largest_delta > longint'(2 * COAL_ENTRIES + 2) * 131071) begin
      fail("a held delta above (2 x entries + 2) merges of 131,071");
    end
    if (merge_at_pick == 0 || merge_in_flight == 0 || merge_at_write == 0 || merge_holds == 0 || zero_drops == 0 || stalls_withheld == 0) begin
      fail("a hazard was never reached");
    end
    if (writes_next_edge == 0 || writes_later == 0) begin
      fail("a drain write timing was never reached");
    end
    if (answers.size() != 0) begin
      fail($sformatf("%0d requests left without an answer, first due at %0d", answers.size(), answers[0].due));
    end

    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
