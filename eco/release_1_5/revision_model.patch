# =============================================================================
# revision_model.patch -- ID version 0x02 in the model
# =============================================================================

--- a/model/sic_model_check.sv
+++ b/model/sic_model_check.sv
@@ -378,7 +378,7 @@ module sic_model_check;
     bit         all_good;
     model = new(lanes);
 
-    check(model.reg_read(8'h00) == {16'h051C, 8'h01, 8'(lanes)}, "ID");
+    check(model.reg_read(8'h00) == {16'h051C, 8'h02, 8'(lanes)}, "ID");
     check(model.reg_read(8'h01) == 32'd4 && model.reg_read(8'h02) == 32'd256
           && model.reg_read(8'h03) == 32'h5000, "CONTROL, TIMEOUT and FLOOR reset values");
     check(model.reg_read(8'h04) == 32'd0 && model.reg_read(8'h0C) == 32'd0, "STATUS and SYMBOLS reset");
@@ -399,7 +399,7 @@ module sic_model_check;
     model.reg_write(8'h25, 32'hFFFF_FFFF);
     check(model.reg_read(8'h01) == 32'd7 && model.reg_read(8'h02) == 32'd0
           && model.reg_read(8'h03) == 32'h3000, "RW fields keep their own bits");
-    check(model.reg_read(8'h00) == {16'h051C, 8'h01, 8'(lanes)} && model.reg_read(8'h0C) == 0,
+    check(model.reg_read(8'h00) == {16'h051C, 8'h02, 8'(lanes)} && model.reg_read(8'h0C) == 0,
           "RO registers ignore writes");
     check(model.reg_read(8'h25) == 32'h0000_FF03, "BAND keeps ENABLE, FREEZE and STEP");
     check(model.reg_read(8'h09) == 32'hFFFF_FFFF, "CLEAR write adds to the marks");
--- a/model/sic_model_pkg.sv
+++ b/model/sic_model_pkg.sv
@@ -456,7 +456,7 @@ package sic_model_pkg;
       end
 
       case (addr)
-        ADDR_ID:          return {16'h051C, 8'h01, 8'(update_lanes)};
+        ADDR_ID:          return {16'h051C, 8'h02, 8'(update_lanes)};
         ADDR_CONTROL:     return {28'd0, smooth};
         ADDR_TIMEOUT:     return {16'd0, timeout};
         ADDR_FLOOR:       return {16'd0, floor_code};
