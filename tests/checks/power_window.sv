// Testbench wrapper that dumps one time window of the workload run
`timescale 1ns/1ps

module power_window;

  hosta_tra_tb bench ();

  // sustained phase of the workload
  always @(bench.traffic_on) begin
    if (bench.traffic_on && bench.measure_realloc)
      $display("FIGURE full_start_ns %0.1f", $realtime);
    else if (!bench.traffic_on && bench.measure_realloc)
      $display("FIGURE full_end_ns %0.1f", $realtime);
  end

  real   from_ns;
  real   to_ns;
  string file;

  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("dump_to_ns=%f", to_ns) || !$value$plusargs("dump_file=%s", file))
        $fatal(1, "power_window: +dump_from_ns needs +dump_to_ns and +dump_file");
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("power_window: dumped %0.1f to %0.1f ns into %s", from_ns, to_ns, file);
      $finish;
    end
  end

endmodule
