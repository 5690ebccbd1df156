--- reset_x_tb.sv
+++ reset_x_tb.sv
@@ -76,6 +76,8 @@
   longint egress_data_x = 0;
   longint rdata_x = 0;
   longint scan_out_x = 0;
+  longint scan_out_wrong = 0;
+  longint scan_out_first = -1;
 
   function automatic void seen(input int index, input logic value, input bit active);
     if (active && $isunknown(value)) begin
@@ -118,6 +120,15 @@
       scan_out_x++;
     end
 
+    // Check that scan_out is known and 0 outside scan mode once the core is in reset
+    if (core_known && scan_out !== 16'h0000) begin
+      if (scan_out_wrong == 0) begin
+        scan_out_first = cycle;
+        error($sformatf("scan_out is %b outside scan mode", scan_out));
+      end
+      scan_out_wrong++;
+    end
+
     // Handshakes stay low while their domain is held in reset
     if (core_known && core_release < 0 && (ingress_ready !== 1'b0 || egress_valid !== 1'b0)) begin
       error($sformatf("ingress_ready %b, egress_valid %b in core reset", ingress_ready, egress_valid));
@@ -233,8 +244,9 @@
     foreach (watched_name[i]) begin
       $display("%s %10d %8d %8d", pad(watched_name[i]), watched_x[i], watched_first[i], watched_last[i]);
     end
-    $display("not checked: egress_data unknown in %0d samples, s_axi_rdata in %0d, scan_out in %0d",
-             egress_data_x, rdata_x, scan_out_x);
+    $display("not checked: egress_data unknown in %0d samples, s_axi_rdata in %0d", egress_data_x, rdata_x);
+    $display("scan_out unknown in %0d samples, not 0 in %0d samples after the core reset (first at cycle %0d)",
+             scan_out_x, scan_out_wrong, scan_out_first);
     if (ready_cycle < 0) begin
       error($sformatf("ingress_ready did not rise within %0d cycles of the core reset release", RUN_CYCLES));
     end else begin
