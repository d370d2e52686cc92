# The cells on the worst setup path into one end, with every input pin's worst slack and each
# output's load count: shows which inputs of a chain arrive late.
# PATHS_DB, PATHS_SDC, PATHS_SPEF, PATHS_OUT, SLOW_LIB_FILES, CONE_END (a pin), and optionally
# CONE_THROUGH (a pin the path must cross).
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)
set out [open $::env(PATHS_OUT) w]
set through {}
if {[info exists ::env(CONE_THROUGH)] && $::env(CONE_THROUGH) ne ""} {
  set through [list -through [get_pins $::env(CONE_THROUGH)]]
}
set path_end [lindex [find_timing_paths {*}$through -to [get_pins $::env(CONE_END)] -path_delay max -group_path_count 1] 0]
set seen {}
foreach point [$path_end points] {
  set pin [$point pin]
  set inst [[sta::sta_to_db_inst [$pin instance]] getName]
  if {$inst in $seen} continue
  lappend seen $inst
  set db_inst [[ord::get_db_block] findInst $inst]
  if {$db_inst eq "NULL"} continue
  set master [[$db_inst getMaster] getName]
  set box [$db_inst getBBox]
  set line [format "%-40s %-22s (%.1f, %.1f)" $inst $master [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set term [[$iterm getMTerm] getName]
    set p [get_pins $inst/$term]
    set slack [get_property $p slack_max]
    if {[$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      append line [format "  %s->%s(%d loads, %s)" $term [$net getName] $loads $slack]
    } else {
      append line [format "  %s=%s(%s)" $term [$net getName] $slack]
    }
  }
  puts $out $line
}
close $out
