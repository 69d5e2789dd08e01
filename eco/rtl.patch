--- a/rtl/rule_table.v
+++ b/rtl/rule_table.v
@@ -1,4 +1,6 @@
-module rule_table (
+module rule_table #(
+    parameter [31:0] RULE3_RESET = 32'h0000_0000
+) (
     input         clk,
     input         rst_n,
     input         test_enable,
@@ -22,10 +24,12 @@
 
     generate
         for (i = 0; i < 16; i = i + 1) begin : g_rule
-            // the first three rules drop Null, audio sample and GCP packets from reset
-            localparam [7:0] RESET_TYPE = (i == 1) ? 8'h02 : (i == 2) ? 8'h03 : 8'h00;
-            localparam [1:0] RESET_ACTION = (i < 3) ? 2'd1 : 2'd0;
-            localparam       RESET_ENABLE = (i < 3) ? 1'b1 : 1'b0;
+            // the first three rules drop Null, audio sample and GCP packets from reset, and
+            // rule 3 resets to RULE3_RESET
+            localparam [7:0] RESET_TYPE = (i == 1) ? 8'h02 : (i == 2) ? 8'h03 : (i == 3) ? RULE3_RESET[7:0] : 8'h00;
+            localparam [1:0] RESET_ACTION = (i < 3) ? 2'd1 : (i == 3) ? RULE3_RESET[9:8] : 2'd0;
+            localparam [3:0] RESET_SLOT = (i == 3) ? RULE3_RESET[15:12] : 4'd0;
+            localparam       RESET_ENABLE = (i < 3) ? 1'b1 : (i == 3) ? RULE3_RESET[31] : 1'b0;
 
             reg  [7:0] type_q;
             reg  [1:0] action_q;
@@ -44,7 +48,7 @@
                 if (!rst_n) begin
                     type_q <= RESET_TYPE;
                     action_q <= RESET_ACTION;
-                    slot_q <= 4'd0;
+                    slot_q <= RESET_SLOT;
                     enable_q <= RESET_ENABLE;
                 end else begin
                     type_q <= write_data[7:0];
--- a/rtl/tx_editor.v
+++ b/rtl/tx_editor.v
@@ -72,11 +72,14 @@
     end
 
     // rule table on word 0 of every bus packet
+    // output 3 drops SPD InfoFrames (83h) from reset
     wire [31:0] rule_rdata;
     wire [1:0]  rule_action;
     wire [3:0]  rule_slot;
 
-    rule_table u_rules (
+    rule_table #(
+        .RULE3_RESET (INDEX == 3 ? 32'h8000_0183 : 32'h0000_0000)
+    ) u_rules (
         .clk          (clk),
         .rst_n        (rst_cfg_n),
         .test_enable  (test_enable),
