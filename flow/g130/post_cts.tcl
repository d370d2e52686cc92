# After the grade's tree: one small buffer behind the pclk pin, then the 1.3 steps
# The tree builder hung two sg13g2_buf_16 straight on the pin (63 fF), where 1.3 has an inverter
# of about 5 fF. The chip's APB clock tree was built for that pin load, so the grade keeps it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin [$block findBTerm pclk]
set box [[lindex [$pin getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {[$box yMin] / double($dbu) - 20.0}]
insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets pclk] -location [list $x $y] \
  -buffer_name pclk_port_buffer -net_name pclk_port_net
set_dont_touch [get_cells pclk_port_buffer]
puts "clock: pclk port buffer at [format %.2f $x] [format %.2f $y] um"

source $::env(MHD_ROOT)/flow/post_cts.tcl
