# Clock insertion delay at the slow corner with the 5% derate: register leaves, SRAM clock pins,
# root gates and gates on a path. Fails when the latest arrival is over the limit.
# Environment: STAGE_DB, STAGE_SDC, SLOW_LIB_FILES, PLATFORM_DIR, STAGE_SPEF (optional), and
# INSERTION_LIMIT (ns, default 2.7)

set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 2.7}]

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
# The final database comes with its extracted SPEF; earlier stages are estimated from placement.
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Late arrival of the rising edge at a clock pin, in ns
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $late }
  return ""
}

# Clock gates between a clock pin and its port
proc gates_above {block iterm} {
  set gates 0
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return $gates }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return -1 }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { incr gates }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return -1 }
    set net [$input getNet]
  }
  return -1
}

# First clock gate above a clock pin, or the port
proc gate_above {block iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "nothing" }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return "nothing"
}

set block [ord::get_db_block]
set latest 0.0
set latest_pin ""

# Register leaves
foreach clock {core_clk pclk} {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} { continue }
    if {[get_property $inst ref_name] eq "sg13g2_slgcp_1"} { continue }
    set value [late_arrival $pin]
    if {$value eq ""} { continue }
    lappend values $value
    if {$value > $latest} {
      set latest $value
      set latest_pin [get_full_name $pin]
    }
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  puts [format "clock %s registers %d insertion min %.3f mean %.3f max %.3f ns" \
    $clock [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# Gates on a path: each gate counts itself and those above it
set most_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  set above [gates_above $block [$inst findITerm CLK]]
  if {$above < 0} { error "clock: the clock of [$inst getName] does not lead to a port" }
  set most_gates [expr {max($most_gates, $above + 1)}]
}
puts "clock gates on a path: at most $most_gates"

# SRAM clock pins and their lead over the core_clk leaves
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set value [late_arrival [get_pins -of_objects $inst -filter "name == A_CLK"]]
  if {$value eq ""} {
    puts "macro [get_full_name $inst] A_CLK has no clock"
    continue
  }
  if {$value > $latest} {
    set latest $value
    set latest_pin [get_full_name $inst]/A_CLK
  }
  puts [format "macro %s A_CLK %.3f ns, %.3f ns ahead of the leaves, clocked through %s" [get_full_name $inst] $value \
    [expr {[dict get $means core_clk] - $value}] [gate_above $block [[$block findInst [get_full_name $inst]] findITerm A_CLK]]]
}

# Root gates
foreach wrapper {u_cg_bank u_cg_integ u_cg_track u_cg_coef} {
  foreach pin [get_pins $wrapper.*/CLK] {
    puts [format "gate %s %.3f ns" [get_full_name $pin] [late_arrival $pin]]
  }
}

set verdict [expr {$latest <= $limit ? "PASS" : "FAIL"}]
puts [format "insertion latest %.3f ns at %s, limit %.3f ns: %s" $latest $latest_pin $limit $verdict]
if {$verdict ne "PASS"} { exit 1 }
