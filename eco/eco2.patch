ECO 2: a write that ends in the APB reset's last cycle is refused with PSLVERR.

PSLVERR is raised for every write whose access phase ends while prst holds,
that is at the first or second pclk edge after presetn rises (and during
presetn). A memory command set up at the first edge has a wait state, so prst
abandons it at the second edge and it ends at the third with PSLVERR; so does
any command that presetn abandons while it waits. A write whose access phase
ends at the third edge or later, and a command set up at the second edge,
land as before. Reads are answered as before.

diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-26 13:39:47.574815429 +0000
+++ b/rtl/apb_regs.sv	2026-12-26 13:52:22.640199133 +0000
@@ -183,7 +183,7 @@
       rdata_reg <= apb_write ? 32'd0 : read_value;
     end else if (prst) begin
       ready_reg <= 1'b1;
-      slverr_reg <= 1'b0;
+      slverr_reg <= !ready_reg;
       rdata_reg <= '0;
     end else if (mem_state == MEM_WAIT && core_rst) begin
       ready_reg <= 1'b1;
@@ -194,13 +194,16 @@
     end
   end
 
-  assign apb_ready = ready_reg;
-  assign apb_slverr = slverr_reg;
-  assign apb_rdata = rdata_reg;
-
   // REGISTER WRITES
   assign write_done = apb_sel && apb_enable && apb_write && ready_reg && !slverr_reg;
 
+  // ECO 2: a write that completes while prst holds, and a command that prst
+  // abandons while it waits, end with PSLVERR, since nothing behind them is
+  // written.
+  assign apb_ready = ready_reg;
+  assign apb_slverr = slverr_reg || (prst && write_done);
+  assign apb_rdata = rdata_reg;
+
   always_ff @(posedge pclk) begin
     if (prst) begin
       filt_en <= 1'b0;
