// Tenant-sum banks, the drain and the sum readers. Each bank has its own drain
// engine: D1 picks a held entry of that bank and captures its delta d0, D2
// reads the sum on a free edge of the bank, and D3 writes sum + d0 on the next
// free edge while the file keeps only the deltas merged since D1. The readers
// (first-pass snapshot and APB sum read) add the bank word, the entry's delta
// and the matching merge-queue deltas, all sampled at one edge.
module tra_sum_banks #(
  parameter  COAL_ENTRIES = 32,
  localparam DELTA_WIDTH = 18 + $clog2(2 * COAL_ENTRIES + 1)
) (
  input  wire                     clk,
  input  wire                     clk_sum,
  input  wire                     core_reset,
  input  wire                     init_busy,
  input  wire [7:0]               init_address,
  output reg                      sum_busy,

  // first-pass snapshot
  input  wire                     first_pass,
  input  wire                     snap_request,
  input  wire [8:0]               snap_tenant,
  output reg                      snap_stall,
  output reg                      snap_valid,
  output wire [23:0]              snap_demand,
  output reg  [8:0]               snap_demand_tenant,

  // APB sum read
  input  wire                     sum_read_request,
  input  wire [8:0]               sum_read_tenant,
  output reg                      sum_read_ack,
  output wire [31:0]              sum_read_data,

  // coalescing file
  output wire [8:0]               search_tenant,
  input  wire [DELTA_WIDTH-1:0]   search_delta,
  output wire [COAL_ENTRIES-1:0]  drain_read_select,
  input  wire [7:0]               drain_read_word,
  input  wire [DELTA_WIDTH-1:0]   drain_read_delta,
  output wire [COAL_ENTRIES-1:0]  drain_write_select,
  output wire [DELTA_WIDTH-1:0]   drain_write_delta,
  input  wire [COAL_ENTRIES-1:0]  entry_valid,
  input  wire [COAL_ENTRIES-1:0]  entry_bank,
  input  wire                     file_any_valid,
  input  wire                     few_free,
  input  wire [17:0]              merge_delta,
  input  wire [COAL_ENTRIES-1:0]  merge_join,

  // merge queue
  input  wire [1:0]               queue_valid,
  input  wire [17:0]              queue_tenant,
  input  wire [35:0]              queue_delta
);

  // lowest set bit
  function automatic [COAL_ENTRIES-1:0] lowest;
    input [COAL_ENTRIES-1:0] vector;
    integer j;
    reg     seen;
    begin
      seen = 1'b0;
      for (j = 0; j < COAL_ENTRIES; j = j + 1) begin
        lowest[j] = vector[j] & ~seen;
        seen = seen | vector[j];
      end
    end
  endfunction

  // bits above a one-hot position
  function automatic [COAL_ENTRIES-1:0] above;
    input [COAL_ENTRIES-1:0] onehot;
    integer j;
    reg     seen;
    begin
      seen = 1'b0;
      for (j = 0; j < COAL_ENTRIES; j = j + 1) begin
        above[j] = seen;
        seen = seen | onehot[j];
      end
    end
  endfunction

  // search slot
  reg read_busy;

  wire snap_take = snap_request & ~snap_stall;
  wire read_take = sum_read_request & ~read_busy & ~first_pass & ~snap_request & ~init_busy;
  wire search_take = snap_take | read_take;

  assign search_tenant = snap_request ? snap_tenant : sum_read_tenant;

  wire [1:0] bank_search;

  assign bank_search[0] = search_take & ~search_tenant[0];
  assign bank_search[1] = search_take & search_tenant[0];

  // drain engines, 0 for even tenants and 1 for odd
  reg [1:0]              engine_picked;
  reg [1:0]              engine_read;
  reg [1:0]              read_last;
  reg [COAL_ENTRIES-1:0] engine_entry [0:1];
  reg [7:0]              engine_word [0:1];
  reg [DELTA_WIDTH-1:0]  engine_d0 [0:1];
  reg [DELTA_WIDTH-1:0]  engine_left [0:1];
  reg [31:0]             engine_sum [0:1];
  reg [COAL_ENTRIES-1:0] pointer_mask [0:1];

  wire [31:0] bank_read_data [0:1];

  wire [1:0] drain_free = {2{~init_busy}} & ~bank_search;
  wire [1:0] read_now = engine_picked & drain_free;
  wire [1:0] write_want = engine_read & drain_free;

  // One drain write an edge. When both engines want it, the loser of the
  // last such meeting goes first.
  reg        write_turn;
  wire       write_meet = write_want[0] & write_want[1];
  wire [1:0] write_now = write_meet ? {write_turn, ~write_turn} : write_want;

  always @(posedge clk_sum) begin
    if (core_reset) begin
      write_turn <= 1'b0;
    end else if (write_meet) begin
      write_turn <= ~write_turn;
    end
  end

  wire [1:0] engine_open = ~engine_picked & (~engine_read | write_now);
  wire [1:0] engine_read_next = read_now | (engine_read & ~write_now);

  // Pass-1 stall. A stall gives both banks' edge to the drain, and no stall
  // follows within two cycles, so at most one cycle in three stalls. No stall
  // is raised for an edge at which both engines wait to write, because only
  // one could use it and the other would lose a bank edge.
  reg stall_previous;

  always @(posedge clk_sum) begin
    if (core_reset) begin
      snap_stall <= 1'b0;
      stall_previous <= 1'b0;
    end else begin
      snap_stall <= first_pass & snap_request & few_free & ~snap_stall & ~stall_previous & ~(&engine_read_next);
      stall_previous <= snap_stall;
    end
  end

  // D1 pick, round robin within the bank from the last pick
  wire [COAL_ENTRIES-1:0] candidates [0:1];
  wire [COAL_ENTRIES-1:0] choice [0:1];
  wire [1:0]              want_pick;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : pick
      wire [COAL_ENTRIES-1:0] in_bank = b ? entry_bank : ~entry_bank;
      wire [COAL_ENTRIES-1:0] in_flight = {COAL_ENTRIES{engine_read[b]}} & engine_entry[b];
      wire [COAL_ENTRIES-1:0] upper = candidates[b] & pointer_mask[b];

      assign candidates[b] = entry_valid & in_bank & ~in_flight;
      assign choice[b] = lowest((|upper) ? upper : candidates[b]);
      assign want_pick[b] = engine_open[b] & (|candidates[b]);
    end
  endgenerate

  // The drain read port serves one pick an edge. An engine that writes at
  // this edge picks first, so a busy engine never waits for its next entry.
  wire       pick_first_odd = write_now[1];
  wire [1:0] pick_now = pick_first_odd ? {want_pick[1], want_pick[0] & ~want_pick[1]} : {want_pick[1] & ~want_pick[0], want_pick[0]};

  assign drain_read_select = pick_now[1] ? choice[1] : choice[0];

  // The entry keeps what was merged since D1.
  assign drain_write_select = ({COAL_ENTRIES{write_now[0]}} & engine_entry[0]) | ({COAL_ENTRIES{write_now[1]}} & engine_entry[1]);
  assign drain_write_delta = write_now[0] ? engine_left[0] : engine_left[1];

  wire [DELTA_WIDTH-1:0] merge_extended = {{(DELTA_WIDTH - 18){merge_delta[17]}}, merge_delta};

  wire [31:0] drain_sum [0:1];

  generate
    for (b = 0; b < 2; b = b + 1) begin : engine
      wire merged_at_pick = |(merge_join & choice[b]);
      wire merged_in_flight = |(merge_join & engine_entry[b]);
      wire [31:0] bank_word = read_last[b] ? bank_read_data[b] : engine_sum[b];

      // Read data feeds this adder directly when the write follows the read
      // at the next edge. Otherwise it comes from engine_sum.
      assign drain_sum[b] = bank_word + {{(32 - DELTA_WIDTH){engine_d0[b][DELTA_WIDTH-1]}}, engine_d0[b]};

      always @(posedge clk_sum) begin
        if (core_reset) begin
          engine_picked[b] <= 1'b0;
          engine_read[b] <= 1'b0;
          read_last[b] <= 1'b0;
        end else begin
          engine_picked[b] <= pick_now[b] | (engine_picked[b] & ~read_now[b]);
          engine_read[b] <= read_now[b] | (engine_read[b] & ~write_now[b]);
          read_last[b] <= read_now[b];
        end
      end

      always @(posedge clk_sum) begin
        if (pick_now[b]) begin
          engine_entry[b] <= choice[b];
          engine_word[b] <= drain_read_word;
          engine_d0[b] <= drain_read_delta;
        end
      end

      always @(posedge clk_sum) begin
        if (core_reset) begin
          pointer_mask[b] <= {COAL_ENTRIES{1'b0}};
        end else if (pick_now[b]) begin
          pointer_mask[b] <= above(choice[b]);
        end
      end

      // deltas merged since D1
      always @(posedge clk_sum) begin
        if (pick_now[b]) begin
          engine_left[b] <= merged_at_pick ? merge_extended : {DELTA_WIDTH{1'b0}};
        end else if (merged_in_flight & (engine_picked[b] | engine_read[b])) begin
          engine_left[b] <= engine_left[b] + merge_extended;
        end
      end

      always @(posedge clk_sum) begin
        if (read_last[b]) begin
          engine_sum[b] <= bank_read_data[b];
        end
      end
    end
  endgenerate

  // sum SRAMs
  generate
    for (b = 0; b < 2; b = b + 1) begin : sb
      wire        enable = init_busy | bank_search[b] | read_now[b] | write_now[b];
      wire        write = init_busy | write_now[b];
      wire [7:0]  address = init_busy ? init_address : (bank_search[b] ? search_tenant[8:1] : engine_word[b]);
      wire [31:0] write_data = init_busy ? 32'd0 : drain_sum[b];

      tra_sram_256x32 u_sram (
        .clk        (clk_sum),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (bank_read_data[b])
      );
    end
  endgenerate

  // Reader stage A, the sampling edge: held delta and queued deltas.
  wire [8:0]  queue_tenant_head = queue_tenant[8:0];
  wire [8:0]  queue_tenant_tail = queue_tenant[17:9];
  wire        queue_match_head = queue_valid[0] & (queue_tenant_head == search_tenant);
  wire        queue_match_tail = queue_valid[1] & (queue_tenant_tail == search_tenant);
  wire [18:0] queue_head_part = queue_match_head ? {queue_delta[17], queue_delta[17:0]} : 19'd0;
  wire [18:0] queue_tail_part = queue_match_tail ? {queue_delta[35], queue_delta[35:18]} : 19'd0;
  wire [18:0] queued = queue_head_part + queue_tail_part;

  reg                   a_valid;
  reg                   a_snap;
  reg [8:0]             a_tenant;
  reg [DELTA_WIDTH-1:0] a_held;
  reg [18:0]            a_queued;

  always @(posedge clk_sum) begin
    if (core_reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= search_take;
    end
  end

  always @(posedge clk_sum) begin
    if (search_take) begin
      a_snap <= snap_take;
      a_tenant <= search_tenant;
      a_held <= search_delta;
      a_queued <= queued;
    end
  end

  // stage B: registered bank word, pending deltas added
  reg                 b_valid;
  reg                 b_snap;
  reg [8:0]           b_tenant;
  reg [31:0]          b_word;
  reg [DELTA_WIDTH:0] b_pending;

  always @(posedge clk_sum) begin
    if (core_reset) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always @(posedge clk_sum) begin
    if (a_valid) begin
      b_snap <= a_snap;
      b_tenant <= a_tenant;
      b_word <= a_tenant[0] ? bank_read_data[1] : bank_read_data[0];
      b_pending <= {a_held[DELTA_WIDTH-1], a_held} + {{(DELTA_WIDTH - 18){a_queued[18]}}, a_queued};
    end
  end

  // stage C: the sum, saturated for the snapshot
  wire [31:0] total = b_word + {{(31 - DELTA_WIDTH){b_pending[DELTA_WIDTH]}}, b_pending};
  wire [23:0] saturated = (|total[31:24]) ? 24'hffffff : total[23:0];

  reg [31:0] result;

  always @(posedge clk_sum) begin
    if (core_reset) begin
      snap_valid <= 1'b0;
      sum_read_ack <= 1'b0;
    end else begin
      snap_valid <= b_valid & b_snap;
      sum_read_ack <= b_valid & ~b_snap;
    end
  end

  always @(posedge clk_sum) begin
    if (b_valid) begin
      snap_demand_tenant <= b_tenant;
      result <= b_snap ? {8'd0, saturated} : total;
    end
  end

  assign snap_demand = result[23:0];
  assign sum_read_data = result;

  // The read request stays high through its acknowledge.
  always @(posedge clk_sum) begin
    if (core_reset) begin
      read_busy <= 1'b0;
    end else if (read_take) begin
      read_busy <= 1'b1;
    end else if (sum_read_ack) begin
      read_busy <= 1'b0;
    end
  end

  // Gate request for clk_sum, one edge ahead of the work that needs it.
  wire engines_busy = |(engine_picked | engine_read);
  wire readers_busy = a_valid | b_valid | snap_valid | sum_read_ack | read_busy;
  wire stall_busy = snap_stall | stall_previous;
  wire requests = snap_request | sum_read_request;

  always @(posedge clk) begin
    if (core_reset) begin
      sum_busy <= 1'b0;
    end else begin
      sum_busy <= file_any_valid | (|queue_valid) | engines_busy | readers_busy | stall_busy | requests;
    end
  end

endmodule
