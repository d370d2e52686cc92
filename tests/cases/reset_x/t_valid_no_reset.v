// t_valid comes from a flop with its reset tied off, and a reset flop loads from a flop without one,
// so the reset check must fail on both counts
module mhd (core_clk, core_rst_n, s_data, s_valid, s_start, t_data, t_valid, t_ready, pclk, presetn,
    apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr,
    scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input [23:0] s_data;
 input s_valid;
 input s_start;
 output [63:0] t_data;
 output t_valid;
 input t_ready;
 input pclk;
 input presetn;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire tie_low;
 wire tie_high;
 wire access;
 wire held;
 wire loaded;
 sg13g2_tielo tie_0 (.L_LO(tie_low));
 sg13g2_tiehi tie_1 (.L_HI(tie_high));

 sg13g2_and2_1 access_gate (.A(apb_psel), .B(apb_penable), .X(access));
 sg13g2_dfrbp_1 ready_reg (.CLK(pclk), .D(access), .RESET_B(presetn), .Q(apb_pready));
 sg13g2_dfrbp_1 error_reg (.CLK(pclk), .D(tie_low), .RESET_B(presetn), .Q(apb_pslverr));
 sg13g2_dfrbp_1 valid_reg (.CLK(core_clk), .D(t_valid), .RESET_B(tie_high), .Q(t_valid));
 sg13g2_dfrbp_1 hold_reg (.CLK(core_clk), .D(held), .RESET_B(tie_high), .Q(held));
 sg13g2_dfrbp_1 load_reg (.CLK(core_clk), .D(held), .RESET_B(core_rst_n), .Q(loaded));

 assign apb_prdata[0] = tie_low;
 assign apb_prdata[1] = tie_low;
 assign apb_prdata[2] = tie_low;
 assign apb_prdata[3] = tie_low;
 assign apb_prdata[4] = tie_low;
 assign apb_prdata[5] = tie_low;
 assign apb_prdata[6] = tie_low;
 assign apb_prdata[7] = tie_low;
 assign apb_prdata[8] = tie_low;
 assign apb_prdata[9] = tie_low;
 assign apb_prdata[10] = tie_low;
 assign apb_prdata[11] = tie_low;
 assign apb_prdata[12] = tie_low;
 assign apb_prdata[13] = tie_low;
 assign apb_prdata[14] = tie_low;
 assign apb_prdata[15] = tie_low;
 assign apb_prdata[16] = tie_low;
 assign apb_prdata[17] = tie_low;
 assign apb_prdata[18] = tie_low;
 assign apb_prdata[19] = tie_low;
 assign apb_prdata[20] = tie_low;
 assign apb_prdata[21] = tie_low;
 assign apb_prdata[22] = tie_low;
 assign apb_prdata[23] = tie_low;
 assign apb_prdata[24] = tie_low;
 assign apb_prdata[25] = tie_low;
 assign apb_prdata[26] = tie_low;
 assign apb_prdata[27] = tie_low;
 assign apb_prdata[28] = tie_low;
 assign apb_prdata[29] = tie_low;
 assign apb_prdata[30] = tie_low;
 assign apb_prdata[31] = tie_low;
endmodule
