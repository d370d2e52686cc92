# Power recovery on the routed database of release 1.1: clock tree cells one size down where
# slew, insertion and hold allow, surplus hold cells out, data-path cells downsized on paths
# with slack, then incremental routing and fill

set_thread_count $::env(ECO_THREADS)
set out_dir $::env(ECO_DIR)
set setup_floor $::env(ECO_SETUP_FLOOR)
set hold_floor $::env(ECO_HOLD_FLOOR)
set insertion_cap $::env(ECO_INSERTION_CAP)
set clock_slew_cap $::env(ECO_CLOCK_SLEW_CAP)

# Libraries by corner
define_corners slow fast typ
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
foreach lib $::env(TYP_LIB_FILES) { read_liberty -corner typ $lib }

read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Parasitics as sign-off reads them
# setRC.tcl lowers the via resistances tenfold for its estimates, and the database keeps that
# value, so the cut layers get the technology LEF's resistances back before extraction. Sign-off
# scales the nominal extraction's capacitance by 1.12 at slow and 0.88 at fast; the SPEF's
# capacitance unit is scaled the same way. The 1.1 stage timed without both and read setup
# 0.36 ns better than sign-off.
proc lef_cut_resistances {lef} {
  set resistances {}
  set layer ""
  set type ""
  set file [open $lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $file
  return $resistances
}

set tech [ord::get_db_tech]
dict for {layer ohms} [lef_cut_resistances $::env(TECH_LEF)] {
  [$tech findLayer $layer] setResistance $ohms
}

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

# Activity of the full-load bench window, for the power figures only; no decision uses it
set have_activity [expr {[info exists ::env(ECO_SAIF)] && $::env(ECO_SAIF) ne ""}]

# Register and SRAM clock pins, where insertion delay and clock slew are read
proc clock_sinks {} {
  set sinks [all_registers -clock_pins]
  foreach pin [get_pins -quiet */A_CLK] {
    lappend sinks $pin
  }
  return $sinks
}

# Standard-cell power at typical, from the power report's total less its macros
proc std_cell_power {} {
  set report $::out_dir/power.tmp
  report_power -corner typ -digits 6 > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total] || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
    error "no Total or Macro line in the power report"
  }
  return [expr {($total - $macro) * 1e3}]
}

proc eco_report {label} {
  set setup [worst_slack -corner slow -max]
  set hold [worst_slack -corner fast -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set latest 0.0
  set slowest 0.0
  foreach pin $::sinks {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
  }
  set line [format "eco power %s: setup %.3f (slow), hold %.3f (fast), slew %d, cap %d, fanout %d, latest clock %.3f ns, clock slew %.3f ns" \
    $label $setup $hold $slew $cap $fanout $latest $slowest]
  if {$::have_activity} {
    append line [format ", standard cells %.3f mW" [std_cell_power]]
  }
  puts $line
  return [list $setup $hold $slew $cap $fanout $latest $slowest]
}

eco_extract before
if {$have_activity} {
  read_saif -scope $::env(ECO_SAIF_SCOPE) $::env(ECO_SAIF)
}
set sinks [clock_sinks]
puts "eco power: [llength $sinks] clock sinks"
eco_report before
report_power -corner typ -digits 5 > $out_dir/power_before.rpt

# Starting masters, so that every change can be counted and undone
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
remove_fillers
global_route -start_incremental

# Every cell of the start stays where it is: the repairs below may resize it, not move it
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Clock tree cells
# Every buffer and inverter that drives a clock net goes down in size, one step a round, except
# those that the flow set dont_touch (the SRAM clock taps, whose lead sets the macros' input
# hold). After each round a cell that moved in it goes back one step where a clock pin below it
# would exceed the slew cap, where a sink would be later than the insertion cap, or where it lies
# on the capture side of a hold miss; a cell that went back stays at that size.
set smaller {
  sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1
  sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_1
}
set larger {}
dict for {big small} $smaller {
  dict set larger $small $big
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The clock cells above a clock pin, up to the clock port, through buffers, inverters and clock
# gates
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

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

set clock_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $smaller $master] || [$inst isDoNotTouch]} {
    continue
  }
  set net [output_net $inst]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    dict set clock_cells [$inst getName] 1
  }
}
set settled {}

