// Two flops a chain, and chain3_second has its scan enable tied low, so the shift check must fail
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
 wire gated_clk;
 sg13g2_tielo tie (.L_LO(tie_low));
 sg13g2_slgcp_1 gate (.CLK(core_clk), .GATE(tie_low), .SCE(scan_en), .GCLK(gated_clk));

 wire chain0_link;
 sg13g2_sdfrbp_1 chain0_first (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[0]),
    .SCE(scan_en), .Q(chain0_link));
 sg13g2_sdfrbp_1 chain0_second (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain0_link),
    .SCE(scan_en), .Q(scan_out[0]));

 wire chain1_link;
 sg13g2_sdfrbp_1 chain1_first (.CLK(gated_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[1]),
    .SCE(scan_en), .Q(chain1_link));
 sg13g2_sdfrbp_1 chain1_second (.CLK(gated_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain1_link),
    .SCE(scan_en), .Q(scan_out[1]));

 wire chain2_link;
 sg13g2_sdfrbp_1 chain2_first (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[2]),
    .SCE(scan_en), .Q(chain2_link));
 sg13g2_sdfrbp_1 chain2_second (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain2_link),
    .SCE(scan_en), .Q(scan_out[2]));

 wire chain3_link;
 sg13g2_sdfrbp_1 chain3_first (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[3]),
    .SCE(scan_en), .Q(chain3_link));
 sg13g2_sdfrbp_1 chain3_second (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain3_link),
    .SCE(tie_low), .Q(scan_out[3]));

 wire chain4_link;
 sg13g2_sdfrbp_1 chain4_first (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[4]),
    .SCE(scan_en), .Q(chain4_link));
 sg13g2_sdfrbp_1 chain4_second (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain4_link),
    .SCE(scan_en), .Q(scan_out[4]));

 wire chain5_link;
 sg13g2_sdfrbp_1 chain5_first (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[5]),
    .SCE(scan_en), .Q(chain5_link));
 sg13g2_sdfrbp_1 chain5_second (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain5_link),
    .SCE(scan_en), .Q(scan_out[5]));

 wire chain6_link;
 sg13g2_sdfrbp_1 chain6_first (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[6]),
    .SCE(scan_en), .Q(chain6_link));
 sg13g2_sdfrbp_1 chain6_second (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain6_link),
    .SCE(scan_en), .Q(scan_out[6]));

 wire chain7_link;
 sg13g2_sdfrbp_1 chain7_first (.CLK(pclk), .D(tie_low), .RESET_B(presetn), .SCD(scan_in[7]),
    .SCE(scan_en), .Q(chain7_link));
 sg13g2_sdfrbp_1 chain7_second (.CLK(pclk), .D(tie_low), .RESET_B(presetn), .SCD(chain7_link),
    .SCE(scan_en), .Q(scan_out[7]));
endmodule
