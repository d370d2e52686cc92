# mhd functional mode, 130 MHz grade

# Clocks
create_clock -name core_clk -period 7.69 [get_ports core_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Functional mode: no shift, every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode low selects the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival pclk]

# Sample stream (west)
set sample_in [get_ports {s_data[*] s_valid s_start}]
set_input_delay {*}$core_edge -max 3.4 $sample_in
set_input_delay {*}$core_edge -min 0.0 $sample_in

# Track port (east)
set_input_delay {*}$core_edge -max 4.3 [get_ports t_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports t_ready]
set track_out [get_ports {t_data[*] t_valid}]
set_output_delay {*}$core_edge -max 4.3 $track_out
set_output_delay {*}$core_edge -min 0.0 $track_out

# APB3 (north)
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_edge -max 9.0 $apb_in
set_input_delay {*}$apb_edge -min 0.0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 9.0 $apb_out
set_output_delay {*}$apb_edge -min 0.0 $apb_out

# Scan ports (south): chains 0 to 6 on core_clk, chain 7 on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 2.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 2.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$apb_edge -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
# Each reset is asserted asynchronously and only reaches the two flops of its own synchronizer here,
# so it is bounded to half a period of its domain and has no hold check.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB to core crossing
# Four-phase request and acknowledge through two-flop synchronizers. Address and data are held
# stable from before the request until after the acknowledge, so each direction is bounded to one
# period of the receiving clock and has no hold check.
set_max_delay 7.69 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
