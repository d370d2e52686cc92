# Meteor-head echo detector: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                    # static drop per supply net

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Core clock, 117.5 MHz functional and 25 MHz scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# APB clock, 50 MHz asynchronous, 25 MHz in scan shift
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# Sample stream from the down-converter, west edge
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# Track port toward the host bridge, east edge
[[timing.port]]
name = "t_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

# APB3, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Pulse deadline: a pulse finishes within the 200 us minimum interpulse period
[[goal]]
figure = "bench_pulse_cycles"
max = 23500

# Outline fixed at RTL freeze: 54% starting utilization at 1.3:1, die 2,072.64 x 1,602.72 um
[[goal]]
figure = "die_area_um2"
max = 3321862
