# After the tree: root gates at the trunk's end, then each SRAM on an early point of its own branch
# Sourced after the tree is built, with ::sram_clock_nets from flow/clock_prepare.tcl.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sram_lead 1.0
set ::sram_stage_length 700.0
set ::sram_buffer sg13g2_buf_16

estimate_parasitics -placement

proc scene_option {} {
  set names [lmap scene [sta::scenes] { $scene name }]
  if {"slow" in $names} { return [list -scene slow] }
  return {}
}

# Late arrival of the rising clock edge at a pin, at the slow corner, in ns
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival {*}[scene_option] -digits 4 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $late }
  return ""
}

proc instance_of {block wrapper master} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${wrapper}\[./\]" [$inst getName]]} { return $inst }
  }
  error "clock: no $master under $wrapper"
}

proc loads_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  }
  return $pins
}

# A clock buffer that a move leaves without loads goes, and so does each buffer above it that
# is left bare in turn, so that no part of the tree toggles for nothing.
proc remove_bare_buffers {net} {
  while {$net ne "NULL"} {
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$sinks > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} { return }
    set inst [$driver getInst]
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] && \
        ![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} { return }
    set above [[$inst findITerm A] getNet]
    puts "clock: [$inst getName] drives nothing after the move and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# Mean arrival at the register leaves of core_clk
set total 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*"] -filter "name == CLK"] {
  set value [late_arrival $pin]
  if {$value eq ""} { continue }
  set total [expr {$total + $value}]
  incr count
}
set leaves [expr {$total / $count}]
set target [expr {$leaves - $::sram_lead}]
puts [format "clock: register leaves at %.3f ns mean over %d pins, SRAM target %.3f ns" $leaves $count $target]

# Root gates
# The tree builder delays gates whose branches are shallow. Each gate is moved to the earliest
# of their clock nets, which is the trunk's end, and the delay goes behind the gate instead,
# so that the leaves keep their arrival and the gate's own output is as early as the root allows.
set gates {}
foreach wrapper {u_cg_bank u_cg_integ u_cg_track u_cg_coef} {
  set gate [instance_of $block $wrapper sg13g2_slgcp_1]
  lappend gates [list [late_arrival [get_pins [$gate getName]/CLK]] $gate $wrapper]
}
set gates [lsort -real -index 0 $gates]
lassign [lindex $gates 0] earliest first_gate
set root_net [[$first_gate findITerm CLK] getNet]
foreach entry [lrange $gates 1 end] {
  lassign $entry arrival gate wrapper
  set out_net [[$gate findITerm GCLK] getNet]
  set loads [loads_of $out_net]
  set goal [tcl::mathfunc::max {*}[lmap pin $loads { late_arrival $pin }]]
  set clk [$gate findITerm CLK]
  set old_net [$clk getNet]
  $clk disconnect
  $clk connect $root_net
  remove_bare_buffers $old_net
  lassign [$gate getLocation] x y
  set added 0
  estimate_parasitics -placement
  while {[late_arrival [lindex $loads 0]] < $goal - 0.03 && $added < 16} {
    incr added
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [expr {$x / double($dbu) + 10.0 * $added}] [expr {$y / double($dbu) - 3.78}]] \
      -buffer_name root_delay_${wrapper}_$added -net_name root_delay_net_${wrapper}_$added
    estimate_parasitics -placement
  }
  puts [format "clock: %s moved from %.3f to %.3f ns, %d delay buffers keep its branch at %.3f ns" \
    [$gate getName] $arrival $earliest $added [late_arrival [lindex $loads 0]]]
}

# SRAM taps
# A macro on a gated clock taps its gate's output. u_echo runs on the free clock and taps the
# trunk's end beside the root gates.
set root_gate $first_gate
set taps [dict create]

foreach {name net_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "clock: the net $net_name of $name is gone after the tree" }
  # Back through buffers to the gate that the macro was on, or to the port
  set source ""
  for {set depth 0} {$depth < 32 && ![llength [$net getBTerms]]} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "clock: $net_name of $name has no driver" }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      set source $driver
      set net [[$driver findITerm GCLK] getNet]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$source eq ""} {
    set source $root_gate
    set net $root_net
  }
  # One tap buffer on each tapped net serves all of its macros, so that the weak gate sees one
  # load. The taps are told apart by net, since the trunk's end lies at one of the gates too.
  set pin [$inst findITerm A_CLK]
  set tag [regsub -all {[^A-Za-z0-9]} [lindex [split $name .] 0] ""]
  if {[dict exists $taps [$net getName]]} {
    $pin connect [dict get $taps [$net getName]]
  } else {
    $pin connect $net
    lassign [$source getLocation] tx ty
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/A_CLK] \
      -location [list [expr {$tx / double($dbu)}] [expr {$ty / double($dbu) + 7.56}]] \
      -buffer_name sram_clock_tap_$tag -net_name sram_clock_tap_net_$tag
    dict set taps [$net getName] [$pin getNet]
  }

  # Path from the tap up or down the spine, then along the macro's pin channel
  lassign [$source getLocation] sx sy
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$inst getBBox]
  set outside [expr {int(4.0 * $dbu)}]
  set py [expr {abs($py - [$macro_box yMin]) < abs($py - [$macro_box yMax]) ? $py - $outside : $py + $outside}]
  set vertical [expr {abs($py - $sy)}]
  set length [expr {$vertical + abs($px - $sx)}]
  set stages [expr {max(1, int(ceil($length / ($::sram_stage_length * $dbu))))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= $vertical} {
      set x $sx
      set y [expr {$sy + ($py > $sy ? 1 : -1) * $along}]
    } else {
      set x [expr {$sx + ($px > $sx ? 1 : -1) * ($along - $vertical)}]
      set y $py
    }
    insert_buffer -buffer_cell $::sram_buffer -load_pins [get_pins $name/A_CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock_${tag}_$stage -net_name sram_clock_net_${tag}_$stage
  }

  # Stages are added at the macro until it arrives near its target
  estimate_parasitics -placement
  set arrival [late_arrival [get_pins $name/A_CLK]]
  set extra 0
  while {$arrival < $target - 0.1 && $extra < 4} {
    incr extra
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/A_CLK] \
      -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
      -buffer_name sram_clock_${tag}_late$extra -net_name sram_clock_net_${tag}_late$extra
    estimate_parasitics -placement
    set arrival [late_arrival [get_pins $name/A_CLK]]
  }
  puts [format "clock: %s taps %s through %d buffers, A_CLK at %.3f ns, %.3f ns ahead of the leaves" \
    $name [$net getName] [expr {$stages + $extra}] $arrival [expr {$leaves - $arrival}]]
}

# The chains are kept as built by the later repairs
foreach inst [$block getInsts] {
  if {[regexp {^(sram_clock_|root_)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { set_dont_touch [get_nets [[$iterm getNet] getName]] }
    }
  }
}
global_connect
