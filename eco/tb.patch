diff --git a/design.json b/design.json
index a6129c0..e167a4b 100644
--- a/design.json
+++ b/design.json
@@ -40,7 +40,7 @@
       "+test=sweep",
       "+test=snapshot,merge_tail",
       "+test=apb",
-      "+test=abort",
+      "+test=abort,abort_interrupt",
       "+test=backpressure",
       "+test=reset_core",
       "+test=reset_apb",
diff --git a/model/REFERENCE.rst b/model/REFERENCE.rst
index 0e529cc..69b7a72 100644
--- a/model/REFERENCE.rst
+++ b/model/REFERENCE.rst
@@ -70,9 +70,9 @@ The model also exposes ``sums``, ``params``, ``demand``, ``status``, ``irq`` and
 Replay cases
 ------------
 
-``gen_cases.py`` drives the model through three scenarios separated by core resets and writes every command with its expected result to ``tests/cases/model_replay.hex``. The first checks the reset value and access rule of each register, programs 36 tenants, and sends about 460 random installs, updates and removes over 320 flows with seven errors among them. It reads back sums, error registers and parameters, sets ``CAPACITY`` so that three passes run, and checks the 512 words, the status registers and a few demands. It ends with an abort in the first pass. The second runs the four-pass case in which a tenant is first satisfied in the output pass (L1 = 10,000), with a parameter write and a dropped write during the reallocation and a held start that must see the pending write. The third runs the interface example, a tenant under its cap beside one far above it, and a reallocation with every tenant under its cap and one demand saturated at 2^24 - 1.
+``gen_cases.py`` drives the model through three scenarios separated by core resets and writes every command with its expected result to ``tests/cases/model_replay.hex``. The first checks the reset value and access rule of each register, programs 36 tenants, and sends about 460 random installs, updates and removes over 320 flows with seven errors among them. It reads back sums, error registers and parameters, sets ``CAPACITY`` so that three passes run, and checks the 512 words, the status registers and a few demands. It ends with an abort in the first pass, clears ``INT_STATUS.DONE`` and ``INT_STATUS.ABORTED`` one at a time, writes ``START`` with ``ABORT`` in the first pass of a new reallocation and takes that reallocation's words, and aborts with nothing running. The second runs the four-pass case in which a tenant is first satisfied in the output pass (L1 = 10,000), with a parameter write and a dropped write during the reallocation and a held start that must see the pending write. The third runs the interface example, a tenant under its cap beside one far above it, and a reallocation with every tenant under its cap and one demand saturated at 2^24 - 1.
 
-The parameter writes in the second scenario and the abort in the first rely on an APB access taking far fewer than the 512 cycles of the first pass. Everything else waits for the allowance words or a ``QUIESCE`` before it reads. Run ``python3 model/gen_cases.py`` after any change to the model, and ``python3 -m pytest -q tests/model`` checks that the committed file is current.
+The parameter writes in the second scenario and the aborts in the first rely on an APB access taking far fewer than the 512 cycles of the first pass. Everything else waits for the allowance words or a ``QUIESCE`` before it reads. Run ``python3 model/gen_cases.py`` after any change to the model, and ``python3 -m pytest -q tests/model`` checks that the committed file is current.
 
 What the model leaves out
 -------------------------
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 578656c..2e0d755 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -209,6 +209,27 @@ def scenario_random(replay, rng):
     replay.read(SHARE)
     replay.read(INT_STATUS)
 
+    # ABORTED and DONE clear one at a time
+    replay.write(INT_STATUS, INT_DONE)
+    replay.read(INT_STATUS)
+    replay.write(INT_STATUS, INT_ABORTED)
+    replay.read(INT_STATUS)
+
+    # START with ABORT in the first pass
+    replay.write(CTRL, CTRL_START)
+    replay.write(CTRL, CTRL_START | CTRL_ABORT)
+    replay.allowances()
+    replay.quiesce()
+    replay.read(STATUS)
+    replay.read(INT_STATUS)
+
+    # abort when idle
+    replay.write(INT_STATUS, INT_ALL)
+    replay.write(CTRL, CTRL_ABORT)
+    replay.quiesce()
+    replay.read(STATUS)
+    replay.read(INT_STATUS)
+
 
 def scenario_four_passes(replay):
     # Tenants 17, 130, 258 and 511 share L1 = 10,000 at weights 100, 100, 100 and 1.
diff --git a/model/hosta_tra_model.py b/model/hosta_tra_model.py
index 5bc62ac..146e9f0 100644
--- a/model/hosta_tra_model.py
+++ b/model/hosta_tra_model.py
@@ -52,7 +52,8 @@ INT_ERR_REMOVE = 1 << 2
 INT_ERR_OP = 1 << 3
 INT_PARAM_DROP = 1 << 4
 INT_DONE = 1 << 5
