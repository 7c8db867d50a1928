deliberate test bug: a clearing set wins over a loss of lock in the same cycle (on the sources patched for revision 01)
diff -ru a/rtl/castlegar_dfe.sv b/rtl/castlegar_dfe.sv
--- a/rtl/castlegar_dfe.sv
+++ b/rtl/castlegar_dfe.sv
@@ -535,10 +535,10 @@
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       lock_lost <= 1'b0;
-    end else if (decision_mode_seen & ~decision_mode) begin
-      lock_lost <= 1'b1;
     end else if (core_config_landed & core_config.clear_overrun) begin
       lock_lost <= 1'b0;
+    end else if (decision_mode_seen & ~decision_mode) begin
+      lock_lost <= 1'b1;
     end
   end
 
