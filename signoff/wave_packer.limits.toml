# Wave packer limits, from the statement of work
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 48,000 placed cells
cells = 96000

[limits]
# 3% of the supply at 1.25 times the peak workload's power is 2.4% at that power, since static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.2

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ahb_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Index port, both directions
[[timing.port]]
name = "idx_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# Output channels, both directions
[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# AHB-Lite
[[timing.port]]
name = "ahb_h*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# All twelve macros placed
[[goal]]
figure = "macro_area_um2"
min = 1225.0

# Two triangles per clock on the workload run
[[goal]]
figure = "bench_triangles_per_cycle"
min = 2.0

# First beat of a closed wave within ten core cycles
[[goal]]
figure = "bench_close_latency_cycles"
max = 10

# Outline frozen with the RTL: 48% starting utilization of the scan-inserted
# netlist and the macros, 1.3 times as tall as wide (121.12 x 157.46 um)
[[goal]]
figure = "die_area_um2"
max = 19072.0
