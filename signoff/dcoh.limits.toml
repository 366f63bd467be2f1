# DCOH host snoop gateway: the specification's limits
kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3

# Main clock and fabric (AHB) clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.886
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets by interface
[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Test ports, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# Sizing parameter and fill bandwidth in proportion to it
[[goal]]
figure = "bench_tracker_entries"
min = 16
max = 80

[[goal]]
figure = "fill_gbps_per_entry"
value = "bench_fill_gbps / bench_tracker_entries"
min = 0.15

[[goal]]
figure = "bench_snoop_miss_cycles"
max = 7

# Outline fixed at RTL freeze by the base netlist at 61% utilization
# (die 222.480 x 178.470 um, core 220.320 x 176.310 um at 1.25:1)
[[goal]]
figure = "die_area_um2"
max = 39707
