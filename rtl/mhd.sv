// Meteor-head echo detector
module mhd #(
  parameter int LANES = 7
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [23:0] s_data,
  input  logic        s_valid,
  input  logic        s_start,

  output logic [63:0] t_data,
  output logic        t_valid,
  input  logic        t_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  mhd_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  mhd_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_sync_n)
  );

  // Root clock gates
  logic cg_bank_en;
  logic cg_integ_en;
  logic cg_track_en;
  logic cg_coef_en;
  logic clk_bank;
  logic clk_integ;
  logic clk_track;
  logic clk_coef;

  mhd_clock_gate u_cg_bank (
    .clk_in  (core_clk),
    .enable  (cg_bank_en),
    .scan_en (scan_en),
    .clk_out (clk_bank)
  );

  mhd_clock_gate u_cg_integ (
    .clk_in  (core_clk),
    .enable  (cg_integ_en),
    .scan_en (scan_en),
    .clk_out (clk_integ)
  );

  mhd_clock_gate u_cg_track (
    .clk_in  (core_clk),
    .enable  (cg_track_en),
    .scan_en (scan_en),
    .clk_out (clk_track)
  );

  mhd_clock_gate u_cg_coef (
    .clk_in  (core_clk),
    .enable  (cg_coef_en),
    .scan_en (scan_en),
    .clk_out (clk_coef)
  );

  // Configuration and status
  logic          access_valid;
  logic          access_write;
  logic [11:2]   access_addr;
  logic [31:0]   access_wdata;
  logic          access_done;
  logic [31:0]   access_rdata;
  logic          access_error;

  logic          cfg_enable;
  logic [7:0]    cfg_lane_mask;
  logic [1:0]    cfg_pass_mask;
  logic [5:0]    cfg_code_len;
  logic [3:0]    cfg_shift;
  logic [11:0]   cfg_thresh_scale;
  logic [31:0]   cfg_nf_init;
  logic [7:0]    cfg_gate_win;
  logic [3:0]    cfg_bin_win;
  logic [3:0]    cfg_confirm_hits;
  logic [3:0]    cfg_drop_misses;
  logic [15:0]   cfg_pair_gap;
  logic [319:0]  cfg_phasor;

  logic          stat_busy;
  logic          stat_pair_pending;
  logic          ev_pulse_done;
  logic          ev_pulse_dropped;
  logic          ev_overflow;
  logic [15:0]   pulse_cycles_last;
  logic [15:0]   pulse_cycles_max;
  logic          ev_map_done;
  logic [31:0]   noise_floor;
  logic [15:0]   detect_count;
  logic          detect_busy;
  logic          ev_det_dropped;
  logic [63:0]   track_valid;
  logic [63:0]   track_confirmed;
  logic          stat_track_busy;

  logic          coef_win_req;
  logic          coef_win_write;
  logic          coef_win_sel;
  logic [5:0]    coef_win_addr;
  logic          coef_win_half;
  logic [31:0]   coef_win_wdata;
  logic          coef_win_ack;
  logic [31:0]   coef_win_rdata;

  logic          trk_win_req;
  logic [7:0]    trk_win_addr;
  logic          trk_win_half;
  logic          trk_win_ack;
  logic [31:0]   trk_win_rdata;

  mhd_apb u_apb (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_sync_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr[11:2]),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  mhd_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .cfg_enable        (cfg_enable),
    .cfg_lane_mask     (cfg_lane_mask),
    .cfg_pass_mask     (cfg_pass_mask),
    .cfg_code_len      (cfg_code_len),
    .cfg_shift         (cfg_shift),
    .cfg_thresh_scale  (cfg_thresh_scale),
    .cfg_nf_init       (cfg_nf_init),
    .cfg_gate_win      (cfg_gate_win),
    .cfg_bin_win       (cfg_bin_win),
    .cfg_confirm_hits  (cfg_confirm_hits),
    .cfg_drop_misses   (cfg_drop_misses),
    .cfg_pair_gap      (cfg_pair_gap),
    .cfg_phasor        (cfg_phasor),
    .stat_busy         (stat_busy),
    .stat_pair_pending (stat_pair_pending),
    .ev_pulse_done     (ev_pulse_done),
    .ev_pulse_dropped  (ev_pulse_dropped),
    .ev_overflow       (ev_overflow),
    .pulse_cycles_last (pulse_cycles_last),
    .pulse_cycles_max  (pulse_cycles_max),
    .ev_map_done       (ev_map_done),
    .noise_floor       (noise_floor),
    .detect_count      (detect_count),
    .detect_busy       (detect_busy),
    .ev_det_dropped    (ev_det_dropped),
    .track_valid       (track_valid),
    .track_confirmed   (track_confirmed),
    .stat_track_busy   (stat_track_busy),
    .coef_win_req      (coef_win_req),
    .coef_win_write    (coef_win_write),
    .coef_win_sel      (coef_win_sel),
    .coef_win_addr     (coef_win_addr),
    .coef_win_half     (coef_win_half),
    .coef_win_wdata    (coef_win_wdata),
    .coef_win_ack      (coef_win_ack),
    .coef_win_rdata    (coef_win_rdata),
    .trk_win_req       (trk_win_req),
    .trk_win_addr      (trk_win_addr),
    .trk_win_half      (trk_win_half),
    .trk_win_ack       (trk_win_ack),
    .trk_win_rdata     (trk_win_rdata)
  );

  // Ingest and echo history
  logic          write_req;
  logic [8:0]    write_addr;
  logic [47:0]   write_data;
  logic [1:0]    write_mask;
  logic          write_grant;
  logic          pulse_start;
  logic          pulse_complete;
  logic          complete_half;
  logic          pulse_written;
  logic          written_half;
  logic          last_waiting;
  logic [1:0]    half_busy;

  logic          read_req;
  logic [8:0]    read_addr;
  logic          chip_valid;
  logic          chip_odd;

  logic          echo_men;
  logic          echo_wen;
  logic          echo_ren;
  logic [8:0]    echo_addr;
  logic [63:0]   echo_din;
  logic [63:0]   echo_bm;
  logic [63:0]   echo_dout;
  logic [23:0]   sample;

  mhd_ingest u_ingest (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .s_data           (s_data),
    .s_valid          (s_valid),
    .s_start          (s_start),
    .cfg_enable       (cfg_enable),
    .half_busy        (half_busy),
    .write_req        (write_req),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .write_grant      (write_grant),
    .pulse_start      (pulse_start),
    .pulse_complete   (pulse_complete),
    .complete_half    (complete_half),
    .pulse_written    (pulse_written),
    .written_half     (written_half),
    .last_waiting     (last_waiting),
    .ev_pulse_dropped (ev_pulse_dropped),
    .ev_overflow      (ev_overflow)
  );

  mhd_echo_read u_echo_read (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .read_req    (read_req),
    .read_addr   (read_addr),
    .chip_valid  (chip_valid),
    .chip_odd    (chip_odd),
    .write_req   (write_req),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .write_mask  (write_mask),
    .write_grant (write_grant),
    .echo_men    (echo_men),
    .echo_wen    (echo_wen),
    .echo_ren    (echo_ren),
    .echo_addr   (echo_addr),
    .echo_din    (echo_din),
    .echo_bm     (echo_bm),
    .echo_dout   (echo_dout[47:0]),
    .sample      (sample)
  );

  mhd_sram_512x64 u_echo (
    .clk  (core_clk),
    .men  (echo_men),
    .wen  (echo_wen),
    .ren  (echo_ren),
    .addr (echo_addr),
    .din  (echo_din),
    .bm   (echo_bm),
    .dout (echo_dout)
  );

  // Sequencer and coefficient memories
  logic [LANES-1:0]       lane_on;
  logic [3:0]             stage_load;
  logic                   acc_first;
  logic                   hold_load;
  logic                   tag_pass;
  logic [7:0]             tag_gate;
  logic                   tag_second;
  logic                   tag_last;

  logic [1:0]             coef_men;
  logic [1:0]             coef_wen;
  logic [1:0]             coef_ren;
  logic [5:0]             coef_addr;
  logic [31:0]            coef_din;
  logic                   coef_mask_low;
  logic                   coef_mask_high;
  logic [1:0][63:0]       coef_dout;
  logic [1:0][63:0]       coef_word;

  logic                   drain_busy;
  logic                   scale_busy;
  logic                   rotate_busy;
  logic                   integrate_busy;
  logic                   pulse_done;
  logic                   track_wake;

  logic                   map_start;
  logic [11:0]            map_thresh_scale;
  logic                   map_nf_reinit;
  logic [12:0]            map_cells;
  logic                   map_end;
  logic [7:0]             map_gate_win;
  logic [3:0]             map_bin_win;
  logic [3:0]             map_confirm_hits;
  logic [3:0]             map_drop_misses;

  mhd_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .clk_coef          (clk_coef),
    .cfg_enable        (cfg_enable),
    .cfg_lane_mask     (cfg_lane_mask),
    .cfg_pass_mask     (cfg_pass_mask),
    .cfg_code_len      (cfg_code_len),
    .cfg_thresh_scale  (cfg_thresh_scale),
    .cfg_gate_win      (cfg_gate_win),
    .cfg_bin_win       (cfg_bin_win),
    .cfg_confirm_hits  (cfg_confirm_hits),
    .cfg_drop_misses   (cfg_drop_misses),
    .cfg_pair_gap      (cfg_pair_gap),
    .pulse_start       (pulse_start),
    .pulse_complete    (pulse_complete),
    .complete_half     (complete_half),
    .pulse_written     (pulse_written),
    .written_half      (written_half),
    .last_waiting      (last_waiting),
    .pulse_dropped     (ev_pulse_dropped),
    .half_busy         (half_busy),
    .read_req          (read_req),
    .read_addr         (read_addr),
    .chip_valid        (chip_valid),
    .chip_odd          (chip_odd),
    .lane_on           (lane_on),
    .stage_load        (stage_load),
    .acc_first         (acc_first),
    .hold_load         (hold_load),
    .tag_pass          (tag_pass),
    .tag_gate          (tag_gate),
    .tag_second        (tag_second),
    .tag_last          (tag_last),
    .coef_men          (coef_men),
    .coef_wen          (coef_wen),
    .coef_ren          (coef_ren),
    .coef_addr         (coef_addr),
    .coef_din          (coef_din),
    .coef_mask_low     (coef_mask_low),
    .coef_mask_high    (coef_mask_high),
    .coef_dout         (coef_dout),
    .coef_word         (coef_word),
    .coef_win_req      (coef_win_req),
    .coef_win_write    (coef_win_write),
    .coef_win_sel      (coef_win_sel),
    .coef_win_addr     (coef_win_addr),
    .coef_win_half     (coef_win_half),
    .coef_win_wdata    (coef_win_wdata),
    .coef_win_ack      (coef_win_ack),
    .coef_win_rdata    (coef_win_rdata),
    .drain_busy        (drain_busy),
    .scale_busy        (scale_busy),
    .rotate_busy       (rotate_busy),
    .integrate_busy    (integrate_busy),
    .pulse_done        (pulse_done),
    .detect_busy       (detect_busy),
    .track_wake        (track_wake),
    .cg_bank_en        (cg_bank_en),
    .cg_integ_en       (cg_integ_en),
    .cg_track_en       (cg_track_en),
    .cg_coef_en        (cg_coef_en),
    .stat_busy         (stat_busy),
    .stat_pair_pending (stat_pair_pending),
    .ev_pulse_done     (ev_pulse_done),
    .pulse_cycles_last (pulse_cycles_last),
    .pulse_cycles_max  (pulse_cycles_max),
    .map_start         (map_start),
    .map_thresh_scale  (map_thresh_scale),
    .map_nf_reinit     (map_nf_reinit),
    .map_cells         (map_cells),
    .map_gate_win      (map_gate_win),
    .map_bin_win       (map_bin_win),
    .map_confirm_hits  (map_confirm_hits),
    .map_drop_misses   (map_drop_misses)
  );

  mhd_sram_64x64 u_coef0 (
    .clk  (clk_coef),
    .men  (coef_men[0]),
    .wen  (coef_wen[0]),
    .ren  (coef_ren[0]),
    .addr (coef_addr),
    .din  ({2{coef_din}}),
    .bm   ({{32{coef_mask_high}}, {32{coef_mask_low}}}),
    .dout (coef_dout[0])
  );

  mhd_sram_64x64 u_coef1 (
    .clk  (clk_coef),
    .men  (coef_men[1]),
    .wen  (coef_wen[1]),
    .ren  (coef_ren[1]),
    .addr (coef_addr),
    .din  ({2{coef_din}}),
    .bm   ({{32{coef_mask_high}}, {32{coef_mask_low}}}),
    .dout (coef_dout[1])
  );

  // Replica bank
  // Lane k < 4 reads slot k of coefficient memory 0, lane k >= 4 reads slot 7 - k of memory 1.
  logic [LANES-1:0][23:0] acc_i;
  logic [LANES-1:0][23:0] acc_q;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int MEMORY = (k < 4) ? 0 : 1;
    localparam int SLOT = (k < 4) ? k : 7 - k;

    mhd_lane u_lane (
      .clk        (clk_bank),
      .rst_n      (core_rst_sync_n),
      .lane_on    (lane_on[k]),
      .stage_load (stage_load),
      .acc_first  (acc_first),
      .sample     (sample),
      .coef_i     (coef_word[MEMORY][16 * SLOT +: 6]),
      .coef_q     (coef_word[MEMORY][16 * SLOT + 8 +: 6]),
      .acc_i      (acc_i[k]),
      .acc_q      (acc_q[k])
    );
  end

  logic        drain_valid;
  logic [23:0] drain_i;
  logic [23:0] drain_q;
  logic [3:0]  drain_bin;
  logic [7:0]  drain_gate;
  logic        drain_second;
  logic        drain_last;

  mhd_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk        (clk_bank),
    .rst_n      (core_rst_sync_n),
    .hold_load  (hold_load),
    .lane_on    (lane_on),
    .acc_i      (acc_i),
    .acc_q      (acc_q),
    .tag_pass   (tag_pass),
    .tag_gate   (tag_gate),
    .tag_second (tag_second),
    .tag_last   (tag_last),
    .out_valid  (drain_valid),
    .out_i      (drain_i),
    .out_q      (drain_q),
    .out_bin    (drain_bin),
    .out_gate   (drain_gate),
    .out_second (drain_second),
    .out_last   (drain_last),
    .busy       (drain_busy)
  );

  logic        scaled_valid;
  logic [15:0] scaled_i;
  logic [15:0] scaled_q;
  logic [3:0]  scaled_bin;
  logic [7:0]  scaled_gate;
  logic        scaled_second;
  logic        scaled_last;
  logic [9:0]  phasor_i;
  logic [9:0]  phasor_q;

  mhd_scale u_scale (
    .clk          (clk_bank),
    .rst_n        (core_rst_sync_n),
    .cfg_shift    (cfg_shift),
    .cfg_phasor   (cfg_phasor),
    .in_valid     (drain_valid),
    .in_i         (drain_i),
    .in_q         (drain_q),
    .in_bin       (drain_bin),
    .in_gate      (drain_gate),
    .in_second    (drain_second),
    .in_last      (drain_last),
    .out_valid    (scaled_valid),
    .out_i        (scaled_i),
    .out_q        (scaled_q),
    .out_bin      (scaled_bin),
    .out_gate     (scaled_gate),
    .out_second   (scaled_second),
    .out_last     (scaled_last),
    .out_phasor_i (phasor_i),
    .out_phasor_q (phasor_q),
    .busy         (scale_busy)
  );

  // Rotation and integration
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;

  mhd_rotate u_rotate (
    .clk      (clk_integ),
    .rst_n    (core_rst_sync_n),
    .in_valid (scaled_valid & scaled_second),
    .in_i     (scaled_i),
    .in_q     (scaled_q),
    .phasor_i (phasor_i),
    .phasor_q (phasor_q),
    .out_i    (rotated_i),
    .out_q    (rotated_q),
    .busy     (rotate_busy)
  );

  logic [3:0]       int_men;
  logic [3:0]       int_wen;
  logic [3:0]       int_ren;
  logic [8:0]       int_addr;
  logic [31:0]      int_din;
  logic             int_mask_low;
  logic             int_mask_high;
  logic [3:0][63:0] int_dout;

  logic             tot_valid;
  logic [15:0]      tot_i;
  logic [15:0]      tot_q;
  logic [7:0]       tot_gate;
  logic [3:0]       tot_bin;

  mhd_integrate u_integrate (
    .clk            (clk_integ),
    .rst_n          (core_rst_sync_n),
    .in_valid       (scaled_valid),
    .in_i           (scaled_i),
    .in_q           (scaled_q),
    .in_bin         (scaled_bin),
    .in_gate        (scaled_gate),
    .in_second      (scaled_second),
    .in_last        (scaled_last),
    .rot_i          (rotated_i),
    .rot_q          (rotated_q),
    .bank_men       (int_men),
    .bank_wen       (int_wen),
    .bank_ren       (int_ren),
    .bank_addr      (int_addr),
    .bank_din       (int_din),
    .bank_mask_low  (int_mask_low),
    .bank_mask_high (int_mask_high),
    .bank_dout      (int_dout),
    .tot_valid      (tot_valid),
    .tot_i          (tot_i),
    .tot_q          (tot_q),
    .tot_gate       (tot_gate),
    .tot_bin        (tot_bin),
    .map_end        (map_end),
    .pulse_done     (pulse_done),
    .busy           (integrate_busy)
  );

  mhd_sram_512x64 u_int0 (
    .clk  (clk_integ),
    .men  (int_men[0]),
    .wen  (int_wen[0]),
    .ren  (int_ren[0]),
    .addr (int_addr),
    .din  ({2{int_din}}),
    .bm   ({{32{int_mask_high}}, {32{int_mask_low}}}),
    .dout (int_dout[0])
  );

  mhd_sram_512x64 u_int1 (
    .clk  (clk_integ),
    .men  (int_men[1]),
    .wen  (int_wen[1]),
    .ren  (int_ren[1]),
    .addr (int_addr),
    .din  ({2{int_din}}),
    .bm   ({{32{int_mask_high}}, {32{int_mask_low}}}),
    .dout (int_dout[1])
  );

  mhd_sram_512x64 u_int2 (
    .clk  (clk_integ),
    .men  (int_men[2]),
    .wen  (int_wen[2]),
    .ren  (int_ren[2]),
    .addr (int_addr),
    .din  ({2{int_din}}),
    .bm   ({{32{int_mask_high}}, {32{int_mask_low}}}),
    .dout (int_dout[2])
  );

  mhd_sram_512x64 u_int3 (
    .clk  (clk_integ),
    .men  (int_men[3]),
    .wen  (int_wen[3]),
    .ren  (int_ren[3]),
    .addr (int_addr),
    .din  ({2{int_din}}),
    .bm   ({{32{int_mask_high}}, {32{int_mask_low}}}),
    .dout (int_dout[3])
  );

  // Detection and tracks
  logic        det_valid;
  logic [7:0]  det_gate;
  logic [3:0]  det_bin;
  logic [31:0] det_power;
  logic [11:0] det_map;
  logic        det_map_done;
  logic [11:0] det_done_map;

  mhd_detect u_detect (
    .clk              (clk_integ),
    .rst_n            (core_rst_sync_n),
    .tot_valid        (tot_valid),
    .tot_i            (tot_i),
    .tot_q            (tot_q),
    .tot_gate         (tot_gate),
    .tot_bin          (tot_bin),
    .map_start        (map_start),
    .map_thresh_scale (map_thresh_scale),
    .map_nf_reinit    (map_nf_reinit),
    .map_cells        (map_cells),
    .map_end          (map_end),
    .cfg_nf_init      (cfg_nf_init),
    .det_valid        (det_valid),
    .det_gate         (det_gate),
    .det_bin          (det_bin),
    .det_power        (det_power),
    .det_map          (det_map),
    .det_map_done     (det_map_done),
    .det_done_map     (det_done_map),
    .ev_map_done      (ev_map_done),
    .noise_floor      (noise_floor),
    .detect_count     (detect_count),
    .detect_busy      (detect_busy)
  );

  logic        trk_mem_men;
  logic        trk_mem_wen;
  logic        trk_mem_ren;
  logic [7:0]  trk_mem_addr;
  logic [63:0] trk_mem_din;
  logic [63:0] trk_mem_bm;
  logic [63:0] trk_mem_dout;

  mhd_track u_track_unit (
    .clk             (clk_track),
    .clk_free        (core_clk),
    .clk_write       (clk_integ),
    .rst_n           (core_rst_sync_n),
    .det_valid       (det_valid),
    .det_gate        (det_gate),
    .det_bin         (det_bin),
    .det_power       (det_power),
    .det_map         (det_map),
    .det_map_done    (det_map_done),
    .det_done_map    (det_done_map),
    .map_start        (map_start),
    .map_gate_win     (map_gate_win),
    .map_bin_win      (map_bin_win),
    .map_confirm_hits (map_confirm_hits),
    .map_drop_misses  (map_drop_misses),
    .trk_win_req     (trk_win_req),
    .trk_win_addr    (trk_win_addr),
    .trk_win_half    (trk_win_half),
    .trk_win_ack     (trk_win_ack),
    .trk_win_rdata   (trk_win_rdata),
    .trk_mem_men     (trk_mem_men),
    .trk_mem_wen     (trk_mem_wen),
    .trk_mem_ren     (trk_mem_ren),
    .trk_mem_addr    (trk_mem_addr),
    .trk_mem_din     (trk_mem_din),
    .trk_mem_bm      (trk_mem_bm),
    .trk_mem_dout    (trk_mem_dout),
    .t_data          (t_data),
    .t_valid         (t_valid),
    .t_ready         (t_ready),
    .ev_det_dropped  (ev_det_dropped),
    .track_valid     (track_valid),
    .track_confirmed (track_confirmed),
    .stat_track_busy (stat_track_busy),
    .track_wake      (track_wake)
  );

  mhd_sram_256x64 u_track (
    .clk  (clk_track),
    .men  (trk_mem_men),
    .wen  (trk_mem_wen),
    .ren  (trk_mem_ren),
    .addr (trk_mem_addr),
    .din  (trk_mem_din),
    .bm   (trk_mem_bm),
    .dout (trk_mem_dout)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
