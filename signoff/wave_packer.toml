include = "signoff/wave_packer.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/wave_packer.v"
odb = "build/flow/final/wave_packer.odb"
gds = "build/flow/final/wave_packer.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
