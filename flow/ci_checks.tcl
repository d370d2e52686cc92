# Checks on the placed design for CI: constraints, macros and supplies
# Environment: STAGE_DB, SLOW_LIB_FILES, PLATFORM_DIR, MHD_FUNC_SDC, MHD_FLOW_SDC

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(STAGE_DB)

# Constraints as written, so that a name that matches nothing shows here
puts "check: reading constraints"
read_sdc $::env(MHD_FUNC_SDC)
read_sdc $::env(MHD_FLOW_SDC)
puts "check: constraints read"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "check: unconstrained endpoints"
check_setup -verbose -unconstrained_endpoints
puts "check: end of unconstrained endpoints"

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: FAIL macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "check: FAIL macro $name is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    puts "check: FAIL macro $name is not fixed"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "check: FAIL macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"

# Supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check: FAIL supply $net: $message"
  }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} { puts "check: FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net" }
    }
  }
}
puts "check: $open supply pins without a net"

# Placement legality
if {[catch {check_placement -verbose} message]} {
  puts "check: FAIL placement: $message"
}
puts "check: done"
