// 24-bit by 17-bit restoring divider, one quotient bit a cycle
module tra_div24 (
  input  wire        clk,
  input  wire        reset,
  input  wire        start,
  input  wire [23:0] dividend,
  input  wire [16:0] divisor,
  output wire        busy,
  output reg         done,
  output wire [23:0] quotient
);

  reg [16:0] remainder;
  reg [23:0] shift;
  reg [16:0] divisor_q;
  reg [4:0]  count;
  reg        running;

  wire [17:0] partial = {remainder, shift[23]};
  wire [17:0] trial = partial - {1'b0, divisor_q};
  wire        fits = ~trial[17];

  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      done <= 1'b0;
      count <= 5'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        count <= 5'd23;
      end else if (running) begin
        count <= count - 5'd1;
        if (count == 5'd0) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Dividend bits leave at the top of shift as quotient bits enter at the bottom
  always @(posedge clk) begin
    if (start) begin
      remainder <= 17'd0;
      shift <= dividend;
      divisor_q <= divisor;
    end else if (running) begin
      remainder <= fits ? trial[16:0] : partial[16:0];
      shift <= {shift[22:0], fits};
    end
  end

  assign busy = running;
  assign quotient = shift;

endmodule
