// Divider and multiplier against the language operators
`timescale 1ns/1ps
module div_mul_tb;

  reg         clk = 1'b0;
  reg         reset = 1'b1;
  reg         start = 1'b0;
  reg  [23:0] dividend;
  reg  [16:0] divisor;
  wire        busy;
  wire        done;
  wire [23:0] quotient;
  reg  [7:0]  a;
  reg  [23:0] b;
  wire [31:0] product;
  integer     errors = 0;
  integer     i;

  always #1 clk = ~clk;

  tra_div24 u_div (
    .clk      (clk),
    .reset    (reset),
    .start    (start),
    .dividend (dividend),
    .divisor  (divisor),
    .busy     (busy),
    .done     (done),
    .quotient (quotient)
  );

  tra_mul8x24 u_mul (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  task automatic divide(input [23:0] l, input [16:0] w);
    integer cycles;
    begin
      dividend = l;
      divisor = w;
      start = 1'b1;
      @(posedge clk);
      #0.1 start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(posedge clk);
        #0.1 cycles = cycles + 1;
      end
      if (quotient !== l / w || cycles != 25) begin
        $display("div %0d / %0d: got %0d in %0d cycles", l, w, quotient, cycles);
        errors = errors + 1;
      end
    end
  endtask

  task automatic multiply(input [7:0] x, input [23:0] y);
    begin
      a = x;
      b = y;
      repeat (3) @(posedge clk);
      #0.1;
      if (product !== x * y) begin
        $display("mul %0d * %0d: got %0d", x, y, product);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    #0.1 reset = 1'b0;

    // corners
    divide(24'd0, 17'd1);
    divide(24'hffffff, 17'd1);
    divide(24'hffffff, 17'h1ffff);
    divide(24'd10000, 17'd301);
    divide(24'd80, 17'd2);
    divide(24'd1, 17'h1ffff);
    divide(24'h1ffff, 17'h1ffff);
    divide(24'h1fffe, 17'h1ffff);
    for (i = 0; i < 3000; i = i + 1) begin
      divide($urandom, ($urandom % 17'h1ffff) + 1);
    end
    for (i = 0; i < 300; i = i + 1) begin
      divide($urandom, 1 << ($urandom % 17));
    end

    multiply(8'd0, 24'hffffff);
    multiply(8'hff, 24'hffffff);
    multiply(8'hff, 24'd0);
    multiply(8'd1, 24'hffffff);
    multiply(8'h80, 24'h800000);
    for (i = 0; i < 256; i = i + 1) begin
      multiply(i, 24'hffffff);
      multiply(i, $urandom);
    end
    for (i = 0; i < 24; i = i + 1) begin
      multiply(8'hff, 24'd1 << i);
      multiply($urandom, (24'd1 << i) - 1);
    end

    if (errors == 0) begin
      $display("UNIT PASS div_mul");
    end else begin
      $display("UNIT FAIL div_mul %0d", errors);
    end
    $finish;
  end

endmodule
