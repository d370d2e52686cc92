# Read-back of the netlist with one corner's parasitics and one mode's constraints

source [file dirname [info script]]/read_clean.tcl
set corner $::env(VIEW_CORNER)
set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)
set sdc $::env(VIEW_SDC)

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# Netlist
read_clean read_verilog $netlist
read_clean link_design mhd
set block [ord::get_db_block]
puts [format "view %-14s %8s  %d instances, %d nets, %d ports, linked" [file tail $netlist] [view_size $netlist] \
  [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]

# Constraints
# The file must stand alone: no sourced file and no switch on the environment.
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s.*$|^.*::env.*$} $text line]} {
  error "$sdc does not stand alone: $line"
}
read_clean read_sdc $sdc
puts [format "view %-14s %8s  %d clocks, %d lines, no source, read without a warning" [file tail $sdc] [view_size $sdc] \
  [llength [all_clocks]] [llength [split $text \n]]]

# Parasitics
# A driver whose output is left open (the unused Q_N of a flop, an unused SRAM output) has no
# wire and needs none. Any other driver must have its net in the file.
read_clean read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of partially unannotated drivers in report_parasitic_annotation"
}
set open 0
set missing {}
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set name [string trim $name]
  set at [string last / $name]
  if {$at < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [[[$block findInst [string range $name 0 $at-1]] findITerm [string range $name $at+1 end]] getNet]
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr open
  } else {
    lappend missing $name
  }
}
if {[llength $missing] || $partial} {
  error "$spef leaves [llength $missing] drivers without parasitics and $partial in part, first [lindex $missing 0]"
}
puts [format "view %-14s %8s  every connected driver annotated, %d open outputs without a wire" \
  [file tail $spef] [view_size $spef] $open]

# Timing
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_tns -digits 3
with_output_to_variable setup { report_worst_slack -max -digits 3 }
with_output_to_variable hold { report_worst_slack -min -digits 3 }
regexp {(-?[0-9.]+)\s*$} $setup -> setup
regexp {(-?[0-9.]+)\s*$} $hold -> hold
puts "timing $corner [lindex [split [file rootname [file tail $sdc]] _] end]: setup $setup ns, hold $hold ns"
