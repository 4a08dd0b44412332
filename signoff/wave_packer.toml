include = "signoff/wave_packer.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/wave_packer.v"
odb = "build/flow/final/wave_packer.odb"
gds = "build/flow/final/wave_packer.gds"

# The typical view without power tables, so that each macro counts its
# specified 1.2 mW alone (scripts/macro_liberty.py, make views)
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib = { typical = "build/views/fakeregfile_32x46.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wave_packer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wave_packer_shift.sdc"]

# Scan ports: the tester takes 40% of the shift clock's period on each side
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

# Functional ports keep their budgets while the chains shift
[[timing.port]]
name = "idx_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "vtx_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "tri_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ahb_h*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
