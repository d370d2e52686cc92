// Clock gate cell, held open by scan_en during shift
module mhd_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic scan_en,
  output logic clk_out
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk_in),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (clk_out)
  );

endmodule
