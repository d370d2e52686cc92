# Supply grid of mhd: Metal1 rails, Metal5 straps, TopMetal1 straps as the block's pins
# Widths and pitches are derived in the physical design notes from the 3% static drop budget.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set top_width 6.0
set top_spacing 6.0
set top_pitch 75.6
set top_offset 20.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset

# Metal5 straps lie exactly over a VDD rail (odd row edges) and the VSS rail one row above it,
# a pair every 16 rows. Their via stacks to the rails are split into single cuts every 7.56 um,
# because a stack along the whole overlap would be a wall across every vertical signal track on
# Metal2 and Metal4. One stack at the middle of each piece was tried first and left the rails
# under the straps at 17% drop. The straps stay under 1.4 um wide, above which a single cut
# breaks the minimum-cut rule.
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 2.58 -pitch 60.48 -offset 3.18 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 7.56 Metal3 7.56 Metal4 7.56}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
# The rails also join the TopMetal1 straps through via stacks at every crossing.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grids
# Each SRAM has its supply pins as upright Metal4 bars, VDD! at the pin edge and VDDARRAY! at
# the far edge, with a gap between. Metal5 strap pairs are put inside each band of every macro
# so that every bar is crossed, whatever the macro's height and orientation.
set strap_width 4.0
set strap_spacing 2.0
set strap_pitch 24.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc supply_bands {master dbu} {
  # The least y ranges, in microns in the master's frame, that hold Metal4 bars of a supply pin
  set ranges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} { continue }
        lappend ranges [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set ranges [lsort -unique $ranges]
  set least {}
  foreach range $ranges {
    lassign $range low high
    set inner 0
    foreach other $ranges {
      lassign $other other_low other_high
      if {$other ne $range && $other_low >= $low && $other_high <= $high} { set inner 1 }
    }
    if {!$inner} { lappend least $range }
  }
  return $least
}

set block [ord::get_db_block]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set name [$inst getName]
  set height [expr {[$master getHeight] / double($dbu)}]
  set grid "macro_[regsub -all {[^A-Za-z0-9]} $name _]"
  define_pdn_grid -name $grid -macro -instances [list [string map {. \\. [ \\[ ] \\]} $name]] \
    -voltage_domains CORE -starts_with POWER -halo 0
  foreach band [supply_bands $master $dbu] {
    lassign $band low high
    if {[$inst getOrient] in {MX R180}} {
      lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
    }
    set pair [expr {2 * $strap_width + $strap_spacing}]
    set count [expr {max(1, int(($high - $low - $pair) / $strap_pitch) + 1)}]
    set used [expr {$pair + ($count - 1) * $strap_pitch}]
    set offset [expr {round(($low + ($high - $low - $used) / 2.0) * 100) / 100.0}]
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -spacing $strap_spacing \
      -pitch $strap_pitch -offset $offset -number_of_straps [expr {2 * $count}] -starts_with POWER
  }
  # TopMetal1 straps continue the core's over the macro, on the same positions
  set left [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set shift [expr {fmod($top_offset - ($left - $core_left), $top_pitch)}]
  if {$shift < 0} { set shift [expr {$shift + $top_pitch}] }
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $top_width -spacing $top_spacing -pitch $top_pitch \
    -offset [expr {round($shift * 100) / 100.0}] -starts_with POWER -extend_to_boundary
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
