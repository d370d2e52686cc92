# Liberty model of the block at one corner

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name mhd_$::env(VIEW_CORNER) -cell_name mhd $::env(VIEW_LIB)
