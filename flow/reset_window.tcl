# When a core reset can leave the registers at the coefficient memories' pins with a mix of
# next states (design review row 129). Those registers have no reset, but their next state comes
# from registers that the core reset clears asynchronously. For each of them, the path from the
# core_rst_n port through the reset tree and the clear arcs to its D pin gives, with the reset
# asserted at a core_clk edge, a setup slack S against the next edge and a hold slack H against
# the same edge. A reset that falls y ns before an edge leaves that register's next state
# untouched if y <= H, and gives it surely the cleared sources' next state if y >= period - S;
# in between it can take either. The registers can take a mix when y lies between the smallest H
# and the largest period - S. Figures without derate or clock uncertainty, at the given corner.
# The same reading of the path from core_rst_n to the GATE pin of the coefficient memories'
# clock gate (through the clear arc of its enable register) gives the reset times at which the
# clear reaches that latch inside its setup and hold window for an edge, where the gate may pass
# the edge, block it or cut it short. The pin registers' mix is written only if the gate passes
# the edge after the one at which they take it, so the report fails unless every reset in their
# window has closed the gate before its setup and hold window for that next edge.
# Environment: RW_DB, RW_SDC, RW_SPEF, RW_LIB_FILES, RW_OUT; RW_EXTRA, if set, is a Tcl file read
# after the parasitics (the bad-input run uses it to slow the gate's clear)

foreach lib $::env(RW_LIB_FILES) { read_liberty $lib }
read_db $::env(RW_DB)
read_sdc $::env(RW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RW_SPEF)
if {[info exists ::env(RW_EXTRA)] && $::env(RW_EXTRA) ne ""} { source $::env(RW_EXTRA) }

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

# The coefficient memories' clock gate
set gate_pin [get_pins -quiet u_cg_coef.u_cell/GATE]
if {[llength $gate_pin] != 1} {
  puts "FAIL reset window: no GATE pin on the coefficient clock gate u_cg_coef.u_cell"
  set failed 1
} else {
  set late [find_timing_paths -from [get_ports core_rst_n] -to $gate_pin -path_delay max]
  set early [find_timing_paths -from [get_ports core_rst_n] -to $gate_pin -path_delay min]
  if {[llength $late] == 0 || [llength $early] == 0} {
    puts "FAIL reset window: no path from core_rst_n to the coefficient clock gate's GATE pin"
    set failed 1
  } else {
    set setup [get_property [lindex $late 0] slack]
    set hold [get_property [lindex $early 0] slack]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      puts "FAIL reset window: gate slacks read as '$setup' and '$hold'"
      set failed 1
    } else {
      set gate_low $hold
      set gate_high [expr {$period - $setup}]
      puts $out [format "%-34s %-8s %9.3f %9.3f %9.3f %9.3f" u_cg_coef.u_cell/GATE gate $setup $hold $gate_low $gate_high]
    }
  }
}
close $out
if {$failed} { exit 1 }
puts [format "reset window: a core reset that falls between %.3f and %.3f ns before a core_clk edge (%.3f ns of the %.3f ns period) can leave the pin registers with a mix of next states" \
  $all_high $all_low [expr {$all_high - $all_low}] $period]
puts [format "coefficient clock gate: a core reset that falls between %.3f and %.3f ns before a core_clk edge reaches the gate's latch inside its setup and hold window for that edge" \
  $gate_high $gate_low]
# A reset falls less than a period before its first edge, so the gate is closed for every later
# edge when its window ends less than a period before an edge.
set gate_failed 0
if {$gate_high >= $period} {
  puts [format "FAIL reset window: the coefficient clock gate may pass an edge after the first edge of a core reset: only a reset more than %.3f ns before an edge surely closes the gate for it, against the %.3f ns period" \
    $gate_high $period]
  set gate_failed 1
}
# A reset in the pin registers' window falls at least all_low + period before the next edge.
set margin [expr {$all_low + $period - $gate_high}]
if {$margin <= 0} {
  puts [format "FAIL reset window: the coefficient clock gate may pass the edge after a mix: a reset that can leave a mix falls as little as %.3f ns before that edge, and only a reset more than %.3f ns before an edge surely closes the gate for it" \
    [expr {$all_low + $period}] $gate_high]
  set gate_failed 1
}
if {$gate_failed} { exit 1 }
puts [format "coefficient clock gate: closed for every edge after the first edge of a core reset, %.3f ns inside the period" [expr {$period - $gate_high}]]
puts [format "coefficient clock gate: every reset that can leave a mix has closed the gate %.3f ns before its setup and hold window for the next edge, so the memories take no edge while the mix is on their pins" $margin]
