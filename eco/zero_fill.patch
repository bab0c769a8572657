--- a/rtl/ocu_bank_type_decode.sv
+++ b/rtl/ocu_bank_type_decode.sv
@@ -22,6 +22,8 @@
         way_class = CODE_HOLD;
       end else if (entry_opcode == OPCODE_WRITE && covered) begin
         way_class = CODE_FORWARD;
+      end else if (entry_opcode == OPCODE_TRIM && covered) begin
+        way_class = CODE_ZERO_FILL;
       end else if (entry_opcode != OPCODE_READ) begin
         way_class = CODE_HOLD;
       end
