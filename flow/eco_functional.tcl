# Functional ECO on a routed database: copies the changed cones from the patched RTL's
# synthesis (a script written by flow/eco_cones.py), sweeps the gates left without loads,
# places only the new cells, and reroutes the nets that changed.

set_thread_count $::env(ECO_THREADS)

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_DIR)/changes.txt w]
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]

# Start state: every cell but fill, with its master
set before_insts {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    dict set before_insts [$inst getName] [[$inst getMaster] getName]
  }
}

remove_fillers
global_route -start_incremental

# Patch commands
set new_insts {}
set freed_nets {}

proc eco_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

# A leaf is the net on a register or macro output pin, or behind an input port's buffer.
proc eco_leaf {kind name pin} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set load [lindex $loads 0]
      set master [[$load getInst] getMaster]
      if {[string match sg13g2_buf* [$master getName]]} {
        foreach iterm [[$load getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
    }
    return $net
  }
  set iterm [[eco_instance $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::prefix\_leaf_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc eco_cell {name master_name connections} {
  global new_insts
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend new_insts $inst
}

proc eco_endpoint {kind name pin net} {
  global freed_nets report
  set iterm [[eco_instance $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend freed_nets [$old getName]
  }
  $iterm connect $net
  puts $report "endpoint $name/$pin: [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

set remove_registers {}
proc eco_remove_register {name} {
  global remove_registers
  eco_instance $name
  lappend remove_registers $name
}

source $::env(ECO_PATCH)

# Dead gates
# A net left without loads takes its driver with it, and so on back through the old cone.
# Registers and macros stay, and so does a clock gate that still clocks anything.
proc eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc eco_sweep {work} {
  global block report removed
  while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [eco_loads $net] > 0} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match *dfrbp* $master]} {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && ![$iterm isOutputSignal] && [$input_net getSigType] in {SIGNAL CLOCK}} {
          lappend inputs [$input_net getName]
        }
      }
      puts $report "removed [$inst getName] $master"
      odb::dbInst_destroy $inst
      incr removed
      lappend work {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

set removed 0
eco_sweep $freed_nets

# Removed registers
# Their inputs go first, so that the cones which fed only removed registers are swept. A removed
# register's output may then feed only the next scan input, a hold cell in front of it or a scan
# port, which take the register's own scan input instead, so the chain stays whole.
set inputs {}
foreach name $remove_registers {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      $iterm disconnect
      lappend inputs [$net getName]
    }
  }
}
lappend freed_nets {*}$inputs
eco_sweep $inputs

foreach name $remove_registers {
  set inst [$block findInst $name]
  set scan_net [[$inst findITerm SCD] getNet]
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    lappend outputs $net
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set pin [[$load getMTerm] getName]
      set master [[[$load getInst] getMaster] getName]
      if {$pin ne "SCD" && ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        error "eco: $name still drives [[$load getInst] getName]/$pin"
      }
      $load disconnect
      $load connect $scan_net
      puts $report "scan [[$load getInst] getName]/$pin: [$net getName] -> [$scan_net getName]"
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $scan_net
      puts $report "scan port [$bterm getName]: [$net getName] -> [$scan_net getName]"
    }
  }
  lappend freed_nets [$scan_net getName]
  puts $report "removed $name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  incr removed
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Placement of the new cells
# Each new cell starts at the mean of the placed cells it connects to; a chain of new cells
# takes a few rounds to settle. Then only new cells are legalized.
proc eco_mean_location {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      lassign [dict get $placed [$other_inst getName]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set location [eco_mean_location $inst $placed]
    if {$location ne {}} {
      dict set placed [$inst getName] $location
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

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
  if {[dict exists $before_insts $name]} {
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
foreach name $freed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco functional: [llength $new_insts] cells added, $removed removed, $touched nets rewired"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

close $report
write_db $::env(ECO_OUT)
