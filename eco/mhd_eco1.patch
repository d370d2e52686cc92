diff -ru a/rtl/mhd.sv b/rtl/mhd.sv
--- a/rtl/mhd.sv
+++ b/rtl/mhd.sv
@@ -124,6 +124,7 @@
   logic [63:0]   track_valid;
   logic [63:0]   track_confirmed;
   logic          stat_track_busy;
+  logic          backlog_full;
 
   logic          coef_win_req;
   logic          coef_win_write;
@@ -202,6 +203,7 @@
     .track_valid       (track_valid),
     .track_confirmed   (track_confirmed),
     .stat_track_busy   (stat_track_busy),
+    .stat_backlog      (backlog_full),
     .coef_win_req      (coef_win_req),
     .coef_win_write    (coef_win_write),
     .coef_win_sel      (coef_win_sel),
@@ -398,6 +400,7 @@
     .pulse_done        (pulse_done),
     .detect_busy       (detect_busy),
     .track_wake        (track_wake),
+    .backlog_full      (backlog_full),
     .cg_bank_en        (cg_bank_en),
     .cg_integ_en       (cg_integ_en),
     .cg_track_en       (cg_track_en),
@@ -713,7 +716,8 @@
     .track_valid     (track_valid),
     .track_confirmed (track_confirmed),
     .stat_track_busy (stat_track_busy),
-    .track_wake      (track_wake)
+    .track_wake      (track_wake),
+    .backlog_full    (backlog_full)
   );
 
   mhd_sram_256x64 u_track (
diff -ru a/rtl/mhd_regs.sv b/rtl/mhd_regs.sv
--- a/rtl/mhd_regs.sv
+++ b/rtl/mhd_regs.sv
@@ -48,6 +48,7 @@
   input  logic [63:0]   track_valid,
   input  logic [63:0]   track_confirmed,
   input  logic          stat_track_busy,
+  input  logic          stat_backlog,
 
   output logic          coef_win_req,
   output logic          coef_win_write,
@@ -317,7 +318,7 @@
       NF_INIT_ADDR: register_rdata = cfg_nf_init;
       TRACK_CFG_ADDR: register_rdata = {12'd0, cfg_drop_misses, cfg_confirm_hits, cfg_bin_win, cfg_gate_win};
       PAIR_GAP_ADDR: register_rdata = {16'd0, cfg_pair_gap};
-      STATUS_ADDR: register_rdata = {28'd0, stat_track_busy, stat_pair_pending, overflow, busy};
+      STATUS_ADDR: register_rdata = {27'd0, stat_backlog, stat_track_busy, stat_pair_pending, overflow, busy};
       COUNTS_ADDR: register_rdata = {map_count, pulse_count};
       DROPS_ADDR: register_rdata = {detection_drop_count, pulse_drop_count};
       NOISE_FLOOR_ADDR: register_rdata = noise_floor;
diff -ru a/rtl/mhd_seq.sv b/rtl/mhd_seq.sv
--- a/rtl/mhd_seq.sv
+++ b/rtl/mhd_seq.sv
@@ -69,6 +69,7 @@
   input  logic             pulse_done,
   input  logic             detect_busy,
   input  logic             track_wake,
+  input  logic             backlog_full,
 
   output logic             cg_bank_en,
   output logic             cg_integ_en,
@@ -208,8 +209,8 @@
 
   // Pulse queue
   assign pipe_busy = |pipe_valid;
-  assign start = ~running & ~pipe_busy & ready[next_half];
   assign start_second = role_second[next_half];
+  assign start = ~running & ~pipe_busy & ready[next_half] & ~(start_second & backlog_full);
   assign start_pass0 = start_second ? sh_pass_mask[0] : cfg_pass_mask[0];
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/mhd_track.sv b/rtl/mhd_track.sv
--- a/rtl/mhd_track.sv
+++ b/rtl/mhd_track.sv
@@ -45,7 +45,8 @@
   output logic [63:0] track_valid,
   output logic [63:0] track_confirmed,
   output logic        stat_track_busy,
-  output logic        track_wake
+  output logic        track_wake,
+  output logic        backlog_full
 );
 
   typedef enum logic [3:0] {
@@ -167,6 +168,13 @@
   assign sweep_pending = maps_done != next_map;
   assign head_current = head_valid && (!sweep_pending || head_map == next_map);
 
+  // Four ended maps waiting for their sweep hold every parameter slot, so the sequencer must
+  // not start another second pulse until the oldest of them has been swept. No more than four
+  // can wait, because a map ends only after its second pulse has started, so four waiting is
+  // the case where the counts differ and agree in their two low bits. The compare has no
+  // carry chain, since it sits in front of the sequencer's start condition.
+  assign backlog_full = maps_done[1:0] == next_map[1:0] && maps_done[11:2] != next_map[11:2];
+
   // map parameters
   // The parameters of next_map are taken from its slot when the unit starts the map, at its
   // first detection or its sweep, and held until the sweep ends.
