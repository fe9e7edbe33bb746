diff --git a/model/adm_model.sv b/model/adm_model.sv
index 4fd5590..1de2aea 100644
--- a/model/adm_model.sv
+++ b/model/adm_model.sv
@@ -908,7 +908,7 @@ package adm_model;
         space = cfg[CFG_POOL_SIZE + p] - clamp(held[p]);
         if (space < 0)
           space = 0;
-        word[8 * p + 7] = space == 0;
+        word[8 * p + 7] = space < 64;
         word[8 * p +: 7] = (space >> 6) > 127 ? 7'd127 : 7'(space >> 6);
       end
       return word;
