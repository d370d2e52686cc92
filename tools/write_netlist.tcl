# Netlist of a saved stage, without fill and tap cells
read_db $::env(STAGE_DB)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST)
