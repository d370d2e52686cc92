# Before the tree: SRAM clock pins off their nets, and a strong buffer behind each root gate

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree then balances registers only. flow/clock_taps.tcl hangs the macros back on early points.
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} { error "clock: [$inst getName]/A_CLK has no net" }
  lappend ::sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
puts "clock: [expr {[llength $::sram_clock_nets] / 2}] SRAM clock pins taken off the tree"

# Root gate buffers
# sg13g2_slgcp_1 is the only gate with a test enable and drives weakly, so each root gate
# drives one sg13g2_buf_16 in the row above it, and the tree starts from that buffer.
foreach inst [$block getInsts] {
  if {![regexp {^u_cg_(bank|integ|track|coef)[./]} [$inst getName] -> unit]} { continue }
  set net [[$inst findITerm GCLK] getNet]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.78}]] \
    -buffer_name root_$unit -net_name root_net_$unit
}
