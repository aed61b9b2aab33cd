diff -ru a/rtl/gccd.sv b/rtl/gccd.sv
--- a/rtl/gccd.sv
+++ b/rtl/gccd.sv
@@ -49,6 +49,8 @@
   gccd_reset_sync u_core_reset_sync (
     .clk       (clk),
     .rst_n     (rst_n),
+    .d         (1'b1),
+    .test_rst_n(rst_n),
     .test_mode (test_mode),
     .sync_rst_n(core_rst_n)
   );
@@ -56,23 +58,32 @@
   gccd_reset_sync u_apb_reset_sync (
     .clk       (pclk),
     .rst_n     (presetn),
+    .d         (1'b1),
+    .test_rst_n(presetn),
     .test_mode (test_mode),
     .sync_rst_n(apb_rst_n)
   );
 
-  // The crossings take the reset of either domain, released in their own clock
+  // The crossings take the reset of either domain
   assign either_rst_n = rst_n && presetn;
 
   gccd_reset_sync u_core_cross_reset_sync (
     .clk       (clk),
     .rst_n     (either_rst_n),
+    .d         (1'b1),
+    .test_rst_n(either_rst_n),
     .test_mode (test_mode),
     .sync_rst_n(core_cross_rst_n)
   );
 
+  // pclk runs on through a core reset, so rst_n reaches the counters and the crossing's APB end
+  // through this synchronizer. They then change only just after a pclk edge, and an APB read never
+  // samples them while they clear.
   gccd_reset_sync u_apb_cross_reset_sync (
     .clk       (pclk),
-    .rst_n     (either_rst_n),
+    .rst_n     (presetn),
+    .d         (rst_n),
+    .test_rst_n(either_rst_n),
     .test_mode (test_mode),
     .sync_rst_n(apb_cross_rst_n)
   );
diff -ru a/rtl/gccd_apb_regs.sv b/rtl/gccd_apb_regs.sv
--- a/rtl/gccd_apb_regs.sv
+++ b/rtl/gccd_apb_regs.sv
@@ -135,7 +135,7 @@
     end
   end
 
-  // Counters, cleared by either reset
+  // Counters, cleared by either reset through a synchronizer in pclk
   always_ff @(posedge pclk or negedge counter_rst_n) begin
     if (!counter_rst_n) begin
       codewords_in <= '0;
diff -ru a/rtl/gccd_event_sync.sv b/rtl/gccd_event_sync.sv
--- a/rtl/gccd_event_sync.sv
+++ b/rtl/gccd_event_sync.sv
@@ -2,7 +2,8 @@
 // The core side adds up its events while a transfer is under way and hands the totals
 // over with a toggle request, holding them until the acknowledge returns. The APB side
 // adds a total once per toggle, so no event is counted twice. Both sides take the reset
-// of either domain, which drops whatever was in transit.
+// of either domain, which drops whatever was in transit. The held totals have no reset, so
+// they change only when the core side sends, never while the APB side may be adding them.
 module gccd_event_sync #(
   parameter int COUNT_WIDTH = 4,
   parameter int SUM_WIDTH = 14
@@ -65,18 +66,8 @@
       pending_uncorrectable <= '0;
       pending_framing <= '0;
       pending_sum <= '0;
-      held_in <= '0;
-      held_out <= '0;
-      held_uncorrectable <= '0;
-      held_framing <= '0;
-      held_sum <= '0;
     end else if (send) begin
       request <= !request;
-      held_in <= pending_in;
-      held_out <= pending_out;
-      held_uncorrectable <= pending_uncorrectable;
-      held_framing <= pending_framing;
-      held_sum <= pending_sum;
       pending_in <= new_in;
       pending_out <= new_out;
       pending_uncorrectable <= new_uncorrectable;
@@ -91,6 +82,16 @@
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    if (send) begin
+      held_in <= pending_in;
+      held_out <= pending_out;
+      held_uncorrectable <= pending_uncorrectable;
+      held_framing <= pending_framing;
+      held_sum <= pending_sum;
+    end
+  end
+
   // APB side
   logic request_synced;
   logic request_seen;
diff -ru a/rtl/gccd_reset_sync.sv b/rtl/gccd_reset_sync.sv
--- a/rtl/gccd_reset_sync.sv
+++ b/rtl/gccd_reset_sync.sv
@@ -1,7 +1,12 @@
-// Reset synchronizer: asserts at once, releases on the second clock edge
+// Reset synchronizer: asserts at once with rst_n, and releases on the second clock edge after
+// both rst_n and d are high. With d held high it is a plain reset synchronizer. With d taken
+// from another domain's reset, that reset asserts it on the second clock edge instead, so the
+// registers it clears change only with this clock while this domain runs.
 module gccd_reset_sync (
   input  logic clk,
   input  logic rst_n,
+  input  logic d,
+  input  logic test_rst_n,
   input  logic test_mode,
   output logic sync_rst_n
 );
@@ -14,15 +19,15 @@
   ) u_sync (
     .clk  (clk),
     .rst_n(rst_n),
-    .d    (1'b1),
+    .d    (d),
     .q    (released)
   );
 
   // Scan takes every reset from its pin. The bypass is a kept kit mux, so in
-  // functional mode only the synchronized release reaches the flops.
+  // functional mode only the synchronized reset reaches the flops.
   gccd_test_mux u_bypass (
     .functional(released),
-    .test      (rst_n),
+    .test      (test_rst_n),
     .test_mode (test_mode),
     .selected  (sync_rst_n)
   );
