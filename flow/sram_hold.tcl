# SRAM clock lead over the register leaves, and hold at the SRAM inputs with the hold buffers
# in front of them.
# Environment: STAGE_DB, STAGE_SDC, STAGE_SPEF, STAGE_CORNER, STAGE_LIB_FILES

# Arrival of the rising edge at a clock pin, in ns
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $late }
  return ""
}

# Hold buffers on the single-fan-out chain in front of a pin
proc hold_buffers {pin} {
  set count 0
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 32} {incr depth} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { break }
    set inst [[lindex $drivers 0] instance]
    if {![string match hold* [get_full_name $inst]]} { break }
    incr count
    set net [get_nets -of_objects [get_pins [get_full_name $inst]/A]]
  }
  return $count
}

set corner $::env(STAGE_CORNER)
foreach lib $::env(STAGE_LIB_FILES) { read_liberty $lib }
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
set macros [get_cells -filter "ref_name =~ RM_*"]

# Input hold, with the constraints' derate
foreach inst $macros {
  set name [get_full_name $inst]
  set worst 1e9
  set buffers 0
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_full_name $pin] eq "$name/A_CLK"} { continue }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    incr buffers [hold_buffers $pin]
  }
  dict set hold $name [list $worst $buffers]
}

# Clock lead
# The SRAM lead is a property of the tree, so it is taken without the 5% derate. With the derate on
# both edges it only scales by 0.95 or 1.05, and that margin belongs to the timing checks.
unset_timing_derate
set values {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_macro]} { continue }
  if {[get_property $inst ref_name] eq "sg13g2_slgcp_1"} { continue }
  set value [arrival $pin]
  if {$value ne ""} { lappend values $value }
}
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "corner %s: lead = mean clock arrival at %d core_clk register leaves (%.3f ns) minus arrival at the SRAM's A_CLK, rising edge, no derate, final SPEF" \
  $corner [llength $values] $mean]

foreach inst $macros {
  set name [get_full_name $inst]
  set lead [expr {$mean - [arrival [get_pins $name/A_CLK]]}]
  lassign [dict get $hold $name] worst buffers
  puts [format "sram %s %s: lead %.3f ns, worst input hold slack %.3f ns, hold buffers %d" \
    $corner $name $lead $worst $buffers]
}
