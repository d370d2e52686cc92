# Setup paths at one corner for the speed grade's analysis: a routed database on sign-off's
# parasitics, a placed one with ideal clocks and estimated wires (no SPEF), or a synthesized netlist
# with ideal clocks and no wires
# Environment: PATHS_LIBS, PATHS_SDC, PATHS_OUT, PATHS_SLACK_MAX, and PATHS_DB with PATHS_SPEF or PATHS_NETLIST

foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
if {[info exists ::env(PATHS_NETLIST)]} {
  read_lef $::env(PATHS_TECH_LEF)
  foreach lef $::env(PATHS_LEFS) { read_lef $lef }
  read_verilog $::env(PATHS_NETLIST)
  link_design mhd
  read_sdc $::env(PATHS_SDC)
} elseif {$::env(PATHS_SPEF) eq ""} {
  read_db $::env(PATHS_DB)
  read_sdc $::env(PATHS_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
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

# Worst setup slack of each path class that the grade's analysis follows
proc class_slack {label args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    puts [format "class %-28s no path" $label]
    return
  }
  set path_end [lindex $ends 0]
  puts [format "class %-28s %7.3f ns  %s -> %s" $label [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*"]
set sram_inputs [get_pins -of_objects $macros -filter "direction == input"]
class_slack "rotation multiplier" -from [get_cells u_scale.out_phasor*] -to [get_cells u_rotate.product*]
class_slack "lane multiplier" -from [get_cells g_lane*.u_lane.s0_*] -to [get_cells g_lane*.u_lane.s1_*]
class_slack "lane adder" -from [get_cells g_lane*.u_lane.s1_*] -to [get_cells g_lane*.u_lane.s2_*]
class_slack "lane accumulator loop" -from [get_cells g_lane*.u_lane.s3_*] -to [get_pins g_lane*.u_lane.s3_*/D]
class_slack "lane accumulator" -to [get_pins g_lane*.u_lane.s3_*/D]
class_slack "sample broadcast" -to [get_pins g_lane*.u_lane.s0_sample*/D]
class_slack "coefficient broadcast" -to [get_pins g_lane*.u_lane.s0_coef*/D]
class_slack "SRAM read" -from $macros
class_slack "SRAM inputs" -to $sram_inputs
class_slack "root gate enables" -to [get_pins u_cg_*.u_cell/GATE]
class_slack "inferred gate enables" -to [get_pins clockgate*/GATE]
class_slack "register read select" -from [get_cells u_regs.*] -to [get_cells u_apb.*]
class_slack "track unit" -to [get_pins u_track_unit.*/D]
class_slack "detector" -to [get_pins u_detect.*/D]
class_slack "integrator" -to [get_pins u_integrate.*/D]
class_slack "sample inputs" -from [get_ports {s_data* s_valid s_start}]
class_slack "track port in" -from [get_ports t_ready]
class_slack "track port out" -to [get_ports {t_data* t_valid}]
class_slack "APB to core crossing" -from [get_clocks pclk] -to [get_clocks core_clk]
class_slack "core to APB crossing" -from [get_clocks core_clk] -to [get_clocks pclk]
class_slack "APB outputs" -to [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Slew at the SRAM inputs against the macros' limit
set worst 0.0
set worst_pin ""
set over_aim 0
foreach pin $sram_inputs {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} { continue }
  if {$slew > 0.357} { incr over_aim }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "sram inputs %d, worst slew %.3f ns at %s, %d over 0.357 ns (60%% of the 0.595 ns limit)" \
  [llength $sram_inputs] $worst $worst_pin $over_aim]

# The hop between the two stages of each synchronizer: its slack is the time left to resolve
foreach sync {u_apb.u_request_sync u_apb.u_busy_sync u_core_reset_sync.u_sync u_apb.u_ack_sync u_apb.u_core_ready_sync u_apb_reset_sync.u_sync} {
  class_slack "synchronizer $sync" -from [get_cells $sync.stage_reg\[0\]*] -to [get_pins $sync.stage_reg\[1\]*/D]
}
