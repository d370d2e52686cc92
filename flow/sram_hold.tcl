# SRAM clock lead and hold at the fast corner: clock arrival at each SRAM against the register
# leaves, the worst hold slack at its inputs, and the hold buffers in front of them.
# Environment: STAGE_DB, STAGE_SDC, STAGE_SPEF, STAGE_CORNER, STAGE_LIB_FILES

proc arrival {pin edge} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {$edge eq "early" ? $early : $late}]
  }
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

set values {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_macro]} { continue }
  if {[get_property $inst ref_name] eq "sg13g2_slgcp_1"} { continue }
  set value [arrival $pin early]
  if {$value ne ""} { lappend values $value }
}
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "corner %s: register leaves %d, mean early arrival %.3f ns" $corner [llength $values] $mean]

foreach inst [get_cells -filter "ref_name =~ RM_*"] {
  set name [get_full_name $inst]
  set clock_pin [get_pins $name/A_CLK]
  set lead [expr {$mean - [arrival $clock_pin early]}]
  set worst 1e9
  set buffers 0
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_full_name $pin] eq "$name/A_CLK"} { continue }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    incr buffers [hold_buffers $pin]
  }
  puts [format "sram %s %s: lead %.3f ns, worst input hold slack %.3f ns, hold buffers %d" \
    $corner $name $lead $worst $buffers]
}
