// fakeram_256x64 behaviour: one port, read before write, output held while idle
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];
  integer word;

  // An unknown enable, write or address spoils the read, and a write that
  // may have happened spoils every word.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= rd_out;
    end else if (ce_in !== 1'b1 || ^addr_in === 1'bx || ^we_in === 1'bx) begin
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {64{1'bx}};
      end
    end else begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
