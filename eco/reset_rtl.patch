diff --git a/rtl/hosta_tra.v b/rtl/hosta_tra.v
index 67c5e28..0e4d5df 100644
--- a/rtl/hosta_tra.v
+++ b/rtl/hosta_tra.v
@@ -80,8 +80,26 @@ module hosta_tra #(
     .gated_clk   (clk_apb)
   );
 
-  // Update-side boundary
+  // Synchronised resets of the two domains
   wire        core_reset;
+  wire        apb_reset;
+
+  // Outputs that hand over a transfer or signal an interrupt. Each is a
+  // register that its domain's synchronised reset clears at the edge after
+  // the reset is taken, so the port shows it only while that reset is deasserted:
+  // from the second edge after rst_n or prst_n falls, nothing is handed
+  // over. Inside, the registers themselves are read.
+  wire        upd_ready_q;
+  wire        alw_valid_q;
+  wire        apb_pready_q;
+  wire        irq_q;
+
+  assign upd_ready = upd_ready_q & ~core_reset;
+  assign alw_valid = alw_valid_q & ~core_reset;
+  assign apb_pready = apb_pready_q & ~apb_reset;
+  assign irq = irq_q & ~apb_reset;
+
+  // Update-side boundary
   wire        init_busy;
   wire [7:0]  init_address;
   wire        upd_busy;
@@ -136,7 +154,7 @@ module hosta_tra #(
     .core_reset        (core_reset),
     .init_busy         (init_busy),
     .upd_valid         (upd_valid),
-    .upd_ready         (upd_ready),
+    .upd_ready         (upd_ready_q),
     .upd_data          (upd_data),
     .upd_busy          (upd_busy),
     .err_install       (err_install),
@@ -378,7 +396,7 @@ module hosta_tra #(
     .count      (queue_count),
     .last_taken (last_taken),
     .holds_word (queue_holds_word),
-    .alw_valid  (alw_valid),
+    .alw_valid  (alw_valid_q),
     .alw_ready  (alw_ready),
     .alw_data   (alw_data)
   );
@@ -405,10 +423,11 @@ module hosta_tra #(
     .apb_pwdata       (apb_pwdata),
     .apb_pstrb        (apb_pstrb),
     .apb_prdata       (apb_prdata),
-    .apb_pready       (apb_pready),
+    .apb_pready       (apb_pready_q),
     .apb_pslverr      (apb_pslverr),
-    .irq              (irq),
+    .irq              (irq_q),
     .apb_clock_enable (apb_clock_enable),
+    .apb_reset        (apb_reset),
     .clk              (clk),
     .core_reset       (core_reset),
     .init_busy        (init_busy),
diff --git a/rtl/tra_apb_bridge.v b/rtl/tra_apb_bridge.v
index ed32f7b..409451a 100644
--- a/rtl/tra_apb_bridge.v
+++ b/rtl/tra_apb_bridge.v
@@ -21,6 +21,7 @@ module tra_apb_bridge (
   output reg         apb_pslverr,
   output reg         irq,
   output wire        apb_clock_enable,
+  output wire        apb_reset,
 
   // core side
   input  wire        clk,
@@ -90,6 +91,7 @@ module tra_apb_bridge (
   end
 
   assign apb_clock_enable = enable_q | preset;
+  assign apb_reset = preset;
 
   wire irq_sync;
 
