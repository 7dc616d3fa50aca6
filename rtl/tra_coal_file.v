// Coalescing register file. Each entry holds a valid bit, a tenant tag and the
// signed delta not yet added to that tenant's sum. The merge port searches by
// tag, adds the incoming delta and writes the matching entry, or a free one
// when none matches. The sweep port searches by tag for the sum readers, and
// the drain reads one entry by index at D1 and writes back what is left at D3.
module tra_coal_file #(
  parameter  COAL_ENTRIES = 32,
  localparam DELTA_WIDTH = 18 + $clog2(2 * COAL_ENTRIES + 1),
  localparam COUNT_WIDTH = $clog2(COAL_ENTRIES + 1)
) (
  input  wire                     clk_upd,
  input  wire                     core_reset,

  // merge port
  input  wire                     merge_valid,
  input  wire [8:0]               merge_tenant,
  input  wire [17:0]              merge_delta,
  output wire                     merge_done,
  output wire [COAL_ENTRIES-1:0]  merge_join,

  // sweep search port
  input  wire [8:0]               search_tenant,
  output reg  [DELTA_WIDTH-1:0]   search_delta,

  // drain read port
  input  wire [COAL_ENTRIES-1:0]  drain_read_select,
  output reg  [7:0]               drain_read_word,
  output reg  [DELTA_WIDTH-1:0]   drain_read_delta,

  // drain write port
  input  wire [COAL_ENTRIES-1:0]  drain_write_select,
  input  wire [DELTA_WIDTH-1:0]   drain_write_delta,

  // occupancy
  output wire [COAL_ENTRIES-1:0]  entry_valid,
  output wire [COAL_ENTRIES-1:0]  entry_bank,
  output wire                     any_valid,
  output wire                     few_free
);

  reg  [COAL_ENTRIES-1:0] valid;
  reg  [8:0]              tenant [0:COAL_ENTRIES-1];
  reg  [DELTA_WIDTH-1:0]  delta [0:COAL_ENTRIES-1];

  // tag match
  reg  [COAL_ENTRIES-1:0] merge_hit;
  reg  [COAL_ENTRIES-1:0] search_hit;

  always @* begin : tag_match
    integer k;

    for (k = 0; k < COAL_ENTRIES; k = k + 1) begin
      merge_hit[k] = valid[k] & (tenant[k] == merge_tenant);
      search_hit[k] = valid[k] & (tenant[k] == search_tenant);
    end
  end

  // Merge read with same-entry arbitration. An entry written by the drain at
  // this edge gives the drain's write data instead of its own delta, so the
  // merge result is delta - d0 + d_in.
  wire [COAL_ENTRIES-1:0] own_select = merge_hit & ~drain_write_select;
  wire                    same_entry = |(merge_hit & drain_write_select);
  reg  [DELTA_WIDTH-1:0]  merge_old;

  always @* begin : merge_read
    integer k;

    merge_old = {DELTA_WIDTH{same_entry}} & drain_write_delta;
    for (k = 0; k < COAL_ENTRIES; k = k + 1) begin
      merge_old = merge_old | ({DELTA_WIDTH{own_select[k]}} & delta[k]);
    end
  end

  wire [DELTA_WIDTH-1:0] merge_extended = {{(DELTA_WIDTH - 18){merge_delta[17]}}, merge_delta};
  wire [DELTA_WIDTH-1:0] merge_sum = merge_old + merge_extended;

  // allocation
  wire                    merge_zero = merge_delta == 18'd0;
  wire                    any_hit = |merge_hit;
  wire [COAL_ENTRIES-1:0] free = ~valid;
  wire                    any_free = |free;
  reg  [COAL_ENTRIES-1:0] first_free;
  reg                     free_seen;

  always @* begin : first_free_find
    integer k;

    free_seen = 1'b0;
    for (k = 0; k < COAL_ENTRIES; k = k + 1) begin
      first_free[k] = free[k] & ~free_seen;
      free_seen = free_seen | free[k];
    end
  end

  // A zero delta sets no valid bit. With no match it is dropped, and with a
  // match it leaves the entry as it is.
  wire                    merge_nonzero = merge_valid & ~merge_zero;
  wire [COAL_ENTRIES-1:0] allocate = first_free & {COAL_ENTRIES{~any_hit}};
  wire [COAL_ENTRIES-1:0] merge_set = {COAL_ENTRIES{merge_nonzero}} & (merge_hit | allocate);

  // Tag and delta are written into the first free entry on every merge,
  // because a free entry's contents are unused. This keeps the slow any_hit
  // off the enables of the wide registers.
  wire [COAL_ENTRIES-1:0] merge_load = {COAL_ENTRIES{merge_valid}} & (merge_hit | first_free);

  assign merge_join = {COAL_ENTRIES{merge_nonzero}} & merge_hit;
  assign merge_done = merge_valid & (merge_zero | any_hit | any_free);

  // drain write
  wire drain_zero = drain_write_delta == {DELTA_WIDTH{1'b0}};

  // entries
  genvar i;
  generate
    for (i = 0; i < COAL_ENTRIES; i = i + 1) begin : entry
      always @(posedge clk_upd) begin
        if (core_reset) begin
          valid[i] <= 1'b0;
        end else if (merge_set[i]) begin
          valid[i] <= 1'b1;
        end else if (drain_write_select[i] & drain_zero) begin
          valid[i] <= 1'b0;
        end
      end

      always @(posedge clk_upd) begin
        if (merge_load[i]) begin
          tenant[i] <= merge_tenant;
        end
      end

      always @(posedge clk_upd) begin
        if (merge_load[i]) begin
          delta[i] <= merge_sum;
        end else if (drain_write_select[i]) begin
          delta[i] <= drain_write_delta;
        end
      end

      assign entry_bank[i] = tenant[i][0];
    end
  endgenerate

  // sweep search read
  always @* begin : search_read
    integer k;

    search_delta = {DELTA_WIDTH{1'b0}};
    for (k = 0; k < COAL_ENTRIES; k = k + 1) begin
      search_delta = search_delta | ({DELTA_WIDTH{search_hit[k]}} & delta[k]);
    end
  end

  // drain read by index
  always @* begin : drain_read
    integer k;

    drain_read_word = 8'd0;
    drain_read_delta = {DELTA_WIDTH{1'b0}};
    for (k = 0; k < COAL_ENTRIES; k = k + 1) begin
      drain_read_word = drain_read_word | ({8{drain_read_select[k]}} & tenant[k][8:1]);
      drain_read_delta = drain_read_delta | ({DELTA_WIDTH{drain_read_select[k]}} & delta[k]);
    end
  end

  // occupancy
  reg [COUNT_WIDTH-1:0] free_count;

  always @* begin : free_count_add
    integer k;

    free_count = {COUNT_WIDTH{1'b0}};
    for (k = 0; k < COAL_ENTRIES; k = k + 1) begin
      free_count = free_count + {{(COUNT_WIDTH - 1){1'b0}}, free[k]};
    end
  end

  assign few_free = free_count <= 2;
  assign any_valid = |valid;
  assign entry_valid = valid;

endmodule
