# Timing profile of a routed database at three corners on sign-off's parasitics: hold endpoints
# by slack at each corner, setup, limit misses and the latest clock sinks with their clock cells
# Environment: PROBE_DB, PROBE_SDC, PROBE_SPEF_DIR, SLOW_LIB_FILES, TYP_LIB_FILES, FAST_LIB_FILES

define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(PROBE_DB)
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(PROBE_SPEF_DIR)/$corner.spef
}

# Setup and hold by corner
foreach corner {slow typ fast} {
  puts [format "probe %s: setup %.3f ns, hold %.3f ns, slew misses %d, capacitance misses %d, fanout misses %d" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Hold endpoints by slack
foreach corner {slow typ fast} {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.15]
  set bins [dict create 0.00 0 0.05 0 0.07 0 0.10 0 0.15 0]
  set scan 0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    foreach limit [dict keys $bins] {
      if {$slack < $limit} { dict incr bins $limit }
    }
    if {$slack < 0.07 && [string match scan_in* [get_full_name [get_property $path_end startpoint]]]} { incr scan }
  }
  set line "probe hold $corner endpoints below"
  dict for {limit count} $bins { append line " $limit: $count," }
  puts "$line from scan inputs below 0.07: $scan"
}

# Setup endpoints by slack at slow
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.8]
set bins [dict create 0.25 0 0.4 0 0.6 0 0.8 0]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  foreach limit [dict keys $bins] {
    if {$slack < $limit} { dict incr bins $limit }
  }
}
set line "probe setup slow endpoints below"
dict for {limit count} $bins { append line " $limit: $count," }
puts [string trimright $line ,]

# Latest clock sinks at slow, with the constraints' derate
set sinks [all_registers -clock_pins]
foreach pin [get_pins -quiet */A_CLK] { lappend sinks $pin }
set arrivals {}
foreach pin $sinks {
  set value [get_property $pin arrival_max_rise]
  if {$value ne "" && $value ne "INF"} { lappend arrivals [list [get_full_name $pin] $value] }
}
set arrivals [lsort -real -decreasing -index 1 $arrivals]
set bins [dict create 2.55 0 2.60 0 2.65 0 2.70 0]
foreach item $arrivals {
  foreach limit [dict keys $bins] {
    if {[lindex $item 1] > $limit} { dict incr bins $limit }
  }
}
set line "probe clock sinks later than"
dict for {limit count} $bins { append line " $limit: $count," }
puts [string trimright $line ,]

# Clock cells above the latest sinks
proc clock_cells_above {pin_name} {
  set cells {}
  set iterm [[ord::get_db_block] findITerm $pin_name]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells "[$inst getName]:$master"
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
  }
  return $cells
}
foreach item [lrange $arrivals 0 9] {
  lassign $item name value
  puts [format "probe late %.3f %s via %s" $value $name [join [lreverse [clock_cells_above $name]] " "]]
}
