// Rate-update pipeline. An update is registered at U1 on the free-running
// clock, reads its flow-table word at U2 and writes it back at U3, where the
// delta to the tenant's sum is formed and pushed into a two-entry merge queue.
// The head of the queue is merged into the coalescing file at U4. upd_ready is
// granted only against a queue place, so U2 and U3 never stall.
module tra_upd_pipe (
  input  wire        clk,
  input  wire        clk_upd,
  input  wire        core_reset,
  input  wire        init_busy,

  // update port
  input  wire        upd_valid,
  output reg         upd_ready,
  input  wire [39:0] upd_data,

  // status
  output reg         upd_busy,
  output reg         err_install,
  output reg         err_update,
  output reg         err_remove,
  output reg         err_op,

  // flow table
  output wire        table_read,
  output wire        table_write,
  output wire [11:0] table_flow,
  output wire [31:0] table_write_entry,
  input  wire [31:0] table_read_entry,

  // merge into the coalescing file
  output wire        merge_valid,
  output wire [8:0]  merge_tenant,
  output wire [17:0] merge_delta,
  input  wire        merge_done,
  input  wire        file_any_valid,

  // queue contents for the sum readers
  output wire [1:0]  queue_valid,
  output wire [17:0] queue_tenant,
  output wire [35:0] queue_delta
);

  localparam OP_ILLEGAL = 2'b00;
  localparam OP_INSTALL = 2'b01;
  localparam OP_UPDATE  = 2'b10;
  localparam OP_REMOVE  = 2'b11;

  // U1 input register
  wire accept = upd_valid & upd_ready;

  reg [39:0] update;
  reg        read_pending;

  always @(posedge clk) begin
    if (accept) begin
      update <= upd_data;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= accept;
    end
  end

  // U2 read, U3 write-back. The U1 register holds the update through U3,
  // because the next accept comes two edges after this one at the earliest.
  reg write_pending;

  always @(posedge clk_upd) begin
    if (core_reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= read_pending;
    end
  end

  wire [1:0]  op = update[39:38];
  wire [8:0]  new_tenant = update[25:17];
  wire [16:0] new_rate = update[16:0];

  assign table_read = read_pending;
  assign table_write = write_pending;
  assign table_flow = update[37:26];

  // U3 delta from the flow-table read data
  wire        old_valid = table_read_entry[31];
  wire [8:0]  old_tenant = table_read_entry[30:22];
  wire [16:0] old_rate = table_read_entry[21:5];

  wire is_install = op == OP_INSTALL;
  wire is_update = op == OP_UPDATE;
  wire is_remove = op == OP_REMOVE;

  wire install_error = is_install & old_valid;
  wire update_error = is_update & ~old_valid;
  wire remove_error = is_remove & ~old_valid;
  wire op_error = op == OP_ILLEGAL;
  wire error = install_error | update_error | remove_error | op_error;

  wire [17:0] rate_plus = is_remove ? 18'd0 : {1'b0, new_rate};
  wire [17:0] rate_minus = is_install ? 18'd0 : {1'b0, old_rate};
  wire [17:0] delta = rate_plus - rate_minus;
  wire [8:0]  delta_tenant = is_install ? new_tenant : old_tenant;

  // An update in error writes the old entry back unchanged.
  wire [31:0] new_entry = is_remove ? 32'd0 : {1'b1, delta_tenant, new_rate, 5'd0};

  assign table_write_entry = error ? table_read_entry : new_entry;

  always @(posedge clk_upd) begin
    if (core_reset) begin
      err_install <= 1'b0;
      err_update <= 1'b0;
      err_remove <= 1'b0;
      err_op <= 1'b0;
    end else begin
      err_install <= write_pending & install_error;
      err_update <= write_pending & update_error;
      err_remove <= write_pending & remove_error;
      err_op <= write_pending & op_error;
    end
  end

  // merge queue, head in slot 0
  reg        head_valid;
  reg [8:0]  head_tenant;
  reg [17:0] head_delta;
  reg        tail_valid;
  reg [8:0]  tail_tenant;
  reg [17:0] tail_delta;

  wire push = write_pending & ~error;
  wire pop = merge_done;
  wire kept_head = pop ? tail_valid : head_valid;
  wire kept_tail = ~pop & tail_valid;

  always @(posedge clk_upd) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= kept_head | push;
      tail_valid <= kept_tail | (push & kept_head);
    end
  end

  always @(posedge clk_upd) begin
    if (pop & tail_valid) begin
      head_tenant <= tail_tenant;
      head_delta <= tail_delta;
    end else if (push & ~kept_head) begin
      head_tenant <= delta_tenant;
      head_delta <= delta;
    end
  end

  always @(posedge clk_upd) begin
    if (push & kept_head) begin
      tail_tenant <= delta_tenant;
      tail_delta <= delta;
    end
  end

  assign merge_valid = head_valid;
  assign merge_tenant = head_tenant;
  assign merge_delta = head_delta;

  assign queue_valid = {tail_valid, head_valid};
  assign queue_tenant = {tail_tenant, head_tenant};
  assign queue_delta = {tail_delta, head_delta};

  // Ready reserves a queue place for the update it lets in. The count takes
  // U3 as a push even when it fails, which keeps SRAM data out of this path
  // and only delays ready by one cycle after an error.
  wire [2:0] places_next = {2'b0, kept_head} + {2'b0, kept_tail} + {2'b0, write_pending} + {2'b0, read_pending};

  always @(posedge clk) begin
    if (core_reset) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= ~init_busy & ~accept & (places_next <= 3'd1);
    end
  end

  // Gate request for clk_upd, one edge ahead of the work that needs it.
  always @(posedge clk) begin
    if (core_reset) begin
      upd_busy <= 1'b0;
    end else begin
      upd_busy <= accept | read_pending | write_pending | head_valid | tail_valid | file_any_valid;
    end
  end

endmodule
