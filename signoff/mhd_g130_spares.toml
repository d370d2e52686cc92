# Release 1.7 base at the 130 MHz grade: the 1.6 layout with spare cells added on all layers, judged
# against the same locked limits. The spares are unconnected, so the function is 1.6's.
include = "signoff/mhd.limits.toml"
name = "mhd-g130-spares"
# The 1.6 bench with the core clock at 7.69 ns
design = "flow/g130/design_eco1.json"
patience = 3

[vars]
build = "build/flow"

# The function is 1.6's: the spares and their tie cells drive nothing
[files]
synth = "$build/g130eco1/synth/mhd.v"
def = "$build/g130spares/final/mhd.def"
gds = "$build/g130spares/final/mhd.gds"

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

# The base keeps 1.6's pins, pin order, outline, placement and clock tree. Only cells named
# with the spare prefix are new: the spares, their tie cells and the spare flops, whose clock
# pins are tied low.
[frozen]
start = "$build/g130eco1/final/mhd.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare cells and their tie cells, all named spare_*; the clock tree check counts every added flop as a sink, whatever drives its clock, and the spare flops' clocks are tied low"

# Targets of the base, set from the plan (flow/spares/plan.py) before its first sign-off run.
# Power: the 1.6 grade's goal, carried over.
[[goal]]
figure = "power_mw"
max = 39.4

# About 1,030 spares and 315 tie cells in the plan
[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# About 315 new tie nets, and the nets whose wires the router moves beside them
[[goal]]
figure = "nets_rerouted"
max = 1000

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
