# mhd functional mode, layout additions (read after func.sdc)

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival pclk]

# Scan enable
# The flow leaves scan_en free and times it against both clocks, so that placement and hold
# repair also see the shift paths. Sign-off holds it by case analysis in each mode instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_edge -max 2.0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_edge -max 2.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_edge -min 0.0 -add_delay [get_ports scan_en]
