# Worst slack through every standard cell at one corner: setup at slow, hold at fast

foreach name {PROFILE_DB PROFILE_SDC PROFILE_SPEF PROFILE_OUT PROFILE_CORNER PROFILE_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name {PROFILE_DB PROFILE_SDC PROFILE_SPEF} {
  if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}
switch $::env(PROFILE_CORNER) {
  slow { set scale 1.12; set property slack_max }
  fast { set scale 0.88; set property slack_min }
  default { error "PROFILE_CORNER must be slow or fast, not $::env(PROFILE_CORNER)" }
}

foreach lib $::env(PROFILE_LIBS) {
  if {![file readable $lib]} { error "PROFILE_LIBS: cannot read $lib" }
  read_liberty $lib
}
read_db $::env(PROFILE_DB)

# Corner parasitics
# The kit has nominal extraction rules only, so the corner's capacitance is set by rewriting the
# SPEF unit line of a copy, as sign-off does. The platform's setRC.tcl is not sourced, because
# its via resistances are ten times below those of the kit's technology LEF.
set spef [file dirname $::env(PROFILE_OUT)]/stage_$::env(PROFILE_CORNER).spef
set source [open $::env(PROFILE_SPEF)]
set copy [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
    puts $copy "*C_UNIT $scale PF"
    set scaled 1
    break
  }
  puts $copy $line
}
if {!$scaled} { error "no *C_UNIT 1 PF line in the header of $::env(PROFILE_SPEF)" }
fcopy $source $copy
close $source
close $copy
read_spef $spef
puts "parasitics $::env(PROFILE_SPEF), capacitance x $scale"

# The constraints put the port budgets at the mean clock arrival only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PROFILE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Slack of each cell
# A cell with no timed path from any output (a tie, a cell held by case analysis) is written
# as none.
set out [open $::env(PROFILE_OUT) w]
puts $out "instance\tmaster\t$property"
set count 0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} { continue }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {![llength $outputs]} { continue }
  set worst ""
  foreach pin $outputs {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || [string match -nocase *inf* $slack]} { continue }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { set worst none }
  puts $out [join [list [get_full_name $cell] [get_property $cell ref_name] $worst] "\t"]
  incr count
}
close $out
puts "corner $::env(PROFILE_CORNER): $property of $count cells written to $::env(PROFILE_OUT)"
