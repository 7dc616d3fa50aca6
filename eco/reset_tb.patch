diff --git a/design.json b/design.json
index e167a4b..e58239e 100644
--- a/design.json
+++ b/design.json
@@ -44,7 +44,7 @@
       "+test=backpressure",
       "+test=reset_core",
       "+test=reset_apb",
-      "+test=reset_both",
+      "+test=reset_both,reset_outputs",
       "+test=replay +case=tests/cases/model_replay.hex"
     ]
   },
diff --git a/tb/hosta_tra_tb.sv b/tb/hosta_tra_tb.sv
index 22d4645..4e0052e 100644
--- a/tb/hosta_tra_tb.sv
+++ b/tb/hosta_tra_tb.sv
@@ -161,6 +161,7 @@ module hosta_tra_tb;
         "reset_core":   runs.test_reset_core();
         "reset_apb":    runs.test_reset_apb();
         "reset_both":   runs.test_reset_both();
+        "reset_outputs": runs.test_reset_outputs();
         "replay":       runs.test_replay();
         "merge_tail":   runs.test_merge_tail();
         default:        fail($sformatf("no test is named %s", names[i]));
diff --git a/tb/tra_tb_ports.svh b/tb/tra_tb_ports.svh
index a12bb18..34750b3 100644
--- a/tb/tra_tb_ports.svh
+++ b/tb/tra_tb_ports.svh
@@ -401,6 +401,7 @@
   localparam int TRAFFIC_MIXED = 0;
   localparam int TRAFFIC_ROTATE = 1;
   localparam int TRAFFIC_CHANGE = 2;
+  localparam int TRAFFIC_INSTALL = 3;
 
   bit traffic_on = 1'b0;
   int traffic_kind = TRAFFIC_MIXED;
@@ -420,7 +421,9 @@
           traffic_turn++;
         end else
           tenant = traffic_pool[random_below(traffic_pool.size())];
-        if (traffic_kind == TRAFFIC_CHANGE && plan_flows[tenant].size() != 0) begin
+        if (traffic_kind == TRAFFIC_INSTALL)
+          queue_install(unused_flow(), tenant, random_below(traffic_rate_limit + 1));
+        else if (traffic_kind == TRAFFIC_CHANGE && plan_flows[tenant].size() != 0) begin
           flow = plan_flows[tenant][random_below(plan_flows[tenant].size())];
           queue_change(flow, random_below(traffic_rate_limit + 1));
         end else
diff --git a/tb/tra_tb_tests.svh b/tb/tra_tb_tests.svh
index f918d19..187d40a 100644
--- a/tb/tra_tb_tests.svh
+++ b/tb/tra_tb_tests.svh
@@ -2077,6 +2077,370 @@
     realloc_quiet("after both resets");
   endtask
 
