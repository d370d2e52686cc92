# Clock arrival by root-gated branch and at the port registers, at one corner, against the mean
# over every core_clk register leaf (clock gates and SRAM clock pins left out). An arrival is midway between the early and the late edge, as
# the constraints' port budgets take it.
# Environment: STAGE_DB, STAGE_SDC, STAGE_SPEF, STAGE_LIB_FILES, STAGE_CORNER

foreach lib $::env(STAGE_LIB_FILES) { read_liberty $lib }
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set corner $::env(STAGE_CORNER)
set block [ord::get_db_block]

proc mid_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Root gate above a clock pin, or the port for the free clock
proc root_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return "free" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "undriven" }
    set inst [$driver getInst]
    if {[regexp {^(u_cg_(bank|integ|track|coef))[./]} [$inst getName] -> root]} { return $root }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "undriven" }
    set net [$input getNet]
  }
  return "undriven"
}

# Register leaves by branch
set all {}
set branches {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[string match RM_IHPSG13* [get_property $inst ref_name]] || [get_property $inst ref_name] eq "sg13g2_slgcp_1"} { continue }
  set value [mid_arrival $pin]
  if {$value eq ""} { continue }
  set name [get_full_name $pin]
  set branch [root_above [sta::sta_to_db_pin $pin]]
  if {$branch eq "undriven"} { error "clock branches: no root gate or port above $name" }
  dict set all $name $value
  dict lappend branches $branch $value
}
set mean [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
puts [format "branch %s all registers %d mean %.3f ns" $corner [dict size $all] $mean]

proc summary {label values mean corner} {
  set values [lsort -real $values]
  set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "branch %s %-12s %5d  min %.3f  mean %.3f  max %.3f ns  mean %+.3f  spread %+.3f to %+.3f ns" \
    $corner $label [llength $values] [lindex $values 0] $average [lindex $values end] \
    [expr {$average - $mean}] [expr {[lindex $values 0] - $mean}] [expr {[lindex $values end] - $mean}]]
}

foreach branch [lsort [dict keys $branches]] {
  summary $branch [dict get $branches $branch] $mean $corner
}

# Registers clocked well ahead of the mean, with the first of them by name
set early [lsort -real -index 1 [lmap {name value} $all { if {$value < $mean - 0.3} { list $name $value } else continue }]]
puts [format "branch %s early registers %d more than 0.3 ns ahead of the mean, earliest %s" $corner [llength $early] \
  [join [lmap item [lrange $early 0 4] { format "%s %.3f" {*}$item }] ", "]]

# Registers on the functional port paths of core_clk
foreach {label ports} {samples {s_data* s_valid s_start} track_in {t_ready} track_out {t_data* t_valid}} {
  if {$label eq "track_out"} {
    set regs [get_fanin -to [get_ports $ports] -startpoints_only -only_cells -flat]
  } else {
    set regs [get_fanout -from [get_ports $ports] -endpoints_only -only_cells -flat]
  }
  set values {}
  foreach cell $regs {
    if {[string match RM_IHPSG13* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "sg13g2_slgcp_1"} { continue }
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} { continue }
    set name [get_full_name $pin]
    if {[dict exists $all $name]} { lappend values [dict get $all $name] }
  }
  if {[llength $values] == 0} { error "clock branches: no register on the $label ports" }
  summary "port $label" $values $mean $corner
}
