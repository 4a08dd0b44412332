# Clock tree targets

source flow/setup.tcl
source flow/checks.tcl

set database build/flow/final/wave_packer.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set corner $::env(CORNER)
set work build/clock_tree
file mkdir $work

read_db $database
read_corner_libraries $corner
set_wires

# Extract the routed wires
# A database that is not routed yet is judged on placement estimates.
if {[design_is_routed]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/wave_packer_$corner.spef
  read_spef $work/wave_packer_$corner.spef
  puts "clock-tree: $database at $corner, extracted"
} else {
  estimate_parasitics -placement
  puts "clock-tree: $database at $corner, placement estimates"
}
set ::clock_tree_built 1
read_constraints

# Hold each clock to the plan's targets, in ps
# Insertion is the mean arrival at the registers and skew their spread. The
# memory clock pins must arrive within the skew target of that mean.
set targets {
  core_clk {slow {350 55} fast {230 55}}
  ahb_clk {slow {250 55} fast {160 55}}
}
set failed 0
set figures [measure_clock_arrivals]
dict for {clock corners} $targets {
  if {![dict exists $figures $clock $corner]} {
    puts "clock-tree: FAIL, no register arrivals found for $clock at $corner"
    incr failed
    continue
  }
  lassign [dict get $corners $corner] insertion_target skew_target
  lassign [dict get $figures $clock $corner] count mean low high offsets
  set skew [expr {$high - $low}]
  set verdict [expr {$mean <= $insertion_target ? "PASS" : "FAIL"}]
  puts [format "clock-tree: %s at %s, %d registers, insertion %.1f ps, target %d, %s" \
    $clock $corner $count $mean $insertion_target $verdict]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set verdict [expr {$skew <= $skew_target ? "PASS" : "FAIL"}]
  puts [format "clock-tree: %s at %s, skew %.1f ps, target %d, %s" $clock $corner $skew $skew_target $verdict]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  if {[llength $offsets]} {
    set early [tcl::mathfunc::min {*}$offsets]
    set late [tcl::mathfunc::max {*}$offsets]
    set verdict [expr {-$early <= $skew_target && $late <= $skew_target ? "PASS" : "FAIL"}]
    puts [format "clock-tree: %s at %s, %d memory clock pins %.1f to %.1f ps from the mean, target %d, %s" \
      $clock $corner [llength $offsets] $early $late $skew_target $verdict]
    if {$verdict eq "FAIL"} {
      incr failed
    }
  }
}

# Require all 24 memory clock pins on the core tree
set memory_pins [llength [lindex [dict get $figures core_clk $corner] 4]]
if {$memory_pins != 24} {
  puts "clock-tree: FAIL, $memory_pins of 24 memory clock pins are clocked by core_clk"
  incr failed
}

if {$failed} {
  puts "clock-tree: FAIL at $corner, $failed targets missed"
  exit 1
}
puts "clock-tree: PASS at $corner"
