# Wave packer parasitic extraction

source flow/setup.tcl

set stage $::env(STAGE)
read_db $flow_dir/$stage/wave_packer.odb
read_libraries
set_wires
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract the routed wires
# This runs in a session of its own, because extraction drops the router's
# patch wires from the database that it reads.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$stage/wave_packer.spef
