# Wave packer global routing

source flow/setup.tcl
source flow/checks.tcl

read_db $flow_dir/cts/wave_packer.odb
read_corner_libraries
set_cell_restrictions
set_slvt_use 0
set_wires

# Give M8 and M9 a resistance
# The platform leaves them at zero, which stops parasitic and drop analysis
# on the supply straps there. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the constraints with the tree built
# The global router finds the clock nets by them, to keep those on M4 to M7.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
check_constraints

# Route globally
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $flow_dir/grt/congestion_initial.rpt -verbose

estimate_parasitics -global_routing
report_clock_arrivals
report_wns
report_tns
report_worst_slack -min

# Repair slew, load and fanout on the routed estimates
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/grt/congestion_design.rpt

# Repair setup, with SLVT allowed, then hold without it
estimate_parasitics -global_routing
# SETUP_REPAIR_ARGS can bound the effort on a netlist far from timing.
set setup_repair {-repair_tns 100}
if {[info exists ::env(SETUP_REPAIR_ARGS)]} {
  set setup_repair $::env(SETUP_REPAIR_ARGS)
}
# Setup is repaired to 10 ps, the spread between these estimates and the
# extracted routes on the worst 20 paths of run r07.
set_slvt_use 1
repair_timing -setup -setup_margin 10 {*}$setup_repair -verbose
set_slvt_use 0
# Hold is repaired to 10 ps, because it lost that much from the placement
# estimate to global routing and can lose more once the wires are extracted.
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/grt/congestion.rpt

# Repair antennas on the global routes
repair_antennas -iterations 3

check_cells
check_macros

# Report congestion and timing at both corners
estimate_parasitics -global_routing
report_clock_arrivals
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_slvt_share
puts "instances: [llength [[ord::get_db_block] getInsts]]"

write_db $flow_dir/grt/wave_packer.odb
