# Wave packer detailed routing

source flow/setup.tcl

read_db $flow_dir/grt/wave_packer.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# Route with a fixed seed, so that runs repeat
detailed_route -output_drc $flow_dir/route/violations.rpt \
  -or_seed 1 -drc_report_iter_step 5 -verbose 1

# Fail on unrouted nets
if {![design_is_routed]} {
  utl::error FLW 40 "the design has unrouted nets"
}

file mkdir $flow_dir/route
write_db $flow_dir/route/wave_packer.odb