+  //--------------------------------------------------------------------------
+  // reset_outputs: upd_ready, alw_valid, apb_pready and irq from the second edge of a reset
+
+  // Reset i falls at (i + 0.5) / RESET_PHASES of its clock's period, so never on an edge.
+  localparam int RESET_PHASES = 32;
+  localparam int RESET_SHOWN = 4;
+  localparam int APB_LEADS = 6;
+
+  // Outputs are read 2 ps before a rising edge, where they hold the values that the edge takes.
+  localparam real EDGE_LEAD = 0.002;
+
+  task automatic before_clk_edge();
+    @(negedge clk);
+    #(clk_period - clk_high - EDGE_LEAD);
+  endtask
+
+  task automatic before_pclk_edge();
+    @(negedge pclk);
+    #(pclk_period / 2.0 - EDGE_LEAD);
+  endtask
+
+  // rst_n falls in the output pass, where words come at every edge with alw_ready high, while
+  // installs are offered back to back. Odd resets fall one cycle later than even ones, so that
+  // edge 1 either takes an update or loads upd_ready for edge 2.
+  task automatic reset_outputs_core(output int ready_resets, output int valid_resets);
+    real         phase;
+    string       where;
+    int          edge_number;
+    bit          ended;
+    int          waited;
+    int          ready_edge;
+    int          valid_edge;
+    bit          handed_over;
+    logic [39:0] held;
+    int          taken_first = 0;
+    int          offered_first = 0;
+
+    ready_resets = 0;
+    valid_resets = 0;
+    ready_mode = READY_HIGH;
+    update_gap_percent = 0;
+    for (int i = 0; i < RESET_PHASES; i++) begin
+      phase = (real'(i) + 0.5) / real'(RESET_PHASES);
+      if (i % 2 == 0)
+        where = $sformatf("rst_n at %0.3f of the clk period in the cycle after a taken update", phase);
+      else
+        where = $sformatf("rst_n at %0.3f of the clk period in the second cycle after a taken update", phase);
+
+      // installs for every 17th tenant, and the output pass running
+      pool_range(i % 17, TENANTS - 1, 17);
+      traffic_start(TRAFFIC_INSTALL, RATE_MAX);
+      start_reallocation();
+      wait_word_offered();
+      wait_cycles(8);
+
+      // line up with a taken update
+      waited = 0;
+      do begin
+        before_clk_edge();
+        waited++;
+      end while (!(upd_valid && upd_ready === 1'b1) && waited < 64);
+      if (waited == 64)
+        fail($sformatf("%s: no update taken in 64 cycles before the reset", where));
+      @(posedge clk);
+      repeat (i % 2) @(posedge clk);
+
+      // The queue is emptied by the reset, so one install is queued at once behind the
+      // update that is offered, and an update is offered at every edge of the reset.
+      #(clk_period * phase);
+      traffic_on = 1'b0;
+      core_reset_assert();
+      if (upd_valid)
+        plan_update(upd_data);
+      queue_install(unused_flow(), traffic_pool[0], random_below(RATE_MAX + 1));
+
+      ready_edge = 0;
+      valid_edge = 0;
+      handed_over = 1'b0;
+      held = 40'd0;
+      fork
+        begin
+          #(clk_period * 4.0);
+          core_reset_release();
+        end
+        begin
+          #(clk_period * (1.0 - phase) - EDGE_LEAD);
+          edge_number = 1;
+          ended = 1'b0;
+          while (!ended) begin
+            if (edge_number == 1) begin
+              if (alw_valid === 1'b1)
+                offered_first++;
+              if (upd_valid && upd_ready === 1'b1)
+                taken_first++;
+            end else if (rst_n === 1'b1 && upd_ready === 1'b1) begin
+              ended = 1'b1;
+              if (!upd_valid || upd_data !== held)
+                fail($sformatf("%s: the update offered at edge 2 (%h) is not the one offered when initialisation ends", where, held));
+            end else begin
+              if (edge_number == 2) begin
+                held = upd_data;
+                if (!upd_valid)
+                  fail($sformatf("%s: no update offered at edge 2", where));
+              end
+              if (upd_ready !== 1'b0 && ready_edge == 0) begin
+                ready_edge = edge_number;
+                handed_over = upd_valid;
+              end
+              if (alw_valid !== 1'b0 && valid_edge == 0)
+                valid_edge = edge_number;
+            end
+            if (!ended && edge_number == 400) begin
+              fail($sformatf("%s: initialisation did not end within 400 edges", where));
+              ended = 1'b1;
+            end
+            if (!ended) begin
+              before_clk_edge();
+              edge_number++;
+            end
+          end
+        end
+      join
+
+      if (ready_edge != 0) begin
+        ready_resets++;
+        if (ready_resets <= RESET_SHOWN)
+          $display("reset_outputs: %s: upd_ready high at edge %0d after the fall%s", where, ready_edge,
+                   handed_over ? ", so an update was handed over in reset" : "");
+      end
+      if (valid_edge != 0) begin
+        valid_resets++;
+        if (valid_resets <= RESET_SHOWN)
+          $display("reset_outputs: %s: alw_valid high at edge %0d after the fall, so a word was handed over in reset",
+                   where, valid_edge);
+      end
+
+      // the update held through the reset is in its tenant's sum
+      quiesce(16);
+      plan_from_model();
+      check_sum(int'(held[25:17]), where);
+    end
+
+    $display("reset_outputs: %0d rst_n resets, an update taken at edge 1 in %0d, a word offered at edge 1 in %0d",
+             RESET_PHASES, taken_first, offered_first);
+    if (offered_first != RESET_PHASES || taken_first == 0 || taken_first == RESET_PHASES)
+      fail("reset_outputs: the rst_n sweep did not reach both cases of upd_ready and a word at every edge 1");
+  endtask
+
+  // prst_n falls with irq high and a CAPACITY read held in its access phase, after access
+  // edge normal - 2, normal - 1 or normal of the read, where an undisturbed read completes at
+  // edge normal + 1. The response crosses from clk, so the edge that loads apb_pready moves by
+  // one with the phase of clk, and a pclk period is close to 4.5 clk periods. Reads are
+  // therefore set up in even and odd pclk cycles alike.
+  task automatic reset_outputs_apb(output int pready_resets, output int irq_resets, output int error_resets);
+    real         phase;
+    string       where;
+    logic [31:0] value;
+    int          normal;
+    int          lead;
+    int          waited;
+    bit          fallen;
+    bit          completed;
+    bit          dropped;
+    int          edge_number;
+    int          answer_edge;
+    bit          answer_after;
+    bit          error;
+    logic [31:0] data;
+    int          pready_edge;
+    int          irq_edge;
+    int          held_through = 0;
+    int          answered_first = 0;
+    int          answered_before = 0;
+    int          irq_first = 0;
+
+    pready_resets = 0;
+    irq_resets = 0;
+    error_resets = 0;
+
+    // DONE set and enabled, so irq is high
+    start_reallocation();
+    wait_streams(streams_done + 1);
+    write_register(ADDR_INT_ENABLE, 32'd1 << DONE);
+    check_irq("reset_outputs, before the APB resets");
+
+    repeat (8) @(negedge pclk);
+    read_register(ADDR_CAPACITY, value);
+    normal = apb_waits;
+
+    for (int i = 0; i < RESET_PHASES; i++)
+      for (int k = 0; k < APB_LEADS; k++) begin
+        phase = (real'(i) + 0.5) / real'(RESET_PHASES);
+        lead = normal - 2 + k % 3;
+        where = $sformatf("prst_n at %0.3f of the pclk period after access edge %0d", phase, lead);
+
+        // irq high and the last acknowledge gone
+        repeat (6) @(negedge pclk);
+        waited = 0;
+        do begin
+          before_pclk_edge();
+          waited++;
+        end while (irq !== 1'b1 && waited < 16);
+        if (irq !== 1'b1)
+          fail($sformatf("%s: irq is not high before the reset", where));
+
+        while (apb_lock)
+          @(negedge pclk);
+        apb_lock = 1'b1;
+        @(negedge pclk);
+        if (pcycle % 2 != k / 3)
+          @(negedge pclk);
+        next_apb_psel = 1'b1;
+        next_apb_penable = 1'b0;
+        next_apb_pwrite = 1'b0;
+        next_apb_paddr = ADDR_CAPACITY;
+        next_apb_pwdata = $urandom();
+        next_apb_pstrb = 4'd0;
+        -> drive_inputs;
+        where = $sformatf("%s of a read set up in pclk cycle %0d", where, pcycle);
+        @(negedge pclk);
+        next_apb_penable = 1'b1;
+        -> drive_inputs;
+
+        fallen = 1'b0;
+        completed = 1'b0;
+        dropped = 1'b0;
+        answer_edge = -1;
+        answer_after = 1'b0;
+        error = 1'b0;
+        data = 32'd0;
+        pready_edge = 0;
+        irq_edge = 0;
+        fork
+          begin
+            repeat (lead) @(posedge pclk);
+            #(pclk_period * phase);
+            next_prst_n = 1'b0;
+            -> drive_inputs;
+            apb_reset_count++;
+            fallen = 1'b1;
+            #(pclk_period * 4.0);
+            next_prst_n = 1'b1;
+            -> drive_inputs;
+          end
+          begin
+            #(pclk_period / 2.0 - EDGE_LEAD);
+            edge_number = 0;
+            waited = 0;
+            forever begin
+              if (fallen)
+                edge_number++;
+              if (edge_number == 1 && irq === 1'b1)
+                irq_first++;
+              if (edge_number >= 2 && prst_n !== 1'b1) begin
+                if (apb_pready !== 1'b0 && pready_edge == 0)
+                  pready_edge = edge_number;
+                if (irq !== 1'b0 && irq_edge == 0)
+                  irq_edge = edge_number;
+              end
+              if (!completed && apb_pready === 1'b1) begin
+                completed = 1'b1;
+                answer_edge = edge_number;
+                answer_after = fallen && prst_n === 1'b1;
+                error = apb_pslverr;
+                data = apb_prdata;
+              end
+              if (dropped && fallen && prst_n === 1'b1)
+                break;
+              if (waited == 400) begin
+                fail($sformatf("%s: the held read got no apb_pready in 400 pclk cycles", where));
+                break;
+              end
+              @(negedge pclk);
+              if (completed && !dropped) begin
+                next_apb_psel = 1'b0;
+                next_apb_penable = 1'b0;
+                -> drive_inputs;
+                dropped = 1'b1;
+              end
+              #(pclk_period / 2.0 - EDGE_LEAD);
+              waited++;
+            end
+          end
+        join
+        if (!dropped) begin
+          @(negedge pclk);
+          next_apb_psel = 1'b0;
+          next_apb_penable = 1'b0;
+          -> drive_inputs;
+        end
+        apb_lock = 1'b0;
+        apb_transfers++;
+
+        if (pready_edge != 0) begin
+          pready_resets++;
+          if (pready_resets <= RESET_SHOWN)
+            $display("reset_outputs: %s: apb_pready high at edge %0d after the fall, so the read completed in reset",
+                     where, pready_edge);
+        end
+        if (irq_edge != 0) begin
+          irq_resets++;
+          if (irq_resets <= RESET_SHOWN)
+            $display("reset_outputs: %s: irq high at edge %0d after the fall", where, irq_edge);
+        end
+        if (completed && answer_after) begin
+          held_through++;
+          if (!error) begin
+            error_resets++;
+            if (error_resets <= RESET_SHOWN)
+              $display("reset_outputs: %s: the read held through the reset completed with pslverr low", where);
+          end
+        end else if (completed && answer_edge <= 1) begin
+          if (answer_edge == 0)
+            answered_before++;
+          else
+            answered_first++;
+          if (error || data !== 32'(capacity))
+            fail($sformatf("%s: the read answered at edge %0d gives %h with pslverr %0d, expected %h", where, answer_edge,
+                           data, error, capacity));
+        end
+      end
+
+    $display("reset_outputs: %0d prst_n resets, irq high at edge 1 in %0d, the read held through the reset in %0d, answered at edge 1 in %0d and before the fall in %0d",
+             APB_LEADS * RESET_PHASES, irq_first, held_through, answered_first, answered_before);
+    if (irq_first != APB_LEADS * RESET_PHASES || held_through == 0 || answered_first == 0)
+      fail("reset_outputs: the prst_n sweep did not reach irq high at every edge 1, held reads and reads answered at edge 1");
+    check_irq("reset_outputs, after the APB resets");
+  endtask
+
+  task automatic test_reset_outputs();
+    int ready_resets;
+    int valid_resets;
+    int pready_resets;
+    int irq_resets;
+    int error_resets;
+
+    // Both resets first, so that the run may follow another test in one run.
+    ready_mode = READY_HIGH;
+    apb_reset(4);
+    core_reset(8);
+
+    reset_outputs_core(ready_resets, valid_resets);
+    reset_outputs_apb(pready_resets, irq_resets, error_resets);
+
+    $display("reset_outputs: resets with a miss: upd_ready %0d and alw_valid %0d of %0d, apb_pready %0d, irq %0d and held reads without pslverr %0d of %0d",
+             ready_resets, valid_resets, RESET_PHASES, pready_resets, irq_resets, error_resets, APB_LEADS * RESET_PHASES);
+    if (ready_resets != 0)
+      fail($sformatf("reset_outputs: upd_ready is high at a rising edge of clk from the second after rst_n fell until initialisation ended, in %0d of %0d resets",
+                     ready_resets, RESET_PHASES));
+    if (valid_resets != 0)
+      fail($sformatf("reset_outputs: alw_valid is high at a rising edge of clk from the second after rst_n fell until initialisation ended, in %0d of %0d resets",
+                     valid_resets, RESET_PHASES));
+    if (pready_resets != 0)
+      fail($sformatf("reset_outputs: apb_pready is high at a rising edge of pclk from the second after prst_n fell while prst_n was low, in %0d of %0d resets",
+                     pready_resets, APB_LEADS * RESET_PHASES));
+    if (irq_resets != 0)
+      fail($sformatf("reset_outputs: irq is high at a rising edge of pclk from the second after prst_n fell while prst_n was low, in %0d of %0d resets",
+                     irq_resets, APB_LEADS * RESET_PHASES));
+    if (error_resets != 0)
+      fail($sformatf("reset_outputs: a read held in its access phase through prst_n completed after it without pslverr, in %0d of %0d resets",
+                     error_resets, APB_LEADS * RESET_PHASES));
+    check_registers("end of the reset_outputs run");
+  endtask
+
   //--------------------------------------------------------------------------
   // replay of a case written by the reference model
 
