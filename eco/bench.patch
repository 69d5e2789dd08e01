--- a/model/vrpt_model_pkg.sv
+++ b/model/vrpt_model_pkg.sv
@@ -363,12 +363,14 @@
     endcase
   endfunction
 
-  function automatic bit [15:0][31:0] rule_reset_table();
+  function automatic bit [15:0][31:0] rule_reset_table(int k);
     bit [15:0][31:0] rules;
     rules = '0;
     rules[0] = 32'h8000_0100;
     rules[1] = 32'h8000_0102;
     rules[2] = 32'h8000_0103;
+    if (k == 3)
+      rules[3] = 32'h8000_0183;
     return rules;
   endfunction
 
@@ -457,6 +459,7 @@
     longint gcp_changed;
     int kept_sent;
     int kept_skipped;
+    int kept_by_type[bit [7:0]];
     int audio_sent;
     int host_sent;
     int host_raced;
@@ -629,6 +632,7 @@
         end
         void'(kept.pop_front());
         kept_sent++;
+        kept_by_type[p[7:0]]++;
         source_sent = "K";
         recent[p] = 1'b1;
         return;
--- a/tb/tests_control.svh
+++ b/tb/tests_control.svh
@@ -51,11 +51,12 @@
   return MAP_LOG_WINDOW + 16'(32 * entry + 4 * word);
 endfunction
 
-function automatic logic [31:0] rule_reset_value(input int i);
+function automatic logic [31:0] rule_reset_value(input int k, input int i);
   case (i)
     0: return 32'h8000_0100;
     1: return 32'h8000_0102;
     2: return 32'h8000_0103;
+    3: return k == 3 ? 32'h8000_0183 : 32'h0000_0000;
     default: return 32'h0000_0000;
   endcase
 endfunction
@@ -282,7 +283,7 @@
     reg_expect(map_output(k, MAP_HOST_LINE), 32'h0);
     reg_expect(map_output(k, MAP_RULE_DEFAULT), 32'h0);
     for (int i = 0; i < 16; i++)
-      reg_expect(map_rule(k, i), rule_reset_value(i));
+      reg_expect(map_rule(k, i), rule_reset_value(k, i));
   end
 
   control_step("write masks");
@@ -419,7 +420,7 @@
     reg_write(map_output(k, MAP_OUT_CTRL), 32'h0);
     reg_write(map_output(k, MAP_HOST_LINE), 32'h0);
     for (int i = 0; i < 16; i++)
-      reg_write(map_rule(k, i), rule_reset_value(i));
+      reg_write(map_rule(k, i), rule_reset_value(k, i));
   end
 
   traffic_start();
@@ -617,7 +618,7 @@
   shadow[MAP_IRQ_ENABLE] = 32'h0;
   shadow[MAP_LOG_CTRL] = 32'h0;
   for (int k = 0; k < control_outputs; k++) begin
-    shadow[map_rule(k, 0)] = rule_reset_value(0);
+    shadow[map_rule(k, 0)] = rule_reset_value(k, 0);
     for (int i = 12; i < 16; i++)
       shadow[map_rule(k, i)] = 32'h0;
     for (int slot = 12; slot < 16; slot++)
@@ -867,7 +868,7 @@
   reg_expect(MAP_LOG_CTRL, 32'h0);
   reg_expect(map_output(0, MAP_HOST_VALID), 32'h0);
   for (int i = 0; i < 16; i++)
-    reg_expect(map_rule(0, i), rule_reset_value(i));
+    reg_expect(map_rule(0, i), rule_reset_value(0, i));
   control_fill_slot(0, 14, 7);
   control_fill_slot(0, 15, 7);
 
@@ -1084,7 +1085,7 @@
   if (data !== 32'h3)
     $error("%s: CTRL = %h", where, data);
   reg_read(map_rule(k, 1), data);
-  if (data !== rule_reset_value(1))
+  if (data !== rule_reset_value(k, 1))
     $error("%s: rule 1 of output %0d = %h", where, k, data);
   reg_write(map_rule(k, 15), rule);
   reg_read(map_rule(k, 15), data);
--- a/tb/vychegda_rpt_tb.sv
+++ b/tb/vychegda_rpt_tb.sv
@@ -377,6 +377,7 @@
     case (type_mix)
       1: return (r < 50) ? 8'h82 : (r < 80) ? 8'h84 : 8'h81;
       2: return (r < 25) ? 8'h82 : (r < 45) ? 8'h84 : (r < 60) ? 8'h81 : (r < 75) ? 8'h83 : (r < 88) ? 8'h00 : 8'h02;
+      3: return (r < 30) ? 8'h82 : (r < 45) ? 8'h84 : (r < 70) ? 8'h83 : (r < 80) ? 8'h81 : (r < 90) ? 8'h00 : 8'h02;
       default: return (r < 40) ? 8'h82 : (r < 60) ? 8'h84 : (r < 75) ? 8'h81 : (r < 88) ? 8'h00 : 8'h02;
     endcase
   endfunction
@@ -763,7 +764,7 @@
     for (int k = 0; k < NUM_OUTPUTS; k++) begin
       host_valid_now[k] = 16'h0;
       if (full) begin
-        rules_now[k] = rule_reset_table();
+        rules_now[k] = rule_reset_table(k);
         rule_default_now[k] = 32'h0;
         host_line_now[k] = 16'h0;
         board[k].set_gcp(8'h00, 8'h00, cycle);
@@ -1450,7 +1451,7 @@
     islands_on = 1'b1;
     island_packets_max = 3;
     island_percent = 70;
-    type_mix = 0;
+    type_mix = 3;
     for (int k = 0; k < NUM_OUTPUTS; k++) begin
       audio_mode[k] = 0;
       audio_interval[k] = 600.0 + 37.0 * k;
@@ -1460,6 +1461,15 @@
     strict_after_now();
     wait_lines(20);
     drain_and_check(10);
+
+    // SPD InfoFrames under the reset rules: output 3 drops them, every other output keeps them
+    for (int k = 0; k < NUM_OUTPUTS; k++) begin
+      int sent;
+      sent = board[k].kept_by_type.exists(8'h83) ? board[k].kept_by_type[8'h83] : 0;
+      $display("smoke: output %0d sent %0d SPD InfoFrames", k, sent);
+      if ((k == 3) != (sent == 0))
+        check_fail($sformatf("output %0d sent %0d SPD InfoFrames under the reset rules", k, sent));
+    end
   endtask
 
   task automatic run_bch();
