# Harstad-SKD sign-off limits of the metal-only change on revision B, the specification's targets unchanged

kind = "block"
kit  = "asap7"

# planned size: a ceiling at twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# macro power counted in the static drop
[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_64x256 = 2.0, fakeram_256x64 = 1.0 }

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "axil_clk"
modes          = ["func"]
period_ns      = 2.352
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name     = "s_sel_*"
modes    = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name      = ["s_axil_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.060]
output_ns = [0.0, 1.060]

# ---------------------------------------------------------------- ports, scan shift mode
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ---------------------------------------------------------------- throughput and latency
[[goal]]
figure = "bench_take_rate"
min    = 0.95

[[goal]]
figure = "bench_skip_cost"
max    = 1.05

[[goal]]
figure = "bench_select_latency"
max    = 20

# ---------------------------------------------------------------- outline
# Revision B's die: revision A's height and west edge, with the east edge
# moved west until starting utilization is 55%, for the RTL frozen at
# 0d91a84 (42,061 um2 in its release run), rounded up to the next 100 um2
[[goal]]
figure = "die_area_um2"
max    = 42100
