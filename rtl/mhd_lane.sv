// One Doppler lane of the replica bank: a complex multiply-accumulate over the chips of a gate.
// S0 holds the broadcast sample and this lane's coefficient, S1 forms the four 12x6 products,
// S2 the complex sum and S3 accumulates, loading on the first chip of a gate and adding
// otherwise. A stage loads only while a chip is in it and the lane is on, so a masked lane
// holds its operands and its multipliers see no new inputs.
module mhd_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_on,
  input  logic [3:0]  stage_load,
  input  logic        acc_first,
  input  logic [23:0] sample,
  input  logic [5:0]  coef_i,
  input  logic [5:0]  coef_q,
  output logic [23:0] acc_i,
  output logic [23:0] acc_q
);

  logic [3:0] load;

  logic signed [11:0] s0_sample_i;
  logic signed [11:0] s0_sample_q;
  logic signed [5:0]  s0_coef_i;
  logic signed [5:0]  s0_coef_q;

  logic signed [17:0] s1_ii;
  logic signed [17:0] s1_qq;
  logic signed [17:0] s1_iq;
  logic signed [17:0] s1_qi;

  logic signed [18:0] s2_i;
  logic signed [18:0] s2_q;
  logic               s2_first;

  logic signed [23:0] s3_i;
  logic signed [23:0] s3_q;

  assign load = stage_load & {4{lane_on}};

  // S0 operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_sample_i <= '0;
      s0_sample_q <= '0;
      s0_coef_i <= '0;
      s0_coef_q <= '0;
    end else if (load[0]) begin
      s0_sample_i <= sample[23:12];
      s0_sample_q <= sample[11:0];
      s0_coef_i <= coef_i;
      s0_coef_q <= coef_q;
    end
  end

  // S1 products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_ii <= '0;
      s1_qq <= '0;
      s1_iq <= '0;
      s1_qi <= '0;
    end else if (load[1]) begin
      s1_ii <= 18'(s0_sample_i) * 18'(s0_coef_i);
      s1_qq <= 18'(s0_sample_q) * 18'(s0_coef_q);
      s1_iq <= 18'(s0_sample_i) * 18'(s0_coef_q);
      s1_qi <= 18'(s0_sample_q) * 18'(s0_coef_i);
    end
  end

  // S2 complex sum
  // The first-chip flag is taken here, in the lane, so the accumulator's select comes from a
  // local register rather than across the band.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_i <= '0;
      s2_q <= '0;
      s2_first <= 1'b0;
    end else if (load[2]) begin
      s2_i <= 19'(s1_ii) - 19'(s1_qq);
      s2_q <= 19'(s1_iq) + 19'(s1_qi);
      s2_first <= acc_first;
    end
  end

  // S3 accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_i <= '0;
      s3_q <= '0;
    end else if (load[3]) begin
      if (s2_first) begin
        s3_i <= 24'(s2_i);
        s3_q <= 24'(s2_q);
      end else begin
        s3_i <= s3_i + 24'(s2_i);
        s3_q <= s3_q + 24'(s2_q);
      end
    end
  end

  assign acc_i = s3_i;
  assign acc_q = s3_q;

endmodule
