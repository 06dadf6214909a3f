# Alnair-ROB window-128 derivative limits, from the specification

kind = "block"
kit  = "asap7"

# Ceiling at twice the derivative's planned 43,000 instances
cells = 86000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.9

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_tx"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- ports

[[timing.port]]
name      = "txp_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# ---------------------------------------------------------------- layout

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128    = 2.5
macro_mw.fakeregfile_128x64 = 1.2

# ---------------------------------------------------------------- throughput and latency

[[goal]]
figure = "bench_headers_per_kcycle"
min    = 500

[[goal]]
figure = "bench_qp_headers_per_kcycle"
min    = 250

[[goal]]
figure = "bench_beats_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_write_latency_cycles"
max    = 8

# ---------------------------------------------------------------- outline

# 52% utilization of the derivative's first synthesis (5,143.7 um2 of cells
# and 7,865.1 um2 of twelve macros), 1.3 times as wide as tall:
# 180.954 x 138.24 um, 25,015.1 um2, set at its RTL freeze.
[[goal]]
figure = "die_area_um2"
min    = 24990
max    = 25040
