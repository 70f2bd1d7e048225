# rim_top: the specification's limits
kind = "block"
kit  = "ihp-sg13g2"

# planned size 110,000 cells; ceiling twice that
cells = 220000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

# port budgets, functional mode
[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 3.2]
driver   = "sg13g2_buf_2"
load_ff  = 20

[[timing.port]]
name     = "dwell_*"
modes    = ["func"]
input_ns = [0.0, 3.6]
driver   = "sg13g2_buf_2"
load_ff  = 20

[[timing.port]]
name      = "prof_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_2"
load_ff   = 30

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 22.0]
driver   = "sg13g2_buf_2"
load_ff  = 20

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 22.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# profile throughput of the sustained workload, three engines, 256 gates
[[goal]]
figure = "bench_profile_cycles"
max    = 8300

# outline frozen at RTL freeze: 2,900 x 1,760 um
[[goal]]
figure = "die_area_um2"
max    = 5104000
