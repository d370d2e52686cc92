// Lane sums scaled to 16 bits with round half-up. The first stage shifts each part right by
// SHIFT - 1 bits, keeping one bit below the result (SHIFT 0 shifts left by one). The second adds
// one at that bit, drops it and saturates, which gives floor((sum + 2^(SHIFT-1)) / 2^SHIFT)
// without a wide adder behind the shifter. The second stage also picks the bin's phasor for the
// rotator on the second pulse of a pair, as the bin is known one cycle before the multiply.
module mhd_scale (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   cfg_shift,
  input  logic [319:0] cfg_phasor,

  input  logic         in_valid,
  input  logic [23:0]  in_i,
  input  logic [23:0]  in_q,
  input  logic [3:0]   in_bin,
  input  logic [7:0]   in_gate,
  input  logic         in_second,
  input  logic         in_last,

  output logic         out_valid,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,
  output logic [3:0]   out_bin,
  output logic [7:0]   out_gate,
  output logic         out_second,
  output logic         out_last,
  output logic [9:0]   out_phasor_i,
  output logic [9:0]   out_phasor_q,
  output logic         busy
);

  logic signed [24:0] shifted_i;
  logic signed [24:0] shifted_q;
  logic               shifted_valid;
  logic [3:0]         shifted_bin;
  logic [7:0]         shifted_gate;
  logic               shifted_second;
  logic               shifted_last;
  logic [19:0]        phasor;

  function automatic logic [15:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'h7FFF;
    end else if (value < -25'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
      shifted_last <= 1'b0;
    end else begin
      shifted_valid <= in_valid;
      shifted_last <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_i <= '0;
      shifted_q <= '0;
      shifted_bin <= '0;
      shifted_gate <= '0;
      shifted_second <= 1'b0;
    end else if (in_valid) begin
      shifted_i <= (25'(signed'(in_i)) <<< 1) >>> cfg_shift;
      shifted_q <= (25'(signed'(in_q)) <<< 1) >>> cfg_shift;
      shifted_bin <= in_bin;
      shifted_gate <= in_gate;
      shifted_second <= in_second;
    end
  end

  // Round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= shifted_valid;
      out_last <= shifted_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_bin <= '0;
      out_gate <= '0;
      out_second <= 1'b0;
    end else if (shifted_valid) begin
      out_i <= saturate(25'((shifted_i + 25'sd1) >>> 1));
      out_q <= saturate(25'((shifted_q + 25'sd1) >>> 1));
      out_bin <= shifted_bin;
      out_gate <= shifted_gate;
      out_second <= shifted_second;
    end
  end

  // Phasor of the bin
  assign phasor = cfg_phasor[20 * shifted_bin +: 20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_phasor_i <= '0;
      out_phasor_q <= '0;
    end else if (shifted_valid && shifted_second) begin
      out_phasor_i <= phasor[9:0];
      out_phasor_q <= phasor[19:10];
    end
  end

  assign busy = shifted_valid | out_valid;

endmodule
