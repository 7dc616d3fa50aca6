// Two-flop synchroniser
module tra_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg first;
  reg second;

  always @(posedge clk) begin
    first <= d;
    second <= first;
  end

  assign q = second;

endmodule
