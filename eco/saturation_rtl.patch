--- a/rtl/olenek_counters.sv
+++ b/rtl/olenek_counters.sv
@@ -45,10 +45,18 @@
   for (genvar index = 0; index < 8; index++) begin : g_counter
     logic        count_clock;
     logic [15:0] value;
+    logic [16:0] total;
+    logic        refuse;
+
+    // Counters 1 to 7 saturate: an increment that would carry past 65,535 is not added.
+    // TRIGGERS wraps. An increment of one carries only from an all-ones count, which
+    // keeps the late increment out of the carry chain. RANGE adds up to ten at once.
+    assign total = 17'(value) + 17'(increment[index]);
+    assign refuse = index != 0 && (index == 6 ? total[16] : value == '1);
 
     olenek_clock_gate u_count_gate (
       .clk     (clk),
-      .enable  (increment[index] != '0),
+      .enable  (increment[index] != '0 && !refuse),
       .scan_en (scan_en),
       .gclk    (count_clock)
     );
