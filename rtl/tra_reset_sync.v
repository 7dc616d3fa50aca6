// Reset synchroniser with a synchronous output stage
module tra_reset_sync (
  input  wire clk,
  input  wire reset_n,
  output wire reset
);

  reg [1:0] release_n;
  reg       reset_q;

  // Asynchronous clear, synchronous release
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_n <= 2'b00;
    end else begin
      release_n <= {release_n[0], 1'b1};
    end
  end

  // The extra flop makes the assertion synchronous as well, so every other
  // flop can take this reset as an ordinary synchronous input.
  always @(posedge clk) begin
    reset_q <= ~release_n[1];
  end

  assign reset = reset_q;

endmodule
