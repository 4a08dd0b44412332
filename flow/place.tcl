# Wave packer global placement

source flow/setup.tcl
source flow/checks.tcl

read_db $flow_dir/scan/wave_packer.odb
read_libraries
set_cell_restrictions
set_wires
read_constraints

# Limit fanout, so that repair builds trees rather than chains on the scan
# enable, the test mode and the reset nets
set_max_fanout 24 [current_design]

global_placement -density 0.68 -timing_driven -routability_driven

file mkdir $flow_dir/place
source flow/scan_stitch.tcl

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design

check_constraints
check_macros

write_db $flow_dir/place/wave_packer.odb