proc step_back {name} {
  if {![dict exists $::moved $name] || [dict exists $::settled $name]} {
    return 0
  }
  set master [get_property [get_lib_cells -of [get_cells $name]] name]
  replace_cell $name [dict get $::larger $master]
  dict set ::settled $name 1
  return 1
}

for {set step 1} {$step <= $::env(ECO_CLOCK_STEPS)} {incr step} {
  set moved {}
  dict for {name flag} $clock_cells {
    set master [get_property [get_lib_cells -of [get_cells $name]] name]
    if {![dict exists $settled $name] && [dict exists $smaller $master]} {
      replace_cell $name [dict get $smaller $master]
      dict set moved $name 1
    }
  }
  set down [dict size $moved]

  # A slew miss takes back the moved cell nearest the pin first, and the check runs again
  set slew_back 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set back 0
    foreach pin $sinks {
      if {[get_property $pin slew_max] > $clock_slew_cap} {
        foreach name [clock_path_cells $pin] {
          if {[step_back $name]} {
            incr back
            break
          }
        }
      }
    }
    incr slew_back $back
    if {$back == 0} {
      break
    }
  }

  set late_back 0
  foreach pin $sinks {
    if {[get_property $pin arrival_max_rise] > $insertion_cap} {
      foreach name [clock_path_cells $pin] {
        if {[step_back $name]} {
          incr late_back
        }
      }
    }
  }

  set hold_back 0
  for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $hold_floor]
    set back 0
    foreach path_end $ends {
      set capture_pin [clock_pin_of [get_property [get_property $path_end endpoint] instance]]
      if {$capture_pin eq ""} {
        continue
      }
      set start [get_property $path_end startpoint]
      set launch {}
      if {[get_property $start is_clock]} {
        set launch [clock_path_cells $start]
      }
      foreach name [clock_path_cells $capture_pin] {
        if {[dict exists $clock_cells $name] && [lsearch -exact $launch $name] < 0 && [step_back $name]} {
          incr back
        }
      }
    }
    incr hold_back $back
    if {$back == 0} {
      break
    }
  }
  puts "eco power clock: step $step, $down cells down, back $slew_back for slew, $late_back for insertion, $hold_back for hold"
  eco_report clock_step$step
  if {$down == 0} {
    break
  }
}

set clock_resized 0
dict for {name flag} $clock_cells {
  if {[get_property [get_lib_cells -of [get_cells $name]] name] ne [dict get $start_masters $name]} {
    incr clock_resized
  }
}
puts "eco power clock: $clock_resized of [dict size $clock_cells] clock cells smaller"

# Hold cells with slack to spare
# A hold cell is taken out when every path through it keeps the hold floor and a guard at fast
# without its delay; taking it out only helps setup. The guard covers the new wire and the
# driver's new load, which the estimate leaves out. Cells are taken in order of spare slack, and
# the slack is read again before each removal.
set hold_keep [expr {$hold_floor + $::env(ECO_HOLD_GUARD)}]
proc hold_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && [dict exists $::start_masters $name]} {
      lappend cells $name
    }
  }
  return $cells
}

proc cell_delay_fast {name} {
  set input [get_pins $name/A]
  set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
  return [expr {max($rise, $fall)}]
}

set removed_hold {}
set hold_nets {}
set candidates {}
foreach name [hold_cells] {
  set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  set spare [expr {[get_property $output slack_min] - [cell_delay_fast $name]}]
  if {$spare > $hold_keep} {
    lappend candidates [list $name $spare]
  }
}
puts "eco power hold cells: [llength [hold_cells]] hold cells, [llength $candidates] with spare slack"
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  set name [lindex $candidate 0]
  set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  if {[get_property $output slack_min] - [cell_delay_fast $name] <= $hold_keep} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend hold_nets [[$iterm getNet] getName]
    }
  }
  remove_buffers $name
  lappend removed_hold $name
}
puts "eco power hold cells: [llength $removed_hold] removed"

# A driver that now sees the load of a removed hold cell's net may break a slew or load limit
repair_design
eco_report hold_cells

