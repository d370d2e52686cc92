diff -ru a/rtl/mhd.sv b/rtl/mhd.sv
--- a/rtl/mhd.sv
+++ b/rtl/mhd.sv
@@ -120,7 +120,7 @@
   logic [31:0]   noise_floor;
   logic [15:0]   detect_count;
   logic          detect_busy;
-  logic          ev_det_dropped;
+  logic [1:0]    det_drops;
   logic [63:0]   track_valid;
   logic [63:0]   track_confirmed;
   logic          stat_track_busy;
@@ -199,7 +199,7 @@
     .noise_floor       (noise_floor),
     .detect_count      (detect_count),
     .detect_busy       (detect_busy),
-    .ev_det_dropped    (ev_det_dropped),
+    .det_drops         (det_drops),
     .track_valid       (track_valid),
     .track_confirmed   (track_confirmed),
     .stat_track_busy   (stat_track_busy),
@@ -643,6 +643,7 @@
   logic [31:0] det_power;
   logic [11:0] det_map;
   logic        det_map_done;
+  logic        det_map_ending;
   logic [11:0] det_done_map;
 
   mhd_detect u_detect (
@@ -665,6 +666,7 @@
     .det_power        (det_power),
     .det_map          (det_map),
     .det_map_done     (det_map_done),
+    .det_map_ending   (det_map_ending),
     .det_done_map     (det_done_map),
     .ev_map_done      (ev_map_done),
     .noise_floor      (noise_floor),
@@ -691,6 +693,7 @@
     .det_power       (det_power),
     .det_map         (det_map),
     .det_map_done    (det_map_done),
+    .det_map_ending  (det_map_ending),
     .det_done_map    (det_done_map),
     .map_start        (map_start),
     .map_gate_win     (map_gate_win),
@@ -712,7 +715,7 @@
     .t_data          (t_data),
     .t_valid         (t_valid),
     .t_ready         (t_ready),
-    .ev_det_dropped  (ev_det_dropped),
+    .det_drops       (det_drops),
     .track_valid     (track_valid),
     .track_confirmed (track_confirmed),
     .stat_track_busy (stat_track_busy),
diff -ru a/rtl/mhd_detect.sv b/rtl/mhd_detect.sv
--- a/rtl/mhd_detect.sv
+++ b/rtl/mhd_detect.sv
@@ -25,6 +25,7 @@
   output logic [31:0] det_power,
   output logic [11:0] det_map,
   output logic        det_map_done,
+  output logic        det_map_ending,
   output logic [11:0] det_done_map,
 
   output logic        ev_map_done,
@@ -225,6 +226,10 @@
     end
   end
 
+  // The map end one cycle ahead, so that the track unit's clock runs in the cycle in which the
+  // map ends and a sweep can start in the cycle after it.
+  assign det_map_ending = power_end;
+
   // Detections and the map end carry the map number itself, which steps only after
   // det_map_done, so a detection in the same cycle as the map end still gets its own map.
   assign det_map = map_number;
diff -ru a/rtl/mhd_regs.sv b/rtl/mhd_regs.sv
--- a/rtl/mhd_regs.sv
+++ b/rtl/mhd_regs.sv
@@ -44,7 +44,7 @@
   input  logic [15:0]   detect_count,
   input  logic          detect_busy,
 
-  input  logic          ev_det_dropped,
+  input  logic [1:0]    det_drops,
   input  logic [63:0]   track_valid,
   input  logic [63:0]   track_confirmed,
   input  logic          stat_track_busy,
@@ -303,8 +303,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       detection_drop_count <= 16'd0;
-    end else if (ev_det_dropped) begin
-      detection_drop_count <= detection_drop_count + 16'd1;
+    end else if (det_drops != 2'd0) begin
+      detection_drop_count <= detection_drop_count + {14'd0, det_drops};
     end
   end
 
diff -ru a/rtl/mhd_track.sv b/rtl/mhd_track.sv
--- a/rtl/mhd_track.sv
+++ b/rtl/mhd_track.sv
@@ -15,6 +15,7 @@
   input  logic [31:0] det_power,
   input  logic [11:0] det_map,
   input  logic        det_map_done,
+  input  logic        det_map_ending,
   input  logic [11:0] det_done_map,
 
   input  logic        map_start,
@@ -41,7 +42,7 @@
   output logic        t_valid,
   input  logic        t_ready,
 
-  output logic        ev_det_dropped,
+  output logic [1:0]  det_drops,
   output logic [63:0] track_valid,
   output logic [63:0] track_confirmed,
   output logic        stat_track_busy,
@@ -108,6 +109,7 @@
   logic [11:0] maps_done;
   logic [19:0] map_params [4];
   logic        table_drop;
+  logic        table_drop_now;
 
   mhd_track_fifo u_fifo (
     .clk_free       (clk_free),
@@ -134,8 +136,8 @@
     .head_power     (head_power),
     .head_map       (head_map),
     .maps_done      (maps_done),
-    .table_drop     (table_drop),
-    .ev_det_dropped (ev_det_dropped)
+    .table_drop     (table_drop_now),
+    .det_drops      (det_drops)
   );
 
   // report queue and port
@@ -332,11 +334,16 @@
   assign open_track = decide_fire && !joined && free_any;
   assign hit_word = {candidate_power, 4'd0, next_map, 4'd0, candidate_bin, candidate_gate};
 
+  // A detection that finds no free track is dropped in its decision cycle, and the drop goes
+  // to DROPS.DETECTIONS in that cycle. The registered copy keeps the unit's clock and
+  // STATUS.TRACK_BUSY up in the cycle after it.
+  assign table_drop_now = decide_fire && !joined && !free_any;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       table_drop <= 1'b0;
     end else begin
-      table_drop <= decide_fire && !joined && !free_any;
+      table_drop <= table_drop_now;
     end
   end
 
@@ -360,12 +367,15 @@
   logic              sweep_begin;
 
   assign sweep_select = 64'd1 << sweep_index;
+  // A map that ends in this cycle counts as waiting already, so that its sweep can start in
+  // the next cycle. In that cycle maps_done still equals next_map, and the ending map is
+  // next_map. A read let in in this cycle does not hold the start, because the scan state
+  // gives the first track's step up to a read as it does for every track.
   assign sweep_start = engine_state == ENGINE_IDLE
-                    && sweep_pending
+                    && (sweep_pending || det_map_done)
                     && !head_current
                     && !candidate_valid
-                    && !match_valid
-                    && !window_take;
+                    && !match_valid;
   assign sweep_begin = engine_state == SWEEP_SCAN && valid[sweep_index] && report_room && !window_take;
 
   // new position word
@@ -797,6 +807,7 @@
 
   assign track_wake = stat_track_busy
                    || det_valid
+                   || det_map_ending
                    || det_map_done
                    || table_drop
                    || trk_win_req
diff -ru a/rtl/mhd_track_fifo.sv b/rtl/mhd_track_fifo.sv
--- a/rtl/mhd_track_fifo.sv
+++ b/rtl/mhd_track_fifo.sv
@@ -34,7 +34,7 @@
   output logic [11:0] maps_done,
 
   input  logic        table_drop,
-  output logic        ev_det_dropped
+  output logic [1:0]  det_drops
 );
 
   localparam int DEPTH = 16;
@@ -114,25 +114,9 @@
   end
 
   // drop events
-  // A full FIFO and a full track table can each drop a detection in the same cycle. The
-  // second event waits in a small backlog and goes out in a later cycle, so that the
-  // register file sees at most one event per cycle and counts every drop. The backlog
-  // cannot pass the FIFO depth plus two, because every event is a distinct detection.
-  logic [4:0] drop_backlog;
-  logic [4:0] drop_total;
-  logic       drop_active;
-
-  assign drop_total = {4'd0, fifo_drop} + {4'd0, table_drop} + drop_backlog;
-  assign drop_active = drop_total != 5'd0 || ev_det_dropped;
-
-  always_ff @(posedge clk_free or negedge rst_n) begin
-    if (!rst_n) begin
-      ev_det_dropped <= 1'b0;
-      drop_backlog <= '0;
-    end else if (drop_active) begin
-      ev_det_dropped <= drop_total != 5'd0;
-      drop_backlog <= (drop_total != 5'd0) ? drop_total - 5'd1 : 5'd0;
-    end
-  end
+  // A full FIFO and a full track table can each drop a detection in the same cycle. Both go to
+  // the register file in the cycle of the drop, so that DROPS counts them at the end of that
+  // cycle.
+  assign det_drops = {1'b0, fifo_drop} + {1'b0, table_drop};
 
 endmodule
