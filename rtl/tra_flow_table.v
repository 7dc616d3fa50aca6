// Flow table: eight 256 x 64 SRAMs, two 32-bit flow entries a word. The
// caller holds table_flow from the read through the write-back one edge later,
// and the write merges the new half into the word that the read returned,
// because the SRAMs have no write mask.
module tra_flow_table (
  input  wire        clk_upd,
  input  wire        init_busy,
  input  wire [7:0]  init_address,

  input  wire        table_read,
  input  wire        table_write,
  input  wire [11:0] table_flow,
  input  wire [31:0] table_write_entry,
  output wire [31:0] table_read_entry
);

  wire [2:0] macro = table_flow[11:9];
  wire [7:0] word = table_flow[8:1];

  // The read registers its SRAM as a one-hot select and its half, so the
  // read mux and the write-back at the next edge start from flops.
  reg [7:0] read_macro;
  reg       read_half;

  always @(posedge clk_upd) begin
    if (table_read) begin
      read_macro <= 8'd1 << macro;
      read_half <= table_flow[0];
    end
  end

  wire [511:0] read_words;
  reg  [63:0]  read_word;

  always @* begin : read_mux
    integer k;

    read_word = 64'd0;
    for (k = 0; k < 8; k = k + 1) begin
      read_word = read_word | ({64{read_macro[k]}} & read_words[k * 64 +: 64]);
    end
  end

  assign table_read_entry = read_half ? read_word[63:32] : read_word[31:0];

  // read-modify-write of one half
  wire [63:0] merged_word = read_half ? {table_write_entry, read_word[31:0]} : {read_word[63:32], table_write_entry};

  wire [7:0]  address = init_busy ? init_address : word;
  wire [63:0] write_word = init_busy ? 64'd0 : merged_word;
  wire        write = init_busy | table_write;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : ft
      wire enable = init_busy | (table_read & (macro == i)) | (table_write & read_macro[i]);

      tra_sram_256x64 u_sram (
        .clk        (clk_upd),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_word),
        .read_data  (read_words[i * 64 +: 64])
      );
    end
  endgenerate

endmodule
