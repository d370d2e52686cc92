// Interpulse rotation of the second pulse's sums by the bin's phasor, over three stages: the
// four 16x10 products, the complex sums with the rounding constant 256 added and nine bits
// dropped, and the saturation to 16 bits. The first pulse of a pair bypasses the rotator.
module mhd_rotate (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [9:0]  phasor_i,
  input  logic [9:0]  phasor_q,

  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        busy
);

  localparam logic signed [26:0] ROUND_STEP = 27'sd256;

  logic               product_valid;
  logic signed [25:0] product_ii;
  logic signed [25:0] product_qq;
  logic signed [25:0] product_iq;
  logic signed [25:0] product_qi;

  logic               sum_valid;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  logic               out_valid;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      sum_valid <= product_valid;
      out_valid <= sum_valid;
    end
  end

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
    end else if (in_valid) begin
      product_ii <= 26'(signed'(in_i)) * 26'(signed'(phasor_i));
      product_qq <= 26'(signed'(in_q)) * 26'(signed'(phasor_q));
      product_iq <= 26'(signed'(in_i)) * 26'(signed'(phasor_q));
      product_qi <= 26'(signed'(in_q)) * 26'(signed'(phasor_i));
    end
  end

  // Complex sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (product_valid) begin
      sum_i <= 18'((27'(product_ii) - 27'(product_qq) + ROUND_STEP) >>> 9);
      sum_q <= 18'((27'(product_iq) + 27'(product_qi) + ROUND_STEP) >>> 9);
    end
  end

  // Saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else if (sum_valid) begin
      out_i <= saturate(sum_i);
      out_q <= saturate(sum_q);
    end
  end

  assign busy = product_valid | sum_valid | out_valid;

endmodule
