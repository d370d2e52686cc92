// The detector forms the power P of every total of a second pulse in two stages of partial
// squares, compares it with the map's threshold T, and sums P clipped at T over the map. After
// map_end a serial divider turns that sum into the floor N for the next map, and at map_start
// a serial multiply turns N into T. One wide register (sum) holds the product, the running sum
// and then the dividend and quotient, since the three never overlap.
module mhd_detect (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tot_valid,
  input  logic [15:0] tot_i,
  input  logic [15:0] tot_q,
  input  logic [7:0]  tot_gate,
  input  logic [3:0]  tot_bin,
  input  logic        map_start,
  input  logic [11:0] map_thresh_scale,
  input  logic        map_nf_reinit,
  input  logic [12:0] map_cells,
  input  logic        map_end,
  input  logic [31:0] cfg_nf_init,

  output logic        det_valid,
  output logic [7:0]  det_gate,
  output logic [3:0]  det_bin,
  output logic [31:0] det_power,
  output logic [11:0] det_map,
  output logic        det_map_done,
  output logic [11:0] det_done_map,

  output logic        ev_map_done,
  output logic [31:0] noise_floor,
  output logic [15:0] detect_count,
  output logic        detect_busy
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    THRESHOLD,
    COLLECT,
    DIVIDE,
    ROUND,
    FLOOR
  } phase_t;

  phase_t      phase;
  logic [5:0]  step;
  logic [43:0] sum;
  logic [43:0] sum_addend;
  logic [43:0] sum_next;
  logic [12:0] remainder;
  logic [12:0] cells;
  logic [31:0] threshold;
  logic [31:0] floor_value;
  logic        floor_valid;
  logic [11:0] map_number;
  logic [12:0] map_detections;

  // input registers
  logic        in_valid;
  logic        in_end;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [7:0]  in_gate;
  logic [3:0]  in_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_end <= 1'b0;
    end else begin
      in_valid <= tot_valid;
      in_end <= map_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_i <= '0;
      in_q <= '0;
      in_gate <= '0;
      in_bin <= '0;
    end else if (tot_valid) begin
      in_i <= tot_i;
      in_q <= tot_q;
      in_gate <= tot_gate;
      in_bin <= tot_bin;
    end
  end

  // partial squares
  // Each component is split as x = 256*h + l (h signed, l unsigned), so that
  // x^2 = h^2 * 2^16 + h*l * 2^9 + l^2, with three 8-bit products per component.
  logic signed [7:0]  i_high;
  logic signed [7:0]  q_high;
  logic signed [8:0]  i_low;
  logic signed [8:0]  q_low;
  logic [14:0]        i_high_square;
  logic [14:0]        q_high_square;
  logic signed [16:0] i_cross;
  logic signed [16:0] q_cross;
  logic [15:0]        i_low_square;
  logic [15:0]        q_low_square;

  assign i_high = in_i[15:8];
  assign q_high = in_q[15:8];
  assign i_low = {1'b0, in_i[7:0]};
  assign q_low = {1'b0, in_q[7:0]};
  assign i_high_square = 15'(i_high * i_high);
  assign q_high_square = 15'(q_high * q_high);
  assign i_cross = i_high * i_low;
  assign q_cross = q_high * q_low;
  assign i_low_square = in_i[7:0] * in_i[7:0];
  assign q_low_square = in_q[7:0] * in_q[7:0];

  logic               square_valid;
  logic               square_end;
  logic [7:0]         square_gate;
  logic [3:0]         square_bin;
  logic [14:0]        square_high_i;
  logic [14:0]        square_high_q;
  logic signed [16:0] square_cross_i;
  logic signed [16:0] square_cross_q;
  logic [15:0]        square_low_i;
  logic [15:0]        square_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_end <= 1'b0;
    end else begin
      square_valid <= in_valid;
      square_end <= in_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_gate <= '0;
      square_bin <= '0;
      square_high_i <= '0;
      square_high_q <= '0;
      square_cross_i <= '0;
      square_cross_q <= '0;
      square_low_i <= '0;
      square_low_q <= '0;
    end else if (in_valid) begin
      square_gate <= in_gate;
      square_bin <= in_bin;
      square_high_i <= i_high_square;
      square_high_q <= q_high_square;
      square_cross_i <= i_cross;
      square_cross_q <= q_cross;
      square_low_i <= i_low_square;
      square_low_q <= q_low_square;
    end
  end

  // power
  logic [15:0]        high_total;
  logic signed [17:0] cross_total;
  logic [16:0]        low_total;
  logic [31:0]        power_total;

  assign high_total = {1'b0, square_high_i} + {1'b0, square_high_q};
  assign cross_total = 18'(square_cross_i) + 18'(square_cross_q);
  assign low_total = {1'b0, square_low_i} + {1'b0, square_low_q};
  // The true sum lies in 0..2^31, so the 32-bit wrapped sum is exact.
  assign power_total = {high_total, 16'd0} + (32'(cross_total) << 9) + {15'd0, low_total};

  logic        power_valid;
  logic        power_end;
  logic [7:0]  power_gate;
  logic [3:0]  power_bin;
  logic [31:0] power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_end <= 1'b0;
    end else begin
      power_valid <= square_valid;
      power_end <= square_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_gate <= '0;
      power_bin <= '0;
      power <= '0;
    end else if (square_valid) begin
      power_gate <= square_gate;
      power_bin <= square_bin;
      power <= power_total;
    end
  end

  // threshold compare
  logic above;
  logic detected;

  assign above = power > threshold;
  assign detected = power_valid && above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_map_done <= 1'b0;
    end else begin
      det_valid <= detected;
      det_map_done <= power_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_gate <= '0;
      det_bin <= '0;
      det_power <= '0;
    end else if (detected) begin
      det_gate <= power_gate;
      det_bin <= power_bin;
      det_power <= power;
    end
  end

  // Detections and the map end carry the map number itself, which steps only after
  // det_map_done, so a detection in the same cycle as the map end still gets its own map.
  assign det_map = map_number;
  assign det_done_map = map_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_number <= '0;
    end else if (det_map_done) begin
      map_number <= map_number + 12'd1;
    end
  end

  // detections per map
  logic [12:0] detections_next;

  assign detections_next = map_detections + {12'd0, detected};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_detections <= '0;
      detect_count <= '0;
    end else if (power_end) begin
      map_detections <= '0;
      detect_count <= {3'd0, detections_next};
    end else if (detected) begin
      map_detections <= detections_next;
    end
  end

  // clipped power
  logic        clipped_valid;
  logic        clipped_end;
  logic [31:0] clipped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped_valid <= 1'b0;
      clipped_end <= 1'b0;
    end else begin
      clipped_valid <= power_valid;
      clipped_end <= power_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped <= '0;
    end else if (power_valid) begin
      clipped <= above ? threshold : power;
    end
  end

  // shared adder
  // The running sum adds the clipped power. In ROUND the adder adds one when the division
  // left a remainder, which turns the quotient into the ceiling.
  assign sum_addend = (phase == ROUND) ? {43'd0, remainder != 13'd0} : {12'd0, clipped};
  assign sum_next = sum + sum_addend;

  // serial multiply step
  logic [32:0] product_step;

  assign product_step = {1'b0, sum[43:12]} + (sum[0] ? {1'b0, floor_value} : 33'd0);

  // serial divide step
  logic [13:0] shifted;
  logic [12:0] difference;
  logic        quotient_bit;

  assign shifted = {remainder, sum[43]};
  assign quotient_bit = shifted >= {1'b0, cells};
  assign difference = 13'(shifted - {1'b0, cells});

  // floor for the next map
  logic [31:0] quotient;
  logic [31:0] floor_next;

  assign quotient = (sum[43:32] != 12'd0) ? 32'hFFFF_FFFF : sum[31:0];
  assign floor_next = (quotient > cfg_nf_init) ? quotient : cfg_nf_init;

  // phase sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      sum <= '0;
      remainder <= '0;
      cells <= '0;
      threshold <= '0;
      floor_value <= '0;
      floor_valid <= 1'b0;
      ev_map_done <= 1'b0;
    end else begin
      ev_map_done <= 1'b0;
      if (map_start) begin
        phase <= MULTIPLY;
        step <= '0;
        sum <= {32'd0, map_thresh_scale};
        cells <= map_cells;
        floor_valid <= 1'b1;
        if (map_nf_reinit || !floor_valid) begin
          floor_value <= cfg_nf_init;
        end
      end else begin
        case (phase)
          MULTIPLY: begin
            sum <= {product_step, sum[11:1]};
            step <= step + 6'd1;
            if (step == 6'd11) begin
              phase <= THRESHOLD;
            end
          end
          THRESHOLD: begin
            threshold <= (sum[43:36] != 8'd0) ? 32'hFFFF_FFFF : sum[35:4];
            sum <= '0;
            phase <= COLLECT;
          end
          COLLECT: begin
            if (clipped_valid) begin
              sum <= sum_next;
            end
            if (clipped_end) begin
              phase <= DIVIDE;
              step <= '0;
              remainder <= '0;
            end
          end
          DIVIDE: begin
            sum <= {sum[42:0], quotient_bit};
            remainder <= quotient_bit ? difference : shifted[12:0];
            step <= step + 6'd1;
            if (step == 6'd43) begin
              phase <= ROUND;
            end
          end
          ROUND: begin
            sum <= sum_next;
            phase <= FLOOR;
          end
          FLOOR: begin
            floor_value <= floor_next;
            ev_map_done <= 1'b1;
            phase <= IDLE;
          end
          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end
  end

  assign noise_floor = floor_valid ? floor_value : cfg_nf_init;

  // The root gate opens the cycle after this rises, so each stage here keeps the clock for
  // the stage after it. That also clears the one-cycle outputs in time, which the free clock
  // would otherwise see more than once.
  assign detect_busy = tot_valid
                    || map_start
                    || map_end
                    || in_valid
                    || in_end
                    || square_valid
                    || square_end
                    || power_valid
                    || power_end
                    || (phase != IDLE && phase != COLLECT);

endmodule
