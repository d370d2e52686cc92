# Timing of a saved stage at the slow corner, with the flow's own constraints
# Environment: STAGE_DB, STAGE_SDC, REPORT_DIR, SLOW_LIB_FILES, PLATFORM_DIR

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out
report_wns -digits 3 > $out/wns.txt
report_tns -digits 3 > $out/tns.txt
report_worst_slack -min -digits 3 > $out/hold.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 3 > $out/setup_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $out/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
check_setup -verbose > $out/check_setup.txt
puts "wns [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold [sta::worst_slack -min]"
