# Clock insertion delay at the slow corner: register leaves, macro clock pins and the root gates
# Environment: STAGE_DB, STAGE_SDC, SLOW_LIB_FILES, PLATFORM_DIR

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc clock_arrival {pin} {
  # Late arrival of the rising edge at a clock pin, in ns
  set vertex [lindex [$pin vertices] 0]
  set best ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set value [sta::time_sta_ui [$path arrival]]
    if {$best eq "" || $value > $best} { set best $value }
  }
  $paths finish
  return $best
}

foreach clock {core_clk pclk} {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} { continue }
    set value [clock_arrival $pin]
    if {$value ne ""} { lappend values $value }
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock %s registers %d insertion min %.3f mean %.3f max %.3f ns" $clock [llength $values] \
    [lindex $values 0] $mean [lindex $values end]]
}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set pin [get_pins -of_objects $inst -filter "name == A_CLK"]
  puts [format "macro %s A_CLK %.3f ns" [get_full_name $inst] [clock_arrival $pin]]
}
foreach inst [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  set pin [get_pins -of_objects $inst -filter "name == CLK"]
  set value [clock_arrival $pin]
  if {$value ne ""} { puts [format "gate %s CLK %.3f ns" [get_full_name $inst] $value] }
}
