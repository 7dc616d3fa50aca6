// Scan shift through every chain of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  reg        clk = 1'b0;
  reg        pclk = 1'b0;
  reg        scan_en = 1'b1;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  wire        upd_ready;
  wire        alw_valid;
  wire [39:0] alw_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;

  // Functional inputs stay quiet, resets released
  hosta_tra dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .prst_n      (1'b1),
    .upd_valid   (1'b0),
    .upd_ready   (upd_ready),
    .upd_data    (40'd0),
    .alw_valid   (alw_valid),
    .alw_ready   (1'b0),
    .alw_data    (alw_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The tester drives both clocks from one 100 MHz source
  always #5 clk = ~clk;
  always @(clk) pclk = clk;

  localparam MAX_CYCLES = 4096;

  integer chains;
  integer length [0:7];
  reg     pattern [0:7][1:MAX_CYCLES];
  reg     [15:0] lfsr [0:7];
  integer cycles;
  integer compared [0:7];
  integer same [0:7];
  integer inverted [0:7];
  integer unknown [0:7];
  integer n;
  integer t;
  integer passed;
  integer value;
  reg     [8*16-1:0] key;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > 8) begin
      $display("check-scan-shift: FAIL, no +chains=1..8");
      $finish;
    end
    cycles = 0;
    for (n = 0; n < chains; n = n + 1) begin
      $sformat(key, "length%0d=%%d", n);
      if (!$value$plusargs(key, value) || value < 1) begin
        $display("check-scan-shift: FAIL, no length for chain %0d", n);
        $finish;
      end
      length[n] = value;
      if (length[n] + 128 > cycles)
        cycles = length[n] + 128;
      lfsr[n] = 16'hace1 ^ (16'h1357 * (n + 1));
      compared[n] = 0;
      same[n] = 0;
      inverted[n] = 0;
      unknown[n] = 0;
    end
    if (cycles > MAX_CYCLES) begin
      $display("check-scan-shift: FAIL, a chain is longer than %0d flops", MAX_CYCLES - 128);
      $finish;
    end

    // Bit t goes in before rising edge t. After edge t, chain n shows the
    // bit that went in before edge t - length + 1, once or twice inverted
    // by each stage.
    for (t = 1; t <= cycles; t = t + 1) begin
      for (n = 0; n < chains; n = n + 1) begin
        lfsr[n] = {lfsr[n][14:0], lfsr[n][15] ^ lfsr[n][13] ^ lfsr[n][12] ^ lfsr[n][10]};
        pattern[n][t] = lfsr[n][0];
        scan_in[n] = lfsr[n][0];
      end
      @(posedge clk);
      @(negedge clk);
      for (n = 0; n < chains; n = n + 1) begin
        if (t - length[n] + 1 >= 1) begin
          compared[n] = compared[n] + 1;
          if (scan_out[n] !== 1'b0 && scan_out[n] !== 1'b1)
            unknown[n] = unknown[n] + 1;
          else if (scan_out[n] === pattern[n][t - length[n] + 1])
            same[n] = same[n] + 1;
          else
            inverted[n] = inverted[n] + 1;
        end
      end
    end

    // A chain passes when every compared bit came out with one polarity
    passed = 1;
    for (n = 0; n < chains; n = n + 1) begin
      if (unknown[n] == 0 && compared[n] >= 128 && (same[n] == compared[n] || inverted[n] == compared[n]))
        $display("check-scan-shift: chain %0d, %0d flops, %0d bits out as shifted in, %0s",
                 n, length[n], compared[n], inverted[n] != 0 ? "inverted" : "not inverted");
      else begin
        $display("check-scan-shift: chain %0d, %0d flops, of %0d bits %0d true, %0d inverted, %0d unknown",
                 n, length[n], compared[n], same[n], inverted[n], unknown[n]);
        passed = 0;
      end
    end
    if (passed)
      $display("check-scan-shift: PASS, %0d chains shift a %0d-bit pattern from scan_in to scan_out", chains, cycles);
    else
      $display("check-scan-shift: FAIL, a chain does not shift its pattern to scan_out");
    $finish;
  end

endmodule
