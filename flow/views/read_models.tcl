# Reads each Liberty model of the block back and finds one more cell mhd after each.
# VIEW_MODELS: the model files.
set found 0
foreach model $::env(VIEW_MODELS) {
  read_liberty $model
  set cells [llength [get_lib_cells -quiet */mhd]]
  if {$cells != $found + 1} {
    error "view: no new cell mhd after reading $model"
  }
  set found $cells
  puts "view model $model: cell mhd read"
}
