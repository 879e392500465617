diff -ruN a/rtl/acq_dump.sv b/rtl/acq_dump.sv
--- a/rtl/acq_dump.sv
+++ b/rtl/acq_dump.sv
@@ -96,6 +96,7 @@
   logic        res_load;
   logic        res_taken_last;
   peak_t       win_peak;
+  logic [5:0]  late_windows;
 
   // Start the dumps in window order
   assign dump_issue = (~dump_busy | dump_done) & (dump_pending | landed);
@@ -141,6 +142,16 @@
     end
   end
 
+  // Count the windows whose dump could not start when they landed
+  acq_late_count u_late_count (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .search_start (search_start),
+    .dump_pending (dump_pending),
+    .dump_start   (dump_start),
+    .late_windows (late_windows)
+  );
+
   // Carry each dump operation to its peak update
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -263,7 +274,7 @@
     if (send_word == 3'd0) begin
       send_data = {16'hCB5A, send_aborted ? 8'h92 : 8'h86, packet_tag};
     end else if (send_aborted ? (send_word == 3'd1) : (send_word == 3'd5)) begin
-      send_data = {send_aborted, packet_win, 6'd0, packet_windows, packet_discards};
+      send_data = {send_aborted, packet_win, send_aborted ? 6'd0 : late_windows, packet_windows, packet_discards};
     end else if (send_last) begin
       send_data = {packet_ms, packet_waits};
     end else begin
diff -ruN a/rtl/acq_late_count.sv b/rtl/acq_late_count.sv
--- a/rtl/acq_late_count.sv
+++ b/rtl/acq_late_count.sv
@@ -0,0 +1,34 @@
+// Late dump count
+
+module acq_late_count (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       search_start,
+  input  logic       dump_pending,
+  input  logic       dump_start,
+  output logic [5:0] late_windows
+);
+
+  logic pending_seen;
+  logic late;
+
+  // A landed window that could not start its dump sets dump_pending the next cycle, either from
+  // clear or while the pending dump before it starts
+  assign late = dump_pending & (~pending_seen | dump_start);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pending_seen <= 1'b0;
+      late_windows <= 6'd0;
+    end else if (search_start) begin
+      pending_seen <= 1'b0;
+      late_windows <= 6'd0;
+    end else begin
+      pending_seen <= dump_pending;
+      if (late && late_windows != 6'd63) begin
+        late_windows <= late_windows + 6'd1;
+      end
+    end
+  end
+
+endmodule
