// Checks on signals inside hosta_tra, bound into the design beside the bench.
// Sign-off builds the bench without this file, because its bench rules keep a
// bench at the ports; tb/inside.sh builds and runs the bench with it.
module tra_tb_inside (
  input wire       clk,
  input wire       core_reset,
  input wire       sum_clock_enable,
  input wire       sweep_clock_enable,
  input wire       sweep_start,
  input wire       sweep_accept,
  input wire       snap_request,
  input wire       snap_stall,
  input wire [8:0] snap_tenant,
  input wire       snap_valid,
  input wire [8:0] snap_demand_tenant,
  input wire       read_take,
  input wire [1:0] queue_valid
);

  typedef struct packed {
    int unsigned generation;
    logic [8:0]  tenant;
  } request_t;

  // Every reallocation start opens a generation. A run of snapshot requests
  // belongs to the generation in which it rose, also when an abort leaves its
  // last request up into the next reallocation.
  int unsigned sweep_generation = 0;
  int unsigned series_generation = 0;
  bit          request_seen = 1'b0;
  request_t    taken [$];
  request_t    returned;
  bit          returned_valid;

  int unsigned demands_checked = 0;
  int unsigned stale_returns = 0;
  int unsigned stale_taken = 0;
  int unsigned reads_taken = 0;
  int unsigned reads_behind_tail = 0;

  // Gated clocks tick at an edge of clk when their enable was high before it,
  // so all is sampled here, in the order the design sees it.
  always @(posedge clk) begin
    if (core_reset) begin
      taken.delete();
      request_seen = 1'b0;
    end else begin
      returned_valid = 1'b0;

      // demand returned by the sum banks
      if (sum_clock_enable && snap_valid) begin
        if (taken.size() == 0)
          $error("tra_tb_inside: snap_valid for tenant %0d with no request taken", snap_demand_tenant);
        else begin
          returned = taken.pop_front();
          returned_valid = 1'b1;
          if (returned.tenant != snap_demand_tenant)
            $error("tra_tb_inside: demand returned for tenant %0d, the request taken was for tenant %0d",
                   snap_demand_tenant, returned.tenant);
          if (returned.generation != sweep_generation)
            stale_returns++;
        end
      end

      // stale-demand guard: no demand of an earlier reallocation is taken by pass 1
      if (sweep_clock_enable && sweep_accept) begin
        demands_checked++;
        if (!returned_valid)
          $error("tra_tb_inside: the sweep took a demand that the sum banks did not return");
        else if (returned.generation != sweep_generation) begin
          stale_taken++;
          $error("tra_tb_inside: stale demand taken by pass 1: tenant %0d of reallocation %0d in reallocation %0d",
                 returned.tenant, returned.generation, sweep_generation);
        end
      end

      if (sweep_clock_enable && sweep_start)
        sweep_generation++;

      // snapshot request taken by the sum banks
      if (snap_request && !request_seen)
        series_generation = sweep_generation;
      request_seen = snap_request;
      if (sum_clock_enable && snap_request && !snap_stall)
        taken.push_back('{generation: series_generation, tenant: snap_tenant});

      // TENANT_SUM read taken with the second place of the merge queue full
      if (sum_clock_enable && read_take) begin
        reads_taken++;
        if (queue_valid[1])
          reads_behind_tail++;
      end
    end
  end

  final
    $display("tra_tb_inside: %0d demands taken by pass 1, %0d stale (%0d returned after their reallocation), %0d sum reads, %0d with the second place full",
             demands_checked, stale_taken, stale_returns, reads_taken, reads_behind_tail);

endmodule

bind hosta_tra tra_tb_inside u_tb_inside (
  .clk                (clk),
  .core_reset         (core_reset),
  .sum_clock_enable   (sum_clock_enable | scan_en),
  .sweep_clock_enable (sweep_clock_enable | scan_en),
  .sweep_start        (u_sweep.start & (u_sweep.state == 3'd0)),
  .sweep_accept       (u_sweep.accept),
  .snap_request       (snap_request),
  .snap_stall         (snap_stall),
  .snap_tenant        (snap_tenant),
  .snap_valid         (snap_valid),
  .snap_demand_tenant (snap_demand_tenant),
  .read_take          (u_sum_banks.read_take),
  .queue_valid        (queue_valid)
);
