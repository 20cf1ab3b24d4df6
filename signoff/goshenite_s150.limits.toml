# Goshenite-RFN limits of level goshenite_s150 (speed grade at a 150 MHz core clock), from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.666

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Port budgets by interface
[[timing.port]]
name = "s_snap_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_proj_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]
driver = "sg13g2_buf_4"
load_ff = 10

# Every other port, in both modes
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_burst_cycles"
max = 2176

[[goal]]
figure = "bench_latency_cycles"
max = 4400

# Frozen outline of goshenite, kept: the L of 2,045.76 x 1,368.36 um
[[goal]]
figure = "die_area_um2"
max = 2800000
