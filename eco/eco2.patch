ECO 2: a write that ends in the APB reset's last cycle is refused with PSLVERR.

diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-26 13:39:47.574815429 +0000
+++ b/rtl/apb_regs.sv	2026-12-26 14:04:34.677950956 +0000
@@ -183,7 +183,7 @@
       rdata_reg <= apb_write ? 32'd0 : read_value;
     end else if (prst) begin
       ready_reg <= 1'b1;
-      slverr_reg <= 1'b0;
+      slverr_reg <= apb_enable && !ready_reg;
       rdata_reg <= '0;
     end else if (mem_state == MEM_WAIT && core_rst) begin
       ready_reg <= 1'b1;
@@ -194,8 +194,11 @@
     end
   end
 
+  // ECO 2: a write that completes while prst holds, and a command that prst
+  // abandons while it waits, end with PSLVERR, since nothing behind them is
+  // written.
   assign apb_ready = ready_reg;
-  assign apb_slverr = slverr_reg;
+  assign apb_slverr = slverr_reg || (prst && write_done);
   assign apb_rdata = rdata_reg;
 
   // REGISTER WRITES
