# Release 1.3 netlist edit

source flow/setup.tcl

set start_db $::env(START_DB)
set plan_file eco/release_1_3/plan.csv
if {[info exists ::env(PLAN)]} {
  set plan_file $::env(PLAN)
}
set work $flow_dir/place
file mkdir $work

puts "rewire: reading $start_db"
read_db $start_db
set block [ord::get_db_block]

# Read the plan
set rows {}
set handle [open $plan_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#.*)?$} $line] || [regexp {^instance,} $line]} continue
  set fields [split $line ,]
  if {[llength $fields] != 4} {
    utl::error FLW 120 "unreadable line in $plan_file: $line"
  }
  lappend rows $fields
}
close $handle
puts "rewire: [llength $rows] pins in $plan_file"

# Check every pin against the start database
# Each pin must be on the net that the plan gives as before, and an output
# that the plan connects must be open. Only spare cells and the loads named
# in the plan change.
set failures 0
foreach row $rows {
  lassign $row name pin after before
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 121 "plan names $name, which the database lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 122 "plan names pin $pin of $name, which its cell lacks"
  }
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$now ne $before} {
    puts "rewire: $name/$pin is on '$now', the plan expects '$before'"
    incr failures
  }
  if {$before ne "" && [string match spare_g* $before] && ![regexp "^[regsub {_[a-z0-9]+_\d+$} $name {}]_tie_net_\\d+\$" $before]} {
    puts "rewire: $name/$pin is tied to $before, which is not its own group's tie net"
    incr failures
  }
}
if {$failures} {
  utl::error FLW 123 "$failures pins of the plan differ from the start database"
}

# Make the new nets
# Every net that the change makes is named rel13_... and must not exist yet.
set made 0
foreach row $rows {
  set after [lindex $row 2]
  if {[$block findNet $after] ne "NULL"} continue
  if {![string match rel13_* $after]} {
    utl::error FLW 124 "plan connects to $after, which neither exists nor carries the release 1.3 prefix"
  }
  odb::dbNet_create $block $after
  incr made
}
puts "rewire: $made nets made"

# Collect the nets to route
# Each net that gains or loses a pin is routed again: the nets before and
# after of every row, tie nets included.
set changed {}
foreach row $rows {
  lassign $row name pin after before
  foreach net_name [list $after $before] {
    if {$net_name ne "" && [lsearch -exact $changed $net_name] < 0} {
      lappend changed $net_name
    }
  }
}

# Reconnect the pins
# Spares and their tie nets are marked dont_touch. The mark is lifted for
# the edit alone and set again on every cell and net that carried it.
set marked {}
foreach row $rows {
  lassign $row name pin after before
  set inst [$block findInst $name]
  foreach object [list $inst [$block findNet $after] [expr {$before eq "" ? "" : [$block findNet $before]}]] {
    if {$object ne "" && [$object isDoNotTouch] && [lsearch -exact $marked $object] < 0} {
      lappend marked $object
      $object setDoNotTouch 0
    }
  }
}
foreach row $rows {
  lassign $row name pin after before
  set iterm [[$block findInst $name] findITerm $pin]
  if {$before ne ""} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $after]
}
foreach object $marked {
  $object setDoNotTouch 1
}
puts "rewire: [llength $marked] dont_touch cells and nets edited and marked again"

# Take the wires off the nets to route
set destroyed 0
foreach net_name $changed {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "rewire: [llength $changed] nets to route, $destroyed of them had wires"

# Check the new connectivity
# Every net to route has exactly one driver and at least one load.
foreach net_name $changed {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    utl::error FLW 125 "net $net_name has $drivers drivers and $loads loads after the edit"
  }
}

set handle [open $work/changed.txt w]
puts $handle [join $changed "\n"]
close $handle
write_db $work/wave_packer.odb
write_def $work/wave_packer.def
puts "rewire: wrote $work/wave_packer.odb with [llength $changed] nets to route"
