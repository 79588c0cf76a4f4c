--- a/rtl/collector.sv
+++ b/rtl/collector.sv
@@ -97,6 +97,7 @@
   logic [31:0]          stored_crc;
   logic [31:0]          computed_crc;
   logic                 crc_error;
+  logic                 sector_error;
 
   // Output skid
   logic                 skid_valid;
@@ -233,9 +234,12 @@
   end
 
   assign crc_error   = (computed_crc != stored_crc);
-  assign status_beat = {64'd0, computed_crc, 5'd0, word_framing, crc_error, word_zero,
+  assign status_beat = {64'd0, computed_crc, 4'd0, sector_error, word_framing, crc_error, word_zero,
                         word_iterations, grant, word_tag};
 
+  // Flag the sector as bad on any cause, in the beat register's load, where the compare is final
+  assign sector_error = !word_zero || crc_error || word_framing;
+
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
       phase         <= 2'd0;
