# Cells that no repair may choose, as the flow's settings list them
set_dont_use $::env(DONT_USE_CELLS)
