# Wave packer detailed placement

source flow/setup.tcl
source flow/checks.tcl

read_db $flow_dir/place/wave_packer.odb
read_libraries
set_cell_restrictions
set_wires
read_constraints

# Buffer the ports and repair slew, load and fanout
# The fanout limit of global placement holds here too.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
optimize_mirroring

# Repair setup on the placed netlist
# Only LVT and RVT cells are loaded here, so no SLVT enters before the tree.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
global_connect

check_cells
check_macros
check_supplies
check_constraints

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
puts "instances: [llength [[ord::get_db_block] getInsts]]"

write_db $flow_dir/dplace/wave_packer.odb
