# Scan chains by location, and the scan_en buffer tree, after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 7
set row_band 40.0

# Clock domain of a flop
# Follows the clock net back through clock gates, buffers and inverters to a port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order: bands from south to north, east-west direction alternating
proc serpentine {flops band_dbu} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set band [expr {int($y / $band_dbu)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Flops and their domains
set dbu [$block getDbUnitsPerMicron]
set domains [dict create core_clk {} pclk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} { continue }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan: [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domains $port $inst
  # First stage of a two-flop synchronizer
  if {[regexp {sync.*stage_reg\\?\[0\\?\]} [$inst getName]]} { lappend first_stages $inst }
}
puts "scan: [llength [dict get $domains core_clk]] core_clk flops, [llength [dict get $domains pclk]] pclk flops,\
 [llength $first_stages] synchronizer first stages"

# Chains
# Core flops are cut into vertical strips of equal count, one chain each; pclk flops form chain 7.
set core_flops [lmap entry [lsort -integer -index 0 [lmap flop [dict get $domains core_clk] {
  list [lindex [centre $flop] 0] $flop
}]] { lindex $entry 1 }]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [serpentine $strip [expr {$row_band * $dbu}]]
}
lappend chains [serpentine [dict get $domains pclk] [expr {$row_band * $dbu}]]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} { error "scan: chain $chain is empty" }

  # A chain may not end on a synchronizer's first stage: swap it with the flop before.
  if {[lindex $flops end] in $first_stages} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  # Each scan input reaches its chain through a buffer of its own beside the first flop, so
  # that no port meets logic directly. The flow buffered the ports before this hook runs, and
  # the later repairs remove a buffer that they see no use for, so this one is dont-touch.
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_in_buffer$chain"]
  [$buffer findITerm A] connect [port_net $block "scan_in\[$chain\]"]
  set source [odb::dbNet_create $block "scan_in_net$chain"]
  [$buffer findITerm X] connect $source
  lassign [centre [lindex $flops 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells scan_in_buffer$chain]
  foreach flop $flops {
    set scd [$flop findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $source
    set source [[$flop findITerm Q] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm Q] connect $source
    }
  }

  # The RTL ties scan_out low: the port gets its own net from the last flop.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  if {[llength [$source getBTerms]]} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block "scan_out_net$chain"]
    [$buffer findITerm X] connect $source
  }
  $bterm connect $source
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set readers [lmap iterm [$old getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {![llength $readers]} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
  puts "scan: chain $chain has [llength $flops] flops"
}

# scan_en buffer tree
# Sinks are grouped by location into eights, a buffer at each group's centre, level by level.
set fanout 8
# Buffers that placement put on scan_en are taken out first, so that the tree below is
# the only one. The port's own input buffer, if any, stays as the tree's root.
set scan_en_net [[$block findBTerm scan_en] getNet]
set readers [$scan_en_net getITerms]
if {[llength $readers] == 1} {
  set input_buffer [[lindex $readers 0] getInst]
  if {[string match sg13g2_buf_* [[$input_buffer getMaster] getName]]} {
    set scan_en_net [[$input_buffer findITerm X] getNet]
  }
}
# Timing-driven placement may have rebuffered it with pairs of inverters as well.
set sinks {}
set old_buffers {}
set frontier [list $scan_en_net 0]
while {[llength $frontier]} {
  set following {}
  foreach {net inverted} $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend old_buffers $inst
        lappend following [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend old_buffers $inst
        lappend following [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {$inverted} {
        error "scan: [$inst getName] reads scan_en inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  set frontier $following
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $scan_en_net
}
foreach inst $old_buffers {
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm Y] }
  set net [$output getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
puts "scan: [llength $old_buffers] placement buffers taken off scan_en, [llength $sinks] sinks"
set level 0
while {[llength $sinks] > $fanout} {
  set keyed [lmap iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    list [expr {int($y / (20.0 * $dbu * (1 << $level)))}] $x $iterm
  }]
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $entry band x iterm
    lappend ordered $iterm
  }
  set next {}
  set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set index [llength $next]
    set buffer [odb::dbInst_create $block $master "scan_en_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_tree_net_${level}_$index"]
    [$buffer findITerm X] connect $net
    set xs 0
    set ys 0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] x y
      incr xs $x
      incr ys $y
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
  }
  foreach iterm $next { $iterm connect $scan_en_net }
  set sinks $next
  incr level
}
puts "scan: scan_en tree of $level levels"

# Supplies of the cells added here
global_connect
