# Release 1.2 final timing at one corner
# The flow's final report (flow/report.tcl), with one change: the constraint
# check allows the spare scan flops' CLK pins, which are tied and so
# unclocked, and fails on any other unclocked pin or on any other finding.

source flow/setup.tcl
source flow/checks.tcl

# Fail on any check_setup finding other than the spare flops' clock pins
proc check_spare_constraints {} {
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_g\d+_sdfh_\d+$} [$inst getName]]} {
      incr spares
    }
  }
  utl::teeStringBegin
  set failed [catch {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks} message]
  set log [string trim [utl::teeStringEnd]]
  if {$failed} {
    utl::error FLW 3 "check_setup could not run: $message"
  }
  set unclocked 0
  set other {}
  foreach line [split $log "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
      continue
    }
    if {[regexp {^spare_g\d+_sdfh_\d+/CLK$} $line]} {
      incr unclocked
      continue
    }
    lappend other $line
  }
  if {[llength $other] || $unclocked != $spares} {
    utl::error FLW 108 "check_setup found problems beyond the $spares spare flops' clock pins ($unclocked listed):\n[join $other \n]"
  }
  puts "check constraints: every endpoint constrained, every register clocked but the $spares spare flops, whose CLK is tied"
}

read_db $flow_dir/final/wave_packer.odb
read_corner_libraries $::env(CORNER)
set_cell_restrictions
set_wires
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract parasitics from the routed wires
# The extraction is kept in the database, and the timer sees it only once it
# is read back as SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final/wave_packer_$::env(CORNER).spef
read_spef $flow_dir/final/wave_packer_$::env(CORNER).spef
set ::clock_tree_built 1
read_constraints
check_spare_constraints
report_clock_arrivals

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
puts [format "report: %s setup worst slack %.1f ps, TNS %.1f ps" $::env(CORNER) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "report: %s hold worst slack %.1f ps, TNS %.1f ps" $::env(CORNER) \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Count the instances and the utilization
# Fill and decap cells are left out. Taps and macros count, over the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "report: %d instances, %d without fill and decap" [llength [$block getInsts]] $cells]
puts [format "report: utilization %.1f%% (%.0f of %.0f um2)" [expr {100.0 * $area / $core_area}] $area $core_area]
report_slvt_share
