// Register file of the detector, on the free core clock.
// Each access from the APB crossing is decoded and checked in the cycle it arrives. Register
// accesses answer in that cycle, while window accesses raise a request to the coefficient or
// track memory and answer with its acknowledge. Configuration goes out as live values and the
// sequencer takes the shadow copies.
module mhd_regs #(
  parameter int LANES = 7
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          access_valid,
  input  logic          access_write,
  input  logic [11:2]   access_addr,
  input  logic [31:0]   access_wdata,
  output logic          access_done,
  output logic [31:0]   access_rdata,
  output logic          access_error,

  output logic          cfg_enable,
  output logic [7:0]    cfg_lane_mask,
  output logic [1:0]    cfg_pass_mask,
  output logic [5:0]    cfg_code_len,
  output logic [3:0]    cfg_shift,
  output logic [11:0]   cfg_thresh_scale,
  output logic [31:0]   cfg_nf_init,
  output logic [7:0]    cfg_gate_win,
  output logic [3:0]    cfg_bin_win,
  output logic [3:0]    cfg_confirm_hits,
  output logic [3:0]    cfg_drop_misses,
  output logic [15:0]   cfg_pair_gap,
  output logic [319:0]  cfg_phasor,

  input  logic          stat_busy,
  input  logic          stat_pair_pending,
  input  logic          ev_pulse_done,
  input  logic          ev_pulse_dropped,
  input  logic          ev_overflow,
  input  logic [15:0]   pulse_cycles_last,
  input  logic [15:0]   pulse_cycles_max,

  input  logic          ev_map_done,
  input  logic [31:0]   noise_floor,
  input  logic [15:0]   detect_count,
  input  logic          detect_busy,

  input  logic          ev_det_dropped,
  input  logic [63:0]   track_valid,
  input  logic [63:0]   track_confirmed,
  input  logic          stat_track_busy,

  output logic          coef_win_req,
  output logic          coef_win_write,
  output logic          coef_win_sel,
  output logic [5:0]    coef_win_addr,
  output logic          coef_win_half,
  output logic [31:0]   coef_win_wdata,
  input  logic          coef_win_ack,
  input  logic [31:0]   coef_win_rdata,

  output logic          trk_win_req,
  output logic [7:0]    trk_win_addr,
  output logic          trk_win_half,
  input  logic          trk_win_ack,
  input  logic [31:0]   trk_win_rdata
);

  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] CODE_ADDR = 12'h004;
  localparam logic [11:0] THRESH_ADDR = 12'h008;
  localparam logic [11:0] NF_INIT_ADDR = 12'h00C;
  localparam logic [11:0] TRACK_CFG_ADDR = 12'h010;
  localparam logic [11:0] PAIR_GAP_ADDR = 12'h014;
  localparam logic [11:0] STATUS_ADDR = 12'h020;
  localparam logic [11:0] COUNTS_ADDR = 12'h024;
  localparam logic [11:0] DROPS_ADDR = 12'h028;
  localparam logic [11:0] NOISE_FLOOR_ADDR = 12'h02C;
  localparam logic [11:0] DETECT_COUNT_ADDR = 12'h030;
  localparam logic [11:0] PULSE_CYCLES_ADDR = 12'h034;
  localparam logic [11:0] TRACK_VALID_LOW_ADDR = 12'h038;
  localparam logic [11:0] TRACK_VALID_HIGH_ADDR = 12'h03C;
  localparam logic [11:0] TRACK_CONF_LOW_ADDR = 12'h040;
  localparam logic [11:0] TRACK_CONF_HIGH_ADDR = 12'h044;

  localparam logic [19:0] PHASOR_RESET = {10'd0, 10'd511};

  logic [11:0] byte_addr;
  logic        select_ctrl;
  logic        select_code;
  logic        select_thresh;
  logic        select_nf_init;
  logic        select_track_cfg;
  logic        select_pair_gap;
  logic        select_status;
  logic        select_phasor;
  logic        select_coef_window;
  logic        select_track_window;
  logic        select_read_only;
  logic        mapped;

  logic        ctrl_in_range;
  logic        code_in_range;
  logic        thresh_in_range;
  logic        nf_init_in_range;
  logic        track_cfg_in_range;
  logic        pair_gap_in_range;
  logic        out_of_range;

  logic        busy;
  logic        disabled;
  logic        locked;
  logic        error;
  logic        register_write;
  logic        coef_start;
  logic        track_start;
  logic [31:0] register_rdata;

  logic        overflow;
  logic [15:0] pulse_count;
  logic [15:0] map_count;
  logic [15:0] pulse_drop_count;
  logic [15:0] detection_drop_count;
  logic [19:0] phasor [16];

  // Address decode
  assign byte_addr = {access_addr, 2'b00};
  assign select_ctrl = byte_addr == CTRL_ADDR;
  assign select_code = byte_addr == CODE_ADDR;
  assign select_thresh = byte_addr == THRESH_ADDR;
  assign select_nf_init = byte_addr == NF_INIT_ADDR;
  assign select_track_cfg = byte_addr == TRACK_CFG_ADDR;
  assign select_pair_gap = byte_addr == PAIR_GAP_ADDR;
  assign select_status = byte_addr == STATUS_ADDR;
  assign select_phasor = byte_addr[11:6] == 6'b000010;
  assign select_coef_window = byte_addr[11:10] == 2'b01;
  assign select_track_window = byte_addr[11];

  assign select_read_only = (byte_addr == COUNTS_ADDR)
                         || (byte_addr == DROPS_ADDR)
                         || (byte_addr == NOISE_FLOOR_ADDR)
                         || (byte_addr == DETECT_COUNT_ADDR)
                         || (byte_addr == PULSE_CYCLES_ADDR)
                         || (byte_addr == TRACK_VALID_LOW_ADDR)
                         || (byte_addr == TRACK_VALID_HIGH_ADDR)
                         || (byte_addr == TRACK_CONF_LOW_ADDR)
                         || (byte_addr == TRACK_CONF_HIGH_ADDR)
                         || select_track_window;

  assign mapped = select_ctrl
               || select_code
               || select_thresh
               || select_nf_init
               || select_track_cfg
               || select_pair_gap
               || select_status
               || select_phasor
               || select_coef_window
               || select_read_only;

  // Field ranges
  // Mask bits of lanes that are not built read 0, and a mask must keep one built lane.
  localparam logic [7:0] LANES_BUILT = 8'((1 << LANES) - 1);

  assign ctrl_in_range = ((access_wdata[15:8] & LANES_BUILT) != 8'd0) && (access_wdata[17:16] != 2'd0);
  assign code_in_range = (access_wdata[5:0] >= 6'd8) && (access_wdata[5:0] <= 6'd32) && (access_wdata[11:8] <= 4'd8);
  assign thresh_in_range = access_wdata[11:0] >= 12'd32;
  assign nf_init_in_range = access_wdata != 32'd0;
  assign track_cfg_in_range = (access_wdata[15:12] != 4'd0) && (access_wdata[19:16] != 4'd0);
  assign pair_gap_in_range = access_wdata[15:0] != 16'd0;

  assign out_of_range = (select_ctrl && !ctrl_in_range)
                     || (select_code && !code_in_range)
                     || (select_thresh && !thresh_in_range)
                     || (select_nf_init && !nf_init_in_range)
                     || (select_track_cfg && !track_cfg_in_range)
                     || (select_pair_gap && !pair_gap_in_range);

  // Access checks
  // Protected words take writes only while disabled, and the coefficient window is closed to
  // reads as well, because the sequencer owns the coefficient memories while enabled.
  assign busy = stat_busy || detect_busy;
  assign disabled = !cfg_enable && !busy;
  assign locked = !disabled && ((access_write && (select_code || select_phasor)) || select_coef_window);
  assign error = !mapped || (access_write && (select_read_only || out_of_range)) || locked;

  assign register_write = access_valid && access_write && !error;
  assign coef_start = access_valid && select_coef_window && !error;
  assign track_start = access_valid && select_track_window && !error;

  // Control and detection registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_lane_mask <= LANES_BUILT;
      cfg_pass_mask <= 2'd3;
    end else if (register_write && select_ctrl) begin
      cfg_enable <= access_wdata[0];
      cfg_lane_mask <= access_wdata[15:8] & LANES_BUILT;
      cfg_pass_mask <= access_wdata[17:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_code_len <= 6'd32;
      cfg_shift <= 4'd0;
    end else if (register_write && select_code) begin
      cfg_code_len <= access_wdata[5:0];
      cfg_shift <= access_wdata[11:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_thresh_scale <= 12'd160;
    end else if (register_write && select_thresh) begin
      cfg_thresh_scale <= access_wdata[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_nf_init <= 32'd1024;
    end else if (register_write && select_nf_init) begin
      cfg_nf_init <= access_wdata;
    end
  end

  // Tracking registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gate_win <= 8'd2;
      cfg_bin_win <= 4'd1;
      cfg_confirm_hits <= 4'd3;
      cfg_drop_misses <= 4'd3;
    end else if (register_write && select_track_cfg) begin
      cfg_gate_win <= access_wdata[7:0];
      cfg_bin_win <= access_wdata[11:8];
      cfg_confirm_hits <= access_wdata[15:12];
      cfg_drop_misses <= access_wdata[19:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pair_gap <= 16'd1600;
    end else if (register_write && select_pair_gap) begin
      cfg_pair_gap <= access_wdata[15:0];
    end
  end

  // Phasors
  for (genvar b = 0; b < 16; b++) begin : g_phasor
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phasor[b] <= PHASOR_RESET;
      end else if (register_write && select_phasor && (access_addr[5:2] == 4'(b))) begin
        phasor[b] <= {access_wdata[25:16], access_wdata[9:0]};
      end
    end

    assign cfg_phasor[20*b +: 20] = phasor[b];
  end

  // Sticky overflow
  // A new overflow in the cycle of a write of 1 keeps the bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (ev_overflow) begin
      overflow <= 1'b1;
    end else if (register_write && select_status && access_wdata[1]) begin
      overflow <= 1'b0;
    end
  end

  // Event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_count <= 16'd0;
    end else if (ev_pulse_done) begin
      pulse_count <= pulse_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_count <= 16'd0;
    end else if (ev_map_done) begin
      map_count <= map_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_drop_count <= 16'd0;
    end else if (ev_pulse_dropped) begin
      pulse_drop_count <= pulse_drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detection_drop_count <= 16'd0;
    end else if (ev_det_dropped) begin
      detection_drop_count <= detection_drop_count + 16'd1;
    end
  end

  // Read data
  always_comb begin
    register_rdata = 32'd0;
    case (byte_addr)
      CTRL_ADDR: register_rdata = {14'd0, cfg_pass_mask, cfg_lane_mask, 7'd0, cfg_enable};
      CODE_ADDR: register_rdata = {20'd0, cfg_shift, 2'd0, cfg_code_len};
      THRESH_ADDR: register_rdata = {20'd0, cfg_thresh_scale};
      NF_INIT_ADDR: register_rdata = cfg_nf_init;
      TRACK_CFG_ADDR: register_rdata = {12'd0, cfg_drop_misses, cfg_confirm_hits, cfg_bin_win, cfg_gate_win};
      PAIR_GAP_ADDR: register_rdata = {16'd0, cfg_pair_gap};
      STATUS_ADDR: register_rdata = {28'd0, stat_track_busy, stat_pair_pending, overflow, busy};
      COUNTS_ADDR: register_rdata = {map_count, pulse_count};
      DROPS_ADDR: register_rdata = {detection_drop_count, pulse_drop_count};
      NOISE_FLOOR_ADDR: register_rdata = noise_floor;
      DETECT_COUNT_ADDR: register_rdata = {16'd0, detect_count};
      PULSE_CYCLES_ADDR: register_rdata = {pulse_cycles_max, pulse_cycles_last};
      TRACK_VALID_LOW_ADDR: register_rdata = track_valid[31:0];
      TRACK_VALID_HIGH_ADDR: register_rdata = track_valid[63:32];
      TRACK_CONF_LOW_ADDR: register_rdata = track_confirmed[31:0];
      TRACK_CONF_HIGH_ADDR: register_rdata = track_confirmed[63:32];
      default: begin
        if (select_phasor) begin
          register_rdata = {6'd0, phasor[access_addr[5:2]][19:10], 6'd0, phasor[access_addr[5:2]][9:0]};
        end
      end
    endcase
  end

  // Window requests
  // The window fields come straight from the crossing's copy of the access, which holds until
  // the next access, so they stay stable for as long as a request is up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_win_req <= 1'b0;
    end else if (coef_start) begin
      coef_win_req <= 1'b1;
    end else if (coef_win_ack) begin
      coef_win_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_win_req <= 1'b0;
    end else if (track_start) begin
      trk_win_req <= 1'b1;
    end else if (trk_win_ack) begin
      trk_win_req <= 1'b0;
    end
  end

  assign coef_win_write = access_write;
  assign coef_win_sel = access_addr[9];
  assign coef_win_addr = access_addr[8:3];
  assign coef_win_half = access_addr[2];
  assign coef_win_wdata = access_wdata;
  assign trk_win_addr = access_addr[10:3];
  assign trk_win_half = access_addr[2];

  // Answer to the crossing
  assign access_done = (access_valid && !coef_start && !track_start)
                    || (coef_win_req && coef_win_ack)
                    || (trk_win_req && trk_win_ack);
  assign access_error = access_valid && error;

  always_comb begin
    if (coef_win_req) begin
      access_rdata = coef_win_rdata;
    end else if (trk_win_req) begin
      access_rdata = trk_win_rdata;
    end else begin
      access_rdata = register_rdata;
    end
  end

endmodule
