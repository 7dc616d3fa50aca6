// Sum-bank macro with free read data: the readers' timing does not depend on it
module fakeram7_256x32 (
  output wire [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  (* anyseq *) reg [31:0] data;

  assign rd_out = data;

endmodule
