# Alnair-ROB limits of the 1,200 MHz grade, from the specification

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 48,000 instances
cells = 96000

[limits]
ir_drop_pct = 3

# Crossings between clk_core and clk_tx within one clk_core period
[timing]
max_delay_ns = 0.833

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.833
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

# The pass-through bus stays on clk_tx at 1.0 GHz with its 450 ps budgets.
[[timing.port]]
name      = "txp_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# The neighbours keep the share of the clk_core period that they take at
# 1,100 MHz: 360 ps of 909 ps in, 450 ps of 909 ps out.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.33]
output_ns = [0.0, 0.4125]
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

# The specification's macro power at 1,100 MHz, scaled to 1,200 MHz
[power]
macro_mw.fakeram_256x128    = 2.73
macro_mw.fakeregfile_128x64 = 1.31

# ---------------------------------------------------------------- throughput and latency

# Per 1,000 clk_core cycles, as at 1,100 MHz. One header every two cycles at
# 1,200 MHz is 600 million headers a second, line rate at 64-byte frames.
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

# The outline of the 1,100 MHz grade: 201.096 x 155.52 um
[[goal]]
figure = "die_area_um2"
min    = 31250
max    = 31300
