# Wave packer timing ECO on the routed database

source flow/setup.tcl
source flow/checks.tcl

# Route on eight threads, as the routing stage does
set_thread_count 8

read_db $flow_dir/route/wave_packer.odb
read_corner_libraries
set_cell_restrictions
set_slvt_use 0
set_wires
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the routed wires' parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
read_spef -corner slow $flow_dir/route/wave_packer.spef
read_spef -corner fast $flow_dir/route/wave_packer.spef
set ::clock_tree_built 1
read_constraints
check_constraints
report_worst_slack -max
report_worst_slack -min
report_tns

# Keep the routed database as it is when it meets timing
set block [ord::get_db_block]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts [format "eco: setup %.1f ps and hold %.1f ps met, nothing to repair" $setup_slack $hold_slack]
  write_db $flow_dir/eco/wave_packer.odb
  exit
}
puts [format "eco: setup %.1f ps, hold %.1f ps, repairing" $setup_slack $hold_slack]

# Record each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Unroute the nets of cells that changed
# The incremental global route and the detailed router then route them again.
proc unroute_changed {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets unrouted"
}

# Swap threshold flavours first
# A swap keeps the cell's footprint and pins, so fill stays in place and only
# the swapped cells' nets are routed again. The swaps run inside an
# incremental global route, because swapMaster crashes in the router's
# callback without one.
global_route -start_incremental
set_slvt_use 1
repair_timing -setup -setup_margin 2 -sequence vt_swap -skip_last_gasp -verbose
set_slvt_use 0
unroute_changed $before
global_route -end_incremental
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  # Route the nets of the swapped cells again
  # The incremental global route leaves their old wires broken.
  puts [format "eco: setup %.1f ps and hold %.1f ps met by threshold swaps alone" $setup_slack $hold_slack]
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $flow_dir/eco/violations.rpt \
    -or_seed 1 -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 42 "the design has unrouted nets after the threshold swaps"
  }
  write_db $flow_dir/eco/wave_packer.odb
  exit
}
puts [format "eco: setup %.1f ps, hold %.1f ps after threshold swaps, repairing with routing" \
  $setup_slack $hold_slack]

# Repair setup, with SLVT allowed, then hold without it
# The margins are small, because the extracted slack is what sign-off reads.
remove_fillers
global_route -start_incremental
set_slvt_use 1
repair_timing -setup -setup_margin 2 -repair_tns 100 -verbose
set_slvt_use 0
repair_timing -hold -hold_margin 4 -verbose
detailed_placement

# Unroute every net whose pins were added, moved or resized
unroute_changed $before
global_route -end_incremental -congestion_report_file $flow_dir/eco/congestion.rpt

# Fill the rows again and route the changed nets
fill_rows
check_supplies
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $flow_dir/eco/violations.rpt \
  -or_seed 1 -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 41 "the design has unrouted nets after the ECO"
}
check_antennas -report_file $flow_dir/eco/antenna.rpt

write_db $flow_dir/eco/wave_packer.odb
