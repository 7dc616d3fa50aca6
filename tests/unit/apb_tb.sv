// APB bridge and registers across the two clocks, with both resets
`timescale 1ns/1ps
module apb_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  always #0.5555 clk = ~clk;
  always #2.5 pclk = ~pclk;

  reg         rst_n = 1'b0;
  reg         prst_n = 1'b0;
  reg         core_reset_in = 1'b1;
  reg         init_busy = 1'b1;

  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  reg  [31:0] apb_pwdata = 32'd0;
  reg  [3:0]  apb_pstrb = 4'd0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  wire        apb_clock_enable;

  // Latch clock gate, as the kit cell behaves
  reg  gate_open;
  always @(pclk or apb_clock_enable) begin
    if (!pclk) gate_open = apb_clock_enable;
  end
  wire apb_clk = pclk & gate_open;

  wire        access_valid;
  wire        access_write;
  wire [11:0] access_address;
  wire [31:0] access_wdata;
  wire [3:0]  access_strb;
  wire        access_done;
  wire [31:0] access_rdata;
  wire        access_error;
  wire        irq_level;

  wire        timer_enable;
  wire [19:0] period;
  wire [23:0] capacity;
  wire        start_write;
  wire        abort_write;
  reg         err_install = 1'b0;
  wire        param_request;
  wire        param_write;
  wire        param_demand;
  wire [8:0]  param_tenant;
  reg         param_ack = 1'b0;
  wire        sum_read_request;
  wire [8:0]  sum_read_tenant;
  reg         sum_read_ack = 1'b0;
  integer     param_delay = 3;

  tra_apb_bridge u_bridge (
    .pclk             (pclk),
    .apb_clk          (apb_clk),
    .prst_n           (prst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .apb_clock_enable (apb_clock_enable),
    .clk              (clk),
    .core_reset       (core_reset_in),
    .init_busy        (init_busy),
    .irq_level        (irq_level),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_strb      (access_strb),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_error     (access_error)
  );

  tra_apb_regs u_regs (
    .clk              (clk),
    .core_reset       (core_reset_in),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_strb      (access_strb),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .timer_enable     (timer_enable),
    .period           (period),
    .capacity         (capacity),
    .start_write      (start_write),
    .abort_write      (abort_write),
    .sweep_busy       (1'b0),
    .param_pending    (1'b0),
    .converged        (1'b1),
    .aborted          (1'b0),
    .start_held       (1'b0),
    .epoch            (4'd3),
    .remainder        (24'd1234),
    .share            (24'd77),
    .realloc_cycles   (16'd2000),
    .first_pass       (1'b0),
    .err_install      (err_install),
    .err_update       (1'b0),
    .err_remove       (1'b0),
    .err_op           (1'b0),
    .param_request    (param_request),
    .param_write      (param_write),
    .param_demand     (param_demand),
    .param_tenant     (param_tenant),
    .param_ack        (param_ack),
    .param_drop       (1'b0),
    .param_rdata      ({23'd0, param_tenant}),
    .sum_read_request (sum_read_request),
    .sum_read_tenant  (sum_read_tenant),
    .sum_read_ack     (sum_read_ack),
    .sum_read_data    (32'hfeed_0000 | sum_read_tenant),
    .irq_level        (irq_level)
  );

  // Parameter and sum stubs
  integer wait_count = 0;
  always @(posedge clk) begin
    param_ack <= 1'b0;
    sum_read_ack <= 1'b0;
    if ((param_request & ~param_ack) | (sum_read_request & ~sum_read_ack)) begin
      wait_count <= wait_count + 1;
      if (wait_count >= param_delay) begin
        wait_count <= 0;
        param_ack <= param_request;
        sum_read_ack <= sum_read_request;
      end
    end else begin
      wait_count <= 0;
    end
  end

  integer errors = 0;
  integer wait_states;

  task automatic apb(input bit write, input [11:0] address, input [31:0] data, input [3:0] strb,
                     output [31:0] rdata, output bit error);
    begin
      @(posedge pclk);
      #0.2;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      apb_pstrb = write ? strb : 4'd0;
      @(posedge pclk);
      #0.2;
      apb_penable = 1'b1;
      wait_states = 0;
      @(posedge pclk);
      while (!apb_pready) begin
        wait_states = wait_states + 1;
        @(posedge pclk);
      end
      rdata = apb_prdata;
      error = apb_pslverr;
      #0.2;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic check(input bit write, input [11:0] address, input [31:0] data, input [3:0] strb,
                       input [31:0] want, input bit want_error);
    reg [31:0] rdata;
    bit error;
    begin
      apb(write, address, data, strb, rdata, error);
      if (error != want_error || (!write && rdata != want)) begin
        $display("%s %h: got %h err %0d, want %h err %0d", write ? "write" : "read", address,
          rdata, error, want, want_error);
        errors = errors + 1;
      end
    end
  endtask

  // Core reset as tra_reset_sync delivers it, then initialisation
  task automatic core_reset_pulse(input integer length);
    begin
      @(posedge clk);
      #0.1 core_reset_in = 1'b1;
      init_busy = 1'b1;
      repeat (length) @(posedge clk);
      #0.1 core_reset_in = 1'b0;
      repeat (256) @(posedge clk);
      #0.1 init_busy = 1'b0;
    end
  endtask

  reg [31:0] rdata;
  bit error;
  integer i;
  integer cut;

  initial begin
    repeat (6) @(posedge pclk);
    #0.1 prst_n = 1'b1;
    core_reset_pulse(4);

    // Reset values, write and read back with strobes
    check(0, 12'h014, 0, 0, 32'd100000, 0);
    check(0, 12'h018, 0, 0, 32'd4096, 0);
    $display("read took %0d wait states", wait_states);
    check(1, 12'h014, 32'h00ab_cdef, 4'b0101, 0, 0);
    check(0, 12'h014, 0, 0, {8'd0, 8'hab, 8'h86, 8'hef}, 0);
    check(0, 12'h004, 0, 0, 32'h0000_0304, 0);
    check(0, 12'h01c, 0, 0, 32'd1234, 0);
    check(1, 12'h01c, 32'd5, 4'hf, 0, 1);
    check(0, 12'h034, 0, 0, 32'd0, 1);
    check(0, 12'h016, 0, 0, 32'd0, 1);
    check(1, 12'h7fc, 32'd1, 4'hf, 0, 1);
    check(0, 12'h800 + 4 * 300, 0, 0, 32'd300, 0);
    check(1, 12'h020, 32'd17, 4'h3, 0, 0);
    check(0, 12'h024, 0, 0, 32'hfeed_0011, 0);
    check(0, 12'h028, 0, 0, 32'd17, 0);

    // Error interrupt, counter and W1C
    check(1, 12'h00c, 32'h3f, 4'h1, 0, 0);
    @(posedge clk);
    #0.1 err_install = 1'b1;
    @(posedge clk);
    #0.1 err_install = 1'b0;
    repeat (2) @(posedge clk);
    #0.1 err_install = 1'b1;
    @(posedge clk);
    #0.1 err_install = 1'b0;
    repeat (10) @(posedge pclk);
    if (!irq) begin
      $display("irq did not rise");
      errors = errors + 1;
    end
    check(0, 12'h010, 0, 0, 32'd2, 0);
    check(1, 12'h010, 32'h0, 4'h0, 0, 0);
    check(0, 12'h010, 0, 0, 32'd0, 0);
    check(1, 12'h008, 32'h1, 4'h1, 0, 0);
    repeat (10) @(posedge pclk);
    if (irq) begin
      $display("irq did not fall");
      errors = errors + 1;
    end

    // Core reset while a long parameter access runs
    param_delay = 200;
    fork
      check(0, 12'h804, 0, 0, 32'd0, 1);
      begin
        repeat (60) @(posedge clk);
        core_reset_pulse(4);
      end
    join
    param_delay = 3;
    check(0, 12'h014, 0, 0, 32'd100000, 0);

    // A transfer that starts in core reset waits
    fork
      core_reset_pulse(4);
      begin
        repeat (2) @(posedge clk);
        check(0, 12'h018, 0, 0, 32'd4096, 0);
      end
    join

    // APB reset at every point of a write; the write lands whole or not at all
    for (cut = 0; cut < 40; cut = cut + 1) begin
      check(1, 12'h018, 32'd1000, 4'hf, 0, 0);
      fork
        begin
          apb(1, 12'h018, 32'd2000 + cut, 4'hf, rdata, error);
        end
        begin
          repeat (3 + cut) @(posedge clk);
          #0.3 prst_n = 1'b0;
          repeat (4) @(posedge pclk);
          #0.3 prst_n = 1'b1;
        end
      join
      apb(0, 12'h018, 0, 0, rdata, error);
      if (error || (rdata != 32'd1000 && rdata != 32'd2000 + cut)) begin
        $display("cut %0d: period %0d err %0d", cut, rdata, error);
        errors = errors + 1;
      end
    end

    // Back to back after all that
    for (i = 0; i < 20; i = i + 1) begin
      check(1, 12'h020, i, 4'hf, 0, 0);
      check(0, 12'h020, 0, 0, i, 0);
    end

    if (errors == 0) begin
      $display("UNIT PASS apb");
    end else begin
      $display("UNIT FAIL apb %0d", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("UNIT FAIL apb timeout");
    $finish;
  end

endmodule
