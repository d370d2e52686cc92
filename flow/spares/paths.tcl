# Worst setup paths of a routed database at the slow corner, with extracted parasitics.
# PATHS_DB, PATHS_SDC, PATHS_SPEF, PATHS_OUT, SLOW_LIB_FILES; PATHS_COUNT ends (default 20).
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -format full_clock_expanded -digits 3 > $::env(PATHS_OUT)
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $::env(PATHS_OUT).ends
puts "paths: setup wns [format %.3f [worst_slack -max]] ns"
