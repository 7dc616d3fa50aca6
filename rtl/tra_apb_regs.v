// APB register map in the core clock domain.
// The bridge hands over one access at a time. Most registers answer in the
// next cycle. PARAM and TENANT_DEMAND go to the parameter banks and
// TENANT_SUM to the sum banks, and those accesses wait for their answer.
module tra_apb_regs (
  input  wire        clk,
  input  wire        core_reset,

  // access from the bridge
  input  wire        access_valid,
  input  wire        access_write,
  input  wire [11:0] access_address,
  input  wire [31:0] access_wdata,
  input  wire [3:0]  access_strb,
  output reg         access_done,
  output reg  [31:0] access_rdata,
  output reg         access_error,

  // control
  output reg         timer_enable,
  output reg  [19:0] period,
  output reg  [23:0] capacity,
  output reg         start_write,
  output reg         abort_write,

  // status
  input  wire        sweep_busy,
  input  wire        param_pending,
  input  wire        converged,
  input  wire        aborted,
  input  wire        start_held,
  input  wire [3:0]  epoch,
  input  wire [23:0] remainder,
  input  wire [23:0] share,
  input  wire [15:0] realloc_cycles,
  input  wire        first_pass,
  input  wire        err_install,
  input  wire        err_update,
  input  wire        err_remove,
  input  wire        err_op,

  // parameter banks
  output reg         param_request,
  output reg         param_write,
  output reg         param_demand,
  output reg  [8:0]  param_tenant,
  input  wire        param_ack,
  input  wire        param_drop,
  input  wire [31:0] param_rdata,

  // sum banks
  output reg         sum_read_request,
  output wire [8:0]  sum_read_tenant,
  input  wire        sum_read_ack,
  input  wire [31:0] sum_read_data,

  output reg         irq_level
);

  localparam IDLE       = 2'd0;
  localparam PARAM_WAIT = 2'd1;
  localparam SUM_WAIT   = 2'd2;

  reg [1:0]  state;
  reg [5:0]  int_status;
  reg [5:0]  int_enable;
  reg [15:0] err_count;
  reg [8:0]  tenant_select;

  // Decode
  wire [9:0] word = access_address[11:2];
  wire       aligned = (access_address[1:0] == 2'd0);
  wire       sel_ctrl       = aligned & (access_address == 12'h000);
  wire       sel_status     = aligned & (access_address == 12'h004);
  wire       sel_int_status = aligned & (access_address == 12'h008);
  wire       sel_int_enable = aligned & (access_address == 12'h00c);
  wire       sel_err_count  = aligned & (access_address == 12'h010);
  wire       sel_capacity   = aligned & (access_address == 12'h014);
  wire       sel_period     = aligned & (access_address == 12'h018);
  wire       sel_remainder  = aligned & (access_address == 12'h01c);
  wire       sel_tenant_sel = aligned & (access_address == 12'h020);
  wire       sel_sum        = aligned & (access_address == 12'h024);
  wire       sel_demand     = aligned & (access_address == 12'h028);
  wire       sel_share      = aligned & (access_address == 12'h02c);
  wire       sel_cycles     = aligned & (access_address == 12'h030);
  wire       sel_param      = aligned & access_address[11];

  wire       writable = sel_ctrl | sel_int_status | sel_int_enable | sel_err_count | sel_capacity | sel_period | sel_tenant_sel;
  wire       readable = writable | sel_status | sel_remainder | sel_share | sel_cycles;

  wire [31:0] mask = {{8{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};
  wire        write_now = access_valid & access_write & (state == IDLE);

  // Read value of the registers that answer at once
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (sel_ctrl) read_value = {31'd0, timer_enable};
    if (sel_status) read_value = {20'd0, epoch, 3'd0, start_held, aborted, converged, param_pending, sweep_busy};
    if (sel_int_status) read_value = {26'd0, int_status};
    if (sel_int_enable) read_value = {26'd0, int_enable};
    if (sel_err_count) read_value = {16'd0, err_count};
    if (sel_capacity) read_value = {8'd0, capacity};
    if (sel_period) read_value = {12'd0, period};
    if (sel_remainder) read_value = {8'd0, remainder};
    if (sel_tenant_sel) read_value = {23'd0, tenant_select};
    if (sel_share) read_value = {8'd0, share};
    if (sel_cycles) read_value = {16'd0, realloc_cycles};
  end

  // Access sequencing
  always @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      access_done <= 1'b0;
      access_rdata <= 32'd0;
      access_error <= 1'b0;
      param_request <= 1'b0;
      sum_read_request <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (state)
        IDLE: begin
          if (access_valid) begin
            if (sel_param) begin
              state <= PARAM_WAIT;
              param_request <= 1'b1;
              param_write <= access_write;
              param_demand <= 1'b0;
              param_tenant <= word[8:0];
            end else if (sel_demand & ~access_write) begin
              state <= PARAM_WAIT;
              param_request <= 1'b1;
              param_write <= 1'b0;
              param_demand <= 1'b1;
              param_tenant <= tenant_select;
            end else if (sel_sum & ~access_write) begin
              state <= SUM_WAIT;
            end else begin
              access_done <= 1'b1;
              access_rdata <= access_write ? 32'd0 : read_value;
              access_error <= access_write ? ~writable : ~readable;
            end
          end
        end

        PARAM_WAIT: begin
          if (param_ack) begin
            state <= IDLE;
            param_request <= 1'b0;
            access_done <= 1'b1;
            access_rdata <= param_write ? 32'd0 : param_rdata;
            access_error <= param_drop;
          end
        end

        default: begin
          // A sum read starts once the first pass is over
          if (!sum_read_request & ~first_pass) begin
            sum_read_request <= 1'b1;
          end
          if (sum_read_request & sum_read_ack) begin
            state <= IDLE;
            sum_read_request <= 1'b0;
            access_done <= 1'b1;
            access_rdata <= sum_read_data;
            access_error <= 1'b0;
          end
        end
      endcase
    end
  end

  assign sum_read_tenant = tenant_select;

  // Writable registers
  always @(posedge clk) begin
    if (core_reset) begin
      timer_enable <= 1'b0;
      int_enable <= 6'd0;
      capacity <= 24'd100000;
      period <= 20'd4096;
      tenant_select <= 9'd0;
      start_write <= 1'b0;
      abort_write <= 1'b0;
    end else begin
      start_write <= write_now & sel_ctrl & access_strb[1] & access_wdata[8];
      abort_write <= write_now & sel_ctrl & access_strb[1] & access_wdata[9];
      if (write_now & sel_ctrl & access_strb[0]) begin
        timer_enable <= access_wdata[0];
      end
      if (write_now & sel_int_enable) begin
        int_enable <= (int_enable & ~mask[5:0]) | (access_wdata[5:0] & mask[5:0]);
      end
      if (write_now & sel_capacity) begin
        capacity <= (capacity & ~mask[23:0]) | (access_wdata[23:0] & mask[23:0]);
      end
      if (write_now & sel_period) begin
        period <= (period & ~mask[19:0]) | (access_wdata[19:0] & mask[19:0]);
      end
      if (write_now & sel_tenant_sel) begin
        tenant_select <= (tenant_select & ~mask[8:0]) | (access_wdata[8:0] & mask[8:0]);
      end
    end
  end

  // Interrupt sources. Error pulses are taken on their rising edge, which is
  // enough because updates are at least two cycles apart.
  reg [3:0] err_previous;
  reg       busy_previous;

  wire [3:0] err_now = {err_op, err_remove, err_update, err_install};
  wire [3:0] err_rise = err_now & ~err_previous;
  wire [2:0] err_new = {2'd0, err_rise[0]} + {2'd0, err_rise[1]} + {2'd0, err_rise[2]} + {2'd0, err_rise[3]};
  wire       drop_event = (state == PARAM_WAIT) & param_ack & param_drop;
  wire       done_event = busy_previous & ~sweep_busy;
  wire [5:0] set_events = {done_event, drop_event, err_rise};
  wire [5:0] clear_bits = (write_now & sel_int_status) ? (access_wdata[5:0] & mask[5:0]) : 6'd0;
  wire [16:0] err_sum = {1'b0, (write_now & sel_err_count) ? 16'd0 : err_count} + {14'd0, err_new};

  always @(posedge clk) begin
    if (core_reset) begin
      err_previous <= 4'd0;
      busy_previous <= 1'b0;
      int_status <= 6'd0;
      err_count <= 16'd0;
      irq_level <= 1'b0;
    end else begin
      err_previous <= err_now;
      busy_previous <= sweep_busy;
      int_status <= (int_status & ~clear_bits) | set_events;
      err_count <= err_sum[16] ? 16'hffff : err_sum[15:0];
      irq_level <= |(int_status & int_enable);
    end
  end

endmodule
