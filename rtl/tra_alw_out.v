// Allowance output queue and the valid/ready port.
// Words from the sweep enter a small queue and the head moves into the port
// register whenever that register is empty or being taken. An abort empties
// the queue but leaves a word already offered on the port until it is taken.
module tra_alw_out #(
  parameter DEPTH = 12
) (
  input  wire        clk,
  input  wire        core_reset,

  input  wire        push,
  input  wire [39:0] push_data,
  input  wire        flush,
  output wire [4:0]  count,
  output wire        last_taken,
  output wire        holds_word,

  output wire        alw_valid,
  input  wire        alw_ready,
  output wire [39:0] alw_data
);

  reg [39:0] entry [0:DEPTH-1];
  reg [3:0]  head;
  reg [3:0]  tail;
  reg [4:0]  used;
  reg        out_valid;
  reg [39:0] out_data;

  wire out_free = ~out_valid | alw_ready;
  wire pop = out_free & (used != 5'd0);

  wire [3:0] head_next = (head == DEPTH - 1) ? 4'd0 : head + 4'd1;
  wire [3:0] tail_next = (tail == DEPTH - 1) ? 4'd0 : tail + 4'd1;

  // Queue pointers
  always @(posedge clk) begin
    if (core_reset | flush) begin
      head <= 4'd0;
      tail <= 4'd0;
      used <= 5'd0;
    end else begin
      if (pop) begin
        head <= head_next;
      end
      if (push) begin
        tail <= tail_next;
      end
      used <= used + {4'd0, push} - {4'd0, pop};
    end
  end

  always @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_data;
    end
  end

  // Port register
  always @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      out_data <= 40'd0;
    end else if (out_free & ~flush) begin
      out_valid <= pop;
      if (pop) begin
        out_data <= entry[head];
      end
    end else if (out_free) begin
      out_valid <= 1'b0;
    end
  end

  assign count = used;
  assign last_taken = out_valid & alw_ready & out_data[35];
  assign holds_word = out_valid | (used != 5'd0);
  assign alw_valid = out_valid;
  assign alw_data = out_data;

endmodule
