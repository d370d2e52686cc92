// Two-pulse integration in the four integration memories, where bin b sits in bank b[1:0] at
// word {b[3], gate}, in the upper half when b[2] is set, as {Q, I}. The first pulse of a pair
// writes each scaled sum into its half with the bit mask. The second pulse reads the stored sum
// while the rotator works, adds the two with saturation and sends the total to the detector.
// Only one bank is accessed in a cycle, so the four share one set of address, data and mask
// registers.
module mhd_integrate (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [15:0]          in_i,
  input  logic [15:0]          in_q,
  input  logic [3:0]           in_bin,
  input  logic [7:0]           in_gate,
  input  logic                 in_second,
  input  logic                 in_last,

  input  logic [15:0]          rot_i,
  input  logic [15:0]          rot_q,

  output logic [3:0]           bank_men,
  output logic [3:0]           bank_wen,
  output logic [3:0]           bank_ren,
  output logic [8:0]           bank_addr,
  output logic [31:0]          bank_din,
  output logic                 bank_mask_low,
  output logic                 bank_mask_high,
  input  logic [3:0][63:0]     bank_dout,

  output logic                 tot_valid,
  output logic [15:0]          tot_i,
  output logic [15:0]          tot_q,
  output logic [7:0]           tot_gate,
  output logic [3:0]           tot_bin,
  output logic                 map_end,
  output logic                 pulse_done,
  output logic                 busy
);

  logic [3:1]       tag_valid;
  logic [3:1]       tag_last;
  logic [3:0]       tag_bin [1:3];
  logic [7:0]       tag_gate [1:3];
  logic             write_last;
  logic             tot_last;

  logic [3:0][31:0] stored_low;
  logic [3:0][31:0] stored_high;
  logic [31:0]      stored;

  function automatic logic [15:0] add_saturate(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] sum;
    sum = 17'(signed'(a)) + 17'(signed'(b));
    if (sum > 17'sd32767) begin
      return 16'h7FFF;
    end else if (sum < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return sum[15:0];
    end
  endfunction

  // Bank ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_addr <= '0;
      bank_mask_low <= 1'b0;
      bank_mask_high <= 1'b0;
    end else begin
      if (in_valid) begin
        bank_addr <= {in_bin[3], in_gate};
      end
      if (in_valid && !in_second) begin
        bank_mask_low <= ~in_bin[2];
        bank_mask_high <= in_bin[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !in_second) begin
      bank_din <= {in_q, in_i};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic access;

    assign access = in_valid & (in_bin[1:0] == 2'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_men[b] <= 1'b0;
        bank_wen[b] <= 1'b0;
        bank_ren[b] <= 1'b0;
      end else begin
        bank_men[b] <= access;
        bank_wen[b] <= access & ~in_second;
        bank_ren[b] <= access & in_second;
      end
    end

    // Read landing
    always_ff @(posedge clk) begin
      if (tag_valid[2] && tag_bin[2][1:0] == 2'(b) && !tag_bin[2][2]) begin
        stored_low[b] <= bank_dout[b][31:0];
      end
      if (tag_valid[2] && tag_bin[2][1:0] == 2'(b) && tag_bin[2][2]) begin
        stored_high[b] <= bank_dout[b][63:32];
      end
    end
  end

  // Second-pulse tags, in step with the rotator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_last <= '0;
    end else begin
      tag_valid <= {tag_valid[2:1], in_valid & in_second};
      tag_last <= {tag_last[2:1], in_valid & in_second & in_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_bin[1] <= '0;
      tag_gate[1] <= '0;
    end else if (in_valid && in_second) begin
      tag_bin[1] <= in_bin;
      tag_gate[1] <= in_gate;
    end
  end

  for (genvar t = 2; t <= 3; t++) begin : g_tag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_bin[t] <= '0;
        tag_gate[t] <= '0;
      end else if (tag_valid[t - 1]) begin
        tag_bin[t] <= tag_bin[t - 1];
        tag_gate[t] <= tag_gate[t - 1];
      end
    end
  end

  // Totals
  assign stored = tag_bin[3][2] ? stored_high[tag_bin[3][1:0]] : stored_low[tag_bin[3][1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tot_valid <= 1'b0;
      tot_last <= 1'b0;
      map_end <= 1'b0;
    end else begin
      tot_valid <= tag_valid[3];
      tot_last <= tag_last[3];
      map_end <= tot_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tot_i <= '0;
      tot_q <= '0;
      tot_gate <= '0;
      tot_bin <= '0;
    end else if (tag_valid[3]) begin
      tot_i <= add_saturate(stored[15:0], rot_i);
      tot_q <= add_saturate(stored[31:16], rot_q);
      tot_gate <= tag_gate[3];
      tot_bin <= tag_bin[3];
    end
  end

  // Pulse end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
    end else begin
      write_last <= in_valid & ~in_second & in_last;
    end
  end

  assign pulse_done = write_last | tot_last;
  assign busy = |bank_men | |tag_valid | tot_valid | tot_last | map_end | write_last;

endmodule
