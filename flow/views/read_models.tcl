# Reads each Liberty model of the block back and finds the cell mhd in it.
# VIEW_MODELS: the model files.
foreach model $::env(VIEW_MODELS) {
  set library [read_liberty $model]
  set cells [get_lib_cells -quiet [$library name]/mhd]
  if {[llength $cells] != 1} {
    error "view: no cell mhd in $model"
  }
  puts "view model $model: cell mhd, [llength [get_lib_pins [$library name]/mhd/*]] pins"
}
