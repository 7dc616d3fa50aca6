// Merge-queue tail against the sum readers, on the update side alone
module tail_cover #(
  parameter COAL_ENTRIES = 8,
  parameter READ_GAP = 6,
  parameter READ_SPACING = 8,
  parameter TENANT_BITS = 9,
  parameter RATE_BITS = 17
) (
  input wire        clk,

  // update port and flow-table read data, both free
  input wire        upd_valid,
  input wire [39:0] free_upd_data,
  input wire [31:0] free_table_entry,

  // sweep and register side, constrained below
  input wire        next_snap_request,
  input wire [7:0]  free_snap_word,
  input wire        extra_first_pass,
  input wire        next_read_request,
  input wire [8:0]  free_read_tenant
);

  // Narrowed tenant and rate fields. The update side's control sees a tenant only
  // through tag equality and its bank bit, and at most 13 tenants of one bank are
  // held at once (8 entries, 2 queue places, the pipeline and the two readers), so
  // 16 a bank allow every pattern after renaming. It sees rates only through
  // whether a merged delta is 0 and whether the deltas merged into an entry since
  // its D1 sum to 0, and deltas of -3 to 3 (2-bit rates) give every such pattern.
  wire [8:0]  tenant_mask = 9'h1ff >> (9 - TENANT_BITS);
  wire [16:0] rate_mask = 17'h1ffff >> (17 - RATE_BITS);

  wire [39:0] upd_data = {free_upd_data[39:26], free_upd_data[25:17] & tenant_mask, free_upd_data[16:0] & rate_mask};
  wire [31:0] table_read_entry = {free_table_entry[31], free_table_entry[30:22] & tenant_mask,
                                  free_table_entry[21:5] & rate_mask, free_table_entry[4:0]};
  wire [7:0]  next_snap_word = free_snap_word & tenant_mask[8:1];
  wire [8:0]  next_read_tenant = free_read_tenant & tenant_mask;

  localparam DELTA_WIDTH = 18 + $clog2(2 * COAL_ENTRIES + 1);

  reg core_reset = 1'b1;

  always @(posedge clk)
    core_reset <= 1'b0;

  // update pipeline
  wire        upd_ready;
  wire        merge_valid;
  wire [8:0]  merge_tenant;
  wire [17:0] merge_delta;
  wire        merge_done;
  wire [COAL_ENTRIES-1:0] merge_join;
  wire        file_any_valid;
  wire [1:0]  queue_valid;
  wire [17:0] queue_tenant;
  wire [35:0] queue_delta;

  tra_upd_pipe u_upd_pipe (
    .clk               (clk),
    .clk_upd           (clk),
    .core_reset        (core_reset),
    .init_busy         (1'b0),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready),
    .upd_data          (upd_data),
    .upd_busy          (),
    .err_install       (),
    .err_update        (),
    .err_remove        (),
    .err_op            (),
    .table_read        (),
    .table_write       (),
    .table_flow        (),
    .table_write_entry (),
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

  // coalescing file
  wire [8:0]              search_tenant;
  wire [DELTA_WIDTH-1:0]  search_delta;
  wire [COAL_ENTRIES-1:0] drain_read_select;
  wire [7:0]              drain_read_word;
  wire [DELTA_WIDTH-1:0]  drain_read_delta;
  wire [COAL_ENTRIES-1:0] drain_write_select;
  wire [DELTA_WIDTH-1:0]  drain_write_delta;
  wire [COAL_ENTRIES-1:0] entry_valid;
  wire [COAL_ENTRIES-1:0] entry_bank;
  wire                    few_free;

  tra_coal_file #(
    .COAL_ENTRIES (COAL_ENTRIES)
  ) u_coal_file (
    .clk_upd            (clk),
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

  // sum banks and readers
  reg        snap_request = 1'b0;
  reg [8:0]  snap_tenant = 9'd0;
  wire       first_pass = snap_request | extra_first_pass;
  wire       snap_stall;
  reg        read_request = 1'b0;
  reg [8:0]  read_tenant = 9'd0;
  wire       read_ack;

  tra_sum_banks #(
    .COAL_ENTRIES (COAL_ENTRIES)
  ) u_sum_banks (
    .clk                (clk),
    .clk_sum            (clk),
    .core_reset         (core_reset),
    .init_busy          (1'b0),
    .init_address       (8'd0),
    .sum_busy           (),
    .first_pass         (first_pass),
    .snap_request       (snap_request),
    .snap_tenant        (snap_tenant),
    .snap_stall         (snap_stall),
    .snap_valid         (),
    .snap_demand        (),
    .snap_demand_tenant (),
    .sum_read_request   (read_request),
    .sum_read_tenant    (read_tenant),
    .sum_read_ack       (read_ack),
    .sum_read_data      (),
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

  // Snapshot requests are held until taken, and each taken request moves to
  // the other bank. Where the pass stops and restarts is left free, which
  // covers the end of a pass, an abort and a new start.
  wire snap_take = snap_request & ~snap_stall;

  always @(posedge clk) begin
    if (core_reset) begin
      snap_request <= 1'b0;
    end else if (snap_request & snap_stall) begin
      snap_request <= 1'b1;
    end else begin
      snap_request <= next_snap_request;
      if (snap_take)
        snap_tenant <= {next_snap_word, ~snap_tenant[0]};
      else
        snap_tenant <= {next_snap_word, snap_tenant[0]};
    end
  end

  // TENANT_SUM reads are raised only outside the first pass, held with their
  // tenant until acknowledged, and dropped at the acknowledge. A read waiting
  // for the pass is raised at the earliest 8 edges after the last snapshot
  // request is taken (3 edges of latency, the pass-1 pipeline and the drop of
  // first_pass), and one issued after an abort needs a whole APB transfer, so
  // READ_GAP edges without a request is a lower bound in both cases. Between
  // two reads the acknowledge crosses to pclk and the next transfer crosses
  // back, which takes far longer than READ_SPACING edges.
  reg       read_busy = 1'b0;
  reg [3:0] snap_quiet = 4'd0;
  reg [3:0] read_quiet = 4'd0;

  always @(posedge clk) begin
    if (core_reset | read_request)
      read_quiet <= 4'd0;
    else if (read_quiet != 4'd15)
      read_quiet <= read_quiet + 4'd1;
  end

  always @(posedge clk) begin
    if (core_reset | snap_request)
      snap_quiet <= 4'd0;
    else if (snap_quiet != 4'd15)
      snap_quiet <= snap_quiet + 4'd1;
  end

  wire read_take = read_request & ~read_busy & ~first_pass & ~snap_request;

  always @(posedge clk) begin
    if (core_reset) begin
      read_request <= 1'b0;
      read_busy <= 1'b0;
    end else begin
      if (read_ack) begin
        read_request <= 1'b0;
      end else if (!read_request & ~first_pass & (snap_quiet >= READ_GAP) & (read_quiet >= READ_SPACING)) begin
        read_request <= next_read_request;
        read_tenant <= next_read_tenant;
      end
      if (read_take)
        read_busy <= 1'b1;
      else if (read_ack)
        read_busy <= 1'b0;
    end
  end

  // A read left waiting by a new first pass is taken only after that pass ends
  always @* begin
    if (!core_reset && read_request && snap_quiet < READ_GAP)
      assume (extra_first_pass);
  end

  wire tail_match_snap = queue_valid[1] & (queue_tenant[17:9] == snap_tenant);
  wire tail_match_read = queue_valid[1] & (queue_tenant[17:9] == read_tenant);

  always @(posedge clk) begin
    if (!core_reset) begin
      cover (snap_take & tail_match_snap);
      assert (!queue_valid[1] | queue_valid[0]);
      assert (!(read_take & queue_valid[1]));
    end
  end

endmodule
