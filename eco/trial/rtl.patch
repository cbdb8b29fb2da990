--- a/rtl/pzu_regs.sv
+++ b/rtl/pzu_regs.sv
@@ -37,7 +37,7 @@
   localparam logic [2:0] REG_STALL_CYCLES  = 3'd6;
   localparam logic [2:0] REG_INSTALLS      = 3'd7;
 
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
 
   // VERSION
   // Each bit comes from a tie cell of its own, which a metal-only change can swap for one of the other value.
@@ -82,17 +82,21 @@
 
   // EVENT STROBES
   // Registered once to keep the event logic of other units off the counter adders. Counts lag
-  // their events by one cycle.
+  // their events by one cycle. The first cycle of every wait on the write port is the data banks'
+  // arbitration, so a stall cycle counts only when the port also waited in the cycle before.
   logic [3:0] count_strobe;
   logic [2:0] error_strobe;
+  logic       stall_seen;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       count_strobe <= 4'd0;
       error_strobe <= 3'd0;
+      stall_seen <= 1'b0;
     end else begin
-      count_strobe <= {ev_install, ev_write_stall, ev_line_written, ev_page_done};
+      count_strobe <= {ev_install, ev_write_stall & stall_seen, ev_line_written, ev_page_done};
       error_strobe <= {err_not_installed, err_bad_word, err_install_pending};
+      stall_seen <= ev_write_stall;
     end
   end
 
