# Power of one activity window at the typical corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {512x64 256x64 64x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(OWN_DB)
read_sdc $::env(OWN_SDC)

# Parasitics
# The final database comes with its extracted SPEF. A placed one has none, so its wires are
# estimated from placement with the platform's layer resistance and capacitance.
if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
  read_spef $::env(OWN_SPEF)
  puts "parasitics extracted $::env(OWN_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# Activity
set saif [open $::env(OWN_SAIF)]
set header [read $saif 4096]
close $saif
if {![regexp {\(DURATION\s+(\d+)\)} $header -> duration]} {
  error "no DURATION in $::env(OWN_SAIF)"
}
puts "window_ps $duration"
read_saif -scope $::env(OWN_SCOPE) $::env(OWN_SAIF)
report_activity_annotation

report_power -digits 5
