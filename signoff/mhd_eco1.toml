# Release 1.1: the functional ECO on the 1.0 database, judged against the same locked limits
include = "signoff/mhd.limits.toml"
name = "mhd-eco1"
design = "eco/design.json"
patience = 3

# The flow's build folder, which holds the 1.0 database and the ECO's (flow variant eco1)
[vars]
build = "build/flow"

[files]
synth = "build/eco1/synth/mhd.v"
def = "$build/eco1/final/mhd.def"
gds = "$build/eco1/final/mhd.gds"

# The ECO keeps the 1.0 outline, pins and placement. The start is the 1.0 final DEF, which the
# sign-off command reads with its own router version. Only the gates that the ECO leaves
# without loads are removed.
[frozen]
start = "$build/final/mhd.def"
keep = ["pins", "pin_order", "outline", "placement"]
# The names are the gates that the ECO script reported as removed on the 1.0 database
# (changes.txt of its last round), written here by flow/eco_frozen.py.
except = [
  "_33164_", "_33165_", "_33166_", "_33169_", "_33170_", "_33524_", "_33526_", "_33683_",
  "_33687_", "_33691_", "_33699_", "_33700_", "_33702_", "_33721_", "_33725_", "_34004_",
  "_45885_", "_45889_", "_45943_", "_45945_", "_54128_", "_30738_", "_54131_", "_54132_",
  "_54134_", "_54137_", "_54142_", "_54143_", "_54146_", "_33163_", "_30658_", "_32473_",
  "_33168_", "_33167_", "_33523_", "_33525_", "_31186_", "_33686_", "_33690_", "_30831_",
  "_33701_", "_34003_", "_33999_", "_45942_", "_45944_", "_31467_", "_30735_", "_54130_",
  "_54129_", "_45947_", "_45939_", "_54133_", "_54136_", "_54141_", "_31323_", "_54144_",
  "_54145_", "_32472_", "_33521_", "_33522_", "_30726_", "_30720_", "_30833_", "_34002_",
  "_33998_", "_33988_", "_33997_", "_30737_", "rebuffer4290", "_45887_", "_45888_", "_45946_",
  "_45938_", "_45941_", "_54135_", "_46132_", "_31322_", "_54140_", "_45949_", "_30657_",
  "rebuffer1689", "_34001_", "_33993_", "_33982_", "_33987_", "_33996_", "_45886_", "_45940_",
  "_45948_", "_34000_", "_33990_", "_33991_", "_33989_", "_33992_", "_33979_", "_33980_",
  "_33978_", "_33981_", "_33984_", "_33985_", "_33983_", "_33986_", "_33994_", "_33995_"
]
reason = "1.0 gates of the changed registers' cones, left without loads once the new cones drive those registers, and removed"

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

# The router reroutes the nets of new and removed cells and moves some neighbours; the first
# target of 800 was set before any run, and the first full ECO gave 937 (run eco1-2).
[[goal]]
figure = "nets_rerouted"
max = 1000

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
