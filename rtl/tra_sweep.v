// Water-filling sweep.
// A reallocation makes up to four passes over the 512 tenants, one tenant a
// cycle. Pass 1 takes each tenant's demand from the sum banks, stores it as
// the snapshot and sums the capped demand and the weights of tenants above
// their cap. Passes 2 and 3 count the tenants that the previous share
// satisfies, and every pass except the last ends with one divide for the new
// share. The output pass forms each allowance and feeds the output queue,
// issuing a read only when the queue has room for it.
module tra_sweep #(
  parameter SNAP_FENCE = 8,
  parameter QUEUE_DEPTH = 12
) (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        start,
  input  wire        abort,
  input  wire [23:0] capacity,

  // demand snapshot from the sum banks
  output wire        first_pass,
  output reg         snap_request,
  output reg  [8:0]  snap_tenant,
  input  wire        snap_stall,
  input  wire        snap_valid,
  input  wire [23:0] snap_demand,
  input  wire [8:0]  snap_demand_tenant,

  // parameter banks
  output wire        param_read,
  output wire [8:0]  param_read_tenant,
  input  wire [63:0] param_read_data,
  output reg         snap_write,
  output reg  [8:0]  snap_write_tenant,
  output reg  [23:0] snap_write_demand,

  // output queue
  output reg         push,
  output reg  [39:0] push_data,
  output wire        flush,
  input  wire [4:0]  queue_count,
  input  wire        last_taken,

  // status
  output wire        busy,
  output reg  [3:0]  epoch,
  output reg         aborted,
  output reg         converged,
  output reg  [23:0] remainder,
  output reg  [23:0] last_share,
  output reg  [15:0] realloc_cycles,
  output wire        clock_request
);

  localparam IDLE   = 3'd0;
  localparam FENCE  = 3'd1;
  localparam PASS1  = 3'd2;
  localparam LIMIT  = 3'd3;
  localparam DIVIDE = 3'd4;
  localparam PASS   = 3'd5;

  reg  [2:0]  state;
  reg  [1:0]  pass_number;
  reg         output_pass;
  reg  [3:0]  fence_count;
  reg         demands_done;
  reg  [23:0] capacity_q;
  reg  [15:0] cycle_count;

  // Totals
  reg  [32:0] base_sum;
  reg  [16:0] weight_total;
  reg  [23:0] level_first;
  reg  [16:0] weight_first;
  reg  [32:0] satisfied_excess;
  reg  [16:0] satisfied_weight;
  reg  [9:0]  satisfied_count;
  reg  [9:0]  previous_count;
  reg  [32:0] allowance_sum;
  reg  [23:0] level;
  reg  [16:0] weight;
  reg         new_satisfied;
  reg  [23:0] share;

  // Pipeline
  reg         read_q;
  reg         read_data_valid;
  reg  [8:0]  read_tenant_q;
  reg  [9:0]  issue_count;
  reg  [4:0]  inflight;
  reg  [8:0]  out_tenant;

  reg         r_valid;
  reg  [23:0] r_demand;
  reg  [23:0] r_cap;
  reg  [7:0]  r_weight;

  reg         e_valid;
  reg  [23:0] e_excess;
  reg  [23:0] e_base;
  reg  [7:0]  e_weight;
  reg         e_over;

  reg         f_valid;
  reg  [23:0] f_excess;
  reg  [23:0] f_base;
  reg  [7:0]  f_weight;
  reg         f_over;

  reg         g_valid;
  reg  [23:0] g_excess;
  reg  [23:0] g_base;
  reg  [7:0]  g_weight;
  reg         g_over;

  reg         m_valid;
  reg  [23:0] m_excess;
  reg  [23:0] m_base;
  reg  [23:0] m_fill;
  reg  [7:0]  m_weight;
  reg         m_over;
  reg         m_fits;

  wire        running = (state != IDLE);
  wire        abort_now = abort & running;
  wire        in_pass1 = (state == PASS1);
  wire        accept = in_pass1 & snap_valid;

  // Parameter reads: pass 1 follows the returning demands, later passes the issue counter
  assign param_read = in_pass1 ? snap_valid : read_q;
  assign param_read_tenant = in_pass1 ? snap_demand_tenant : read_tenant_q;

  // Divider and multiplier
  wire        divide_start = (state == LIMIT) & new_satisfied & (weight != 17'd0);
  wire        divide_done;
  wire [23:0] quotient;
  wire [31:0] product;

  tra_div24 u_div (
    .clk      (clk),
    .reset    (core_reset | abort_now),
    .start    (divide_start),
    .dividend (level),
    .divisor  (weight),
    .busy     (),
    .done     (divide_done),
    .quotient (quotient)
  );

  tra_mul8x24 u_mul (
    .clk     (clk),
    .a       (r_weight),
    .b       (share),
    .product (product)
  );

  // Issue with output credit
  wire issue_left = ~issue_count[9];
  wire [5:0] credit_used = {1'b0, inflight} + {1'b0, queue_count};
  wire credit = ~output_pass | (credit_used < QUEUE_DEPTH);
  wire issue = (state == PASS) & issue_left & credit;

  wire pipe_empty = ~read_q & ~read_data_valid & ~r_valid & ~e_valid & ~f_valid & ~g_valid & ~m_valid & ~push;
  wire pass1_drained = demands_done & ~snap_write & ~r_valid & ~e_valid;
  wire pass_drained = ~issue_left & pipe_empty & ~output_pass;
  wire complete = (state == PASS) & output_pass & ~issue_left & last_taken;

  // Level and weight left after a pass
  wire [33:0] level_after_first = {1'b0, 9'd0, capacity_q} - {1'b0, base_sum};
  wire [33:0] level_after_pass = {10'd0, level_first} - {1'b0, satisfied_excess};
  wire [33:0] remainder_wide = {10'd0, capacity_q} - {1'b0, allowance_sum};

  // Control
  always @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      pass_number <= 2'd1;
      output_pass <= 1'b0;
      fence_count <= 4'd0;
      demands_done <= 1'b0;
      epoch <= 4'd0;
      aborted <= 1'b0;
      converged <= 1'b0;
      remainder <= 24'd0;
      last_share <= 24'd0;
      realloc_cycles <= 16'd0;
      cycle_count <= 16'd0;
      share <= 24'd0;
      issue_count <= 10'd0;
      new_satisfied <= 1'b0;
    end else if (abort_now) begin
      state <= IDLE;
      aborted <= 1'b1;
    end else begin
      if (running & (cycle_count != 16'hffff)) begin
        cycle_count <= cycle_count + 16'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= FENCE;
            epoch <= epoch + 4'd1;
            aborted <= 1'b0;
            capacity_q <= capacity;
            cycle_count <= 16'd1;
            fence_count <= 4'd0;
            pass_number <= 2'd1;
            output_pass <= 1'b0;
            demands_done <= 1'b0;
            share <= 24'd0;
            previous_count <= 10'd0;
          end
        end

        // Late demands of an aborted pass 1 must arrive before the first request
        FENCE: begin
          if (snap_request) begin
            fence_count <= 4'd0;
          end else if (fence_count == SNAP_FENCE - 1) begin
            state <= PASS1;
          end else begin
            fence_count <= fence_count + 4'd1;
          end
        end

        PASS1: begin
          if (accept & (snap_demand_tenant == 9'd511)) begin
            demands_done <= 1'b1;
          end
          if (pass1_drained) begin
            state <= LIMIT;
            level <= level_after_first[33] ? 24'd0 : level_after_first[23:0];
            weight <= weight_total;
            level_first <= level_after_first[33] ? 24'd0 : level_after_first[23:0];
            weight_first <= weight_total;
            new_satisfied <= 1'b1;
          end
        end

        LIMIT: begin
          if (divide_start) begin
            state <= DIVIDE;
          end else begin
            state <= PASS;
            output_pass <= 1'b1;
            issue_count <= 10'd0;
          end
        end

        DIVIDE: begin
          if (divide_done) begin
            share <= quotient;
            state <= PASS;
            issue_count <= 10'd0;
            if (pass_number == 2'd3) begin
              output_pass <= 1'b1;
            end else begin
              pass_number <= pass_number + 2'd1;
            end
          end
        end

        default: begin
          if (issue) begin
            issue_count <= issue_count + 10'd1;
          end
          if (pass_drained) begin
            state <= LIMIT;
            level <= level_after_pass[33] ? 24'd0 : level_after_pass[23:0];
            weight <= weight_first - satisfied_weight;
            new_satisfied <= (satisfied_count != previous_count);
            previous_count <= satisfied_count;
          end
          if (complete) begin
            state <= IDLE;
            converged <= (satisfied_count == previous_count);
            remainder <= remainder_wide[33] ? 24'd0 : remainder_wide[23:0];
            last_share <= share;
            realloc_cycles <= cycle_count;
          end
        end
      endcase
    end
  end

  // Snapshot requests. A request that is showing stays until it is taken,
  // even through an abort, because the sum banks may already be committed to it.
  always @(posedge clk) begin
    if (core_reset) begin
      snap_request <= 1'b0;
      snap_tenant <= 9'd0;
    end else if ((state == FENCE) & ~snap_request & (fence_count == SNAP_FENCE - 1) & ~abort_now) begin
      snap_request <= 1'b1;
      snap_tenant <= 9'd0;
    end else if (snap_request & ~snap_stall) begin
      if (in_pass1 & ~abort_now & (snap_tenant != 9'd511)) begin
        snap_tenant <= snap_tenant + 9'd1;
      end else begin
        snap_request <= 1'b0;
      end
    end
  end

  assign first_pass = in_pass1 | (state == FENCE) | snap_request;

  // Pass 1 snapshot write, one cycle after the read of the same tenant
  always @(posedge clk) begin
    if (core_reset | abort_now) begin
      snap_write <= 1'b0;
    end else begin
      snap_write <= accept;
    end
  end

  always @(posedge clk) begin
    snap_write_tenant <= snap_demand_tenant;
    snap_write_demand <= snap_demand;
  end

  // Read issue for passes 2 to 4
  always @(posedge clk) begin
    if (core_reset | abort_now) begin
      read_q <= 1'b0;
      read_data_valid <= 1'b0;
      inflight <= 5'd0;
    end else begin
      read_q <= issue;
      read_data_valid <= read_q;
      inflight <= inflight + {4'd0, issue & output_pass} - {4'd0, push};
    end
  end

  always @(posedge clk) begin
    read_tenant_q <= issue_count[8:0];
  end

  // Stage R: parameter word registered
  always @(posedge clk) begin
    if (core_reset | abort_now) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= snap_write | read_data_valid;
    end
  end

  always @(posedge clk) begin
    r_demand <= snap_write ? snap_write_demand : param_read_data[55:32];
    r_cap <= param_read_data[23:0];
    r_weight <= param_read_data[31:24];
  end

  // Stage E: base and excess, multiply starts
  wire [24:0] difference = {1'b0, r_demand} - {1'b0, r_cap};

  always @(posedge clk) begin
    if (core_reset | abort_now) begin
      e_valid <= 1'b0;
      f_valid <= 1'b0;
      g_valid <= 1'b0;
    end else begin
      e_valid <= r_valid;
      f_valid <= e_valid & ~in_pass1;
      g_valid <= f_valid;
    end
  end

  always @(posedge clk) begin
    e_excess <= difference[24] ? 24'd0 : difference[23:0];
    e_base <= difference[24] ? r_demand : r_cap;
    e_over <= ~difference[24] & (difference[23:0] != 24'd0);
    e_weight <= r_weight;
    f_excess <= e_excess;
    f_base <= e_base;
    f_over <= e_over;
    f_weight <= e_weight;
    g_excess <= f_excess;
    g_base <= f_base;
    g_over <= f_over;
    g_weight <= f_weight;
  end

  // Pass 1 totals
  always @(posedge clk) begin
    if (state == FENCE) begin
      base_sum <= 33'd0;
      weight_total <= 17'd0;
    end else if (e_valid & in_pass1) begin
      base_sum <= base_sum + {9'd0, e_base};
      weight_total <= weight_total + (e_over ? {9'd0, e_weight} : 17'd0);
    end
  end

  // Stage M: compare the excess with weight times share
  wire fits = (product >= {8'd0, g_excess});

  always @(posedge clk) begin
    if (core_reset | abort_now) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= g_valid;
    end
  end

  always @(posedge clk) begin
    m_excess <= g_excess;
    m_base <= g_base;
    m_fill <= fits ? g_excess : product[23:0];
    m_weight <= g_weight;
    m_over <= g_over;
    m_fits <= fits;
  end

  // Satisfied totals of passes 2, 3 and the output pass
  wire m_satisfied = m_valid & m_over & m_fits;

  always @(posedge clk) begin
    if ((state == LIMIT) | (state == FENCE)) begin
      satisfied_excess <= 33'd0;
      satisfied_weight <= 17'd0;
      satisfied_count <= 10'd0;
    end else if (m_satisfied) begin
      satisfied_excess <= satisfied_excess + {9'd0, m_excess};
      satisfied_weight <= satisfied_weight + {9'd0, m_weight};
      satisfied_count <= satisfied_count + 10'd1;
    end
  end

  // Output words
  wire [23:0] allowance = m_base + m_fill;

  always @(posedge clk) begin
    if (core_reset | abort_now) begin
      push <= 1'b0;
    end else begin
      push <= m_valid & output_pass;
    end
  end

  always @(posedge clk) begin
    push_data <= {epoch, (out_tenant == 9'd511), m_fits, m_over, out_tenant, allowance};
  end

  always @(posedge clk) begin
    if (state == LIMIT) begin
      out_tenant <= 9'd0;
      allowance_sum <= 33'd0;
    end else begin
      if (m_valid & output_pass) begin
        out_tenant <= out_tenant + 9'd1;
      end
      if (push) begin
        allowance_sum <= allowance_sum + {9'd0, push_data[23:0]};
      end
    end
  end

  assign flush = abort_now;
  assign busy = running;
  assign clock_request = running | snap_request;

endmodule
