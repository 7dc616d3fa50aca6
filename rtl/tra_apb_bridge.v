// APB4 slave on pclk and a four-phase request/acknowledge bridge into the
// core clock. The pclk half captures a transfer at its first access edge and
// raises request. The core half copies the payload, runs the access and
// raises acknowledge with the response, and each side drops its level after
// it sees the other's. Only the request, acknowledge and irq levels cross,
// each through tra_sync, and every multi-bit value is held while its level
// is up.
module tra_apb_bridge (
  // APB side
  input  wire        pclk,
  input  wire        apb_clk,
  input  wire        prst_n,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,
  output reg         irq,
  output wire        apb_clock_enable,

  // core side
  input  wire        clk,
  input  wire        core_reset,
  input  wire        init_busy,
  input  wire        irq_level,
  output reg         access_valid,
  output reg         access_write,
  output reg  [11:0] access_address,
  output reg  [31:0] access_wdata,
  output reg  [3:0]  access_strb,
  input  wire        access_done,
  input  wire [31:0] access_rdata,
  input  wire        access_error
);

  wire preset;

  tra_reset_sync u_preset_sync (
    .clk     (pclk),
    .reset_n (prst_n),
    .reset   (preset)
  );

  // ---------------------------------------------------------------- pclk half

  reg         request;
  reg         active;
  reg         write_q;
  reg  [11:0] address_q;
  reg  [31:0] wdata_q;
  reg  [3:0]  strb_q;
  reg         setup_seen;
  reg         enable_q;

  reg         acknowledge;
  reg  [31:0] response_data;
  reg         response_error;
  wire        acknowledge_sync;

  wire access_phase = apb_psel & apb_penable;

  tra_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Ungated: setup seen and the gate enable. The gated half runs from the
  // access phase on, so the setup phase is recorded here. An access phase
  // with no recorded setup is the tail of a transfer cut by prst_n, so the
  // record is cleared when the reset rises and while the bus is idle in
  // reset. A setup in the last reset cycles is kept, because the reset is
  // released three edges after prst_n rises and a transfer may start then.
  reg preset_previous;

  always @(posedge pclk) begin
    preset_previous <= preset;
    enable_q <= apb_psel | active | apb_pready;
    if (apb_psel & ~apb_penable) begin
      setup_seen <= 1'b1;
    end else if (preset & (~preset_previous | ~apb_psel)) begin
      setup_seen <= 1'b0;
    end else if (access_phase & apb_pready) begin
      setup_seen <= 1'b0;
    end
  end

  assign apb_clock_enable = enable_q | preset;

  wire irq_sync;

  tra_sync u_irq_sync (
    .clk (pclk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  always @(posedge pclk) begin
    if (preset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // Transfer on the gated clock
  always @(posedge apb_clk) begin
    if (preset) begin
      request <= 1'b0;
      active <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      if (apb_pready) begin
        apb_pslverr <= 1'b0;
      end else if (active) begin
        if (request & acknowledge_sync) begin
          request <= 1'b0;
          active <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata <= response_data;
        end
      end else if (access_phase) begin
        if (!setup_seen) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= 32'd0;
        end else if (!acknowledge_sync) begin
          request <= 1'b1;
          active <= 1'b1;
        end
      end
    end
  end

  // Payload, not reset, loaded only at the edge that raises request
  always @(posedge apb_clk) begin
    if (access_phase & setup_seen & ~active & ~apb_pready & ~acknowledge_sync & ~request) begin
      write_q <= apb_pwrite;
      address_q <= apb_paddr;
      wdata_q <= apb_pwdata;
      strb_q <= apb_pstrb;
    end
  end

  // ---------------------------------------------------------------- core half

  wire request_sync;
  reg  busy;
  reg  dropped;

  tra_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // A core reset abandons an access in progress and answers it with an error,
  // unless its request has gone. Acknowledge falls only after the request has
  // been seen low, through a reset as well, so no request is served twice.
  always @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      dropped <= 1'b0;
      access_valid <= 1'b0;
      if (acknowledge) begin
        if (!request_sync) begin
          acknowledge <= 1'b0;
        end
      end else if (busy & ~dropped & request_sync) begin
        acknowledge <= 1'b1;
        response_error <= 1'b1;
        response_data <= 32'd0;
      end else begin
        acknowledge <= 1'b0;
      end
    end else begin
      access_valid <= 1'b0;
      if (busy) begin
        if (!request_sync) begin
          dropped <= 1'b1;
        end
        if (access_done) begin
          busy <= 1'b0;
          dropped <= 1'b0;
          if (!dropped & request_sync) begin
            acknowledge <= 1'b1;
            response_error <= access_error;
            response_data <= access_rdata;
          end
        end
      end else if (acknowledge) begin
        if (!request_sync) begin
          acknowledge <= 1'b0;
        end
      end else if (request_sync & ~init_busy) begin
        busy <= 1'b1;
        access_valid <= 1'b1;
      end
    end
  end

  // Core copy of the payload, taken when the request is accepted
  always @(posedge clk) begin
    if (!busy & ~acknowledge & request_sync) begin
      access_write <= write_q;
      access_address <= address_q;
      access_wdata <= wdata_q;
      access_strb <= strb_q;
    end
  end

endmodule
