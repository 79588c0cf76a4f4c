--- a/rtl/engine_counters.sv
+++ b/rtl/engine_counters.sv
@@ -80,6 +80,7 @@
   logic        access_threshold_ok;
   logic        access_max_iter_ok;
 
+  logic [31:0] counter_clear;
   logic [31:0] counter_value;
   logic [31:0] read_value;
   logic        access_error;
@@ -88,8 +89,12 @@
   logic [31:0] reply_data;
   logic        reply_error;
 
-  // Gate the counter clock to update and reset cycles
-  assign counter_clock_enable = update_valid || !reset_n;
+  // Hold a written counter at zero from the access cycle to the served cycle, so that
+  // every event that read it before the clear is overwritten
+  assign counter_clear = (access_valid || reply_valid || served) && access_write ? access_counter_select : 32'd0;
+
+  // Gate the counter clock to update, clear and reset cycles
+  assign counter_clock_enable = update_valid || (|counter_clear) || !reset_n;
 
   clock_gate u_counter_clock_gate (
     .clk         (core_clk),
@@ -139,18 +144,30 @@
     end
   end
 
-  // Write back on the gated clock
+  // Write back on the gated clock, with a clear ahead of the write-back
   always_ff @(posedge counter_clk) begin
     for (int engine = 0; engine < ENGINES; engine++) begin
-      if (!reset_n) begin
-        codewords[engine]  <= '0;
-        failures[engine]   <= '0;
+      if (!reset_n || counter_clear[4 * engine]) begin
+        codewords[engine] <= '0;
+      end else if (update_valid && (update_engine == 3'(engine))) begin
+        codewords[engine] <= update_codewords;
+      end
+
+      if (!reset_n || counter_clear[4 * engine + 1]) begin
+        failures[engine] <= '0;
+      end else if (update_valid && (update_engine == 3'(engine))) begin
+        failures[engine] <= update_failures;
+      end
+
+      if (!reset_n || counter_clear[4 * engine + 2]) begin
         crc_errors[engine] <= '0;
-        iterations[engine] <= '0;
       end else if (update_valid && (update_engine == 3'(engine))) begin
-        codewords[engine]  <= update_codewords;
-        failures[engine]   <= update_failures;
         crc_errors[engine] <= update_crc_errors;
+      end
+
+      if (!reset_n || counter_clear[4 * engine + 3]) begin
+        iterations[engine] <= '0;
+      end else if (update_valid && (update_engine == 3'(engine))) begin
         iterations[engine] <= update_iteration_sum;
       end
     end
@@ -243,6 +260,7 @@
       case (access_target)
         TARGET_THRESHOLD: access_error = !access_threshold_ok;
         TARGET_MAX_ITER:  access_error = !access_max_iter_ok;
+        TARGET_COUNTER:   access_error = 1'b0;
         default:          access_error = 1'b1;
       endcase
     end else begin
@@ -294,4 +312,12 @@
   assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
                    event_valid |-> !select_valid && !update_valid);
 
+  // A clear of the reporting engine's counters while its event reads, adds or writes back
+  clear_event_seen: cover property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
+                                    event_valid && (counter_clear[4 * event_engine +: 4] != 4'd0));
+  clear_select_seen: cover property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
+                                     select_valid && (counter_clear[4 * select_engine +: 4] != 4'd0));
+  clear_update_seen: cover property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || pin_reset_n !== 1'b1)
+                                     update_valid && (counter_clear[4 * update_engine +: 4] != 4'd0));
+
 endmodule
