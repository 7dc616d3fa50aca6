// Hosta-TRA self-checking testbench
`timescale 1ns/1ps

module hosta_tra_tb;

  // clocks and resets
  real  clk_period = 1.111;
  real  clk_high = 0.555;
  real  pclk_period = 5.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;

  // design ports
  logic        upd_valid = 1'b0;
  wire         upd_ready;
  logic [39:0] upd_data = 40'd0;
  wire         alw_valid;
  logic        alw_ready = 1'b0;
  wire  [39:0] alw_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [3:0]  apb_pstrb = 4'd0;
  logic [2:0]  apb_pprot = 3'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  hosta_tra dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .prst_n      (prst_n),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_data    (upd_data),
    .alw_valid   (alw_valid),
    .alw_ready   (alw_ready),
    .alw_data    (alw_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // core clock on a 1 ps grid, so the period stays exact
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // APB clock, started at an odd offset so its edges drift across the core's
  initial begin
    #1.337;
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0) pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  longint cycle = 0;
  longint pcycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  `include "tra_tb_model.svh"
  `include "tra_tb_ports.svh"

  // Timed tasks live in a class, so that Verilator keeps each as its own coroutine
  // instead of copying it into every caller.
  class tra_tb_runs;
    `include "tra_tb_access.svh"
    `include "tra_tb_tests.svh"
  endclass

  tra_tb_runs runs;

  // watchdog
  int watchdog_us = 400;

  initial begin
    longint limit;
    #1000;
    forever begin
      limit = longint'(watchdog_us) * 1000;
      if ($realtime > limit) begin
        fail($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
        finish_run();
      end
      #1000;
    end
  end

  initial begin : main
    string test;
    string names [$];
    int    first;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("hosta_tra_tb: test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period);

    // A run may chain several tests, separated by commas
    first = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        names.push_back(test.substr(first, i - 1));
        first = i + 1;
      end

    case (names[0])
      "workload":     watchdog_us = 300;
      "replay":       watchdog_us = 2000;
      default:        watchdog_us = 400;
    endcase

    runs = new;
    runs.power_on();

    foreach (names[i])
      case (names[i])
        "workload":     runs.test_workload();
        "updates":      runs.test_updates();
        "coalesce":     runs.test_coalesce();
        "sweep":        runs.test_sweep();
        "snapshot":     runs.test_snapshot();
        "apb":          runs.test_apb();
        "abort":        runs.test_abort();
        "backpressure": runs.test_backpressure();
        "reset_core":   runs.test_reset_core();
        "reset_apb":    runs.test_reset_apb();
        "reset_both":   runs.test_reset_both();
        "replay":       runs.test_replay();
        "merge_tail":   runs.test_merge_tail();
        default:        fail($sformatf("no test is named %s", names[i]));
      endcase

    finish_run();
  end

endmodule
