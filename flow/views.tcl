# Wave packer hand-off views

source flow/setup.tcl
source flow/checks.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set views build/handoff
file mkdir $views/$mode-$corner

read_db $flow_dir/final/wave_packer.odb
read_corner_libraries $corner
set_wires

# Extract the routed wires
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$mode-$corner/wave_packer.spef
read_spef $views/$mode-$corner/wave_packer.spef

# Read the mode's constraints with the tree built
# The port drivers are left out, because the timing model would count the
# clock port's driver into every arc. The top gives its own drivers.
set ::clock_tree_built 1
set ::timing_view 1
set ::test_controls_free 0
read_sdc constraints/wave_packer_$mode.sdc

# Write the timing model of this mode and corner
# One corner is loaded in each session, because with several loaded the fast
# model takes the slow clock-to-output delays.
write_timing_model -library_name wave_packer_${mode}_$corner $views/wave_packer_${mode}_$corner.lib

# Write the constraints and the physical views with the typical corner
if {$corner eq "typical"} {
  write_sdc -no_timestamp $views/wave_packer_$mode.sdc
}
if {$corner eq "typical" && $mode eq "func"} {
  file copy -force $views/$mode-$corner/wave_packer.spef $views/wave_packer.spef
  write_abstract_lef -bloat_occupied_layers $views/wave_packer.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/wave_packer.v
}
