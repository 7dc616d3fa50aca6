// Parameter banks: cap, weight and demand snapshot of every tenant.
// Tenant t lives in bank t[0], word t[8:1]. The sweep owns the banks during a
// reallocation and APB takes the edges it leaves free. The macros have no
// write mask, so APB writes are read-modify-write, and a cap or weight write
// that arrives during a reallocation parks in a one-entry pending register
// until the reallocation ends.
module tra_param_banks (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        init_busy,
  input  wire [7:0]  init_address,

  // sweep
  input  wire        realloc_busy,
  input  wire        first_pass,
  input  wire        sweep_read,
  input  wire [8:0]  sweep_read_tenant,
  output wire [63:0] sweep_read_data,
  input  wire        snap_write,
  input  wire [8:0]  snap_write_tenant,
  input  wire [23:0] snap_write_demand,

  // register access
  input  wire        access_request,
  input  wire        access_write,
  input  wire        access_demand,
  input  wire [8:0]  access_tenant,
  input  wire [31:0] access_data,
  input  wire [3:0]  access_strb,
  output reg         access_ack,
  output reg         access_drop,
  output reg  [31:0] access_read_data,

  output wire        pending,
  output wire        param_busy,
  output wire        clock_request
);

  localparam IDLE    = 3'd0;
  localparam READ    = 3'd1;
  localparam CAPTURE = 3'd2;
  localparam WRITE   = 3'd3;
  localparam ACK     = 3'd4;

  // Pending register
  reg        pending_full;
  reg [8:0]  pending_tenant;
  reg [31:0] pending_data;
  reg [3:0]  pending_strb;

  // Access in progress
  reg [2:0]  state;
  reg        apply;
  reg        op_write;
  reg        op_demand;
  reg [8:0]  op_tenant;
  reg [31:0] op_data;
  reg [3:0]  op_strb;
  reg [63:0] word;

  wire [63:0] read_data_0;
  wire [63:0] read_data_1;

  // Bank use by the sweep in this cycle
  wire sweep_bank_0 = (sweep_read & ~sweep_read_tenant[0]) | (snap_write & ~snap_write_tenant[0]);
  wire sweep_bank_1 = (sweep_read & sweep_read_tenant[0]) | (snap_write & snap_write_tenant[0]);
  wire op_bank_free = op_tenant[0] ? ~sweep_bank_1 : ~sweep_bank_0;

  wire op_read = (state == READ) & op_bank_free & ~init_busy;
  wire op_store = (state == WRITE) & op_bank_free & ~init_busy;

  // Byte merge of cap and weight into the stored word
  wire [31:0] strb_mask = {{8{op_strb[3]}}, {8{op_strb[2]}}, {8{op_strb[1]}}, {8{op_strb[0]}}};
  wire [31:0] merged_low = (word[31:0] & ~strb_mask) | (op_data & strb_mask);
  wire [63:0] op_write_data = {8'd0, word[55:32], merged_low};

  // Read value as seen by software, with a pending write to the same tenant merged in
  wire [31:0] pending_mask = {{8{pending_strb[3]}}, {8{pending_strb[2]}}, {8{pending_strb[1]}}, {8{pending_strb[0]}}};
  wire        pending_hit = pending_full & (pending_tenant == op_tenant);
  wire [31:0] param_value = pending_hit ? ((word[31:0] & ~pending_mask) | (pending_data & pending_mask)) : word[31:0];

  // Snapshot write takes cap and weight from the read of the previous cycle
  reg         sweep_read_bank;
  reg         op_read_bank;
  wire [63:0] sweep_raw = sweep_read_bank ? read_data_1 : read_data_0;
  wire [63:0] snap_word = {8'd0, snap_write_demand, sweep_raw[31:0]};

  always @(posedge clk) begin
    sweep_read_bank <= sweep_read_tenant[0];
    op_read_bank <= op_tenant[0];
  end

  assign sweep_read_data = sweep_raw;

  // Access sequencer
  wire new_request = access_request & ~access_ack;

  always @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      apply <= 1'b0;
      pending_full <= 1'b0;
      access_ack <= 1'b0;
      access_drop <= 1'b0;
      access_read_data <= 32'd0;
    end else begin
      access_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (pending_full & ~realloc_busy) begin
            state <= READ;
            apply <= 1'b1;
            op_write <= 1'b1;
            op_demand <= 1'b0;
            op_tenant <= pending_tenant;
            op_data <= pending_data;
            op_strb <= pending_strb;
          end else if (new_request & access_write & realloc_busy) begin
            state <= ACK;
            apply <= 1'b0;
            op_write <= 1'b1;
            access_drop <= pending_full;
            if (!pending_full) begin
              pending_full <= 1'b1;
              pending_tenant <= access_tenant;
              pending_data <= access_data;
              pending_strb <= access_strb;
            end
          end else if (new_request & (access_write | ~first_pass)) begin
            state <= READ;
            apply <= 1'b0;
            access_drop <= 1'b0;
            op_write <= access_write;
            op_demand <= access_demand;
            op_tenant <= access_tenant;
            op_data <= access_data;
            op_strb <= access_strb;
          end
        end

        READ: begin
          if (op_read) begin
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          word <= op_read_bank ? read_data_1 : read_data_0;
          state <= op_write ? WRITE : ACK;
        end

        WRITE: begin
          if (op_store) begin
            state <= apply ? IDLE : ACK;
            if (apply) begin
              pending_full <= 1'b0;
            end
          end
        end

        default: begin
          state <= IDLE;
          access_ack <= 1'b1;
          access_read_data <= op_demand ? {8'd0, word[55:32]} : param_value;
        end
      endcase
    end
  end

  // Bank ports
  wire        bank_0_init = init_busy;
  wire        bank_0_sweep_read = sweep_read & ~sweep_read_tenant[0];
  wire        bank_0_snap = snap_write & ~snap_write_tenant[0];
  wire        bank_0_op_read = op_read & ~op_tenant[0];
  wire        bank_0_op_store = op_store & ~op_tenant[0];
  wire        bank_0_enable = bank_0_init | bank_0_sweep_read | bank_0_snap | bank_0_op_read | bank_0_op_store;
  wire        bank_0_write = bank_0_init | (~bank_0_sweep_read & (bank_0_snap | bank_0_op_store));
  wire [7:0]  bank_0_address = bank_0_init ? init_address :
                               bank_0_sweep_read ? sweep_read_tenant[8:1] :
                               bank_0_snap ? snap_write_tenant[8:1] :
                               op_tenant[8:1];
  wire [63:0] bank_0_data = bank_0_init ? 64'd0 : bank_0_snap ? snap_word : op_write_data;

  wire        bank_1_init = init_busy;
  wire        bank_1_sweep_read = sweep_read & sweep_read_tenant[0];
  wire        bank_1_snap = snap_write & snap_write_tenant[0];
  wire        bank_1_op_read = op_read & op_tenant[0];
  wire        bank_1_op_store = op_store & op_tenant[0];
  wire        bank_1_enable = bank_1_init | bank_1_sweep_read | bank_1_snap | bank_1_op_read | bank_1_op_store;
  wire        bank_1_write = bank_1_init | (~bank_1_sweep_read & (bank_1_snap | bank_1_op_store));
  wire [7:0]  bank_1_address = bank_1_init ? init_address :
                               bank_1_sweep_read ? sweep_read_tenant[8:1] :
                               bank_1_snap ? snap_write_tenant[8:1] :
                               op_tenant[8:1];
  wire [63:0] bank_1_data = bank_1_init ? 64'd0 : bank_1_snap ? snap_word : op_write_data;

  tra_sram_256x64 u_bank_0 (
    .clk        (clk),
    .enable     (bank_0_enable),
    .write      (bank_0_write),
    .address    (bank_0_address),
    .write_data (bank_0_data),
    .read_data  (read_data_0)
  );

  tra_sram_256x64 u_bank_1 (
    .clk        (clk),
    .enable     (bank_1_enable),
    .write      (bank_1_write),
    .address    (bank_1_address),
    .write_data (bank_1_data),
    .read_data  (read_data_1)
  );

  assign pending = pending_full;
  assign param_busy = (state != IDLE) | (pending_full & ~realloc_busy);
  assign clock_request = (state != IDLE) | access_ack | (pending_full & ~realloc_busy);

endmodule
