--- a/rtl/part_config.sv
+++ b/rtl/part_config.sv
@@ -119,17 +119,23 @@
 
   assign link_open = run & link_enable[core_id];
 
-  // promotions since reset, saturating
+  // promotions since reset or since the last PROMO_LIMIT write, saturating
   // Each class counts its own moves, at most one every other cycle, in two bytes with a registered carry between them, and a copy of
   // the low byte one cycle late pairs with the high byte to give a consistent value. The three counts are added bytewise over two
   // register stages, so the status lags the moves by four cycles. The sum saturates exactly when a single count would have.
+  // A PROMO_LIMIT write clears every stage at the edge that applies the new limit, so the cut is by edge. The moves of the next two
+  // edges were still decided under the old limit and are counted.
+  logic promotions_restart;
+
+  assign promotions_restart = write_valid & (write_addr == CFG_PROMO_LIMIT);
+
   for (genvar c = 0; c < 3; c++) begin : g_promotions
     logic saturated;
 
     assign saturated = (promotions_low[c] == 8'hFF) & (promotions_high_byte[c] == 8'hFF);
 
     always_ff @(posedge root_clk) begin
-      if (!rst_n) begin
+      if (!rst_n || promotions_restart) begin
         promotions_low[c] <= '0;
         promotions_high_byte[c] <= '0;
         promotions_carry[c] <= 1'b0;
@@ -151,7 +157,7 @@
   assign promotions_high = {2'd0, promotions_high_sum} + {10'd0, promotions_low_sum[9:8]};
 
   always_ff @(posedge root_clk) begin
-    if (!rst_n) begin
+    if (!rst_n || promotions_restart) begin
       promotions_low_sum <= '0;
       promotions_high_sum <= '0;
       promotions <= '0;
