--- a/formal/align_proof.sv
+++ b/formal/align_proof.sv
@@ -196,4 +196,23 @@
     end
   end
 
+  // Symbol lead while searching, where no decision reads it. The covers show
+  // it wrapping past +3 and past -4, and a lock taken from the wrapped value.
+  reg [2:0] lead_before;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      lead_before <= 3'd0;
+    else
+      lead_before <= u_align.symbol_lead;
+  end
+
+  always @* begin
+    if (rst_n) begin
+      cover_lead_wraps_up: cover (!locked && lead_before == 3'd3 && u_align.symbol_lead == 3'd4);
+      cover_lead_wraps_down: cover (!locked && lead_before == 3'd4 && u_align.symbol_lead == 3'd3);
+      cover_lead_wrapped_lock: cover (u_align.to_lock && u_align.symbol_lead == 3'd4);
+    end
+  end
+
 endmodule
