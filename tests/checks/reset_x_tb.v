// Four-state check of the control outputs after reset and initialisation
`timescale 1ns/1ps

module reset_x_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg prst_n = 1'b0;

  reg         upd_valid = 1'b0;
  wire        upd_ready;
  reg  [39:0] upd_data = 40'd0;
  wire        alw_valid;
  reg         alw_ready = 1'b0;
  wire [39:0] alw_data;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  reg  [31:0] apb_pwdata = 32'd0;
  reg  [3:0]  apb_pstrb = 4'd0;
  reg  [2:0]  apb_pprot = 3'd0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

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

  // 900 MHz core clock, 200 MHz APB clock at an unrelated phase
  always #0.5555 clk = ~clk;
  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  // Every control output, and the data outputs while they are valid, is
  // sampled on both clocks once checking starts
  reg     checking = 1'b0;
  reg     failed = 1'b0;
  integer samples = 0;
  integer unknown = 0;

  task sample(input [8*12-1:0] name, input [39:0] value, input valid);
    begin
      samples = samples + 1;
      if (valid !== 1'b0 && ^value === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("reset_x_tb: %0s is %h at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample("upd_ready", {39'd0, upd_ready}, 1'b1);
      sample("alw_valid", {39'd0, alw_valid}, 1'b1);
      sample("alw_data", alw_data, alw_valid);
      sample("scan_out", {32'd0, scan_out}, 1'b1);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample("apb_pready", {39'd0, apb_pready}, 1'b1);
      sample("apb_pslverr", {39'd0, apb_pslverr}, 1'b1);
      sample("apb_prdata", {8'd0, apb_prdata}, apb_pready);
      sample("irq", {39'd0, irq}, 1'b1);
    end
  end

  // APB4 transfer, at most 100 wait states
  reg [31:0] read_data;
  task apb(input write, input [11:0] address, input [31:0] data);
    integer waits;
    begin
      @(posedge pclk);
      #0.1;
      apb_psel = 1'b1;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      apb_pstrb = 4'hf;
      @(posedge pclk);
      #0.1;
      apb_penable = 1'b1;
      waits = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && waits < 100) begin
        waits = waits + 1;
        @(posedge pclk);
      end
      if (apb_pready !== 1'b1) begin
        $display("reset_x_tb: no apb_pready for the access to 0x%h", address);
        failed = 1;
      end
      read_data = apb_prdata;
      #0.1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  integer words = 0;
  integer cycles;

  always @(posedge clk)
    if (alw_valid === 1'b1 && alw_ready === 1'b1)
      words <= words + 1;

  initial begin
    // Both resets, longer than their minimum, then the initialisation
    #40;
    rst_n = 1'b1;
    prst_n = 1'b1;
    repeat (300) @(posedge clk);
    checking = 1'b1;

    // Idle, with the allowance port stalled
    repeat (200) @(posedge clk);

    // A register read, an install and one full reallocation
    apb(1'b0, 12'h004, 32'd0);
    apb(1'b1, 12'h00C, 32'h20);
    @(negedge clk);
    upd_data = {2'b01, 12'd5, 9'd3, 17'd100};
    upd_valid = 1'b1;
    cycles = 0;
    @(posedge clk);
    while (upd_ready !== 1'b1 && cycles < 100) begin
      cycles = cycles + 1;
      @(posedge clk);
    end
    #0.1;
    upd_valid = 1'b0;
    alw_ready = 1'b1;
    apb(1'b1, 12'h000, 32'h100);
    cycles = 0;
    while (irq !== 1'b1 && cycles < 5000) begin
      cycles = cycles + 1;
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (words != 512) begin
      $display("reset_x_tb: %0d allowance words after the reallocation, expected 512", words);
      failed = 1;
    end
    if (irq !== 1'b1) begin
      $display("reset_x_tb: irq did not rise at the end of the reallocation");
      failed = 1;
    end
    if (unknown != 0 || failed)
      $display("check-reset-x: FAIL, %0d of %0d samples of the control outputs and valid data are X or Z after reset%0s",
               unknown, samples, failed ? ", and the run did not complete as expected" : "");
    else
      $display("check-reset-x: PASS, none of %0d samples of the control outputs and valid data is X or Z after reset, %0d allowance words checked",
               samples, words);
    $finish;
  end

  initial begin
    #20000;
    $display("check-reset-x: FAIL, the run did not end within 20 us");
    $finish;
  end

endmodule
