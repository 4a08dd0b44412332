# Wave packer global placement

source flow/setup.tcl
source flow/checks.tcl

read_db $flow_dir/scan/wave_packer.odb
read_libraries
set_cell_restrictions
set_wires
read_constraints

# Give every tied input its own tie cell
# One TIEHI would otherwise drive every constant pin of the block (the index
# banks' write masks and the reset synchronizers), 374 pins across the die.
# Each new cell starts on its load and global placement moves it beside it.
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Limit fanout, so that repair builds trees rather than chains on the scan
# enable, the test mode and the reset nets
set_max_fanout 24 [current_design]

# Take CI's own overflow target
# CI checks constraints, macros, supplies and the floorplan on this placement
# and stops early. The released flow leaves PLACE_OVERFLOW unset.
set stop_rule {}
if {[info exists ::env(PLACE_OVERFLOW)]} {
  set stop_rule [list -overflow $::env(PLACE_OVERFLOW)]
}

global_placement -density 0.68 -timing_driven -routability_driven {*}$stop_rule

file mkdir $flow_dir/place
source flow/scan_stitch.tcl

check_constraints
check_macros

write_db $flow_dir/place/wave_packer.odb
