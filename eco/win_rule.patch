diff -ruN a/rtl/acq_dump.sv b/rtl/acq_dump.sv
--- a/rtl/acq_dump.sv
+++ b/rtl/acq_dump.sv
@@ -77,6 +77,13 @@
   peak_t      new_peak;
   logic [3:0] above;
 
+  // Winning set
+  logic [7:0]  set0_count;
+  logic [6:0]  set1_count;
+  logic [23:0] set0_score;
+  logic [23:0] set1_score;
+  logic        set1_wins;
+
   // Result packet
   logic        result_pending;
   logic        sending;
@@ -223,6 +230,14 @@
     end
   end
 
+  // Weigh each first peak by the other set's window count
+  // With N odd, set 0 sums one window more than set 1, so the sets are compared per window.
+  assign set0_count = {1'b0, cfg_windows[7:1]} + {7'd0, cfg_windows[0]};
+  assign set1_count = cfg_windows[7:1];
+  assign set0_score = peaks[0][0].power * set1_count;
+  assign set1_score = peaks[1][0].power * set0_count;
+  assign set1_wins = set1_score > set0_score;
+
   // Load a packet, aborted at once or a result when the link is free
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -237,7 +252,7 @@
   always_ff @(posedge clk) begin
     if (search_abort || (result_pending && !sending)) begin
       send_aborted <= search_abort;
-      packet_win <= ~search_abort & (peaks[1][0].power > peaks[0][0].power);
+      packet_win <= ~search_abort & set1_wins;
       packet_tag <= cfg_tag;
       packet_windows <= stat_windows;
       packet_discards <= stat_discards;
