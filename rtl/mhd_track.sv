// The track unit takes the detections of a map from the FIFO one at a time and compares each
// with every valid track at once, using the predicted gate and the bin that every track keeps
// in flops. The strongest hit of a track in a map is kept in word 4t+3 of the track memory.
// When a map has ended and its last detection is done, a sweep updates the valid tracks in
// order and queues the reports. Track-window reads take a memory cycle that the unit leaves free.
module mhd_track (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        clk_write,
  input  logic        rst_n,

  input  logic        det_valid,
  input  logic [7:0]  det_gate,
  input  logic [3:0]  det_bin,
  input  logic [31:0] det_power,
  input  logic [11:0] det_map,
  input  logic        det_map_done,
  input  logic [11:0] det_done_map,

  input  logic        map_start,
  input  logic [7:0]  map_gate_win,
  input  logic [3:0]  map_bin_win,
  input  logic [3:0]  map_confirm_hits,
  input  logic [3:0]  map_drop_misses,

  input  logic        trk_win_req,
  input  logic [7:0]  trk_win_addr,
  input  logic        trk_win_half,
  output logic        trk_win_ack,
  output logic [31:0] trk_win_rdata,

  output logic        trk_mem_men,
  output logic        trk_mem_wen,
  output logic        trk_mem_ren,
  output logic [7:0]  trk_mem_addr,
  output logic [63:0] trk_mem_din,
  output logic [63:0] trk_mem_bm,
  input  logic [63:0] trk_mem_dout,

  output logic [63:0] t_data,
  output logic        t_valid,
  input  logic        t_ready,

  output logic        ev_det_dropped,
  output logic [63:0] track_valid,
  output logic [63:0] track_confirmed,
  output logic        stat_track_busy,
  output logic        track_wake
);

  typedef enum logic [3:0] {
    ENGINE_IDLE,
    CHECK_READ,
    CHECK_WAIT,
    CHECK_COMPARE,
    OPEN_HIT,
    OPEN_POSITION,
    OPEN_COUNTS,
    SWEEP_SCAN,
    SWEEP_READ_POSITION,
    SWEEP_READ_HIT,
    SWEEP_COUNTS,
    SWEEP_TRACK,
    SWEEP_POSITION,
    SWEEP_UPDATE
  } engine_state_t;

  typedef enum logic [2:0] {
    WINDOW_IDLE,
    WINDOW_READ,
    WINDOW_WAIT,
    WINDOW_CAPTURE,
    WINDOW_DONE
  } window_state_t;

  function automatic logic [5:0] one_hot_index(input logic [63:0] select);
    logic [5:0] index;
    index = '0;
    for (int track = 0; track < 64; track++) begin
      if (select[track]) begin
        index = index | 6'(track);
      end
    end
    return index;
  endfunction

  engine_state_t engine_state;
  window_state_t window_state;

  // track flags and predictions
  logic [63:0]       valid;
  logic [63:0]       confirmed;
  logic [63:0]       hit;
  logic signed [9:0] predicted [64];
  logic [3:0]        track_bin [64];

  assign track_valid = valid;
  assign track_confirmed = confirmed;

  // detection FIFO
  logic        pop;
  logic        head_valid;
  logic [7:0]  head_gate;
  logic [3:0]  head_bin;
  logic [31:0] head_power;
  logic [11:0] head_map;
  logic [11:0] maps_done;
  logic [19:0] map_params [4];
  logic        table_drop;

  mhd_track_fifo u_fifo (
    .clk_free       (clk_free),
    .clk_write      (clk_write),
    .clk            (clk),
    .rst_n          (rst_n),
    .det_valid      (det_valid),
    .det_gate       (det_gate),
    .det_bin        (det_bin),
    .det_power      (det_power),
    .det_map        (det_map),
    .det_map_done   (det_map_done),
    .det_done_map   (det_done_map),
    .map_start        (map_start),
    .map_gate_win     (map_gate_win),
    .map_bin_win      (map_bin_win),
    .map_confirm_hits (map_confirm_hits),
    .map_drop_misses  (map_drop_misses),
    .map_params       (map_params),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_gate      (head_gate),
    .head_bin       (head_bin),
    .head_power     (head_power),
    .head_map       (head_map),
    .maps_done      (maps_done),
    .table_drop     (table_drop),
    .ev_det_dropped (ev_det_dropped)
  );

  // report queue and port
  logic        report_push;
  logic [63:0] report;
  logic        report_room;
  logic        report_busy;

  mhd_track_port u_port (
    .clk     (clk),
    .rst_n   (rst_n),
    .push    (report_push),
    .report  (report),
    .room    (report_room),
    .busy    (report_busy),
    .t_data  (t_data),
    .t_valid (t_valid),
    .t_ready (t_ready)
  );

  // map order
  // next_map is the map that the unit works on and sweeps next. A detection at the FIFO head
  // belongs to it when no ended map waits for its sweep, or when its map number says so.
  // Otherwise the waiting map is swept first. The count of waiting maps is maps_done minus
  // next_map, so up to 4,095 maps can end during a hold on the track port without merging.
  logic [11:0] next_map;
  logic        sweep_pending;
  logic        head_current;

  assign sweep_pending = maps_done != next_map;
  assign head_current = head_valid && (!sweep_pending || head_map == next_map);

  // map parameters
  // The parameters of next_map are taken from its slot when the unit starts the map, at its
  // first detection or its sweep, and held until the sweep ends.
  logic       map_open;
  logic [7:0] gate_window;
  logic [3:0] bin_window;
  logic [3:0] confirm_hits;
  logic [3:0] drop_misses;
  logic       map_begin;
  logic       sweep_start;
  logic       sweep_finish;
  logic [7:0] gate_window_now;
  logic [3:0] bin_window_now;
  logic [7:0] slot_gate_win;
  logic [3:0] slot_bin_win;
  logic [3:0] slot_confirm_hits;
  logic [3:0] slot_drop_misses;

  assign {slot_gate_win, slot_bin_win, slot_confirm_hits, slot_drop_misses} = map_params[next_map[1:0]];

  assign map_begin = !map_open && (pop || sweep_start);
  assign gate_window_now = map_open ? gate_window : slot_gate_win;
  assign bin_window_now = map_open ? bin_window : slot_bin_win;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_open <= 1'b0;
    end else if (sweep_finish) begin
      map_open <= 1'b0;
    end else if (map_begin) begin
      map_open <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_window <= '0;
      bin_window <= '0;
      confirm_hits <= '0;
      drop_misses <= '0;
    end else if (map_begin) begin
      gate_window <= slot_gate_win;
      bin_window <= slot_bin_win;
      confirm_hits <= slot_confirm_hits;
      drop_misses <= slot_drop_misses;
    end
  end

  // candidate
  // The window bounds are formed here once, so that each track needs only four compares.
  logic              candidate_valid;
  logic [7:0]        candidate_gate;
  logic [3:0]        candidate_bin;
  logic [31:0]       candidate_power;
  logic signed [9:0] candidate_gate_low;
  logic signed [9:0] candidate_gate_high;
  logic [3:0]        candidate_bin_low;
  logic [3:0]        candidate_bin_high;
  logic [4:0]        bin_high_sum;
  logic              decide_fire;
  logic              sweep_active;

  assign sweep_active = engine_state >= SWEEP_SCAN;
  assign pop = head_current && (!candidate_valid || decide_fire) && !sweep_active;
  assign bin_high_sum = {1'b0, head_bin} + {1'b0, bin_window_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (pop) begin
      candidate_valid <= 1'b1;
    end else if (decide_fire) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_gate <= '0;
      candidate_bin <= '0;
      candidate_power <= '0;
      candidate_gate_low <= '0;
      candidate_gate_high <= '0;
      candidate_bin_low <= '0;
      candidate_bin_high <= '0;
    end else if (pop) begin
      candidate_gate <= head_gate;
      candidate_bin <= head_bin;
      candidate_power <= head_power;
      candidate_gate_low <= $signed({2'b00, head_gate}) - $signed({2'b00, gate_window_now});
      candidate_gate_high <= $signed({2'b00, head_gate}) + $signed({2'b00, gate_window_now});
      candidate_bin_low <= (head_bin > bin_window_now) ? head_bin - bin_window_now : 4'd0;
      candidate_bin_high <= bin_high_sum[4] ? 4'd15 : bin_high_sum[3:0];
    end
  end

  // match against every track
  logic        match_valid;
  logic [63:0] match;
  logic [63:0] match_now;
  logic [63:0] free_lowest;
  logic [5:0]  free_index;
  logic        free_any;

  always_comb begin
    for (int track = 0; track < 64; track++) begin
      match_now[track] = valid[track]
                      && predicted[track] >= candidate_gate_low
                      && predicted[track] <= candidate_gate_high
                      && track_bin[track] >= candidate_bin_low
                      && track_bin[track] <= candidate_bin_high;
    end
  end

  assign free_lowest = ~valid & (valid + 64'd1);

  // The match is taken one cycle after the candidate arrives, which is also one cycle after
  // the previous decision, so it sees the track that decision may have opened.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match <= '0;
      free_index <= '0;
      free_any <= 1'b0;
    end else if (decide_fire) begin
      match_valid <= 1'b0;
    end else if (candidate_valid && !match_valid) begin
      match_valid <= 1'b1;
      match <= match_now;
      free_index <= one_hot_index(free_lowest);
      free_any <= valid != '1;
    end
  end

  // decision
  logic        window_take;
  logic [63:0] joined_select;
  logic [5:0]  joined_index;
  logic        joined;
  logic        joined_has_hit;
  logic [63:0] free_select;
  logic        first_hit;
  logic        repeat_hit;
  logic        open_track;
  logic [63:0] hit_word;

  assign decide_fire = match_valid && engine_state == ENGINE_IDLE && !window_take;
  assign joined_select = match & (~match + 64'd1);
  assign joined_index = one_hot_index(joined_select);
  assign joined = match != '0;
  assign joined_has_hit = (joined_select & hit) != '0;
  assign free_select = 64'd1 << free_index;
  assign first_hit = decide_fire && joined && !joined_has_hit;
  assign repeat_hit = decide_fire && joined && joined_has_hit;
  assign open_track = decide_fire && !joined && free_any;
  assign hit_word = {candidate_power, 4'd0, next_map, 4'd0, candidate_bin, candidate_gate};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_drop <= 1'b0;
    end else begin
      table_drop <= decide_fire && !joined && !free_any;
    end
  end

  // sweep
  // Each valid track reads its words 0, 1 and 3 in that order. Word 3 is read last and used
  // where it lands, since no read follows it until the track is written back.
  logic [5:0]        sweep_index;
  logic [63:0]       sweep_select;
  logic              sweep_hit;
  logic              sweep_confirmed;
  logic [7:0]        sweep_hits;
  logic [7:0]        sweep_misses;
  logic [11:0]       sweep_last_map;
  logic signed [9:0] position_old;
  logic [3:0]        bin_old;
  logic signed [7:0] rate_old;
  logic [63:0]       memory_word;
  logic [7:0]        hit_gate;
  logic [3:0]        hit_bin;
  logic [31:0]       hit_power;
  logic              sweep_begin;

  assign sweep_select = 64'd1 << sweep_index;
  assign sweep_start = engine_state == ENGINE_IDLE
                    && sweep_pending
                    && !head_current
                    && !candidate_valid
                    && !match_valid
                    && !window_take;
  assign sweep_begin = engine_state == SWEEP_SCAN && valid[sweep_index] && report_room && !window_take;

  // new position word
  logic signed [10:0] rate_raw;
  logic signed [10:0] position_raw;
  logic signed [9:0]  position_new;
  logic signed [7:0]  rate_new;
  logic [3:0]         bin_new;
  logic [63:0]        position_word;

  assign hit_gate = memory_word[7:0];
  assign hit_bin = memory_word[11:8];
  assign hit_power = memory_word[63:32];
  assign rate_raw = $signed({3'b000, hit_gate}) - 11'(position_old);
  assign position_raw = 11'(position_old) + 11'(rate_old);

  always_comb begin
    if (sweep_hit) begin
      position_new = $signed({2'b00, hit_gate});
      bin_new = hit_bin;
      if (sweep_hits == 8'd0) begin
        rate_new = 8'sd0;
      end else if (rate_raw > 11'sd127) begin
        rate_new = 8'sd127;
      end else if (rate_raw < -11'sd128) begin
        rate_new = -8'sd128;
      end else begin
        rate_new = rate_raw[7:0];
      end
    end else begin
      bin_new = bin_old;
      rate_new = rate_old;
      if (position_raw > 11'sd511) begin
        position_new = 10'sd511;
      end else if (position_raw < -11'sd512) begin
        position_new = -10'sd512;
      end else begin
        position_new = position_raw[9:0];
      end
    end
  end

  assign position_word = {32'd0, rate_new, 4'd0, bin_new, 6'd0, position_new};

  // new count word, flags and report
  logic [7:0]  hits_new;
  logic [7:0]  misses_new;
  logic [11:0] last_map_new;
  logic [63:0] count_word;
  logic        confirm_now;
  logic        close_now;
  logic [1:0]  report_kind;

  always_comb begin
    if (sweep_hit) begin
      hits_new = (sweep_hits == 8'hFF) ? 8'hFF : sweep_hits + 8'd1;
      misses_new = 8'd0;
      last_map_new = next_map;
    end else begin
      hits_new = sweep_hits;
      misses_new = (sweep_misses == 8'hFF) ? 8'hFF : sweep_misses + 8'd1;
      last_map_new = sweep_last_map;
    end
  end

  assign count_word = {36'd0, last_map_new, misses_new, hits_new};
  assign confirm_now = sweep_hit && !sweep_confirmed && hits_new >= {4'd0, confirm_hits};
  assign close_now = !sweep_hit && misses_new >= {4'd0, drop_misses};

  always_comb begin
    if (confirm_now) begin
      report_kind = 2'd1;
    end else if (sweep_hit && sweep_confirmed) begin
      report_kind = 2'd2;
    end else if (close_now && sweep_confirmed) begin
      report_kind = 2'd3;
    end else begin
      report_kind = 2'd0;
    end
  end

  assign report_push = engine_state == SWEEP_UPDATE && report_kind != 2'd0;
  assign report = {sweep_index, report_kind, next_map, hit_gate, hit_bin, hit_power};
  assign sweep_finish = (engine_state == SWEEP_SCAN && !valid[sweep_index] && sweep_index == 6'd63)
                     || (engine_state == SWEEP_UPDATE && sweep_index == 6'd63);

  // predicted gate after the sweep
  // The prediction is held clamped to -256..511. Every gate window lies within -255..510,
  // so a prediction outside that range matches nothing either way.
  logic signed [9:0]  written_position;
  logic signed [7:0]  written_rate;
  logic signed [10:0] prediction_raw;
  logic signed [9:0]  prediction_new;

  assign written_position = trk_mem_din[9:0];
  assign written_rate = trk_mem_din[31:24];
  assign prediction_raw = 11'(written_position) + 11'(written_rate);

  always_comb begin
    if (prediction_raw > 11'sd511) begin
      prediction_new = 10'sd511;
    end else if (prediction_raw < -11'sd256) begin
      prediction_new = -10'sd256;
    end else begin
      prediction_new = prediction_raw[9:0];
    end
  end

  // engine sequence
  logic stronger;

  assign stronger = trk_mem_din[63:32] > memory_word[63:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      sweep_index <= '0;
      next_map <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (repeat_hit) begin
            engine_state <= CHECK_READ;
          end else if (open_track) begin
            engine_state <= OPEN_HIT;
          end else if (sweep_start) begin
            engine_state <= SWEEP_SCAN;
            sweep_index <= '0;
          end
        end
        CHECK_READ: engine_state <= CHECK_WAIT;
        CHECK_WAIT: engine_state <= CHECK_COMPARE;
        CHECK_COMPARE: engine_state <= ENGINE_IDLE;
        OPEN_HIT: engine_state <= OPEN_POSITION;
        OPEN_POSITION: engine_state <= OPEN_COUNTS;
        OPEN_COUNTS: engine_state <= ENGINE_IDLE;
        SWEEP_SCAN: begin
          if (sweep_begin) begin
            engine_state <= SWEEP_READ_POSITION;
          end else if (!valid[sweep_index] && sweep_index != 6'd63) begin
            sweep_index <= sweep_index + 6'd1;
          end
        end
        SWEEP_READ_POSITION: engine_state <= SWEEP_READ_HIT;
        SWEEP_READ_HIT: engine_state <= SWEEP_COUNTS;
        SWEEP_COUNTS: engine_state <= SWEEP_TRACK;
        SWEEP_TRACK: engine_state <= SWEEP_POSITION;
        SWEEP_POSITION: engine_state <= SWEEP_UPDATE;
        SWEEP_UPDATE: begin
          engine_state <= SWEEP_SCAN;
          sweep_index <= sweep_index + 6'd1;
        end
        default: engine_state <= ENGINE_IDLE;
      endcase
      if (sweep_finish) begin
        engine_state <= ENGINE_IDLE;
        next_map <= next_map + 12'd1;
      end
    end
  end

  // sweep captures
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_hit <= 1'b0;
      sweep_confirmed <= 1'b0;
      sweep_hits <= '0;
      sweep_misses <= '0;
      sweep_last_map <= '0;
    end else if (engine_state == SWEEP_COUNTS) begin
      sweep_hit <= hit[sweep_index];
      sweep_confirmed <= confirmed[sweep_index];
      sweep_hits <= memory_word[7:0];
      sweep_misses <= memory_word[15:8];
      sweep_last_map <= memory_word[27:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_old <= '0;
      bin_old <= '0;
      rate_old <= '0;
    end else if (engine_state == SWEEP_TRACK) begin
      position_old <= memory_word[9:0];
      bin_old <= memory_word[19:16];
      rate_old <= memory_word[31:24];
    end
  end

  // flags
  logic sweep_update;

  assign sweep_update = engine_state == SWEEP_UPDATE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      confirmed <= '0;
      hit <= '0;
    end else begin
      if (open_track) begin
        valid <= valid | free_select;
        confirmed <= confirmed & ~free_select;
      end else if (sweep_update && close_now) begin
        valid <= valid & ~sweep_select;
        confirmed <= confirmed & ~sweep_select;
      end else if (sweep_update && confirm_now) begin
        confirmed <= confirmed | sweep_select;
      end
      if (sweep_finish) begin
        hit <= '0;
      end else if (open_track) begin
        hit <= hit | free_select;
      end else if (first_hit) begin
        hit <= hit | joined_select;
      end
    end
  end

  // One shared value and a one-hot write select load the prediction and bin of a track.
  logic [63:0]       track_write;
  logic signed [9:0] write_prediction;
  logic [3:0]        write_bin;

  assign track_write = open_track ? free_select : (sweep_update ? sweep_select : 64'd0);
  assign write_prediction = open_track ? $signed({2'b00, candidate_gate}) : prediction_new;
  assign write_bin = open_track ? candidate_bin : trk_mem_din[19:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int track = 0; track < 64; track++) begin
        predicted[track] <= '0;
        track_bin[track] <= '0;
      end
    end else begin
      for (int track = 0; track < 64; track++) begin
        if (track_write[track]) begin
          predicted[track] <= write_prediction;
          track_bin[track] <= write_bin;
        end
      end
    end
  end

  // track window
  assign window_take = window_state == WINDOW_IDLE
                    && trk_win_req
                    && (engine_state == ENGINE_IDLE || engine_state == SWEEP_SCAN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= WINDOW_IDLE;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (window_take) begin
            window_state <= WINDOW_READ;
          end
        end
        WINDOW_READ: window_state <= WINDOW_WAIT;
        WINDOW_WAIT: window_state <= WINDOW_CAPTURE;
        WINDOW_CAPTURE: window_state <= WINDOW_DONE;
        WINDOW_DONE: begin
          if (!trk_win_req) begin
            window_state <= WINDOW_IDLE;
          end
        end
        default: window_state <= WINDOW_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_win_rdata <= '0;
    end else if (window_state == WINDOW_CAPTURE) begin
      trk_win_rdata <= trk_win_half ? memory_word[63:32] : memory_word[31:0];
    end
  end

  // The acknowledge runs on the free clock so that the register file sees it for exactly one
  // cycle, and it is given once per request even if the request falls late.
  logic window_answered;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      trk_win_ack <= 1'b0;
      window_answered <= 1'b0;
    end else begin
      trk_win_ack <= trk_win_req && window_state == WINDOW_DONE && !window_answered && !trk_win_ack;
      window_answered <= trk_win_req && (window_answered || trk_win_ack);
    end
  end

  // memory requests
  // Every macro input comes from a register here. A read lands in memory_word two cycles
  // after its request is registered.
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [63:0] request_data;

  always_comb begin
    request_valid = 1'b0;
    request_write = 1'b0;
    request_address = trk_mem_addr;
    request_data = trk_mem_din;
    if (window_take) begin
      request_valid = 1'b1;
      request_address = trk_win_addr;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (first_hit || repeat_hit) begin
            request_valid = 1'b1;
            request_write = first_hit;
            request_address = {joined_index, 2'd3};
            request_data = hit_word;
          end else if (open_track) begin
            request_valid = 1'b1;
            request_write = 1'b1;
            request_address = {free_index, 2'd2};
            request_data = hit_word;
          end
        end
        CHECK_COMPARE: begin
          request_valid = stronger;
          request_write = 1'b1;
        end
        OPEN_HIT: begin
          request_valid = 1'b1;
          request_write = 1'b1;
          request_address = {trk_mem_addr[7:2], 2'd3};
        end
        OPEN_POSITION: begin
          request_valid = 1'b1;
          request_write = 1'b1;
          request_address = {trk_mem_addr[7:2], 2'd1};
          request_data = {44'd0, trk_mem_din[11:8], 8'd0, trk_mem_din[7:0]};
        end
        OPEN_COUNTS: begin
          request_valid = 1'b1;
          request_write = 1'b1;
          request_address = {trk_mem_addr[7:2], 2'd0};
          request_data = '0;
        end
        SWEEP_SCAN: begin
          if (sweep_begin) begin
            request_valid = 1'b1;
            request_address = {sweep_index, 2'd0};
          end
        end
        SWEEP_READ_POSITION: begin
          request_valid = 1'b1;
          request_address = {sweep_index, 2'd1};
        end
        SWEEP_READ_HIT: begin
          request_valid = 1'b1;
          request_address = {sweep_index, 2'd3};
        end
        SWEEP_POSITION: begin
          request_valid = 1'b1;
          request_write = 1'b1;
          request_address = {sweep_index, 2'd1};
          request_data = position_word;
        end
        SWEEP_UPDATE: begin
          request_valid = 1'b1;
          request_write = 1'b1;
          request_address = {sweep_index, 2'd0};
          request_data = count_word;
        end
        default: begin
          request_valid = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_mem_men <= 1'b0;
      trk_mem_wen <= 1'b0;
      trk_mem_ren <= 1'b0;
    end else begin
      trk_mem_men <= request_valid;
      trk_mem_wen <= request_valid && request_write;
      trk_mem_ren <= request_valid && !request_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_mem_addr <= '0;
      trk_mem_din <= '0;
    end else if (request_valid) begin
      trk_mem_addr <= request_address;
      trk_mem_din <= request_data;
    end
  end

  assign trk_mem_bm = '1;

  // read data at the macro pins
  logic read_landing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_landing <= 1'b0;
    end else begin
      read_landing <= trk_mem_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (read_landing) begin
      memory_word <= trk_mem_dout;
    end
  end

  // activity
  assign stat_track_busy = head_valid
                        || sweep_pending
                        || candidate_valid
                        || match_valid
                        || engine_state != ENGINE_IDLE
                        || report_busy;

  assign track_wake = stat_track_busy
                   || det_valid
                   || det_map_done
                   || table_drop
                   || trk_win_req
                   || window_state != WINDOW_IDLE;

endmodule
