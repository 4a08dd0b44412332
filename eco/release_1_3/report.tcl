# Release 1.3 timing of the changed paths at one corner

source flow/setup.tcl
source flow/checks.tcl

read_db $flow_dir/final/wave_packer.odb
read_corner_libraries $::env(CORNER)
set_wires
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract parasitics from the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final/paths_$::env(CORNER).spef
read_spef $flow_dir/final/paths_$::env(CORNER).spef
set ::clock_tree_built 1
read_constraints

# Collect the plan's nets
# Release 1.2's database lacks the new nets, so only the nets that it has
# are reported there.
set plan_nets {}
set handle [open eco/release_1_3/plan.csv]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#.*)?$} $line] || [regexp {^instance,} $line]} continue
  foreach name [lrange [split $line ,] 2 3] {
    if {$name ne "" && ![string match spare_g*_tie_net_* $name] && [lsearch -exact $plan_nets $name] < 0} {
      lappend plan_nets $name
    }
  }
}
close $handle

# Report the worst path through each net
# The path ends are read through their properties. A net without a
# constrained path is named as such.
proc worst_through {net delay} {
  set ends [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return "no constrained path"
  }
  set path_end [lindex $ends 0]
  return [format "%.1f ps to %s" [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}

set block [ord::get_db_block]
foreach name $plan_nets {
  if {[$block findNet $name] eq "NULL"} {
    puts "report-1.3: $::env(CORNER) $name not in this database"
    continue
  }
  puts "report-1.3: $::env(CORNER) $name setup [worst_through $name max], hold [worst_through $name min]"
}

# Show the paths to the two changed read data bits
report_checks -to [get_ports {ahb_hrdata[0] ahb_hrdata[3]}] -path_delay max -group_path_count 2 -format full -digits 1
report_checks -to [get_ports {ahb_hrdata[0] ahb_hrdata[3]}] -path_delay min -group_path_count 2 -format full -digits 1
puts [format "report-1.3: %s setup worst slack %.1f ps, hold worst slack %.1f ps" $::env(CORNER) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
