# Timing ECO of release 1.3 on the routed 1.2 database, on the kit's standard-cell Liberty 0.1.4

set_thread_count $::env(ECO_THREADS)
set out_dir $::env(ECO_DIR)
set insertion_cap $::env(ECO_INSERTION_CAP)
set clock_slew_cap $::env(ECO_CLOCK_SLEW_CAP)
set setup_floor $::env(ECO_SETUP_FLOOR)
set hold_margin $::env(ECO_HOLD_MARGIN)
set port_hold_margin $::env(ECO_PORT_HOLD_MARGIN)

# Libraries by corner
define_corners slow fast typ
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
foreach lib $::env(TYP_LIB_FILES) { read_liberty -corner typ $lib }

read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics as sign-off reads them
# The database keeps the tenfold lower via resistances that setRC.tcl sets for its estimates, so
# the cut layers get the technology LEF's values back, and the nominal extraction's capacitance is
# scaled by 1.12 at slow and 0.88 at fast, as sign-off scales it.
set tech [ord::get_db_tech]
set layer ""
set type ""
set lef [open $::env(TECH_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set type ""
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
    set type $kind
  } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $lef

proc eco_extract {name} {
  set dir $::out_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $dir/$name.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $dir/$name.spef > $dir/${name}_$corner.spef
    read_spef -corner $corner $dir/${name}_$corner.spef
  }
  read_spef -corner typ $dir/$name.spef
}

# Register and SRAM clock pins
proc clock_sinks {} {
  set sinks [all_registers -clock_pins]
  foreach pin [get_pins -quiet */A_CLK] {
    lappend sinks $pin
  }
  return $sinks
}

proc latest_clock {} {
  set latest 0.0
  foreach pin $::sinks {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc slowest_clock {} {
  set slowest 0.0
  foreach pin $::sinks {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
  }
  return $slowest
}

proc eco_report {label} {
  set slowest [slowest_clock]
  set line [format "eco lib %s: setup %.3f (slow), hold %.3f (fast) %.3f (typ) %.3f (slow), slew %d, cap %d, fanout %d, latest clock %.3f ns, clock slew %.3f ns" \
    $label [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner typ -min] \
    [worst_slack -corner slow -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count] [latest_clock] $slowest]
  puts $line
}

eco_extract before
set sinks [clock_sinks]
puts "eco lib: [llength $sinks] clock sinks"
eco_report before

# Starting masters and places, so that every change can be counted
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]]} {
    continue
  }
  dict set start_masters [$inst getName] [$master getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
set start_unwired {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    dict set start_unwired [$net getName] 1
  }
}
remove_fillers
global_route -start_incremental

# Every cell of 1.2 stays where it is: the repairs below may resize it, never move it
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Clock insertion
# A clock buffer or inverter above a sink that is later than the cap goes one size up on trial,
# the cells above most late sinks first. The size stays if the lateness summed over every sink
# falls by more than the step's worth and the slowest clock pin stays under the slew cap, or no
# slower than before the round where it was already over; else it goes back.
# The SRAM clock taps (dont_touch) keep their size, since their lead sets the macros' input hold.
set larger {
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
}

proc clock_path_cells {pin} {
  set cells {}
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $cells
}

# A cell of 1.2 keeps its origin, so a larger size must fit in the free sites beside it
proc fits_in_place {name} {
  set inst [$::block findInst $name]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  foreach other $::row_cells([$box yMin]) {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      return 0
    }
  }
  return 1
}

proc lateness {} {
  set total 0.0
  foreach pin $::sinks {
    set total [expr {$total + max(0.0, [get_property $pin arrival_max_rise] - $::insertion_cap)}]
  }
  return $total
}

# Cells by the row they start in, for the fit test
proc index_rows {} {
  array unset ::row_cells
  foreach inst [$::block getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]]} {
      lappend ::row_cells([[$inst getBBox] yMin]) $inst
    }
  }
}

proc upsize_late_clock_cells {label} {
  set changed {}
  index_rows
  for {set round 1} {$round <= $::env(ECO_CLOCK_ROUNDS)} {incr round} {
    set below {}
    set late 0
    foreach pin $::sinks {
      if {[get_property $pin arrival_max_rise] > $::insertion_cap} {
        incr late
        foreach name [clock_path_cells $pin] {
          dict incr below $name
        }
      }
    }
    if {$late == 0} {
      break
    }
    set candidates {}
    dict for {name count} $below {
      set inst [$::block findInst $name]
      if {[$inst isDoNotTouch] || ![dict exists $::larger [[$inst getMaster] getName]]} {
        continue
      }
      lappend candidates [list $name $count]
    }
    set kept 0
    set no_room 0
    set too_slow 0
    set current [lateness]
    set slew_bound [expr {max($::slew_limit, [slowest_clock])}]
    foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
      set name [lindex $candidate 0]
      set from [[[$::block findInst $name] getMaster] getName]
      if {![dict exists $::larger $from]} {
        continue
      }
      replace_cell $name [dict get $::larger $from]
      if {![fits_in_place $name]} {
        replace_cell $name $from
        incr no_room
        continue
      }
      set trial [lateness]
      if {[slowest_clock] > $slew_bound} {
        replace_cell $name $from
        incr too_slow
        continue
      }
      if {$trial < $current - $::env(ECO_CLOCK_GAIN) * [lindex $candidate 1]} {
        set current $trial
        dict set ::clock_upsized $name 1
        lappend changed $name
        incr kept
      } else {
        replace_cell $name $from
      }
    }
    puts [format "eco lib clock: %s round %d, %d sinks later than %.3f ns, %d candidates, %d without room, %d over the slew cap, %d one size up, lateness %.3f ns" \
      $label $round $late $::insertion_cap [llength $candidates] $no_room $too_slow $kept $current]
    eco_report ${label}_round$round
    if {$kept == 0} {
      break
    }
  }
  return $changed
}

