# Release 1.2: power recovery on the routed 1.1 database, judged against the same locked limits
include = "signoff/mhd.limits.toml"
name = "mhd-eco2"
design = "eco/design.json"
patience = 3

# The flow's build folder, which holds the 1.1 database and the power recovery's (flow variant eco2)
[vars]
build = "build/flow"

# The function is 1.1's, so the reference netlist is the 1.1 synthesis
[files]
synth = "build/eco1/synth/mhd.v"
def = "$build/eco2/final/mhd.def"
gds = "$build/eco2/final/mhd.gds"

# The power recovery only resizes cells, takes out hold buffers and adds the odd buffer where a
# limit asks for one, so the logic is 1.1's but for sizes and buffers, and no cell of 1.1 moves.
[frozen]
start = "$build/eco1/final/mhd.def"
keep = ["pins", "pin_order", "outline", "logic", "placement"]
# The names are the hold cells that the power recovery took out (changes.txt of its stage),
# written here by flow/eco_frozen.py.
except = [
  "hold12315", "hold12316", "hold12317", "hold12318", "hold12319", "hold12320", "hold12321",
  "hold12322", "hold12324", "hold12325", "hold12326", "hold12327", "hold12329", "hold12330",
  "hold12331", "hold12332", "hold12333", "hold12334", "hold12335", "hold12336", "hold12337",
  "hold12338", "hold12339", "hold12340", "hold12341", "hold12342", "hold12343", "hold12344",
  "hold12345", "hold12346", "hold12347", "hold12348", "hold12349", "hold12350", "hold12351",
  "hold12352", "hold12353", "hold12354", "hold12355", "hold12356", "hold12357", "hold12358",
  "hold12359", "hold12360", "hold12361", "hold12362", "hold12363", "hold12364", "hold12365",
  "hold12366", "hold12367", "hold12368", "hold12369", "hold12370", "hold12371", "hold12372",
  "hold12373", "hold12374", "hold12376", "hold12377", "hold12378", "hold12380", "hold12382",
  "hold12383", "hold12384", "hold12387", "hold12388", "hold12389", "hold12390", "hold12391",
  "hold12392", "hold12393", "hold12394", "hold12395", "hold12396", "hold12397", "hold12398",
  "hold12399", "hold12400", "hold12401", "hold12402", "hold12403", "hold12404", "hold12405",
  "hold12406", "hold12407", "hold12408", "hold12409", "hold12410", "hold12411", "hold12412",
  "hold12413", "hold12414", "hold12415", "hold12417", "hold12418", "hold12419", "hold12420",
  "hold12421", "hold12422", "hold12423", "hold12424", "hold12425", "hold12426", "hold12427",
  "hold12428", "hold12429", "hold12430", "hold12431", "hold12432", "hold12433", "hold12434",
  "hold12435", "hold12436", "hold12437", "hold12438", "hold12439", "hold12440", "hold12441",
  "hold12442", "hold12443", "hold12444", "hold12445", "hold12446", "hold12447", "hold12448",
  "hold12449", "hold12450", "hold12451", "hold12452", "hold12453", "hold12454", "hold12455",
  "hold12456", "hold12457", "hold12458", "hold12459", "hold12460", "hold12461", "hold12462",
  "hold12463", "hold12464", "hold12465", "hold12466", "hold12467", "hold12468", "hold12469",
  "hold12470", "hold12471", "hold12472", "hold12473", "hold12474", "hold12475", "hold12476",
  "hold12477", "hold12478", "hold12479", "hold12480", "hold12481", "hold12482", "hold12483",
  "hold12484", "hold12485", "hold12486", "hold12487", "hold12488", "hold12489", "hold12490",
  "hold12491", "hold12492", "hold12493", "hold12494", "hold12495", "hold12496", "hold12497",
  "hold12498", "hold12499", "hold12500", "hold12501", "hold12502", "hold12503", "hold12504",
  "hold12505", "hold12506", "hold12507", "hold12508", "hold12509", "hold12510", "hold12511",
  "hold12512", "hold12513", "hold12514", "hold12515", "hold12516", "hold12517", "hold12518",
  "hold12519", "hold12520", "hold12521", "hold12522", "hold12523", "hold12524", "hold12525",
  "hold12526", "hold12527", "hold12528", "hold12529", "hold12530", "hold12531", "hold12532",
  "hold12533", "hold12534", "hold12535", "hold12536", "hold12537", "hold12538", "hold12539",
  "hold12540", "hold12541", "hold12542", "hold12543", "hold12544", "hold12545", "hold12546",
  "hold12547", "hold12548", "hold12549", "hold12550", "hold12551", "hold12552", "hold12553",
  "hold12554", "hold12555", "hold12556", "hold12557", "hold12558", "hold12559", "hold12560",
  "hold12561", "hold12562", "hold12563", "hold12564", "hold12565", "hold12566", "hold12567",
  "hold12568", "hold12569", "hold12570", "hold12571", "hold12572", "hold12573", "hold12574",
  "hold12575", "hold12576", "hold12577", "hold12578", "hold12579", "hold12580", "hold12581",
  "hold12582", "hold12583", "hold12584", "hold12585", "hold12586", "hold12587", "hold12588",
  "hold12589", "hold12590", "hold12591", "hold12592", "hold12593", "hold12594", "hold12595",
  "hold12596", "hold12597", "hold12598", "hold12599", "hold12600", "hold12601", "hold12602",
  "hold12603", "hold12604", "hold12605", "hold12606", "hold12607", "hold12608", "hold12609",
  "hold12610", "hold12611", "hold12612", "hold12613", "hold12614", "hold12615", "hold12616",
  "hold12617", "hold12618", "hold12619", "hold12620", "hold12621", "hold12622", "hold12623",
  "hold12624", "hold12625", "hold12626", "hold12627", "hold12628", "hold12629", "hold12630",
  "hold12631", "hold12632", "hold12633", "hold12634", "hold12635", "hold12636", "hold12637",
  "hold12638", "hold12639", "hold12640", "hold12641", "hold12642", "hold12643", "hold12644",
  "hold12645", "hold12646", "hold12952", "hold12954", "hold12955", "hold12957", "hold12968",
  "hold12969", "hold12973", "hold12981", "hold12986", "hold12990", "hold12992", "hold12997",
  "hold13002", "hold13003", "hold13007", "hold13010", "hold13012", "hold13014", "hold13015",
  "hold13017", "hold13019", "hold13022", "hold13023", "hold13028", "hold13032", "hold13036",
  "hold13038", "hold13041", "hold13042", "hold13044", "hold13045", "hold13046", "hold13049",
  "hold13053", "hold13054", "hold13056", "hold13057", "hold13059", "hold13060", "hold13061",
  "hold13062", "hold13063", "hold13064", "hold13065", "hold13066", "hold13068", "hold13070",
  "hold13071", "hold13072", "hold13079", "hold13081", "hold13083", "hold13086", "hold13089",
  "hold13091", "hold13092", "hold13094", "hold13095", "hold13097", "hold13100", "hold13101",
  "hold13104", "hold13105", "hold13107", "hold13110", "hold13112", "hold13116", "hold13117",
  "hold13123", "hold13124", "hold13125", "hold13554", "hold13555", "hold13556", "hold13557",
  "hold13558", "hold13559", "hold13561", "hold13564", "hold13565", "hold13566", "hold13567",
  "hold13568", "hold13569", "hold13570", "hold13571", "hold13572", "hold13573", "hold13574",
  "hold13575", "hold13577", "hold13580", "hold13582", "hold13584", "hold13585", "hold13586",
  "hold13587", "hold13588", "hold13589", "hold13590", "hold13591", "hold13592", "hold13598",
  "hold13599", "hold13600", "hold13601", "hold13602", "hold13603", "hold13604", "hold13605",
  "hold13606", "hold13607", "hold13608", "hold13612", "hold13614", "hold13615", "hold13616",
  "hold13617", "hold13619", "hold13620", "hold13621", "hold13622", "hold13623", "hold13624",
  "hold13626", "hold13627", "hold13629", "hold13630", "hold13631", "hold13632", "hold13633",
  "hold13635", "hold13639", "hold13641", "hold13643", "hold13644", "hold13648", "hold13649",
  "hold13654", "hold13663", "hold13664", "hold13665", "hold13666", "hold13668", "hold13669",
  "hold13672", "hold13678", "hold13679", "hold13681", "hold13682", "hold13683", "hold13684",
  "hold13685", "hold13687", "hold13688", "hold13689", "hold13691", "hold13695", "hold13696",
  "hold13698", "hold13699", "hold13700", "hold13704", "hold13706", "hold13707", "hold13708",
  "hold13709", "hold13713", "hold13714", "hold13716", "hold13717", "hold13718", "hold13720",
  "hold13721", "hold13723", "hold13725", "hold13726", "hold13727", "hold13728", "hold13729",
  "hold13733", "hold13734", "hold13735", "hold13736", "hold13738", "hold13739", "hold13740",
  "hold13742", "hold13743", "hold13744", "hold13745", "hold13746", "hold13747", "hold13749",
  "hold13750", "hold13751", "hold13752", "hold13753", "hold13756", "hold13759", "hold13760",
  "hold13762", "hold13763", "hold13766", "hold13770", "hold13773", "hold13774", "hold13775",
  "hold13777", "hold13779", "hold13780", "hold13781", "hold13782", "hold13783", "hold13784",
  "hold13785", "hold13787", "hold13789", "hold13790", "hold13791", "hold13793", "hold13794",
  "hold13797", "hold13798", "hold13799", "hold13801", "hold13802", "hold13803", "hold13804",
  "hold13810", "hold13811", "hold13812", "hold13813", "hold13815", "hold13816", "hold13817",
  "hold13819"
]
reason = "hold buffers of 1.0 whose paths keep at least 0.10 ns of hold slack at fast without them, taken out"

# Targets of the release, set from the analysis of the 1.1 database (run power-1) before the
# first sign-off run. The 1.1 workload power was 33.946 mW, of which 4.843 mW in the SRAMs; a
# standard-cell power 5% lower gives 32.49 mW.
[[goal]]
figure = "power_mw"
max = 32.49

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 700

[[goal]]
figure = "cells_resized"
max = 3500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6000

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
