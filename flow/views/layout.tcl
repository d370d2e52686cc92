# Layout views of the final database: abstract, netlist and parasitics

read_db $::env(VIEW_DB)
set out $::env(VIEW_DIR)

# Abstract
# Every layer that the block uses is closed over the whole outline, the pin layers too, so the chip
# reaches the pins only from their edge and the supply straps only from TopMetal2.
write_abstract_lef -bloat_occupied_layers $out/mhd.lef

# Netlist, without the fill cells
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend fillers [$master getName] }
  }
}
write_verilog -remove_cells $fillers $out/mhd.v

# Parasitics
# The kit's only calibrated extraction rules are nominal ones, so the three corners share one
# extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
foreach corner {slow typ fast} {
  write_spef $out/mhd_$corner.spef
}