set clock_upsized {}
set slew_limit [expr {max($clock_slew_cap, [slowest_clock])}]
upsize_late_clock_cells clock

# Setup at slow
# Sizing only, and only if a path is under the floor
if {[worst_slack -corner slow -max] < $setup_floor} {
  repair_timing -setup -setup_margin $setup_floor -skip_buffering -skip_gate_cloning -skip_pin_swap
  eco_report setup
}

# Hold at fast
# Each end under the margin at fast gets one cell in front of its pin: the smallest buffer where
# it misses by little, else the shortest delay cell, and a further one in the next round if that
# was not enough. A general hold repair spent two to three cells an end here, and each of them
# switches with its flop's data. A cell that takes the end's setup at slow below the floor goes
# out again. Ends launched from a scan input keep a wider margin, because their input budget
# refers to a register near the mean clock arrival, which a session with three corners picks
# differently from sign-off's one-corner runs.
proc end_cell {pin_name cell} {
  set port [get_ports -quiet $pin_name]
  if {$port ne ""} {
    set inst [insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $port]] \
      -buffer_name hold_lib -net_name hold_lib_net]
  } else {
    set inst [insert_buffer -buffer_cell $cell -load_pins [list $pin_name] -buffer_name hold_lib -net_name hold_lib_net]
  }
  return [$inst getName]
}

proc setup_at {pin_name} {
  set port [get_ports -quiet $pin_name]
  set object [expr {$port ne "" ? $port : [get_pins $pin_name]}]
  return [get_property $object slack_max]
}

proc pad_hold_ends {label} {
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    set added 0
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max [expr {max($::hold_margin, $::port_hold_margin)}]] {
      set pin_name [get_full_name [get_property $path_end endpoint]]
      set start [get_full_name [get_property $path_end startpoint]]
      set target [expr {[string match scan_in* $start] ? $::port_hold_margin : $::hold_margin}]
      set slack [get_property $path_end slack]
      if {$slack >= $target || [dict exists $::hold_refused $pin_name]} {
        continue
      }
      set cell [expr {$target - $slack <= $::env(ECO_BUFFER_SHORTFALL) ? "sg13g2_buf_1" : $::env(ECO_DELAY_CELL)}]
      set name [end_cell $pin_name $cell]
      if {[setup_at $pin_name] < $::setup_floor} {
        remove_buffers $name
        dict set ::hold_refused $pin_name 1
        continue
      }
      lappend ::hold_added $name
      incr added
    }
    incr total $added
    puts "eco lib hold: $label round $round, $added cells"
    if {$added == 0} {
      break
    }
  }
  return $total
}

set hold_added {}
set hold_refused {}
pad_hold_ends hold
puts "eco lib hold: [llength $hold_added] cells added, [dict size $hold_refused] ends left for setup"
eco_report hold

# Slew, capacitance and fan-out against the new limits
repair_design
eco_report limits

# Legalize new cells only, and rewire every net whose pins changed
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# The repairs take the wires off the nets that they change; the loop below takes them off the
# other nets whose pins changed.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && ![dict exists $start_unwired [$net getName]]} {
    dict set touched [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} {
    continue
  }
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq $master
      && [dict get $start_places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] 1
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco lib: [dict size $touched] nets rewired"

global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract routed
eco_report routed

# Clock insertion and hold after routing
# A rerouted clock net can come out longer than the wire that the trials above were timed with,
# which moves insertion and hold by tens of picoseconds. So both run again on the extracted wires,
# and the nets of the cells that they change are routed again.
for {set round 1} {$round <= 3 && ([latest_clock] > $insertion_cap || [worst_slack -corner fast -min] < $hold_margin)} {incr round} {
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set changed [upsize_late_clock_cells routed$round]
  set before_hold [llength $hold_added]
  pad_hold_ends routed$round
  lappend changed {*}[lrange $hold_added $before_hold end]
  detailed_placement
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] 1
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && ![dict exists $start_unwired [$net getName]]} {
      dict set touched [$net getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  global_route -end_incremental
  if {[llength $changed] > 0} {
    detailed_route -output_drc $out_dir/route_drc_$round.rpt -verbose 0
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  eco_extract routed_$round
  eco_report routed_$round
  if {[llength $changed] == 0} {
    break
  }
}

eco_extract after
eco_report after

# Final figures
set added 0
set resized 0
set moved 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} {
    continue
  }
  if {![dict exists $start_masters $name]} {
    incr added
  } else {
    if {[dict get $start_masters $name] ne $master} {
      incr resized
    }
    if {[dict get $start_places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
}
set changes [open $out_dir/changes.txt w]
foreach name [lsort [dict keys $start_masters]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    puts $changes "removed $name [dict get $start_masters $name]"
  } elseif {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
    puts $changes "resized $name [dict get $start_masters $name] [[$inst getMaster] getName]"
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    puts $changes "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $changes
puts "eco lib: $added cells added, $resized resized, $removed removed, $moved start cells moved, [dict size $touched] nets rewired, [dict size $clock_upsized] clock cells upsized"

report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $out_dir/hold_after.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $out_dir/setup_after.rpt
write_db $::env(ECO_OUT)
