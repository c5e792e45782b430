# twfd: sign-off limits from the specification
# Flat block on IHP SG13G2. Corners are the kit's defaults: slow 1.08 V 125 C,
# typical, fast, each timed with 5% OCV.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 220000                      # ceiling: twice the 110,000-cell estimate

[limits]
# Static IR drop is linear in the load current, so 2% at 1.25 times the
# virus workload's power is 1.6% at the virus power that sign-off measures.
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"         # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"      # grid on Metal5, TopMetal1, TopMetal2

# Clocks: setup uncertainty 3% of the period, hold 50 ps

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "bist"]
period_ns      = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name           = "clk_link"
modes          = ["func", "bist"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Port budgets by die edge, in every mode

[[timing.port]]
name      = ["s_in_*"]              # west: sample and configuration stream
modes     = ["func", "shift", "bist"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["lnk_*"]               # north: remote-terminal link
modes     = ["func", "shift", "bist"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["trip*", "evt_*"]      # east: trips and event stream
modes     = ["func", "shift", "bist"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["ts_*", "scan_*", "test_mode", "bist_*"]   # south: time stamp and test pins
modes     = ["func", "shift", "bist"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name    = ["*"]                     # clocks and resets
modes   = ["func", "shift", "bist"]
driver  = "sg13g2_buf_4"
load_ff = 20

# Throughput: one sample in, and one detail per level out, every two cycles

[[goal]]
figure = "bench_cycles_per_sample"
max    = 2.0

[[goal]]
figure = "bench_cycles_per_detail"
max    = 2.0

# Outline frozen at RTL freeze: 2,121,182 um2 of synthesized cells and
# 1,149,357 um2 of macros at 62% starting utilization and 1.25:1 give a core
# of 2569.92 x 2052.54 um and, with the supply ring, a die of
# 2631.36 x 2113.02 um.

[[goal]]
figure = "die_area_um2"
max    = 5561000
