# =============================================================================
# revision_rtl.patch -- ID version 0x02
# =============================================================================

--- a/rtl/sic_reg_bridge.v
+++ b/rtl/sic_reg_bridge.v
@@ -404,7 +404,7 @@
   wire [7:0]  id_version;
 
   sic_revision #(
-    .VERSION (8'h01)
+    .VERSION (8'h02)
   ) u_revision (
     .version (id_version)
   );
