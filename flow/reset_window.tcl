# When a core reset can leave the registers at the coefficient memories' pins with a mix of
# next states (design review row 129). Those registers have no reset, but their next state comes
# from registers that the core reset clears asynchronously. For each of them, the path from the
# core_rst_n port through the reset tree and the clear arcs to its D pin gives, with the reset
# asserted at a core_clk edge, a setup slack S against the next edge and a hold slack H against
# the same edge. A reset that falls y ns before an edge leaves that register's next state
# untouched if y <= H, and gives it surely the cleared sources' next state if y >= period - S;
# in between it can take either. The registers can take a mix when y lies between the smallest H
# and the largest period - S. Figures without derate or clock uncertainty, at the given corner.
# Environment: RW_DB, RW_SDC, RW_SPEF, RW_LIB_FILES, RW_OUT

foreach lib $::env(RW_LIB_FILES) { read_liberty $lib }
read_db $::env(RW_DB)
read_sdc $::env(RW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RW_SPEF)

set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -from [get_ports core_rst_n]
unset_timing_derate
set_clock_uncertainty 0 [get_clocks core_clk]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set period [get_property [get_clocks core_clk] period]

# register groups and the number of registers each must have
set groups {
  enables {u_seq.coef_men* u_seq.coef_wen* u_seq.coef_ren*} 6
  address {u_seq.coef_addr*} 6
  mask {u_seq.coef_mask_*} 2
  data {u_seq.coef_din*} 32
}

set out [open $::env(RW_OUT) w]
puts $out [format "# core_clk period %.3f ns; y = time by which the reset falls before the edge, ns" $period]
puts $out [format "%-34s %-8s %9s %9s %9s %9s" register group setup hold y_min y_max]
set failed 0
set all_low 1e9
set all_high -1e9
foreach {group patterns expected} $groups {
  set cells {}
  foreach pattern $patterns { set cells [concat $cells [get_cells -quiet $pattern]] }
  if {[llength $cells] != $expected} {
    puts "FAIL reset window: $group has [llength $cells] registers, not $expected"
    set failed 1
    continue
  }
  set low 1e9
  set high -1e9
  foreach cell $cells {
    set name [get_full_name $cell]
    set dpin [get_pins -quiet "$name/D"]
    if {[llength $dpin] != 1} {
      puts "FAIL reset window: $name has no D pin"
      set failed 1
      continue
    }
    set late [find_timing_paths -from [get_ports core_rst_n] -to $dpin -path_delay max]
    set early [find_timing_paths -from [get_ports core_rst_n] -to $dpin -path_delay min]
    if {[llength $late] == 0 || [llength $early] == 0} {
      puts "FAIL reset window: no path from core_rst_n to $name/D"
      set failed 1
      continue
    }
    set setup [get_property [lindex $late 0] slack]
    set hold [get_property [lindex $early 0] slack]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      puts "FAIL reset window: slacks of $name read as '$setup' and '$hold'"
      set failed 1
      continue
    }
    set y_min $hold
    set y_max [expr {$period - $setup}]
    puts $out [format "%-34s %-8s %9.3f %9.3f %9.3f %9.3f" [regsub {\$.*} $name ""] $group $setup $hold $y_min $y_max]
    set low [expr {min($low, $y_min)}]
    set high [expr {max($high, $y_max)}]
  }
  if {$high > -1e9} {
    puts [format "group %-8s y from %.3f to %.3f ns" $group $low $high]
    set all_low [expr {min($all_low, $low)}]
    set all_high [expr {max($all_high, $high)}]
  }
}
close $out
if {$failed} { exit 1 }
puts [format "reset window: a core reset that falls between %.3f and %.3f ns before a core_clk edge (%.3f ns of the %.3f ns period) can leave the pin registers with a mix of next states" \
  $all_high $all_low [expr {$all_high - $all_low}] $period]
