diff --git a/rtl/adm_pool.sv b/rtl/adm_pool.sv
index 0271194..19c4ae5 100644
--- a/rtl/adm_pool.sv
+++ b/rtl/adm_pool.sv
@@ -180,7 +180,7 @@ module adm_pool
       end else begin
         free = '0;
       end
-      xbar_status[8 * index +: 8] <= {free == '0, free[19:13] != '0 ? 7'd127 : free[12:6]};
+      xbar_status[8 * index +: 8] <= {free[19:6] == '0, free[19:13] != '0 ? 7'd127 : free[12:6]};
     end
   end
 
diff --git a/rtl/adm_top.sv b/rtl/adm_top.sv
index 489b879..53e29d1 100644
--- a/rtl/adm_top.sv
+++ b/rtl/adm_top.sv
@@ -253,7 +253,7 @@ module adm_top
 
   // Pool status register, reset to the status of empty pools
   localparam int EMPTY_FREE = (RESET_POOL_SIZE >> 6) > 127 ? 127 : (RESET_POOL_SIZE >> 6);
-  localparam logic [7:0] EMPTY_STATUS = {RESET_POOL_SIZE == 0, 7'(EMPTY_FREE)};
+  localparam logic [7:0] EMPTY_STATUS = {RESET_POOL_SIZE < 64, 7'(EMPTY_FREE)};
 
   logic [31:0] pool_xbar_status;
 
