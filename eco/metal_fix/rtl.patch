diff -ru a/rtl/gccd_apb_regs.sv b/rtl/gccd_apb_regs.sv
--- a/rtl/gccd_apb_regs.sv
+++ b/rtl/gccd_apb_regs.sv
@@ -49,6 +49,8 @@
   logic        mapped;
   logic        writable;
   logic        control_write;
+  logic        status_write;
+  logic        uncorrectable_seen;
 
   // Core state as seen here
   gccd_sync u_core_active_sync (
@@ -72,7 +74,8 @@
         writable = 1'b1;
       end
       ADDR_STATUS: begin
-        read_value = {31'd0, core_active};
+        read_value = {30'd0, uncorrectable_seen, core_active};
+        writable = 1'b1;
       end
       ADDR_CODEWORDS_IN: begin
         read_value = codewords_in;
@@ -118,6 +121,20 @@
     end
   end
 
+  // Uncorrectable codeword seen, cleared by writing 1
+  // A set in the cycle of a clearing write wins, so that no codeword goes unreported.
+  assign status_write = apb_psel && apb_penable && apb_pwrite && apb_pready && apb_paddr == ADDR_STATUS;
+
+  always_ff @(posedge pclk or negedge counter_rst_n) begin
+    if (!counter_rst_n) begin
+      uncorrectable_seen <= 1'b0;
+    end else if (event_update && event_uncorrectable_count != '0) begin
+      uncorrectable_seen <= 1'b1;
+    end else if (status_write && apb_pwdata[1]) begin
+      uncorrectable_seen <= 1'b0;
+    end
+  end
+
   // Counters, cleared by either reset
   always_ff @(posedge pclk or negedge counter_rst_n) begin
     if (!counter_rst_n) begin
diff -ru a/rtl/gccd_pkg.sv b/rtl/gccd_pkg.sv
--- a/rtl/gccd_pkg.sv
+++ b/rtl/gccd_pkg.sv
@@ -27,6 +27,6 @@
   localparam int LANE_STATUS_BITS = CORRECTED_BITS + 1;
 
   localparam logic [15:0] ID_CODE = 16'h6CCD;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
 endpackage
