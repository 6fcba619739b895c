--- a/rtl/olenek_counters.sv
+++ b/rtl/olenek_counters.sv
@@ -45,10 +45,17 @@
   for (genvar index = 0; index < 8; index++) begin : g_counter
     logic        count_clock;
     logic [15:0] value;
+    logic [16:0] total;
+    logic        refuse;
+
+    // Counters 1 to 7 saturate: an increment that would carry past 65,535 is not added.
+    // TRIGGERS wraps.
+    assign total = 17'(value) + 17'(increment[index]);
+    assign refuse = index != 0 && total[16];
 
     olenek_clock_gate u_count_gate (
       .clk     (clk),
-      .enable  (increment[index] != '0),
+      .enable  (increment[index] != '0 && !refuse),
       .scan_en (scan_en),
       .gclk    (count_clock)
     );
