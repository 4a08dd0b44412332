# Wave packer timing ECO on the routed database

source flow/setup.tcl
source flow/checks.tcl

# Route on twelve threads, as the routing stage does
set_thread_count 12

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
# LVT, RVT and SLVT cells share their footprint and pins, so a swap leaves
# every wire in place and needs no routing. The swaps are made directly in
# this session, which has no global route, because swapMaster crashes in the
# global router's callback. On each failing path the slowest logic cell that
# is not yet SLVT is swapped, and a swap that breaks hold is taken back.
proc slvt_twin {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc swap_round {} {
  set swaps {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set best ""
    set best_delay 0
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set delay [expr {$arrival - $previous}]
        if {$inst ne "NULL" && [slvt_twin $inst] ne "NULL" && [slvt_twin $inst] ne "" && $delay > $best_delay} {
          set best $inst
          set best_delay $delay
        }
      }
      set previous $arrival
    }
    if {$best ne "" && [lsearch -exact $swaps $best] < 0} {
      lappend swaps $best
    }
  }
  set kept 0
  foreach inst $swaps {
    set old [$inst getMaster]
    set hold_before [sta::worst_slack_cmd min]
    $inst swapMaster [slvt_twin $inst]
    set hold_after [sta::worst_slack_cmd min]
    if {$hold_after < 0 && $hold_after < $hold_before} {
      $inst swapMaster $old
      continue
    }
    incr kept
  }
  return $kept
}

set_slvt_use 1
set swapped 0
for {set round 1} {$round <= 20} {incr round} {
  if {[sta::worst_slack_cmd max] >= 0} break
  set kept [swap_round]
  incr swapped $kept
  puts [format "eco: round %d, %d cells swapped to SLVT, setup %.1f ps, hold %.1f ps" $round $kept \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {!$kept} break
}
set_slvt_use 0
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts [format "eco: setup %.1f ps and hold %.1f ps met by %d threshold swaps, wires unchanged" \
    $setup_slack $hold_slack $swapped]
  report_checks -path_delay max -format full_clock_expanded -digits 1
  write_db $flow_dir/eco/wave_packer.odb
  exit
}
puts [format "eco: setup %.1f ps, hold %.1f ps after %d threshold swaps, repairing with routing" \
  $setup_slack $hold_slack $swapped]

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
