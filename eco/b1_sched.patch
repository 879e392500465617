--- a/rtl/acq_bank_sched.sv
+++ b/rtl/acq_bank_sched.sv
@@ -64,6 +64,10 @@
   // Sets with a landed window not yet dumped
   logic [1:0] dirty;
 
+  // Refusals of the running dump in a row
+  logic [2:0] lost;
+  logic       starved;
+
   // Dump cell of this cycle, from dump_start or the running dump
   logic       dump_now;
   logic [9:0] cell_now;
@@ -107,7 +111,8 @@
   // Decide the slot
   // Synthesis keeps take as a net of its own, because revision B1 adds its rule at this net.
   assign blocked = search_abort | search_start | sweep_wait | sweep_run | (acc_win_first & dirty[acc_set]);
-  assign take = acc_req & ~blocked;
+  assign starved = dump_run & lost[2];
+  assign take = acc_req & ~blocked & ~starved;
   assign acc_take = take;
   assign sweep_go = sweep_run & ~search_abort;
   assign dump_go = dump_now & ~acc_take & ~sweep_run & ~search_abort;
@@ -198,6 +203,17 @@
     end
   end
 
+  // Count the refusals of a running dump, up to seven
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost <= 3'd0;
+    end else if (search_abort || !dump_now || dump_go) begin
+      lost <= 3'd0;
+    end else if (lost != 3'd7) begin
+      lost <= lost + 3'd1;
+    end
+  end
+
   // Track dirty sets
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
