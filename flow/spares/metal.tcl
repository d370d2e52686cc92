# Metal-only ECO on a base with spare cells: connects spares by the edits of METAL_EDITS, and
# rewires only the nets whose pins changed. No cell is added, removed, moved or resized, and
# fill stays: only wires and vias change.
# METAL_IN, METAL_OUT, METAL_DIR, METAL_EDITS, METAL_THREADS.
#
# Edits:
#   metal_spare SPARE {PIN NET ...}  connect a spare's pins (from its tie net) to nets; a net
#                                    named new:NAME is created
#   metal_move INST PIN NET          move one pin to another net
#   metal_tie INST PIN               tie one input pin low, on the nearest spare tie cell with room
#   metal_retire INST                a cell left without a function: every input tied low, every
#                                    output disconnected
#   metal_reroute NET                the net's wires removed and routed again, pins unchanged

set_thread_count $::env(METAL_THREADS)
read_db $::env(METAL_IN)
set block [ord::get_db_block]
set report [open $::env(METAL_DIR)/changes.txt w]
set touched {}
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

proc metal_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "metal: no instance $name" }
  return $inst
}

proc metal_net {name} {
  set block [ord::get_db_block]
  if {[string match new:* $name]} {
    set name [string range $name 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "metal: no net $name" }
  return $net
}

proc metal_connect {inst pin net} {
  global touched report
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  puts $report "[$inst getName]/$pin: [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}

proc metal_spare {name connections} {
  set inst [metal_inst $name]
  if {![string match spare_* $name]} { error "metal: $name is not a spare" }
  foreach {pin net} $connections {
    metal_connect $inst $pin [metal_net $net]
  }
}

proc metal_move {name pin net} {
  metal_connect [metal_inst $name] $pin [metal_net $net]
}

# The nearest tie cell of the spares whose net has fewer than eight loads
proc metal_tie_net {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set best ""
  set best_distance 0
  foreach tie [$block getInsts] {
    if {![string match spare_*_tie* [$tie getName]]} continue
    set net [[$tie findITerm L_LO] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
    set tbox [$tie getBBox]
    set distance [expr {abs([$tbox xMin] - [$box xMin]) + abs([$tbox yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "metal: no spare tie cell with room" }
  return $best
}

proc metal_tie {name pin} {
  set inst [metal_inst $name]
  metal_connect $inst $pin [metal_tie_net $inst]
}

proc metal_retire {name} {
  set inst [metal_inst $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      metal_connect $inst [$mterm getName] [metal_tie_net $inst]
    } elseif {[$iterm getNet] ne "NULL"} {
      metal_connect $inst [$mterm getName] NULL
    }
  }
}

proc metal_reroute {name} {
  global touched report
  metal_net $name
  dict set touched $name 1
  puts $report "$name: routed again"
}

source $::env(METAL_EDITS)

# Nets left with no pins go; every other touched net is rewired
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  puts $report [format "net %s: %d loads" $name $loads]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rewired
}
puts "metal: [dict size $touched] nets touched, $rewired rewired"
global_route -end_incremental
detailed_route -output_drc $::env(METAL_DIR)/route_drc.rpt -verbose 0

# Nothing may have been added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    puts "metal: added $name"; incr changed; continue
  }
  lassign [dict get $placed_before $name] master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts "metal: $name changed"; incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $placed_before]} {
  error "metal: the base's cells changed"
}
close $report
write_db $::env(METAL_OUT)
