# Stand-alone constraints of one mode, with the port budgets tied to this layout's clock tree

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The mode's SDC counts the port budgets from the mean register arrival once the tree is built,
# and write_sdc keeps that as a reference pin beside plain numbers.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -digits 4 $::env(VIEW_SDC)