-INT_ALL = 0x3F
+INT_ABORTED = 1 << 6
+INT_ALL = 0x7F
 
 ERROR_BITS = {
     "install": INT_ERR_INSTALL,
@@ -270,6 +271,7 @@ class Model:
             return []
         dropped = self.queue
         self.aborted = True
+        self.int_status |= INT_ABORTED
         self._end()
         return dropped
 
diff --git a/tb/hosta_tra_tb.sv b/tb/hosta_tra_tb.sv
index 08ee1e3..22d4645 100644
--- a/tb/hosta_tra_tb.sv
+++ b/tb/hosta_tra_tb.sv
@@ -156,6 +156,7 @@ module hosta_tra_tb;
         "snapshot":     runs.test_snapshot();
         "apb":          runs.test_apb();
         "abort":        runs.test_abort();
+        "abort_interrupt": runs.test_abort_interrupt();
         "backpressure": runs.test_backpressure();
         "reset_core":   runs.test_reset_core();
         "reset_apb":    runs.test_reset_apb();
diff --git a/tb/tra_tb_inside.sv b/tb/tra_tb_inside.sv
index a1b7184..56794c4 100644
--- a/tb/tra_tb_inside.sv
+++ b/tb/tra_tb_inside.sv
@@ -14,7 +14,11 @@ module tra_tb_inside (
   input wire       snap_valid,
   input wire [8:0] snap_demand_tenant,
   input wire       read_take,
-  input wire [1:0] queue_valid
+  input wire [1:0] queue_valid,
+  input wire       sweep_abort,
+  input wire       sweep_running,
+  input wire [1:0] pass_number,
+  input wire       output_pass
 );
 
   typedef struct packed {
@@ -38,6 +42,10 @@ module tra_tb_inside (
   int unsigned reads_taken = 0;
   int unsigned reads_behind_tail = 0;
 
+  // Aborts by where they land: 0 with nothing running, 1 to 3 the passes, 4 the
+  // output pass. A pass runs to the end of its divide and pass 1 takes the fence.
+  int unsigned aborts [5] = '{default: 0};
+
   // Gated clocks tick at an edge of clk when their enable was high before it,
   // so all is sampled here, in the order the design sees it.
   always @(posedge clk) begin
@@ -77,6 +85,9 @@ module tra_tb_inside (
       if (sweep_clock_enable && sweep_start)
         sweep_generation++;
 
+      if (sweep_abort)
+        aborts[!sweep_running ? 0 : output_pass ? 4 : pass_number]++;
+
       // snapshot request taken by the sum banks
       if (snap_request && !request_seen)
         series_generation = sweep_generation;
@@ -93,9 +104,12 @@ module tra_tb_inside (
     end
   end
 
-  final
+  final begin
     $display("tra_tb_inside: %0d demands taken by pass 1, %0d stale (%0d returned after their reallocation), %0d sum reads, %0d with the second place full",
              demands_checked, stale_taken, stale_returns, reads_taken, reads_behind_tail);
+    $display("tra_tb_inside: aborts in passes 1, 2, 3 and the output pass %0d, %0d, %0d, %0d, with nothing running %0d",
+             aborts[1], aborts[2], aborts[3], aborts[4], aborts[0]);
+  end
 
 endmodule
 
@@ -112,5 +126,9 @@ bind hosta_tra tra_tb_inside u_tb_inside (
   .snap_valid         (snap_valid),
   .snap_demand_tenant (snap_demand_tenant),
   .read_take          (u_sum_banks.read_take),
-  .queue_valid        (queue_valid)
+  .queue_valid        (queue_valid),
+  .sweep_abort        (u_sweep.abort),
+  .sweep_running      (u_sweep.state != 3'd0),
+  .pass_number        (u_sweep.pass_number),
+  .output_pass        (u_sweep.output_pass)
 );
diff --git a/tb/tra_tb_model.svh b/tb/tra_tb_model.svh
index d192365..ab12d54 100644
--- a/tb/tra_tb_model.svh
+++ b/tb/tra_tb_model.svh
@@ -34,6 +34,7 @@
   localparam int ERR_OP      = 3;
   localparam int PARAM_DROP  = 4;
   localparam int DONE        = 5;
+  localparam int ABORTED     = 6;
 
   typedef struct {
     longint cycle;
@@ -71,8 +72,8 @@
   int             pending_tenant = 0;
   logic [31:0]    pending_value = 32'd0;
   int             error_count = 0;
-  logic [5:0]     int_status = 6'd0;
-  logic [5:0]     int_enable = 6'd0;
+  logic [6:0]     int_status = 7'd0;
+  logic [6:0]     int_enable = 7'd0;
   int             capacity = 100000;
   int             timer_period = 4096;
   int             tenant_select = 0;
@@ -160,8 +161,8 @@
     update_log.delete();
     pending_full = 1'b0;
     error_count = 0;
-    int_status = 6'd0;
-    int_enable = 6'd0;
+    int_status = 7'd0;
+    int_enable = 7'd0;
     capacity = 100000;
     timer_period = 4096;
     tenant_select = 0;
diff --git a/tb/tra_tb_ports.svh b/tb/tra_tb_ports.svh
index 5358b8a..a12bb18 100644
--- a/tb/tra_tb_ports.svh
+++ b/tb/tra_tb_ports.svh
@@ -369,10 +369,10 @@
       end
       ADDR_INT_STATUS:
         if (strobe[0])
-          int_status = int_status & ~data[5:0];
+          int_status = int_status & ~data[6:0];
       ADDR_INT_ENABLE:
         if (strobe[0])
-          int_enable = data[5:0];
+          int_enable = data[6:0];
       ADDR_ERR_COUNT:
         error_count = 0;
       ADDR_CAPACITY:
@@ -457,6 +457,7 @@
     aborted = 1'b1;
     aborted_known = 1'b1;
     int_status[DONE] = 1'b1;
+    int_status[ABORTED] = 1'b1;
     apply_pending();
     stream_open = 1'b0;
     stream_end_cycle = cycle;
diff --git a/tb/tra_tb_tests.svh b/tb/tra_tb_tests.svh
index fdd1606..f918d19 100644
--- a/tb/tra_tb_tests.svh
+++ b/tb/tra_tb_tests.svh
@@ -224,7 +224,7 @@
     check_irq("three error bits left");
     write_register(ADDR_INT_STATUS, 32'h0E, 4'b0000);
     expect_register(ADDR_INT_STATUS, 32'h0E, "W1C with no strobe");
-    write_register(ADDR_INT_STATUS, 32'h3F);
+    write_register(ADDR_INT_STATUS, 32'h7F);
     expect_register(ADDR_INT_STATUS, 32'h00, "after clearing every bit");
     check_irq("every bit cleared");
     write_register(ADDR_ERR_COUNT, 32'h0000_1234);
@@ -993,7 +993,7 @@
     check_registers("unmapped writes");
 
     // W1C and the write that clears ERR_COUNT
-    write_register(ADDR_INT_ENABLE, 32'h3F);
+    write_register(ADDR_INT_ENABLE, 32'h7F);
     queue_update(update_word(OP_ILLEGAL, 5, 5, 5));
     queue_update(update_word(OP_REMOVE, 6, 5, 0));
     quiesce(16);
@@ -1002,7 +1002,7 @@
     write_register(ADDR_INT_STATUS, 32'h04);
     expect_register(ADDR_INT_STATUS, 32'h08, "one error bit cleared");
     write_register(ADDR_ERR_COUNT, 32'hFFFF_FFFF);
-    write_register(ADDR_INT_STATUS, 32'h3F);
+    write_register(ADDR_INT_STATUS, 32'h7F);
     check_registers("cleared");
     check_irq("cleared");
 
@@ -1054,7 +1054,7 @@
     check_status("after the abort");
     check_param(2, "pending write applied at the abort");
     check_param(3, "dropped write after the abort");
-    write_register(ADDR_INT_STATUS, 32'h3F);
+    write_register(ADDR_INT_STATUS, 32'h7F);
 
     // a start while one runs is held, and a third is dropped
     ready_mode = READY_LOW;
@@ -1082,7 +1082,7 @@
     check_param(10, "write with no strobe");
     check_param(11, "write dropped behind a write with no strobe");
     check_status("after the abort of the strobe case");
-    write_register(ADDR_INT_STATUS, 32'h3F);
+    write_register(ADDR_INT_STATUS, 32'h7F);
 
     // the timer starts a reallocation every PERIOD cycles
     quiesce(16);
@@ -1100,7 +1100,7 @@
     for (int i = 1; i < first_words.size(); i++)
       if (first_words[i] - first_words[i - 1] < 3000 || first_words[i] - first_words[i - 1] > 3004)
         fail($sformatf("reallocations %0d cycles apart with PERIOD 3000", first_words[i] - first_words[i - 1]));
-    write_register(ADDR_INT_STATUS, 32'h3F);
+    write_register(ADDR_INT_STATUS, 32'h7F);
     check_registers("after the timer");
 
     // S6: a sum read while a delta is held in the first pass
@@ -1157,6 +1157,7 @@
       if (error)
         fail("START and ABORT written together in pass 1 completed with pslverr");
       int_status[DONE] = 1'b1;
+      int_status[ABORTED] = 1'b1;
       apply_pending();
       epoch = (epoch + 1) % 16;
       start_floor = apb_began;
@@ -1243,6 +1244,7 @@
     if (error)
       fail("START and ABORT written together completed with pslverr");
     int_status[DONE] = 1'b1;
+    int_status[ABORTED] = 1'b1;
     apply_pending();
     aborted_known = 1'b0;
     epoch = (epoch + 1) % 16;
@@ -1290,6 +1292,324 @@
     check_registers("end of the abort run");
   endtask
 
+  //--------------------------------------------------------------------------
+  // abort_interrupt: INT_STATUS.ABORTED and INT_ENABLE bit 6
+
+  localparam logic [6:0] INT_ONLY_DONE = 7'h20;
+  localparam logic [6:0] INT_DONE_ABORTED = 7'h60;
+  localparam logic [6:0] INT_ONLY_ABORTED = 7'h40;
+
+  // Windows of passes 1 to 3 counted from r, from the cycle budget in the specification:
+  // pass 1 reads tenants 0 to 511 from r on and ends with its divide at r + 546, and
+  // passes 2 and 3 take 547 cycles each. Each abort is aimed at the middle of its window,
+  // raised ABORT_LEAD cycles early for the setup phase and the crossing.
+  localparam int PASS_FROM [3] = '{0, 546, 1093};
+  localparam int PASS_TO [3] = '{546, 1093, 1640};
+  localparam int PASS_MARGIN = 24;
+  localparam int ABORT_LEAD = 12;
+
+  // The specification gives four pclk cycles from the register to irq. The count here
+  // starts when the write completes, which is after the register changed.
+  localparam int IRQ_FOLLOW = 8;
+
+  longint abort_began = 0;
+  longint abort_ended = 0;
+
+  task automatic expect_int_status(logic [6:0] expected, string what);
+    expect_register(ADDR_INT_STATUS, 32'(expected), {what, ": INT_STATUS"});
+    if (int_status !== expected)
+      fail($sformatf("%s: the bench model holds INT_STATUS %h, the case expects %h", what, int_status, expected));
+  endtask
+
+  task automatic clear_int_status(string what);
+    write_register(ADDR_INT_STATUS, 32'h7F);
+    expect_int_status(7'h00, what);
+  endtask
+
+  // irq level after a write
+  task automatic expect_irq_level(logic level, string what);
+    int waited = 0;
+    while (irq !== level && waited < IRQ_FOLLOW) begin
+      @(negedge pclk);
+      waited++;
+    end
+    if (irq !== level) begin
+      fail($sformatf("%s: irq is %b %0d pclk cycles after the write, expected %b (INT_STATUS %h, INT_ENABLE %h)",
+                     what, irq, IRQ_FOLLOW, level, int_status, int_enable));
+      return;
+    end
+    repeat (16) begin
+      @(negedge pclk);
+      if (irq !== level) begin
+        fail($sformatf("%s: irq reached %b and then left it", what, level));
+        return;
+      end
+    end
+  endtask
+
+  // The abort sets DONE and ABORTED two clk cycles after the core takes the write, and the
+  // write completes several pclk cycles later, so no read at the ports can meet that edge.
+  // The read right behind the write is the nearest one, and it must show both bits.
+  task automatic abort_and_read(string what);
+    logic [31:0] value;
+    logic [31:0] ignored;
+    logic        error;
+
+    apb_transfer(1'b1, ADDR_CTRL, 32'h0000_0200, 4'b0010, ignored, error);
+    if (error)
+      fail($sformatf("%s: the ABORT write completed with pslverr", what));
+    abort_began = apb_began;
+    abort_ended = apb_ended;
+    apb_transfer(1'b0, ADDR_INT_STATUS, 32'd0, 4'd0, value, error);
+    register_checks++;
+    note_abort();
+    if (error || value != 32'(INT_DONE_ABORTED))
+      fail($sformatf("%s: INT_STATUS read right after the ABORT write gives %h (pslverr %0d), expected %h (DONE and ABORTED)",
+                     what, value, error, INT_DONE_ABORTED));
+  endtask
+
+  task automatic start_and_find_r(output longint r);
+    longint setup;
+    fork
+      start_reallocation();
+      begin
+        @(posedge apb_psel);
+        setup = cycle;
+      end
+    join
+    r = setup + pass1_lead;
+  endtask
+
+  // abort in pass 1, 2 or 3
+  task automatic abort_in_pass(int pass);
+    longint      r;
+    longint      middle;
+    string       what = $sformatf("abort in pass %0d", pass);
+
+    clear_int_status({what, ", before"});
+    select_tenant(40);
+    quiesce(16);
+    ready_mode = READY_LOW;
+    start_and_find_r(r);
+    middle = r + (PASS_FROM[pass - 1] + PASS_TO[pass - 1]) / 2;
+
+    // A sum read that does not wait shows that pass 1 is over.
+    if (pass > 1) begin
+      while (cycle < middle - 120)
+        @(negedge clk);
+      check_sum(40, what);
+      if (apb_ended - apb_began > 100)
+        fail($sformatf("%s: a TENANT_SUM read at r+%0d took %0d cycles, so pass 1 was still running",
+                       what, apb_began - r, apb_ended - apb_began));
+    end
+
+    while (cycle < middle - ABORT_LEAD)
+      @(negedge clk);
+    if (alw_valid !== 1'b0)
+      fail($sformatf("%s: a word is offered before the abort, so the output pass had begun", what));
+    abort_and_read(what);
+    $display("%s: ABORT write from r+%0d to r+%0d", what, abort_began - r, abort_ended - r);
+    if (abort_began < r + PASS_FROM[pass - 1] + PASS_MARGIN || abort_ended > r + PASS_TO[pass - 1] - PASS_MARGIN)
+      fail($sformatf("%s: the ABORT write ran from r+%0d to r+%0d, outside pass %0d (r+%0d to r+%0d)",
+                     what, abort_began - r, abort_ended - r, pass, PASS_FROM[pass - 1], PASS_TO[pass - 1]));
+    check_status(what);
+
+    ready_mode = READY_HIGH;
+    wait_cycles(600);
+    if (alw_valid !== 1'b0 || stream_open)
+      fail($sformatf("%s: words sent after the abort", what));
+    expect_int_status(INT_DONE_ABORTED, {what, ", later"});
+  endtask
+
+  task automatic test_abort_interrupt();
+    int          placed [$];
+    longint      r;
+    logic [31:0] value;
+    logic [31:0] ignored;
+    logic        error;
+    logic [39:0] offered;
+    int          words_before;
+
+    // A core reset first, so that the run may follow another test in one run.
+    ready_mode = READY_HIGH;
+    core_reset(8);
+
+    // four passes, the R4 case
+    write_register(ADDR_CAPACITY, 32'd14000);
+    give_demand(40, 1100);
+    set_param(40, 1000, 100);
+    give_demand(41, 4400);
+    set_param(41, 1000, 100);
+    give_demand(42, 6000);
+    set_param(42, 1000, 100);
+    give_demand(43, 51000);
+    set_param(43, 1000, 1);
+
+    // completion, which also measures r
+    place_around_pass1('{}, '{}, r, placed);
+    expect_result("four passes", 64, 1436, 1'b0);
+    read_register(ADDR_REALLOC_CYCLES, value);
+    if (value < 2100 || value > 2200)
+      fail($sformatf("four passes: REALLOC_CYCLES reads %0d, not the 2,170 of the budget that the pass windows use", value));
+    expect_int_status(INT_ONLY_DONE, "completion");
+
+    // completion with a held start
+    clear_int_status("held start");
+    start_reallocation();
+    start_reallocation();
+    wait_streams(streams_done + 2);
+    quiesce(16);
+    check_status("held start done");
+    expect_int_status(INT_ONLY_DONE, "two completions with a held start");
+
+    // abort in each pass
+    for (int pass = 1; pass <= 3; pass++)
+      abort_in_pass(pass);
+
+    // abort in the output pass
+    clear_int_status("abort in the output pass, before");
+    quiesce(16);
+    ready_mode = READY_LOW;
+    start_reallocation();
+    wait_word_offered();
+    wait_cycles(40);
+    offered = alw_data;
+    words_before = words_taken;
+    abort_and_read("abort in the output pass");
+    check_status("abort in the output pass");
+    ready_mode = READY_HIGH;
+    wait_cycles(300);
+    if (words_taken - words_before != 1 || taken_tenant_last() != int'(offered[32:24]))
+      fail($sformatf("abort in the output pass: %0d words taken after it, expected the one offered", words_taken - words_before));
+    stream_open = 1'b0;
+    expect_int_status(INT_DONE_ABORTED, "abort in the output pass, later");
+
+    // abort with a start held
+    clear_int_status("abort with a start held, before");
+    ready_mode = READY_LOW;
+    start_reallocation();
+    start_reallocation();
+    abort_and_read("abort with a start held");
+
+    // The held start begins at once and clears STATUS.ABORTED.
+    aborted = 1'b0;
+    check_status("abort with a start held");
+    write_register(ADDR_INT_STATUS, 32'h7F);
+    ready_mode = READY_HIGH;
+    wait_streams(streams_done + 1);
+    quiesce(16);
+    expect_int_status(INT_ONLY_DONE, "held start after the abort");
+
+    // START with ABORT, one running
+    clear_int_status("START with ABORT, before");
+    start_reallocation();
+    wait_cycles(800);
+    apb_transfer(1'b1, ADDR_CTRL, 32'h0000_0300, 4'b0010, ignored, error);
+    if (error)
+      fail("START with ABORT: the write completed with pslverr");
+    int_status[DONE] = 1'b1;
+    int_status[ABORTED] = 1'b1;
+    apply_pending();
+    aborted_known = 1'b0;
+    epoch = (epoch + 1) % 16;
+    start_floor = apb_began;
+    start_write_cycle = apb_began;
+    expect_int_status(INT_DONE_ABORTED, "START with ABORT while one runs");
+    write_register(ADDR_INT_STATUS, 32'h60);
+    expect_int_status(7'h00, "START with ABORT, both bits cleared");
+    wait_streams(streams_done + 1);
+    quiesce(16);
+    aborted_known = 1'b1;
+    check_status("after START with ABORT");
+    expect_int_status(INT_ONLY_DONE, "completion after START with ABORT");
+
+    // START with ABORT from idle
+    clear_int_status("START with ABORT from idle, before");
+    quiesce(16);
+    write_register(ADDR_CTRL, 32'h0000_0300, 4'b0010);
+    start_floor = apb_began;
+    start_write_cycle = apb_began;
+    expect_int_status(7'h00, "START with ABORT from idle");
+    wait_streams(streams_done + 1);
+    quiesce(16);
+    expect_int_status(INT_ONLY_DONE, "completion after START with ABORT from idle");
+
+    // abort when idle
+    clear_int_status("abort when idle, before");
+    write_register(ADDR_CTRL, 32'h0000_0200, 4'b0010);
+    wait_cycles(100);
+    expect_int_status(7'h00, "abort when idle");
+    check_status("abort when idle");
+
+    // ABORTED alone
+    ready_mode = READY_LOW;
+    start_reallocation();
+    wait_cycles(200);
+    write_register(ADDR_CTRL, 32'h0000_0200, 4'b0010);
+    note_abort();
+    ready_mode = READY_HIGH;
+    write_register(ADDR_INT_STATUS, 32'h20);
+    expect_int_status(INT_ONLY_ABORTED, "DONE cleared alone");
+
+    // INT_ENABLE bit 6 gates irq
+    write_register(ADDR_INT_ENABLE, 32'hFFFF_FFFF);
+    expect_register(ADDR_INT_ENABLE, 32'h7F, "all ones written: INT_ENABLE");
+    expect_irq_level(1'b1, "ABORTED set and enabled");
+    write_register(ADDR_INT_ENABLE, 32'h3F);
+    expect_register(ADDR_INT_ENABLE, 32'h3F, "bit 6 disabled: INT_ENABLE");
+    expect_irq_level(1'b0, "ABORTED set and bit 6 disabled");
+    write_register(ADDR_INT_ENABLE, 32'h40, 4'b1110);
+    expect_register(ADDR_INT_ENABLE, 32'h3F, "bit 6 written without its strobe: INT_ENABLE");
+    expect_irq_level(1'b0, "bit 6 written without its strobe");
+    write_register(ADDR_INT_ENABLE, 32'h40);
+    expect_register(ADDR_INT_ENABLE, 32'h40, "bit 6 alone enabled: INT_ENABLE");
+    expect_irq_level(1'b1, "ABORTED set and bit 6 alone enabled");
+
+    // APB reset keeps bit 6
+    fork
+      apb_reset(4);
+      begin
+        repeat (2) @(negedge pclk);
+        if (irq !== 1'b0)
+          fail("ABORTED enabled: irq is not low during the APB reset");
+      end
+    join
+    expect_irq_level(1'b1, "after the APB reset");
+    expect_int_status(INT_ONLY_ABORTED, "after the APB reset");
+
+    // W1C of bit 6
+    write_register(ADDR_INT_STATUS, 32'hFFFF_FFFF, 4'b1110);
+    expect_int_status(INT_ONLY_ABORTED, "clear without the byte 0 strobe");
+    write_register(ADDR_INT_STATUS, 32'hFFFF_FFBF);
+    expect_int_status(INT_ONLY_ABORTED, "clear with bit 6 at 0");
+    expect_irq_level(1'b1, "ABORTED not cleared");
+    write_register(ADDR_INT_STATUS, 32'h0000_0040, 4'b0001);
+    expect_int_status(7'h00, "ABORTED cleared");
+    expect_irq_level(1'b0, "ABORTED cleared");
+
+    // core reset clears bit 6
+    ready_mode = READY_LOW;
+    start_reallocation();
+    wait_cycles(200);
+    write_register(ADDR_CTRL, 32'h0000_0200, 4'b0010);
+    note_abort();
+    ready_mode = READY_HIGH;
+    expect_int_status(INT_DONE_ABORTED, "abort before the core reset");
+    expect_irq_level(1'b1, "abort before the core reset");
+    core_reset(8);
+    expect_irq_level(1'b0, "after the core reset");
+    expect_int_status(7'h00, "after the core reset");
+    expect_register(ADDR_INT_ENABLE, 32'h00, "after the core reset: INT_ENABLE");
+    check_registers("after the core reset");
+
+    // the block still works
+    give_demand(10, 900);
+    set_param(10, 300, 2);
+    realloc_quiet("after the core reset");
+    expect_int_status(INT_ONLY_DONE, "completion after the core reset");
+    check_registers("end of the abort_interrupt run");
+  endtask
+
   //--------------------------------------------------------------------------
   // backpressure: random ready patterns and update gaps
 
@@ -1341,7 +1661,7 @@
         set_param(random_below(TENANTS), $urandom(), 0);
     end
     write_register(ADDR_CAPACITY, $urandom());
-    write_register(ADDR_INT_ENABLE, 32'h3F);
+    write_register(ADDR_INT_ENABLE, 32'h7F);
     write_register(ADDR_PERIOD, 32'(100 + random_below(9000)));
     queue_update(update_word(OP_ILLEGAL, 0, 0, 0));
     quiesce(16);
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 48b65ed..f9ebd80 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -313,7 +313,7 @@ def test_read_only_writes():
 
 def test_field_widths():
     model = Model()
-    widths = {CTRL: 0x1, INT_ENABLE: 0x3F, CAPACITY: 0xFFFFFF, PERIOD: 0xFFFFF,
+    widths = {CTRL: 0x1, INT_ENABLE: 0x7F, CAPACITY: 0xFFFFFF, PERIOD: 0xFFFFF,
               TENANT_SEL: 0x1FF, PARAM_BASE + 4 * 511: 0xFFFFFFFF}
     for address, mask in widths.items():
         data = 0xFFFFFFFF & ~CTRL_START & ~CTRL_ABORT if address == CTRL else 0xFFFFFFFF
@@ -438,7 +438,7 @@ def test_abort():
     assert read(model, STATUS) == (STATUS_ABORTED | STATUS_CONVERGED | 2 << STATUS_EPOCH_SHIFT)
     assert read(model, REMAINDER) == 10
     assert read(model, SHARE) == 70
-    assert read(model, INT_STATUS) == INT_DONE
+    assert read(model, INT_STATUS) == INT_DONE | INT_ABORTED
     assert read(model, PARAM_BASE) == param_word(99, 9)
 
     assert decode(model.reallocate()[0])["epoch"] == 3
@@ -459,9 +459,51 @@ def test_abort_releases_held_start():
     model.start()
     assert len(model.abort()) == TENANTS
     assert read(model, STATUS) & STATUS_BUSY
+    assert read(model, INT_STATUS) == INT_DONE | INT_ABORTED
     assert decode(model.take_word())["epoch"] == 2
 
 
+def test_aborted_on_start_and_abort():
+    model = Model()
+    build(model, {0: (10, 1, [20])}, capacity=15)
+    model.apb_write(CTRL, CTRL_START | CTRL_ABORT)
+    assert read(model, STATUS) & STATUS_BUSY
+    assert read(model, INT_STATUS) == 0
+
+    model.apb_write(CTRL, CTRL_START | CTRL_ABORT)
+    assert read(model, INT_STATUS) == INT_DONE | INT_ABORTED
+    assert read(model, STATUS) == STATUS_BUSY | 2 << STATUS_EPOCH_SHIFT
+
+    model.apb_write(INT_STATUS, INT_ALL)
+    words = [decode(model.take_word()) for _ in range(TENANTS)]
+    assert words[0]["epoch"] == 2 and words[-1]["last"]
+    assert read(model, INT_STATUS) == INT_DONE
+
+
+def test_aborted_clear_and_irq():
+    model = Model()
+    model.start()
+    model.abort()
+    model.apb_write(INT_STATUS, INT_DONE)
+    assert read(model, INT_STATUS) == INT_ABORTED
+
+    model.apb_write(INT_ENABLE, INT_ALL & ~INT_ABORTED)
+    assert not model.irq
+    model.apb_write(INT_ENABLE, 0xFF, strb=0b1110)
+    assert read(model, INT_ENABLE) == INT_ALL & ~INT_ABORTED
+    model.apb_write(INT_ENABLE, INT_ABORTED)
+    assert read(model, INT_ENABLE) == INT_ABORTED
+    assert model.irq
+
+    model.apb_write(INT_STATUS, 0xFFFFFFFF, strb=0b1110)
+    assert read(model, INT_STATUS) == INT_ABORTED
+    model.apb_write(INT_STATUS, ~INT_ABORTED & 0xFFFFFFFF)
+    assert read(model, INT_STATUS) == INT_ABORTED
+    model.apb_write(INT_STATUS, INT_ABORTED, strb=0b0001)
+    assert read(model, INT_STATUS) == 0
+    assert not model.irq
+
+
 def test_core_reset():
     model = Model()
     build(model, {4: (10, 1, [20, 30])}, capacity=77)
@@ -471,7 +513,11 @@ def test_core_reset():
     model.apb_write(TENANT_SEL, 4)
     model.reallocate()
     model.start()
+    model.abort()
+    model.start()
     model.apb_write(PARAM_BASE, 1)
+    assert read(model, INT_STATUS) & INT_ABORTED
+    assert model.irq
 
     model.core_reset()
     for address, value in RESET_VALUES.items():
diff --git a/tests/unit/apb_tb.sv b/tests/unit/apb_tb.sv
index 54c4b32..e558922 100644
--- a/tests/unit/apb_tb.sv
+++ b/tests/unit/apb_tb.sv
@@ -47,6 +47,8 @@ module apb_tb;
   wire        start_write;
   wire        abort_write;
   reg         err_install = 1'b0;
+  reg         sweep_busy = 1'b0;
+  reg         aborted = 1'b0;
   wire        param_request;
   wire        param_write;
   wire        param_demand;
@@ -102,10 +104,10 @@ module apb_tb;
     .capacity         (capacity),
     .start_write      (start_write),
     .abort_write      (abort_write),
-    .sweep_busy       (1'b0),
+    .sweep_busy       (sweep_busy),
     .param_pending    (1'b0),
     .converged        (1'b1),
-    .aborted          (1'b0),
+    .aborted          (aborted),
     .start_held       (1'b0),
     .epoch            (4'd3),
     .remainder        (24'd1234),
@@ -192,6 +194,51 @@ module apb_tb;
     end
   endtask
 
+  // A reallocation that ends at a clk edge, with the flags as the sweep drives
+  // them: busy falls and, for an abort, STATUS.ABORTED rises at the same edge
+  task automatic begin_reallocation;
+    begin
+      @(posedge clk);
+      #0.1 sweep_busy = 1'b1;
+      aborted = 1'b0;
+      repeat (3) @(posedge clk);
+    end
+  endtask
+
+  task automatic end_reallocation(input bit abort);
+    begin
+      #0.1 sweep_busy = 1'b0;
+      aborted = abort;
+    end
+  endtask
+
+  // An access taken by the registers at the edge where an abort sets DONE and
+  // ABORTED. The flags drop in the cycle in which access_valid shows, so the set
+  // and the access meet at the next edge.
+  task automatic abort_at_access(input bit write, input [31:0] data, output [31:0] value);
+    begin
+      begin_reallocation;
+      fork
+        apb(write, 12'h008, data, 4'hf, value, error);
+        begin
+          @(posedge clk);
+          #0.1;
+          while (!access_valid) begin
+            @(posedge clk);
+            #0.1;
+          end
+          end_reallocation(1'b1);
+          @(posedge clk);
+          #0.1;
+          if (!access_done) begin
+            $display("the access was not taken at the setting edge");
+            errors = errors + 1;
+          end
+        end
+      join
+    end
+  endtask
+
   // Core reset as tra_reset_sync delivers it, then initialisation
   task automatic core_reset_pulse(input integer length);
     begin
@@ -257,6 +304,50 @@ module apb_tb;
       errors = errors + 1;
     end
 
+    // ABORTED at the edge after busy falls with STATUS.ABORTED high, and irq_level
+    // one edge later. A completion sets DONE alone.
+    check(1, 12'h00c, 32'h40, 4'h1, 0, 0);
+    begin_reallocation;
+    end_reallocation(1'b0);
+    repeat (4) @(posedge clk);
+    if (irq_level) begin
+      $display("irq_level rose on a completion with only ABORTED enabled");
+      errors = errors + 1;
+    end
+    check(0, 12'h008, 0, 0, 32'h20, 0);
+    begin_reallocation;
+    end_reallocation(1'b1);
+    @(posedge clk);
+    #0.1;
+    if (u_regs.int_status != 7'h60 || irq_level) begin
+      $display("edge after the abort: INT_STATUS %h irq_level %b, want 60 and 0", u_regs.int_status, irq_level);
+      errors = errors + 1;
+    end
+    @(posedge clk);
+    #0.1;
+    if (!irq_level) begin
+      $display("irq_level did not rise one edge after ABORTED was set");
+      errors = errors + 1;
+    end
+    check(0, 12'h008, 0, 0, 32'h60, 0);
+    check(1, 12'h008, 32'h60, 4'h1, 0, 0);
+    check(0, 12'h008, 0, 0, 32'h00, 0);
+
+    // A read taken at the setting edge returns the value from before it
+    abort_at_access(1'b0, 32'd0, rdata);
+    if (rdata != 32'h00 || error) begin
+      $display("INT_STATUS read at the setting edge: got %h err %0d, want 00", rdata, error);
+      errors = errors + 1;
+    end
+    check(0, 12'h008, 0, 0, 32'h60, 0);
+
+    // A clear taken at the setting edge loses to the set
+    abort_at_access(1'b1, 32'h60, rdata);
+    check(0, 12'h008, 0, 0, 32'h60, 0);
+    check(1, 12'h008, 32'h60, 4'h1, 0, 0);
+    check(0, 12'h008, 0, 0, 32'h00, 0);
+    aborted = 1'b0;
+
     // Core reset while a long parameter access runs
     param_delay = 200;
     fork
