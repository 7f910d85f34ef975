kind = "block"
kit = "asap7"
cells = 45000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.5
macro_mw.wme_pll = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.1334
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.960]
output_ns = [0.0, 0.960]

[[goal]]
figure = "bench_results_per_kcycle"
min = 3990

[[goal]]
figure = "bench_add_latency_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
max = 51950
