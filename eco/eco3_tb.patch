--- a/tb/hosur_ldpc_tb.sv
+++ b/tb/hosur_ldpc_tb.sv
@@ -840,6 +840,8 @@
   bit held_valid = 1'b0;
   logic [127:0] held_data = '0;
   logic held_last = 1'b0;
+  logic expect_zero = 1'b0;
+  logic expect_framing = 1'b0;
 
   function automatic logic [31:0] packet_crc();
     logic [31:0] crc;
@@ -864,6 +866,10 @@
         want[15:0] = tag;
         want[18:16] = 3'b000;
         have[18:16] = 3'b000;
+
+        // Leave out the sector error, which the files hold at 0, and judge it apart
+        want[27] = 1'b0;
+        have[27] = 1'b0;
       end
       if (want != have) begin
         expected = want;
@@ -883,7 +889,7 @@
     status = packet[OUT_BEATS - 1];
     engine_word = status_line(slot, idx);
     return status[15:0] == tag && int'(status[23:19]) == iterations && !status[24] && status[26] == engine_word[6] &&
-           status[31:27] == 0 && status[127:64] == 0;
+           status[31:28] == 0 && status[127:64] == 0;
   endfunction
 
   // Judge one packet against one codeword sent
@@ -918,6 +924,8 @@
             if (!report) begin
               matched_slot_count[result_slot]++;
             end
+            expect_zero = status_line(result_slot, sent[entry].idx)[5];
+            expect_framing = status_line(result_slot, sent[entry].idx)[6];
             return 1'b1;
           end
           if (report)
@@ -927,6 +935,8 @@
         end else begin
           if (status_matches(sent[entry].slot, sent[entry].idx, sent[entry].tag, iterations)) begin
             if (!report) matched_status_only++;
+            expect_zero = 1'b0;
+            expect_framing = status_line(sent[entry].slot, sent[entry].idx)[6];
             return 1'b1;
           end
           if (report)
@@ -945,6 +955,7 @@
     int engine;
     int iterations;
     logic [31:0] crc;
+    logic sector_error;
     int found;
     int candidates [$];
     status = packet[OUT_BEATS - 1];
@@ -958,7 +969,7 @@
     if (status[63:32] != crc || status[25] != (crc != packet[128][31:0]))
       fail($sformatf("tag %h: status CRC %h error %0b, the sector gives %h against stored %h", tag, status[63:32], status[25],
                      crc, packet[128][31:0]));
-    if (iterations > 20 || status[31:27] != 0 || status[127:64] != 0)
+    if (iterations > 20 || status[31:28] != 0 || status[127:64] != 0)
       fail($sformatf("tag %h: status beat %h out of format", tag, status));
 
     // Codeword sent with this tag
@@ -974,6 +985,12 @@
       fail($sformatf("packet with tag %h (engine %0d) matches no codeword in flight", tag, engine));
       return;
     end
+
+    // Sector error from the causes expected of the codeword matched
+    sector_error = !expect_zero || crc != packet[128][31:0] || expect_framing;
+    if (found >= 0 && status[27] != sector_error)
+      fail($sformatf("tag %h: sector error %0b, expected %0b (zero %0b, CRC error %0b, framing %0b)", tag, status[27],
+                     sector_error, expect_zero, crc != packet[128][31:0], expect_framing));
     if (found < 0) begin
       void'(packet_matches(candidates[0], 1'b1));
       found = candidates[0];
@@ -1062,6 +1079,20 @@
     end
   end
 
+  // Causes of the sector error on status beats
+  wire status_taken = m_axis_tvalid && m_axis_tready && m_axis_tlast;
+  wire [2:0] sector_causes = {!m_axis_tdata[24], m_axis_tdata[25], m_axis_tdata[26]};
+  sector_syndrome_seen: cover property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
+                                        status_taken && sector_causes == 3'b100);
+  sector_crc_seen: cover property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
+                                   status_taken && sector_causes == 3'b010);
+  sector_framing_seen: cover property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
+                                       status_taken && sector_causes == 3'b001);
+  sector_clean_seen: cover property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
+                                     status_taken && sector_causes == 3'b000);
+  sector_two_causes_seen: cover property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
+                                          status_taken && $countones(sector_causes) > 1);
+
   // Port changes, with +verbose
   bit verbose = 1'b0;
   logic [4:0] port_seen = '0;
