# Power of one activity window at the typical corner, for the whole block and by instance

foreach name {SPLIT_DB SPLIT_SDC SPLIT_SPEF SPLIT_SAIF SPLIT_SCOPE SPLIT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name {SPLIT_DB SPLIT_SDC SPLIT_SPEF SPLIT_SAIF} {
  if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {512x64 256x64 64x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(SPLIT_DB)
read_sdc $::env(SPLIT_SDC)
read_spef $::env(SPLIT_SPEF)

# Activity
set saif [open $::env(SPLIT_SAIF)]
set header [read $saif 4096]
close $saif
if {![regexp {\(DURATION\s+(\d+)\)} $header -> duration]} {
  error "no DURATION in $::env(SPLIT_SAIF)"
}
puts "window_ps $duration"
read_saif -scope $::env(SPLIT_SCOPE) $::env(SPLIT_SAIF)
with_output_to_variable annotation { report_activity_annotation }
puts -nonewline $annotation
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
  error "$::env(SPLIT_SAIF) annotates no pin under scope $::env(SPLIT_SCOPE)"
}

report_power -digits 6

# Per instance
# The report escapes the brackets of a name, so each name is unescaped before it is matched
# with its instance.
set cells [get_cells *]
set report $::env(SPLIT_OUT).report
report_power -instances $cells -digits 6 > $report
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name]
      && [string is double -strict $total]} {
    dict set power [regsub -all {\\(.)} $name {\1}] [list $internal $switching $leakage $total]
  }
}
close $stream

set out [open $::env(SPLIT_OUT) w]
puts $out "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell $cells {
  set name [get_full_name $cell]
  if {![dict exists $power $name]} { error "no power reported for $name" }
  puts $out [join [list $name [get_property $cell ref_name] {*}[dict get $power $name]] "\t"]
}
close $out
file delete $report
puts "instances [llength $cells] written to $::env(SPLIT_OUT)"
