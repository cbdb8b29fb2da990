--- a/tb/pzu_tb.sv
+++ b/tb/pzu_tb.sv
@@ -522,7 +522,7 @@
       last_written_line = wr_line;
       last_written_cycle = c;
     end
-    if (wr_valid === 1'b1 && wr_ready !== 1'b1) count_event(CountStalls, c);
+    if (wr_valid === 1'b1 && wr_ready !== 1'b1 && prev_wr_wait) count_event(CountStalls, c);
     prev_wr_wait = wr_valid === 1'b1 && wr_ready !== 1'b1;
     prev_wr_line = wr_line;
     prev_wr_data = wr_data;
@@ -911,7 +911,7 @@
   endfunction
 
   function automatic logic [31:0] id_value(int engines);
-    return {16'h505a, 8'h01, 4'(KeyIdBits - 7), 4'(engines)};
+    return {16'h505a, 8'h02, 4'(KeyIdBits - 7), 4'(engines)};
   endfunction
 
   function automatic bit register_mapped(logic [11:0] addr);
--- a/tb/pzu_tb_tests.svh
+++ b/tb/pzu_tb_tests.svh
@@ -670,7 +670,7 @@
 
     // reset values, and address bits 1:0 ignored
     expect_read(AddrId, id);
-    if (KeyCount > 128) expect_read(AddrId, 32'h505a0113);
+    if (KeyCount > 128) expect_read(AddrId, 32'h505a0213);
     expect_read(AddrCtrl, 32'h1);
     expect_counts(0, 0, 0, 3'b000);
     expect_read(12'h001, id);
