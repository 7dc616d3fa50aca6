// 8 x 24 unsigned multiplier, three stages
module tra_mul8x24 (
  input  wire        clk,
  input  wire [7:0]  a,
  input  wire [23:0] b,
  output wire [31:0] product
);

  // Partial products
  wire [23:0] row0 = a[0] ? b : 24'd0;
  wire [23:0] row1 = a[1] ? b : 24'd0;
  wire [23:0] row2 = a[2] ? b : 24'd0;
  wire [23:0] row3 = a[3] ? b : 24'd0;
  wire [23:0] row4 = a[4] ? b : 24'd0;
  wire [23:0] row5 = a[5] ? b : 24'd0;
  wire [23:0] row6 = a[6] ? b : 24'd0;
  wire [23:0] row7 = a[7] ? b : 24'd0;

  // Stage 1: pairs of rows
  reg [25:0] pair0;
  reg [25:0] pair1;
  reg [25:0] pair2;
  reg [25:0] pair3;

  always @(posedge clk) begin
    pair0 <= {2'b00, row0} + {1'b0, row1, 1'b0};
    pair1 <= {2'b00, row2} + {1'b0, row3, 1'b0};
    pair2 <= {2'b00, row4} + {1'b0, row5, 1'b0};
    pair3 <= {2'b00, row6} + {1'b0, row7, 1'b0};
  end

  // Stage 2: quads
  reg [27:0] quad0;
  reg [27:0] quad1;

  always @(posedge clk) begin
    quad0 <= {2'b00, pair0} + {pair1, 2'b00};
    quad1 <= {2'b00, pair2} + {pair3, 2'b00};
  end

  // Stage 3: product
  reg [31:0] sum;

  always @(posedge clk) begin
    sum <= {4'd0, quad0} + {quad1, 4'd0};
  end

  assign product = sum;

endmodule
