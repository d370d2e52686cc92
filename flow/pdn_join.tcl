# Join each macro's TopMetal1 straps to the core's straps at the macro's edges
# The core grid and a macro grid stop their straps short of each other's area, so every strap
# over a macro would float. The straps line up, and a short piece closes each gap.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set widest_gap [expr {int(20.0 * $dbu)}]
set joined 0
foreach name {VDD VSS} {
  set pieces {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
      lappend pieces [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $swire]
    }
  }
  set pieces [lsort -integer -index 2 $pieces]
  foreach piece $pieces {
    lassign $piece x0 x1 y0 y1 swire
    set above ""
    foreach other $pieces {
      lassign $other ox0 ox1 oy0 oy1
      if {$ox0 == $x0 && $ox1 == $x1 && $oy0 > $y1} { set above $oy0; break }
    }
    if {$above ne "" && $above - $y1 <= $widest_gap} {
      odb::dbSBox_create $swire $layer $x0 $y1 $x1 $above STRIPE
      incr joined
    }
  }
}
puts "grid: $joined TopMetal1 gaps closed at macro edges"
