# Read-back of the abstract and the Liberty models, timed through a wrapper that holds the block

source [file dirname [info script]]/read_clean.tcl
define_corners slow typ fast
set views $::env(VIEW_DIR)
set lef $::env(VIEW_LEF)

# Abstract
read_lef $::env(VIEW_TECH_LEF)
read_clean read_lef $lef
set master [[ord::get_db] findMaster mhd]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "$lef holds no block mhd"
}
set width [$master getWidth]
set height [$master getHeight]

# Signal pins: Metal3 on the west and east edges, Metal4 on the north and south edges
set pin_layer {west Metal3 east Metal3 south Metal4 north Metal4}
set on_edge {west 0 east 0 south 0 north 0}
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          error "supply pin $name has a shape off TopMetal1"
        }
        dict incr supplies $name
      }
    }
    continue
  }
  lappend signals $name
  set box [$mterm getBBox]
  set edge [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" :
                  [$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : ""}]
  if {$edge eq ""} {
    error "pin $name does not reach the outline"
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne [dict get $pin_layer $edge]} {
        error "pin $name on the $edge edge is not on [dict get $pin_layer $edge]"
      }
    }
  }
  dict incr on_edge $edge
}
foreach supply {VDD VSS} {
  if {![dict exists $supplies $supply]} {
    error "$lef has no supply pin $supply"
  }
}

# Obstructions
set closed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $closed} {
    lappend closed $layer
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $closed} {
    error "$lef leaves $layer open"
  }
}
puts [format "view %-14s %8s  block %.2f x %.2f um, %d signal pins (west %d, east %d, north %d, south %d), VDD %d and VSS %d shapes on TopMetal1, closed: %s" \
  [file tail $lef] [view_size $lef] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [llength $signals] \
  [dict get $on_edge west] [dict get $on_edge east] [dict get $on_edge north] [dict get $on_edge south] \
  [dict get $supplies VDD] [dict get $supplies VSS] [join $closed " "]]

# Models, each against the abstract's pins
foreach corner {slow typ fast} {
  set model $views/mhd_$corner.lib
  read_clean read_liberty -corner $corner $model
  set ports [lsort [lmap pin [get_lib_pins mhd_$corner/mhd/*] { get_name $pin }]]
  if {$ports ne [lsort $signals]} {
    error "$model and $lef differ in their pins"
  }
}

# Wrapper
# Ports of the same names, connected straight through, so that every path runs through the model.
set directions {}
set bits {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set port [$mterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $port -> port bit]} {
    dict lappend bits $port $bit
  }
  dict set directions $port [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {port direction} $directions {
  set range ""
  if {[dict exists $bits $port]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $port]]:0\] "
  }
  lappend declarations "  $direction $range$port;"
  lappend connections "    .$port\($port\)"
}
set wrapper $::env(VIEW_WORK)/mhd_wrapper.v
set file [open $wrapper w]
puts $file "module mhd_wrapper ([join [dict keys $directions] {, }]);"
puts $file [join $declarations \n]
puts $file "  mhd u_mhd (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_clean read_verilog $wrapper
read_clean link_design mhd_wrapper

# Wrapper constraints: the specification's port budgets, from ideal clocks at the wrapper's ports
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

foreach {clock budget ports} {
  core_clk 3.4 {s_data[*] s_valid s_start}
  core_clk 4.3 t_ready
  pclk 9.0 {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  core_clk 2.0 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  pclk 2.0 {scan_in[7]}
} {
  set_input_delay -max $budget -clock $clock [get_ports $ports]
  set_input_delay -min 0.0 -clock $clock [get_ports $ports]
}
foreach {clock budget ports} {
  core_clk 4.3 {t_data[*] t_valid}
  pclk 9.0 {apb_prdata[*] apb_pready apb_pslverr}
  core_clk 2.0 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  pclk 2.0 {scan_out[7]}
} {
  set_output_delay -max $budget -clock $clock [get_ports $ports]
  set_output_delay -min 0.0 -clock $clock [get_ports $ports]
}

# Timing at slow, through the model
# With ideal clocks the model's own clock tree delay is taken off, the shortest branch at capture
# and the longest at launch. This slack is therefore not the block's port slack, whose budgets
# count from the mean register arrival.
report_checks -corner slow -path_delay max -digits 3
report_checks -corner slow -path_delay min -digits 3
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 3
report_checks -corner slow -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 3

proc worst_slack_at {corner side} {
  with_output_to_variable text { report_checks -corner $corner -path_delay $side -format slack_only -digits 3 }
  set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
  if {![llength $slacks]} {
    error "no slack at $corner ($side) in the wrapper"
  }
  tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]
}
foreach corner {slow typ fast} {
  set model $views/mhd_$corner.lib
  puts [format "view %-14s %8s  %d pins as in the abstract; wrapper at %s: setup %.3f ns, hold %.3f ns" \
    [file tail $model] [view_size $model] [llength $signals] $corner \
    [worst_slack_at $corner max] [worst_slack_at $corner min]]
}
