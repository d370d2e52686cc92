# Scan flops, clock-gate test enables and shared tie cells, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbp_1]
set scan_en_net [[$block findBTerm scan_en] getNet]

# Flops
# Every flop is rebuilt as sg13g2_sdfrbp_1 under its own name, so that its register keeps
# the RTL's name. The scan data pin stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_[12]$} $master_name]} { continue }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D RESET_B Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets $pin [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SCE] connect $scan_en_net
  incr swapped
}
puts "scan: $swapped flops rebuilt as sg13g2_sdfrbp_1"

# Clock gates
# Inferred gates come with their test enable tied off. In shift every gate must be open.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  set sce [$inst findITerm SCE]
  if {[$sce getNet] ne $scan_en_net} {
    $sce disconnect
    $sce connect $scan_en_net
  }
  incr gates
}
puts "scan: $gates clock gates enabled by scan_en"

# Tie cells
# Synthesis gives one tie cell per constant. Split each into cells of at most eight loads,
# in the order of the loads' pins, so that a group stays along one macro edge.
set tie_loads 8
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni {sg13g2_tielo sg13g2_tiehi}} { continue }
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out $iterm }
  }
  set net [$out getNet]
  if {$net eq "NULL"} { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $out || ![$iterm isInputSignal]} { continue }
    set box [$iterm getBBox]
    lappend loads [list [[$iterm getInst] getName] [$box xMin] $iterm]
  }
  if {[llength $loads] <= $tie_loads} { continue }
  if {[llength [$net getBTerms]]} { continue }
  set loads [lsort -index 0 [lsort -integer -index 1 $loads]]
  set group 0
  for {set first $tie_loads} {$first < [llength $loads]} {incr first $tie_loads} {
    incr group
    set tie [odb::dbInst_create $block $master "[$inst getName]_split$group"]
    set tie_net [odb::dbNet_create $block "[$net getName]_split$group"]
    [$tie findITerm [[$out getMTerm] getName]] connect $tie_net
    foreach load [lrange $loads $first [expr {$first + $tie_loads - 1}]] {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $tie_net
    }
    incr added
  }
}
puts "scan: $added tie cells added to keep eight loads a cell"
