// Lane sums from the hold registers to the spine, one a cycle. At the last chip of a gate every
// lane's accumulator is copied into its hold register. The holds form a west chain (lanes 0 to
// 3) and an east chain (lanes 4 up), each shifting toward the spine after its head is taken,
// and the spine takes the two heads in turn, so the sums leave in lane order 3, 7, 2, 6, 1, 5,
// 0, 4. Eight slots follow every load, and a slot whose lane is off carries no sum.
module mhd_drain #(
  parameter int LANES = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   hold_load,
  input  logic [LANES-1:0]       lane_on,
  input  logic [LANES-1:0][23:0] acc_i,
  input  logic [LANES-1:0][23:0] acc_q,
  input  logic                   tag_pass,
  input  logic [7:0]             tag_gate,
  input  logic                   tag_second,
  input  logic                   tag_last,

  output logic                   out_valid,
  output logic [23:0]            out_i,
  output logic [23:0]            out_q,
  output logic [3:0]             out_bin,
  output logic [7:0]             out_gate,
  output logic                   out_second,
  output logic                   out_last,
  output logic                   busy
);

  localparam int EAST_LANES = LANES - 4;

  logic [23:0]      hold_i [LANES];
  logic [23:0]      hold_q [LANES];
  logic [LANES-1:0] hold_on;
  logic             pass;
  logic [7:0]       gate;
  logic             second;
  logic             last_gate;

  logic             active;
  logic [2:0]       slot;
  logic             east;
  logic [2:0]       lane;
  logic [7:0]       slot_on;
  logic             slot_final;

  // Slot order
  assign east = slot[0];
  assign lane = east ? 3'(LANES - 1 - int'(slot[2:1])) : 3'(3 - int'(slot[2:1]));

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (s % 2 == 0) begin
        slot_on[s] = hold_on[3 - s / 2];
      end else if (s / 2 < EAST_LANES) begin
        slot_on[s] = hold_on[LANES - 1 - s / 2];
      end else begin
        slot_on[s] = 1'b0;
      end
    end
  end

  assign slot_final = last_gate & ~|(slot_on >> slot >> 1);

  // Gate tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_on <= '0;
      pass <= 1'b0;
      gate <= '0;
      second <= 1'b0;
      last_gate <= 1'b0;
    end else if (hold_load) begin
      hold_on <= lane_on;
      pass <= tag_pass;
      gate <= tag_gate;
      second <= tag_second;
      last_gate <= tag_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= '0;
    end else if (hold_load) begin
      active <= 1'b1;
      slot <= '0;
    end else if (active) begin
      active <= slot != 3'd7;
      slot <= slot + 3'd1;
    end
  end

  // Hold chains
  for (genvar k = 0; k < LANES; k++) begin : g_hold
    if (k == 0 || k == 4) begin : g_tail
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          hold_i[k] <= '0;
          hold_q[k] <= '0;
        end else if (hold_load) begin
          hold_i[k] <= acc_i[k];
          hold_q[k] <= acc_q[k];
        end
      end
    end else begin : g_link
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          hold_i[k] <= '0;
          hold_q[k] <= '0;
        end else if (hold_load) begin
          hold_i[k] <= acc_i[k];
          hold_q[k] <= acc_q[k];
        end else if (active && east == (k > 3)) begin
          hold_i[k] <= hold_i[k - 1];
          hold_q[k] <= hold_q[k - 1];
        end
      end
    end
  end

  // Spine register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= active & slot_on[slot];
      out_last <= active & slot_on[slot] & slot_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_bin <= '0;
      out_gate <= '0;
      out_second <= 1'b0;
    end else if (active && slot_on[slot]) begin
      out_i <= east ? hold_i[LANES - 1] : hold_i[3];
      out_q <= east ? hold_q[LANES - 1] : hold_q[3];
      out_bin <= {pass, lane};
      out_gate <= gate;
      out_second <= second;
    end
  end

  assign busy = active | out_valid;

endmodule
