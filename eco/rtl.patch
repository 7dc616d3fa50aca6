diff --git a/rtl/tra_apb_regs.v b/rtl/tra_apb_regs.v
index dea026a..dac1902 100644
--- a/rtl/tra_apb_regs.v
+++ b/rtl/tra_apb_regs.v
@@ -62,8 +62,8 @@ module tra_apb_regs (
   localparam SUM_WAIT   = 2'd2;
 
   reg [1:0]  state;
-  reg [5:0]  int_status;
-  reg [5:0]  int_enable;
+  reg [6:0]  int_status;
+  reg [6:0]  int_enable;
   reg [15:0] err_count;
   reg [8:0]  tenant_select;
 
@@ -98,8 +98,8 @@ module tra_apb_regs (
     read_value = 32'd0;
     if (sel_ctrl) read_value = {31'd0, timer_enable};
     if (sel_status) read_value = {20'd0, epoch, 3'd0, start_held, aborted, converged, param_pending, sweep_busy};
-    if (sel_int_status) read_value = {26'd0, int_status};
-    if (sel_int_enable) read_value = {26'd0, int_enable};
+    if (sel_int_status) read_value = {25'd0, int_status};
+    if (sel_int_enable) read_value = {25'd0, int_enable};
     if (sel_err_count) read_value = {16'd0, err_count};
     if (sel_capacity) read_value = {8'd0, capacity};
     if (sel_period) read_value = {12'd0, period};
@@ -178,7 +178,7 @@ module tra_apb_regs (
   always @(posedge clk) begin
     if (core_reset) begin
       timer_enable <= 1'b0;
-      int_enable <= 6'd0;
+      int_enable <= 7'd0;
       capacity <= 24'd100000;
       period <= 20'd4096;
       tenant_select <= 9'd0;
@@ -191,7 +191,7 @@ module tra_apb_regs (
         timer_enable <= access_wdata[0];
       end
       if (write_now & sel_int_enable) begin
-        int_enable <= (int_enable & ~mask[5:0]) | (access_wdata[5:0] & mask[5:0]);
+        int_enable <= (int_enable & ~mask[6:0]) | (access_wdata[6:0] & mask[6:0]);
       end
       if (write_now & sel_capacity) begin
         capacity <= (capacity & ~mask[23:0]) | (access_wdata[23:0] & mask[23:0]);
@@ -215,15 +215,19 @@ module tra_apb_regs (
   wire [2:0] err_new = {2'd0, err_rise[0]} + {2'd0, err_rise[1]} + {2'd0, err_rise[2]} + {2'd0, err_rise[3]};
   wire       drop_event = (state == PARAM_WAIT) & param_ack & param_drop;
   wire       done_event = busy_previous & ~sweep_busy;
-  wire [5:0] set_events = {done_event, drop_event, err_rise};
-  wire [5:0] clear_bits = (write_now & sel_int_status) ? (access_wdata[5:0] & mask[5:0]) : 6'd0;
+  // An abort drops busy and sets STATUS.ABORTED at one edge, and a following
+  // start clears the flag two cycles later at the earliest. Set ABORTED where
+  // busy falls with the flag high, which also catches START written with ABORT.
+  wire       abort_event = done_event & aborted;
+  wire [6:0] set_events = {abort_event, done_event, drop_event, err_rise};
+  wire [6:0] clear_bits = (write_now & sel_int_status) ? (access_wdata[6:0] & mask[6:0]) : 7'd0;
   wire [16:0] err_sum = {1'b0, (write_now & sel_err_count) ? 16'd0 : err_count} + {14'd0, err_new};
 
   always @(posedge clk) begin
     if (core_reset) begin
       err_previous <= 4'd0;
       busy_previous <= 1'b0;
-      int_status <= 6'd0;
+      int_status <= 7'd0;
       err_count <= 16'd0;
       irq_level <= 1'b0;
     end else begin
