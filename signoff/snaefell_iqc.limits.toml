# ----------------------------------------------------------------------------
# snaefell_iqc.limits.toml  Sign-off limits of the specification
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling at twice the specification's estimate of 47,000 placed cells
cells = 94000

[limits]
ir_drop_pct = 3

# Clock: one domain, 941 ps in functional mode, 100 MHz in scan shift.
# Uncertainty is [hold, setup].
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Ports: input delay 380 ps and output delay 470 ps in functional mode.
# Scan shift is budgeted at 40% of its period on either side.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Layers: M1-M7 for signals, M8-M9 for power
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power assumed for static IR drop
[power]
macro_mw.fakeram7_256x256 = 1.2
macro_mw.fakeram7_64x256  = 0.6

# Throughput: one tone per cycle, 1.06 Gtones/s (workload run)
[[goal]]
figure = "bench_gtones_per_s"
min    = 1.06

# Latency: at most 17 cycles without backpressure, over every run
[[goal]]
figure = "bench_max_latency_cycles"
max    = 17

# Outline fixed at RTL freeze: 321.408 x 200.880 um at 1.6:1, from 54%
# starting utilization of the frozen synthesis
[[goal]]
figure = "die_area_um2"
min    = 64564.0
max    = 64565.0
