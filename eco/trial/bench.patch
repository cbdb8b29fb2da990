--- a/tb/pzu_tb.sv
+++ b/tb/pzu_tb.sv
@@ -510,7 +510,7 @@
       last_written_line = wr_line;
       last_written_cycle = c;
     end
-    if (wr_valid === 1'b1 && wr_ready !== 1'b1) count_event(CountStalls, c);
+    if (wr_valid === 1'b1 && wr_ready !== 1'b1 && prev_wr_wait) count_event(CountStalls, c);
     prev_wr_wait = wr_valid === 1'b1 && wr_ready !== 1'b1;
     prev_wr_line = wr_line;
     prev_wr_data = wr_data;
@@ -992,7 +992,7 @@
     end
     okay_accesses++;
     if (read_addr[4:2] == 3'd0) begin
-      if (data[31:8] !== 24'h505a01 || data[7:0] < 1 || data[7:0] > 3) fail($sformatf("ID reads %h", data));
+      if (data[31:8] !== 24'h505a02 || data[7:0] < 1 || data[7:0] > 3) fail($sformatf("ID reads %h", data));
       else num_engines = int'(data[7:0]);
       return;
     end
--- a/tb/pzu_tb_tests.svh
+++ b/tb/pzu_tb_tests.svh
@@ -543,7 +543,7 @@
             join
             // the first cycle after the AXI domain leaves reset
             axi_step(1);
-            expect_read(AddrId, 32'h505a0100 | 32'(num_engines));
+            expect_read(AddrId, 32'h505a0200 | 32'(num_engines));
             if (last_ar_axi_cycle != axi_reset_high[(axi_reset_count - 1) % 64] + 2)
               fail("read in the first cycle after AXI reset not accepted in that cycle");
             axi_write(AddrCtrl, 32'h1, 4'hf, resp);
@@ -626,7 +626,7 @@
           query_all_keys();
           if (table_q.size() != 0) fail("model table not empty after core reset");
         end
-        expect_read(AddrId, 32'h505a0100 | 32'(num_engines));
+        expect_read(AddrId, 32'h505a0200 | 32'(num_engines));
         wait_drained();
       end
     end
@@ -657,7 +657,7 @@
     logic [11:0] addresses [$];
 
     start_run();
-    id = 32'h505a0100 | 32'(num_engines);
+    id = 32'h505a0200 | 32'(num_engines);
 
     // reset values, and address bits 1:0 ignored
     expect_read(AddrId, id);
