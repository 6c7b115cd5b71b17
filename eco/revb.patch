--- a/rtl/ulrx_regs.sv
+++ b/rtl/ulrx_regs.sv
@@ -75,14 +75,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable_q <= 1'b0;
+      stall_thr_q <= 2'd0;
     end else if (ctrl_write) begin
       enable_q <= bus_wdata[0];
+      stall_thr_q <= bus_wdata[5:4];
     end
   end
 
-  // STALL_THR is reserved and reads 0 in revision A, where it has no flops
-  assign stall_thr_q = 2'd0;
-
   // PASS COUNTS AND THRESHOLD
 
   logic [5:0]  search_passes_q;