# Data path
# Logic cells on paths with setup slack well above the floor go one size down, one at a time. A
# change stays only if setup keeps its floor, the worst hold gets no worse than the floor or than
# it already is, and no slew, load or fan-out limit breaks; otherwise the cell goes back at once. Port cells, hold cells and the clock tree are left
# out here. Every cell keeps its place.
proc smaller_size {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach candidate [get_lib_cells -quiet ${family}_*] {
    set name [get_property $candidate name]
    if {[regexp "^${family}_(\\d+)\$" $name -> other] && $other < $size && $other > $best_size} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

proc limit_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

set data_guard [expr {$setup_floor + $::env(ECO_DATA_GUARD)}]
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_masters $name] || [dict exists $clock_cells $name] || [$inst isDoNotTouch]
      || [string match hold* $name] || [string match input* $name] || [string match output* $name]
      || [string match sg13g2_dlygate* $master] || [string match *lgcp* $master]
      || [[$inst getMaster] isSequential]} {
    continue
  }
  set to [smaller_size $master]
  if {$to eq ""} {
    continue
  }
  set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"]
  if {[llength $output] != 1} {
    continue
  }
  set slack [get_property $output slack_max]
  if {$slack > $data_guard} {
    lappend candidates [list $name $to $slack]
  }
}
set misses_before [limit_misses]
set hold_keep_data [expr {min($hold_floor, [worst_slack -corner fast -min])}]
set data_resized 0
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  lassign $candidate name to
  set from [get_property [get_lib_cells -of [get_cells $name]] name]
  replace_cell $name $to
  if {[worst_slack -corner slow -max] < $setup_floor || [worst_slack -corner fast -min] < $hold_keep_data
      || [limit_misses] > $misses_before} {
    replace_cell $name $from
  } else {
    incr data_resized
  }
}
puts "eco power data: [llength $candidates] cells with slack above [format %.3f $data_guard] ns, $data_resized one size down"
eco_report data

# Ends that still miss
# The repair is called only for a miss, because it also pads ends that meet hold narrowly, which
# would give back the hold cells just taken out.
if {[worst_slack -corner fast -min] < $::env(ECO_HOLD_REPAIR)} {
  set before_repair [llength [$block getInsts]]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_REPAIR)
  puts "eco power: [expr {[llength [$block getInsts]] - $before_repair}] cells added by hold repair"
  eco_report hold_repair
}

# Legalize new cells only, and rewire every net whose pins changed
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} {
    continue
  }
  if {![dict exists $start_masters $name]} {
    incr added
  } elseif {[dict get $start_masters $name] ne $master} {
    incr resized
  } else {
    if {[dict get $start_places $name] ne [$inst getLocation]} {
      incr moved
    }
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
# A net that lost a hold cell keeps the wire of one side only
foreach name $hold_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    dict set touched $name 1
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco power: $added cells added, $resized resized, [llength $removed_hold] removed, $moved start cells moved, [dict size $touched] nets rewired"

global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract routed
eco_report routed

# Clock slew after routing
# A rerouted clock net can come out longer than the one it replaced. Where a clock pin is then
# over the cap, its driver goes back one size in its place, and its nets are routed again.
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach pin $sinks {
    if {[get_property $pin slew_max] > $clock_slew_cap} {
      set name [lindex [clock_path_cells $pin] 0]
      set master [get_property [get_lib_cells -of [get_cells $name]] name]
      if {[dict exists $clock_cells $name] && $master ne [dict get $start_masters $name]} {
        dict set drivers $name [dict get $larger $master]
      }
    }
  }
  puts "eco power clock: after routing, round $round, [dict size $drivers] clock cells back one size"
  if {[dict size $drivers] == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $drivers [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  dict for {name master} $drivers {
    replace_cell $name $master
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] 1
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $out_dir/route_drc_$round.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  eco_extract routed_$round
  eco_report routed_$round
}

# Final figures
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco power: $moved start cells moved, [dict size $touched] nets rewired in all"
eco_extract after
eco_report after
report_power -corner typ -digits 5 > $out_dir/power_after.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $out_dir/hold_after.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $out_dir/setup_after.rpt

set changes [open $out_dir/changes.txt w]
foreach name [lsort [dict keys $start_masters]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $changes "removed $name [dict get $start_masters $name]"
  } elseif {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
    puts $changes "resized $name [dict get $start_masters $name] [[$inst getMaster] getName]"
  }
}
close $changes
write_db $::env(ECO_OUT)
