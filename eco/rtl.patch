diff -ru a/rtl/regenerator.sv b/rtl/regenerator.sv
--- a/rtl/regenerator.sv
+++ b/rtl/regenerator.sv
@@ -11,7 +11,8 @@
   input  logic               scan_enable,
   input  logic [9:0]         frame_offset,
   /* verilator lint_off UNUSEDSIGNAL */
-  // only the validity, buffer, count and arrival 1 offset of the context are read here
+  // only the validity, buffer, count, arrival 1 offset and strong CRC result of the context
+  // are read here
   input  context_t           ctx_subtract,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [255:0]       strong_bits,
@@ -242,7 +243,9 @@
       write0 <= 1'b0;
       write_address <= '0;
     end else begin
-      write0 <= delay_valid[SLOT_READ_LATENCY - 1];
+      // Only a strong burst that passed its CRC is subtracted. The subtract stage's copy of the
+      // result is used because the traceback's turns to the next slot's before the last writes.
+      write0 <= delay_valid[SLOT_READ_LATENCY - 1] && ctx_subtract.strong_crc_ok;
       if (frame_offset == 10'(SUBTRACT_START - 1)) begin
         write_address <= '1;
       end else if (delay_valid[SLOT_READ_LATENCY - 1]) begin
diff -ru a/rtl/result_output.sv b/rtl/result_output.sv
--- a/rtl/result_output.sv
+++ b/rtl/result_output.sv
@@ -122,7 +122,7 @@
                       ctx_output.sample_count < 10'(SLOT_SAMPLES),
                       ctx_output.extra_seen,
                       ctx_output.off_grid_seen,
-                      1'b0,
+                      !ctx_output.strong_crc_ok,
                       ctx_output.settings.set_number,
                       2'b00};
   assign header[1] = {ctx_output.arrivals.offset_1,
