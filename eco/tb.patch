--- a/tb/limonite_tb.sv
+++ b/tb/limonite_tb.sv
@@ -552,8 +552,8 @@
       fail($sformatf("register accesses still open at the end event (cycle %0d)", cycle));
       return;
     end
-    if (test_name == "workload" && records_seen < 2) begin
-      fail("workload run saw fewer than two records");
+    if ((test_name == "workload" || test_name == "eco_crc_alternate") && records_seen < 2) begin
+      fail($sformatf("%s run saw fewer than two records", test_name));
       return;
     end
     if (failed)
@@ -563,7 +563,7 @@
       $display("FIGURE latency_cycles %0d", latency_min);
       $display("FIGURE latency_cycles %0d", latency_max);
     end
-    if (test_name == "workload")
+    if (test_name == "workload" || test_name == "eco_crc_alternate")
       $display("FIGURE slot_period_cycles %0d", slot_period_min);
     $display("%0d records checked, %0d events", records_seen, event_count);
     $display("BENCH PASS");
