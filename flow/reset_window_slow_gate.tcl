# Bad input for the reset window report's gate check: the wire from the coefficient clock gate's
# enable register to the gate's GATE pin is given 9 ns, so a core reset's clear of that enable
# reaches the gate too late to close it before the edge after a mix of the pin registers.
set enable [get_cells -quiet u_seq.cg_coef_en*]
set gate [get_pins -quiet u_cg_coef.u_cell/GATE]
if {[llength $enable] != 1 || [llength $gate] != 1} {
  puts "FAIL slow gate: enable register or GATE pin not found"
  exit 1
}
set_assigned_delay -net -from [get_pins [get_full_name $enable]/Q] -to $gate 9.0
puts "slow gate: 9 ns on the wire from [get_full_name $enable]/Q to u_cg_coef.u_cell/GATE"
