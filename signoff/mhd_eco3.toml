# Release 1.3: the 1.2 layout timed on the kit's current standard-cell Liberty (revision 0.1.4)
# and repaired by a timing ECO, judged against the same locked limits
include = "signoff/mhd.limits.toml"
name = "mhd-eco3"
design = "eco/design.json"
patience = 3

# The flow's build folder, and the ECO whose final views are judged: eco3 is release 1.3; the
# library analysis judges the 1.2 database on the same corners with -D stage=eco2.
[vars]
build = "build/flow"
stage = "eco3"

# The function is 1.1's, so the reference netlist is the 1.1 synthesis
[files]
synth = "build/eco1/synth/mhd.v"
def = "$build/$stage/final/mhd.def"
gds = "$build/$stage/final/mhd.gds"

# The three corners on the kit's standard-cell Liberty, revision 0.1.4, read in place. The SRAM
# views are the kit's, as in every release.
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

# The timing ECO only resizes cells and adds delay cells and buffers, so the logic is 1.1's but for
# sizes and buffers, and no cell of 1.2 moves.
[frozen]
start = "$build/eco2/final/mhd.def"
keep = ["pins", "pin_order", "outline", "logic", "placement"]
except = [
  
]
reason = "the timing ECO takes no cell of 1.2 out, so the list is empty"

# Targets of the release, set from the library analysis of the 1.2 database (run lib-1) before
# the first whole sign-off run. 1.2's workload power on 0.1.4 is 32.931 mW; the repairs may add
# the 0.127 mW that the full-load target of 25.59 mW leaves over 1.2's 25.463 mW.
[[goal]]
figure = "power_mw"
max = 33.06

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
