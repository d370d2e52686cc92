// Operand isolation checks, bound into mhd by the testbench build

module mhd_isolation #(
  parameter int LANES = 7
) (
  input logic             core_clk,
  input logic             clk_bank,
  input logic             clk_coef,
  input logic             rst_n,
  input logic [LANES-1:0] lane_mask,
  input logic [1:0]       pass_mask,
  input logic [5:0]       code_len,
  input logic             pulse_start,
  input logic             processing,
  input logic             busy,
  input logic             window_req,
  input logic             window_sel
);

  // From a random start the registers may load before the reset has reached them, so the
  // checks begin only once the reset has been seen.
  logic reset_seen = 1'b0;
  logic checking;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = reset_seen && rst_n;

  // Chips of the pulse in the bank
  logic        measuring = 1'b0;
  int unsigned chips;

  assign chips = (32'(pass_mask[0]) + 32'(pass_mask[1])) * 256 * 32'(code_len);

  always @(posedge core_clk) begin
    if (!checking) begin
      measuring <= 1'b0;
    end else if (pulse_start) begin
      measuring <= 1'b1;
    end else if (measuring && !processing) begin
      measuring <= 1'b0;
    end
  end

  // Lane S0 registers
  for (genvar n = 0; n < LANES; n++) begin : g_lane_check
    logic        load;
    int unsigned loads = 0;
    int unsigned loads_at_start = 0;

    assign load = g_lane[n].u_lane.load[0];

    always @(posedge clk_bank) begin
      if (load) begin
        loads <= loads + 1;
      end
    end

    always @(posedge core_clk) begin
      if (pulse_start) begin
        loads_at_start <= loads;
      end
    end

    a_lane_off_s0: assert property (@(posedge clk_bank) disable iff (!checking)
      !lane_mask[n] |-> !load)
      else $error("lane %0d is off and its S0 registers loaded", n);

    // A pass that the mask leaves out must add no loads, so a lane that is on loads at most
    // once for every chip of the passes that are on.
    a_lane_pulse: assert property (@(posedge core_clk) disable iff (!checking)
      measuring && !processing |-> loads - loads_at_start <= (lane_mask[n] ? chips : 0))
      else $error("lane %0d loaded its S0 registers %0d times in a pulse of %0d chips", n,
                  loads - loads_at_start, chips);
  end

  // Coefficient registers at the memory outputs
  for (genvar m = 0; m < 2; m++) begin : g_memory_check
    for (genvar s = 0; s < 4; s++) begin : g_slot_check
      localparam int LANE = (m == 0) ? s : 7 - s;

      logic        lane_on;
      logic        load;
      logic        window;
      int unsigned loads = 0;
      int unsigned loads_at_start = 0;

      if (LANE < LANES) begin : g_present
        assign lane_on = lane_mask[LANE];
      end else begin : g_absent
        assign lane_on = 1'b0;
      end

      assign load = u_seq.g_coef[m].g_slot[s].load;

      // The window's read state loads the register for writes as well as reads, so any
      // window access of this memory outside a pulse is let through.
      assign window = window_req && (window_sel == 1'(m)) && !busy;

      always @(posedge clk_coef) begin
        if (load && !window) begin
          loads <= loads + 1;
        end
      end

      always @(posedge core_clk) begin
        if (pulse_start) begin
          loads_at_start <= loads;
        end
      end

      a_slot_off: assert property (@(posedge clk_coef) disable iff (!checking)
        !lane_on && load |-> window)
        else $error("memory %0d slot %0d (lane %0d) is off and its coefficient register loaded",
                    m, s, LANE);

      a_slot_pulse: assert property (@(posedge core_clk) disable iff (!checking)
        measuring && !processing |-> loads - loads_at_start <= (lane_on ? chips : 0))
        else $error("memory %0d slot %0d loaded %0d times in a pulse of %0d chips", m, s,
                    loads - loads_at_start, chips);
    end
  end

endmodule

bind mhd mhd_isolation #(
  .LANES (LANES)
) u_isolation (
  .core_clk    (core_clk),
  .clk_bank    (clk_bank),
  .clk_coef    (clk_coef),
  .rst_n       (core_rst_sync_n),
  .lane_mask   (u_seq.sh_lane_mask),
  .pass_mask   (u_seq.sh_pass_mask),
  .code_len    (cfg_code_len),
  .pulse_start (u_seq.start),
  .processing  (u_seq.running | u_seq.pipe_busy),
  .busy        (u_seq.stat_busy),
  .window_req  (coef_win_req),
  .window_sel  (coef_win_sel)
);
