# mhd functional mode, synthesis additions (read after func.sdc)

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival pclk]

# Resets and test_mode
# Synthesis keeps the enable multiplexer of every register whose clear lies behind a path
# exception or behind the untimed test_mode bypass, and would then infer no clock gates. Here
# the reset release is timed as an ordinary input instead of the exceptions of func.sdc.
unset_path_exceptions -from [get_ports core_rst_n]
unset_path_exceptions -from [get_ports presetn]
set_input_delay {*}$core_edge -max 0.0 [get_ports test_mode]
set_input_delay {*}$core_edge -max 4.0 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_edge -max 10.0 [get_ports presetn]
set_input_delay {*}$apb_edge -min 0.0 [get_ports presetn]
