# Synthesis of mhd for gatesyn
# Arguments: output folder, constraint files joined by commas, LANES (or "-"), then the RTL files.
lassign $argv out_dir sdc_files lanes
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Libraries
# The standard cells come first because the first library sets the units.
read_liberty $stdcell_lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Cells
# Only sg13g2_dfrbp_1 is left as a flop, so that the flow can swap every flop for sg13g2_sdfrbp_1.
# sg13g2_slgcp_1 stays free as the clock gate.
set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dlygate*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Sources
if {$lanes ne "-"} {
  read_rtl -top mhd -parameter LANES=$lanes {*}$rtl_files
} else {
  read_rtl -top mhd {*}$rtl_files
}

# Registers
# Registers keep their names and are never dropped as constant or equal, so that the
# sign-off equivalence and the scan chains see the registers of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

foreach sdc_file [split $sdc_files ,] {
  read_sdc -read_dir /opt/signoff $sdc_file
}

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/mhd.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
