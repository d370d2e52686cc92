# Spare cells into a routed database, on all layers: the base of a later metal-only ECO.
# The plan (SPARES_PLAN, written by flow/spares/plan.py) lists clusters, each a point and the kit
# cells that it holds. Every spare is named with the prefix spare_, its inputs are tied low by
# tie cells of its cluster (at most eight loads each) and its outputs stay open. Only fill makes
# room: cells of the start database are locked while the spares are legalized, and fill is made
# again afterwards. The tie nets are routed incrementally.
# SPARES_IN, SPARES_OUT, SPARES_DIR, SPARES_THREADS, FILL_CELLS.

set_thread_count $::env(SPARES_THREADS)
read_db $::env(SPARES_IN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_fill* $master]} {
    dict set before [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
  }
}

remove_fillers
global_route -start_incremental

set spares {}
set targets {}
set tie_master [$db findMaster sg13g2_tielo]
set ties 0

proc spare_tie {cluster x y} {
  global block tie_master ties targets
  set name "spare_${cluster}_tie[incr ::tie_index($cluster)]"
  set inst [odb::dbInst_create $block $tie_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round(($y + 3.78 * $::tie_index($cluster)) * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm L_LO] connect $net
  dict set targets $name [list $x $y]
  incr ties
  return $net
}

# One cluster: cells in a block of rows around the point, then tied in groups of eight pins
proc spare_cluster {cluster x y masters} {
  global block db dbu spares targets
  set ::tie_index($cluster) 0
  set row_height 3.78
  set per_row [expr {max(1, int(ceil(sqrt([llength $masters]))))}]
  set rows [expr {int(ceil([llength $masters] / double($per_row)))}]
  set pins {}
  set index 0
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no kit cell $master_name"
    }
    set short [string map {sg13g2_ {}} $master_name]
    set name [format "spare_%s_%02d_%s" $cluster $index $short]
    set inst [odb::dbInst_create $block $master $name]
    set row [expr {$index / $per_row - ($rows - 1) / 2.0}]
    set column [expr {$index % $per_row - ($per_row - 1) / 2.0}]
    set px [expr {$x + $column * 5.0}]
    set py [expr {$y + $row * $row_height}]
    $inst setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
    $inst setPlacementStatus PLACED
    dict set targets $name [list $x $y]
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend pins $iterm
      }
    }
    incr index
  }
  set net ""
  set loads 0
  foreach iterm $pins {
    if {$net eq "" || $loads == 8} {
      set net [spare_tie $cluster $x $y]
      set loads 0
    }
    $iterm connect $net
    incr loads
  }
}

source $::env(SPARES_PLAN)

# Legalize only the new cells
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Nothing of the start may have moved, changed or gone
set changed 0
dict for {name record} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $record 0] || [$inst getLocation] ne [lindex $record 1]} {
    puts "spares: start cell $name changed"
    incr changed
  }
}
if {$changed > 0} {
  error "spares: $changed cells of the start database moved, changed or went"
}

# Displacement from the planned point, per cell
set report [open $::env(SPARES_DIR)/placed.txt w]
set worst 0
dict for {name point} $targets {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [expr {hypot($cx - [lindex $point 0], $cy - [lindex $point 1])}]
  set worst [expr {max($worst, $distance)}]
  puts $report [format "%s %s %.2f %.2f %.2f" $name [[$inst getMaster] getName] $cx $cy $distance]
}
close $report

global_route -end_incremental
detailed_route -output_drc $::env(SPARES_DIR)/route_drc.rpt -verbose 0

# Nets to route a second time (SPARES_REROUTE): a net whose first route the sign-off command's
# extraction, reading the DEF, finds cut off from its driver although the router, LVS and the
# own extraction find it whole
if {[info exists ::env(SPARES_REROUTE)] && [string trim $::env(SPARES_REROUTE)] ne ""} {
  global_route -start_incremental
  foreach name $::env(SPARES_REROUTE) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "spares: no routed net $name to route again"
    }
    odb::dbWire_destroy [$net getWire]
    puts "spares: $name routed again"
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(SPARES_DIR)/route_drc_again.rpt -verbose 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts [format "spares: %d spare cells and %d tie cells added, farthest %.1f um from its planned point" \
  [llength $spares] $ties $worst]
write_db $::env(SPARES_OUT)
