diff -ru a/rtl/mhd_seq.sv b/rtl/mhd_seq.sv
--- a/rtl/mhd_seq.sv
+++ b/rtl/mhd_seq.sv
@@ -365,21 +365,18 @@
 
   assign window_issue = (window_state == WINDOW_IDLE) & coef_win_req & ~running & ~pipe_valid[1];
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      coef_addr <= '0;
-      coef_mask_low <= 1'b0;
-      coef_mask_high <= 1'b0;
-    end else begin
-      if (pipe_valid[1]) begin
-        coef_addr <= pipe_coef_addr;
-      end else if (window_issue) begin
-        coef_addr <= coef_win_addr;
-      end
-      if (window_issue && coef_win_write) begin
-        coef_mask_low <= ~coef_win_half;
-        coef_mask_high <= coef_win_half;
-      end
+  // The registers at the macro pins have no reset, so that a core reset never changes a pin
+  // while the macro takes a write. The enables still fall at the first clock edge of a reset,
+  // since every register behind their next state is cleared by it.
+  always_ff @(posedge clk) begin
+    if (pipe_valid[1]) begin
+      coef_addr <= pipe_coef_addr;
+    end else if (window_issue) begin
+      coef_addr <= coef_win_addr;
+    end
+    if (window_issue && coef_win_write) begin
+      coef_mask_low <= ~coef_win_half;
+      coef_mask_high <= coef_win_half;
     end
   end
 
@@ -393,16 +390,10 @@
     assign bank_read[m] = pipe_valid[1] & |slot_lane_on[m];
     assign window_access[m] = window_issue & (coef_win_sel == 1'(m));
 
-    always_ff @(posedge clk or negedge rst_n) begin
-      if (!rst_n) begin
-        coef_men[m] <= 1'b0;
-        coef_wen[m] <= 1'b0;
-        coef_ren[m] <= 1'b0;
-      end else begin
-        coef_men[m] <= bank_read[m] | window_access[m];
-        coef_wen[m] <= window_access[m] & coef_win_write;
-        coef_ren[m] <= bank_read[m] | (window_access[m] & ~coef_win_write);
-      end
+    always_ff @(posedge clk) begin
+      coef_men[m] <= bank_read[m] | window_access[m];
+      coef_wen[m] <= window_access[m] & coef_win_write;
+      coef_ren[m] <= bank_read[m] | (window_access[m] & ~coef_win_write);
     end
 
     // Read registers at the macro pins, on the coefficient clock
diff -ru a/rtl/mhd_track.sv b/rtl/mhd_track.sv
--- a/rtl/mhd_track.sv
+++ b/rtl/mhd_track.sv
@@ -335,8 +335,8 @@
   assign hit_word = {candidate_power, 4'd0, next_map, 4'd0, candidate_bin, candidate_gate};
 
   // A detection that finds no free track is dropped in its decision cycle, and the drop goes
-  // to DROPS.DETECTIONS in that cycle. The registered copy keeps the unit's clock and
-  // STATUS.TRACK_BUSY up in the cycle after it.
+  // to DROPS.DETECTIONS in that cycle. The registered copy keeps the unit's clock on in the
+  // cycle after it.
   assign table_drop_now = decide_fire && !joined && !free_any;
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/mhd_track_port.sv b/rtl/mhd_track_port.sv
--- a/rtl/mhd_track_port.sv
+++ b/rtl/mhd_track_port.sv
@@ -34,10 +34,10 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      t_data <= '0;
-    end else if (take) begin
+  // t_data has no reset, so that a report that the host takes as the reset falls is whole.
+  // It has no meaning while t_valid is low.
+  always_ff @(posedge clk) begin
+    if (take) begin
       t_data <= queued_report;
     end
   end
