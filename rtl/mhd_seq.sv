// Pulse sequencer. It queues complete pulses by echo-history half, pairs them, takes the shadow
// copies when a first pulse starts, and steps pass, gate and chip, one chip a cycle, issuing the
// echo and coefficient reads and the lane, drain and detector controls. It also serves the
// coefficient window, measures each pulse and drives the four root clock-gate enables.
module mhd_seq #(
  parameter int LANES = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_coef,

  input  logic             cfg_enable,
  input  logic [7:0]       cfg_lane_mask,
  input  logic [1:0]       cfg_pass_mask,
  input  logic [5:0]       cfg_code_len,
  input  logic [11:0]      cfg_thresh_scale,
  input  logic [7:0]       cfg_gate_win,
  input  logic [3:0]       cfg_bin_win,
  input  logic [3:0]       cfg_confirm_hits,
  input  logic [3:0]       cfg_drop_misses,
  input  logic [15:0]      cfg_pair_gap,

  input  logic             pulse_start,
  input  logic             pulse_complete,
  input  logic             complete_half,
  input  logic             pulse_written,
  input  logic             written_half,
  input  logic             last_waiting,
  input  logic             pulse_dropped,
  output logic [1:0]       half_busy,

  output logic             read_req,
  output logic [8:0]       read_addr,
  output logic             chip_valid,
  output logic             chip_odd,

  output logic [LANES-1:0] lane_on,
  output logic [3:0]       stage_load,
  output logic             acc_first,
  output logic             hold_load,
  output logic             tag_pass,
  output logic [7:0]       tag_gate,
  output logic             tag_second,
  output logic             tag_last,

  output logic [1:0]       coef_men,
  output logic [1:0]       coef_wen,
  output logic [1:0]       coef_ren,
  output logic [5:0]       coef_addr,
  output logic [31:0]      coef_din,
  output logic             coef_mask_low,
  output logic             coef_mask_high,
  input  logic [1:0][63:0] coef_dout,
  output logic [1:0][63:0] coef_word,

  input  logic             coef_win_req,
  input  logic             coef_win_write,
  input  logic             coef_win_sel,
  input  logic [5:0]       coef_win_addr,
  input  logic             coef_win_half,
  input  logic [31:0]      coef_win_wdata,
  output logic             coef_win_ack,
  output logic [31:0]      coef_win_rdata,

  input  logic             drain_busy,
  input  logic             scale_busy,
  input  logic             rotate_busy,
  input  logic             integrate_busy,
  input  logic             pulse_done,
  input  logic             detect_busy,
  input  logic             track_wake,

  output logic             cg_bank_en,
  output logic             cg_integ_en,
  output logic             cg_track_en,
  output logic             cg_coef_en,

  output logic             stat_busy,
  output logic             stat_pair_pending,
  output logic             ev_pulse_done,
  output logic [15:0]      pulse_cycles_last,
  output logic [15:0]      pulse_cycles_max,

  output logic             map_start,
  output logic [11:0]      map_thresh_scale,
  output logic             map_nf_reinit,
  output logic [12:0]      map_cells,

  output logic [7:0]       map_gate_win,
  output logic [3:0]       map_bin_win,
  output logic [3:0]       map_confirm_hits,
  output logic [3:0]       map_drop_misses
);

  localparam int TAIL_CYCLES = 8;

  typedef enum logic [2:0] {
    WINDOW_IDLE,
    WINDOW_ACCESS,
    WINDOW_READ,
    WINDOW_LAND,
    WINDOW_ACK,
    WINDOW_CLOSE
  } window_state_t;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int k = 0; k < 8; k++) begin
      count = count + 4'(bits[k]);
    end
    return count;
  endfunction

  logic [1:0]       ready;
  logic [1:0]       role_second;
  logic             next_half;
  logic             running;
  logic             run_half;
  logic             run_second;
  logic             start;
  logic             start_second;
  logic             start_pass0;
  logic [1:0]       in_flight;

  logic             expect_second;
  logic [19:0]      gap_left;
  logic             gap_ok;
  logic             enable_seen;
  logic             restart;

  logic [LANES-1:0] sh_lane_mask;
  logic [1:0]       sh_pass_mask;
  logic [11:0]      sh_thresh_scale;

  logic             pass;
  logic [7:0]       gate;
  logic [4:0]       chip;
  logic [8:0]       sample_index;
  logic [4:0]       chip_final;
  logic             chip_last;
  logic             gate_last;
  logic             pass_last;

  logic [8:1]       pipe_valid;
  logic [6:1]       pipe_first;
  logic [8:1]       pipe_last;
  logic [5:0]       pipe_coef_addr;
  logic             pipe_busy;

  logic [10:0]      tag_entry [2];
  logic             tag_write;
  logic             tag_read;

  logic             map_pending;
  logic             issue_map;
  logic             nf_reinit_pending;
  logic [LANES-1:0] map_lane_mask;
  logic [7:0]       sh_gate_win;
  logic [3:0]       sh_bin_win;
  logic [3:0]       sh_confirm_hits;
  logic [3:0]       sh_drop_misses;
  logic [1:0]       map_pass_mask;

  logic [15:0]      cycle_count [2];
  logic [1:0]       counting;
  logic             done_half;
  logic [15:0]      done_count;

  logic [3:0]       integ_tail;

  window_state_t    window_state;
  logic             window_issue;
  logic [1:0]       bank_read;
  logic [1:0]       window_access;
  logic [1:0][3:0]  slot_lane_on;

  // Pairing
  assign restart = pulse_dropped | (enable_seen & ~cfg_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_left <= '0;
      gap_ok <= 1'b0;
      enable_seen <= 1'b0;
      expect_second <= 1'b0;
      role_second <= '0;
    end else begin
      if (pulse_start) begin
        gap_left <= {cfg_pair_gap, 4'd0};
      end else if (gap_left != '0) begin
        gap_left <= gap_left - 20'd1;
      end
      if (pulse_start) begin
        gap_ok <= gap_left != '0;
      end
      enable_seen <= cfg_enable;
      if (restart) begin
        expect_second <= 1'b0;
      end else if (pulse_complete) begin
        expect_second <= ~(expect_second & gap_ok);
      end
      if (pulse_complete) begin
        role_second[complete_half] <= expect_second & gap_ok;
      end
    end
  end

  // Pulse queue
  assign pipe_busy = |pipe_valid;
  assign start = ~running & ~pipe_busy & ready[next_half];
  assign start_second = role_second[next_half];
  assign start_pass0 = start_second ? sh_pass_mask[0] : cfg_pass_mask[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
      next_half <= 1'b0;
      run_half <= 1'b0;
      run_second <= 1'b0;
      in_flight <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (pulse_written && written_half == 1'(h)) begin
          ready[h] <= 1'b1;
        end else if (start && next_half == 1'(h)) begin
          ready[h] <= 1'b0;
        end
      end
      if (start) begin
        next_half <= ~next_half;
        run_half <= next_half;
        run_second <= start_second;
      end
      in_flight <= in_flight + 2'(start) - 2'(pulse_done);
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_busy[h] = ready[h] | (running & (run_half == 1'(h)));
  end

  // Shadow copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sh_lane_mask <= '1;
      sh_pass_mask <= 2'b11;
      sh_thresh_scale <= 12'd160;
      sh_gate_win <= 8'd2;
      sh_bin_win <= 4'd1;
      sh_confirm_hits <= 4'd3;
      sh_drop_misses <= 4'd3;
    end else if (start && !start_second) begin
      sh_lane_mask <= cfg_lane_mask[LANES-1:0];
      sh_pass_mask <= cfg_pass_mask;
      sh_thresh_scale <= cfg_thresh_scale;
      sh_gate_win <= cfg_gate_win;
      sh_bin_win <= cfg_bin_win;
      sh_confirm_hits <= cfg_confirm_hits;
      sh_drop_misses <= cfg_drop_misses;
    end
  end

  assign lane_on = sh_lane_mask;

  // Pass, gate and chip
  assign chip_final = 5'(cfg_code_len - 6'd1);
  assign chip_last = chip == chip_final;
  assign gate_last = gate == 8'd255;
  assign pass_last = pass | ~sh_pass_mask[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass <= 1'b0;
      gate <= '0;
      chip <= '0;
      sample_index <= '0;
    end else if (start) begin
      running <= 1'b1;
      pass <= ~start_pass0;
      gate <= '0;
      chip <= '0;
      sample_index <= '0;
    end else if (running) begin
      if (!chip_last) begin
        chip <= chip + 5'd1;
        sample_index <= sample_index + 9'd1;
      end else begin
        chip <= '0;
        if (!gate_last) begin
          gate <= gate + 8'd1;
          sample_index <= 9'(gate) + 9'd1;
        end else if (!pass_last) begin
          pass <= 1'b1;
          gate <= '0;
          sample_index <= '0;
        end else begin
          running <= 1'b0;
        end
      end
    end
  end

  // Echo read, one word for every two chips
  assign read_req = running & ((chip == 5'd0) | ~sample_index[0]);
  assign read_addr = {run_half, sample_index[8:1]};
  assign chip_valid = running;
  assign chip_odd = sample_index[0];

  // Chip pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      pipe_last <= '0;
      pipe_coef_addr <= '0;
    end else begin
      pipe_valid <= {pipe_valid[7:1], running};
      pipe_first <= {pipe_first[5:1], running & (chip == 5'd0)};
      pipe_last <= {pipe_last[7:1], running & chip_last};
      if (running) begin
        pipe_coef_addr <= {pass, chip};
      end
    end
  end

  assign stage_load = pipe_valid[7:4];
  assign acc_first = pipe_first[6];
  assign hold_load = pipe_last[8];

  // Gate tags for the drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_entry[0] <= '0;
      tag_entry[1] <= '0;
      tag_write <= 1'b0;
      tag_read <= 1'b0;
    end else begin
      if (running && chip_last) begin
        tag_entry[tag_write] <= {pass, gate, run_second, gate_last & pass_last};
        tag_write <= ~tag_write;
      end
      if (hold_load) begin
        tag_read <= ~tag_read;
      end
    end
  end

  assign {tag_pass, tag_gate, tag_second, tag_last} = tag_entry[tag_read];

  // Coefficient memories
  // Memory 0 holds lanes 0 to 3 in slots 0 to 3, memory 1 holds lanes 7 down to 4. Both are
  // read at the same address, and the window uses one at a time, so they share the address,
  // data and mask registers.
  for (genvar s = 0; s < 4; s++) begin : g_slot_lane
    assign slot_lane_on[0][s] = sh_lane_mask[s];
    if (7 - s < LANES) begin : g_present
      assign slot_lane_on[1][s] = sh_lane_mask[7 - s];
    end else begin : g_absent
      assign slot_lane_on[1][s] = 1'b0;
    end
  end

  assign window_issue = (window_state == WINDOW_IDLE) & coef_win_req & ~running & ~pipe_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_addr <= '0;
      coef_mask_low <= 1'b0;
      coef_mask_high <= 1'b0;
    end else begin
      if (pipe_valid[1]) begin
        coef_addr <= pipe_coef_addr;
      end else if (window_issue) begin
        coef_addr <= coef_win_addr;
      end
      if (window_issue && coef_win_write) begin
        coef_mask_low <= ~coef_win_half;
        coef_mask_high <= coef_win_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_issue && coef_win_write) begin
      coef_din <= coef_win_wdata;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_coef
    assign bank_read[m] = pipe_valid[1] & |slot_lane_on[m];
    assign window_access[m] = window_issue & (coef_win_sel == 1'(m));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_men[m] <= 1'b0;
        coef_wen[m] <= 1'b0;
        coef_ren[m] <= 1'b0;
      end else begin
        coef_men[m] <= bank_read[m] | window_access[m];
        coef_wen[m] <= window_access[m] & coef_win_write;
        coef_ren[m] <= bank_read[m] | (window_access[m] & ~coef_win_write);
      end
    end

    // Read registers at the macro pins, on the coefficient clock
    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic load;

      assign load = (pipe_valid[3] & slot_lane_on[m][s])
                  | ((window_state == WINDOW_READ) & (coef_win_sel == 1'(m)));

      always_ff @(posedge clk_coef) begin
        if (load) begin
          coef_word[m][16 * s +: 16] <= coef_dout[m][16 * s +: 16];
        end
      end
    end
  end

  // Coefficient window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= WINDOW_IDLE;
      coef_win_ack <= 1'b0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (window_issue) begin
            window_state <= WINDOW_ACCESS;
          end
        end
        WINDOW_ACCESS: begin
          window_state <= WINDOW_READ;
        end
        WINDOW_READ: begin
          window_state <= WINDOW_LAND;
        end
        WINDOW_LAND: begin
          window_state <= WINDOW_ACK;
        end
        WINDOW_ACK: begin
          window_state <= WINDOW_CLOSE;
        end
        default: begin
          if (!coef_win_req) begin
            window_state <= WINDOW_IDLE;
          end
        end
      endcase
      coef_win_ack <= window_state == WINDOW_LAND;
    end
  end

  // The read registers hold the word from the landing until the window request falls.
  assign coef_win_rdata = coef_win_half ? coef_word[coef_win_sel][63:32] : coef_word[coef_win_sel][31:0];

  // Detector map controls
  // The map controls wait for the integration gate to be open, so the detector sees map_start.
  assign issue_map = map_pending & cg_integ_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_pending <= 1'b0;
      map_start <= 1'b0;
      map_thresh_scale <= 12'd160;
      map_nf_reinit <= 1'b1;
      map_cells <= '0;
      map_lane_mask <= '0;
      map_pass_mask <= '0;
      map_gate_win <= 8'd2;
      map_bin_win <= 4'd1;
      map_confirm_hits <= 4'd3;
      map_drop_misses <= 4'd3;
      nf_reinit_pending <= 1'b1;
    end else begin
      if (start && start_second) begin
        map_pending <= 1'b1;
      end else if (issue_map) begin
        map_pending <= 1'b0;
      end
      map_start <= issue_map;
      if (issue_map) begin
        map_thresh_scale <= sh_thresh_scale;
        map_nf_reinit <= nf_reinit_pending | (sh_lane_mask != map_lane_mask) | (sh_pass_mask != map_pass_mask);
        map_cells <= {5'(count_ones(8'(sh_lane_mask)) * 4'(count_ones({6'd0, sh_pass_mask}))), 8'd0};
        map_lane_mask <= sh_lane_mask;
        map_pass_mask <= sh_pass_mask;
        map_gate_win <= sh_gate_win;
        map_bin_win <= sh_bin_win;
        map_confirm_hits <= sh_confirm_hits;
        map_drop_misses <= sh_drop_misses;
      end
      if (cfg_enable && !enable_seen) begin
        nf_reinit_pending <= 1'b1;
      end else if (issue_map) begin
        nf_reinit_pending <= 1'b0;
      end
    end
  end

  // Pulse cycles
  assign done_count = cycle_count[done_half];

  for (genvar h = 0; h < 2; h++) begin : g_cycles
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cycle_count[h] <= '0;
        counting[h] <= 1'b0;
      end else begin
        if (pulse_written && written_half == 1'(h)) begin
          cycle_count[h] <= 16'd1;
          counting[h] <= 1'b1;
        end else begin
          if (counting[h] && cycle_count[h] != '1) begin
            cycle_count[h] <= cycle_count[h] + 16'd1;
          end
          if (pulse_done && done_half == 1'(h)) begin
            counting[h] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_half <= 1'b0;
      pulse_cycles_last <= '0;
      pulse_cycles_max <= '0;
      ev_pulse_done <= 1'b0;
    end else begin
      ev_pulse_done <= pulse_done;
      if (pulse_done) begin
        done_half <= ~done_half;
        pulse_cycles_last <= done_count;
        if (done_count > pulse_cycles_max) begin
          pulse_cycles_max <= done_count;
        end
      end
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_tail <= '0;
      stat_busy <= 1'b0;
      stat_pair_pending <= 1'b0;
    end else begin
      if (in_flight != '0 || rotate_busy || integrate_busy) begin
        integ_tail <= 4'(TAIL_CYCLES);
      end else if (integ_tail != '0) begin
        integ_tail <= integ_tail - 4'd1;
      end
      stat_busy <= last_waiting | pulse_written | |ready | running | pipe_busy | (in_flight != '0)
                 | detect_busy | (integ_tail != '0);
      stat_pair_pending <= expect_second;
    end
  end

  // Root clock-gate enables
  // A gate opens the cycle after its reason appears, so every reason below is raised at least
  // a cycle before the first load in its clock domain, and holds until the last valid flag
  // there has been cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_bank_en <= 1'b0;
      cg_integ_en <= 1'b0;
      cg_track_en <= 1'b0;
      cg_coef_en <= 1'b0;
    end else begin
      cg_bank_en <= running | pipe_busy | drain_busy | scale_busy;
      cg_integ_en <= (in_flight != '0) | scale_busy | rotate_busy | integrate_busy | detect_busy
                   | map_pending | map_start | (integ_tail != '0);
      cg_track_en <= track_wake;
      cg_coef_en <= running | |pipe_valid[3:1] | coef_win_req | (window_state != WINDOW_IDLE);
    end
  end

endmodule
