# Release 1.3: ID.VERSION 0x03 and STATUS.MEMORY_TEST_BUSY in metal alone
include = ["signoff/wave_packer.limits.toml", "signoff/wave_packer.bumps.toml", "signoff/wave_packer.common.toml"]
design = "build/release_1.3/design.json"

[vars]
stage = "final"

[files]
synth = "build/release_1.3/synth/wave_packer.v"
odb = "build/release_1.3/flow/$stage/wave_packer.odb"
gds = "build/release_1.3/flow/$stage/wave_packer.gds"

# Release 1.2's cells, fill and supply layers stay as they were
# The change uses spare cells already on the die and new wires on M2 to M7.
# M1 holds the cells' own pins and rails; M8 and M9 and their vias V7 and V8
# hold the supply grid.
[frozen]
start = "build/spare/flow/final/wave_packer.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: spare cells are rewired and new wires run on M2 to M7 only"

# Size of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change plan's nets: 8 nets that gain a load or a driver, 7 new nets
# named rel13_*, and the 2 tie nets of group spare_g74 that lose pins
[[goal]]
figure = "nets_rerouted"
max = 17

# Every stall case of the triangle stall counter checked exactly
[[goal]]
figure = "bench_triangle_stall_phases"
min = 4
max = 4
