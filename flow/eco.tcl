# ECO on the routed database: timing and design-rule repair with extracted parasitics,
# incremental global and detailed route, fill

set_thread_count $::env(ECO_THREADS)

# Libraries by corner
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# Both corners get the wires extracted from the routed layout, as sign-off reads them.
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Misses: setup at slow, hold at fast, slew, capacitance and fan-out
proc eco_misses {label} {
  set setup [worst_slack -corner slow -max]
  set hold [worst_slack -corner fast -min]
  set setup_tns [total_negative_slack -corner slow -max]
  set hold_tns [total_negative_slack -corner fast -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "eco %s: setup wns %.3f tns %.3f (slow), hold wns %.3f tns %.3f (fast), slew %d, cap %d, fanout %d" \
    $label $setup $setup_tns $hold $hold_tns $slew $cap $fanout]
  return [list $setup $hold $slew $cap $fanout]
}

eco_extract $::env(ECO_DIR)/before.spef
lassign [eco_misses before] setup hold slew cap fanout
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $::env(ECO_DIR)/hold_before.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $::env(ECO_DIR)/setup_before.rpt

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
if {$setup >= $setup_margin && $hold >= $hold_margin && $slew == 0 && $cap == 0 && $fanout == 0} {
  puts "eco: nothing to fix (setup above [format %.3f $setup_margin] ns, hold above the [format %.3f $hold_margin] ns margin, slew, capacitance and fan-out all met)"
  write_db $::env(ECO_OUT)
  exit 0
}

# Repair
# Fill leaves first so that new cells find room. Cells already placed stay where they are and
# only new or resized cells are legalized.
set block [ord::get_db_block]
set before_insts {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    dict set before_insts [$inst getName] [[$inst getMaster] getName]
  }
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

foreach inst [$block getInsts] {
  if {[dict exists $before_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Rewire every net whose pins changed or moved
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} {
    continue
  }
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq $master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: $touched nets rewired"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $before_insts $name]} {
    incr added
  } elseif {[dict get $before_insts $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $added cells added, $resized resized"

eco_extract $::env(ECO_DIR)/after.spef
eco_misses after
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $::env(ECO_DIR)/hold_after.rpt
write_db $::env(ECO_OUT)
