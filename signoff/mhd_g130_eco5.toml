# Release 1.8 of the 130 MHz grade: the 1.8 function (no core reset on the registers at the
# coefficient memories' pins and on t_data), carried into the grade's 1.7 layout by a metal-only
# ECO on spare inverters, judged against the same locked limits
include = "signoff/mhd.limits.toml"
name = "mhd-g130-eco5"
# The 1.8 bench with the core clock at 7.69 ns
design = "flow/g130/design_eco5.json"
patience = 3

[vars]
build = "build/flow"

[files]
synth = "$build/g130eco5/synth/mhd.v"
def = "$build/g130eco5/final/mhd.def"
gds = "$build/g130eco5/final/mhd.gds"

# The three corners on the kit's standard-cell Liberty, revision 0.1.4, read in place
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# A metal-only change: the 1.7 cells, spares and fill included, stay in their places on the
# base layers
[frozen]
start = "$build/g130metal/final/mhd.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# Targets of the ECO, set from its plan before its first sign-off run: 1.7's margins and power
# goals, no cell added, removed, moved or resized. Nets: 13 new high nets, the reset nets that
# lose 78 pins, the tie nets of 6 retired reset buffers, and the wires moved beside them.
[[goal]]
figure = "power_mw"
max = 39.4

[[goal]]
figure = "setup_slack_ns"
min = 0.25

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/g130/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# Ports that the specification's limits leave out
# Scan ports in functional mode: the chains are idle, and the constraints give them a short budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 10

# Scan shift at 25 MHz: every port keeps its functional budget, the scan ports get a quarter period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = "s_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "t_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and test controls: drivers only
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "core_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# Clock crossings
# The APB access crosses as a four-phase handshake. Request, acknowledge, the core's busy level and
# its released reset are levels, each taken through a two-flop synchronizer of the receiving clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.core_ack", "u_apb.core_busy", "u_core_reset_sync.u_sync.stage_reg[1]"]
reason = "handshake levels, each held until the other side has answered"

# Address, write flag and data wait in registers without reset from before the request until after
# the acknowledge, and the read data and error from before the acknowledge until the request falls.
# The receiving registers load only on the synchronized handshake.
[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_write", "u_apb.hold_wdata", "u_apb.rdata_hold", "u_apb.error_hold"]
reason = "held stable while the other side samples them, loaded on a synchronized request or acknowledge"

# Shift mode holds both resets inactive by case analysis and has no capture cycle, so the
# reset bypass under test_mode needs no entry of its own.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits of a word-aligned APB3 access, unread by the interface specification"

# Power from the testbench's workload, over the steady window that it marks
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
