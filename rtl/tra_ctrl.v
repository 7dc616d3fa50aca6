// Core reset release, memory initialisation, reallocation timer and start,
// and the enables of the three core root clock gates.
module tra_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  output wire        core_reset,
  output reg         init_busy,
  output reg  [7:0]  init_address,

  // reallocation start
  input  wire        timer_enable,
  input  wire [19:0] period,
  input  wire        start_write,
  input  wire        sweep_busy,
  input  wire        param_hold,
  output reg         start,
  output wire        start_held,

  // clock gate requests
  input  wire        upd_busy,
  input  wire        sum_busy,
  input  wire        first_pass,
  input  wire        sum_read_request,
  input  wire        sweep_request,
  input  wire        param_request,
  input  wire        queue_request,
  output wire        upd_clock_enable,
  output wire        sum_clock_enable,
  output wire        sweep_clock_enable
);

  tra_reset_sync u_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  // Memory initialisation, one word of every macro a cycle
  always @(posedge clk) begin
    if (core_reset) begin
      init_busy <= 1'b1;
      init_address <= 8'd0;
    end else if (init_busy) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hff) begin
        init_busy <= 1'b0;
      end
    end
  end

  // Timer
  reg [19:0] timer;
  reg        timer_enable_q;
  reg        start_request;

  wire timer_expired = timer_enable & (timer >= period);

  // One held start. A start waits while a parameter write is being stored,
  // so that every pass sees it.
  wire launch = start_request & ~sweep_busy & ~start & ~param_hold & ~init_busy;

  always @(posedge clk) begin
    if (core_reset) begin
      timer <= 20'd0;
      timer_enable_q <= 1'b0;
    end else begin
      timer_enable_q <= timer_enable;
      if (!timer_enable | !timer_enable_q | launch) begin
        timer <= 20'd0;
      end else if (!timer_expired) begin
        timer <= timer + 20'd1;
      end
    end
  end


  always @(posedge clk) begin
    if (core_reset) begin
      start_request <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= launch;
      if (start_write | (timer_expired & ~launch)) begin
        start_request <= 1'b1;
      end else if (launch) begin
        start_request <= 1'b0;
      end
    end
  end

  assign start_held = start_request & sweep_busy;

  // Root gate enables. Each OR takes flops only, and the reset term opens the
  // gates in the first cycle of reset so that the synchronous resets and the
  // memory clearing get their edges.
  reg sweep_enable_q;

  always @(posedge clk) begin
    if (core_reset) begin
      sweep_enable_q <= 1'b1;
    end else begin
      sweep_enable_q <= init_busy | sweep_request | param_request | queue_request | start_request | start;
    end
  end

  assign upd_clock_enable = core_reset | init_busy | upd_busy;
  assign sum_clock_enable = core_reset | init_busy | sum_busy | first_pass | sum_read_request;
  assign sweep_clock_enable = core_reset | sweep_enable_q;

endmodule
