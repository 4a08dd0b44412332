# Release 1.2: spare cell groups on release 1.1's final database
include = ["signoff/wave_packer.limits.toml", "signoff/wave_packer.bumps.toml", "signoff/wave_packer.common.toml"]
design = "build/eco/design.json"

[vars]
stage = "final"

[files]
synth = "build/eco/synth/wave_packer.v"
odb = "build/spare/flow/$stage/wave_packer.odb"
gds = "build/spare/flow/$stage/wave_packer.gds"

# Release 1.1's cells, wires and clock trees stay as they were
# Only the spare groups change the netlist: 77 groups of 14 spare cells and
# two tie cells, each tie on a net of its own name. Fill and decap are taken
# out only under the new cells and put back in the gaps beside them.
[frozen]
start = "build/eco/flow/final/wave_packer.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_g*"]
reason = "the spare groups are the only change: their cells, tie cells and tie nets, all named spare_gNN_..., with every spare input on a tie net and every output open"

# Size of the change
# 77 groups of 14 spares and 2 tie cells, and the 154 tie nets.
[[goal]]
figure = "cells_added"
max = 1232

[[goal]]
figure = "nets_rerouted"
max = 154

# Every stall case of the triangle stall counter checked exactly
[[goal]]
figure = "bench_triangle_stall_phases"
min = 4
max = 4
