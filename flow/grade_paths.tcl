# Setup paths at one corner for the speed grade's analysis: a routed database on sign-off's
# parasitics, or a synthesized netlist with ideal clocks and no wires
# Environment: PATHS_LIBS, PATHS_SDC, PATHS_OUT, PATHS_SLACK_MAX, and PATHS_DB with PATHS_SPEF or PATHS_NETLIST

foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
if {[info exists ::env(PATHS_NETLIST)]} {
  read_lef $::env(PATHS_TECH_LEF)
  foreach lef $::env(PATHS_LEFS) { read_lef $lef }
  read_verilog $::env(PATHS_NETLIST)
  link_design mhd
  read_sdc $::env(PATHS_SDC)
} else {
  read_db $::env(PATHS_DB)
  read_spef $::env(PATHS_SPEF)

  # Port budgets count from the tree's mean arrival, which the constraints find only once it is built
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  set_propagated_clock [all_clocks]
}

set out $::env(PATHS_OUT)
file mkdir $out
set slack_max $::env(PATHS_SLACK_MAX)

puts [format "paths setup %.3f ns, tns %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# One path an endpoint, with clock paths and pins, for the triage
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
  -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 3 > $out/paths.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
  -format end -digits 3 > $out/ends.txt
