# Wave packer detailed routing

source flow/setup.tcl
source flow/checks.tcl

# Route on twelve threads
# The router's result depends on the thread count, so it stays fixed here.
set_thread_count 12

read_db $flow_dir/grt/wave_packer.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# Fill the rows ahead of routing
# Decap and filler cells added after routing can break spacing to wires, so
# the router sees them.
fill_rows
check_supplies

# Route with a fixed seed, so that runs repeat
detailed_route -output_drc $flow_dir/route/violations.rpt \
  -or_seed 1 -drc_report_iter_step 5 -verbose 1

# Fail on unrouted nets
if {![design_is_routed]} {
  utl::error FLW 40 "the design has unrouted nets"
}

# Check antennas on the routed wires
check_antennas -report_file $flow_dir/route/antenna.rpt

file mkdir $flow_dir/route
write_db $flow_dir/route/wave_packer.odb
