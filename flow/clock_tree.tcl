# Wave packer clock tree

source flow/setup.tcl
source flow/checks.tcl

read_db $flow_dir/dplace/wave_packer.odb
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_corner_libraries
set_cell_restrictions
set_slvt_use 0
set_wires
read_constraints

set block [ord::get_db_block]

# Set clock wires to M5
# The platform's clock wire estimate of 51 ohm/um is far above M5's 19, and
# the tree builder sizes its buffers and sink clusters by it.
set_wire_rc -clock -layer M5

# Take the memories off the clock net
# The tree builder would put them on a separate macro tree, clocked well ahead
# of the registers, and hold repair would then need many buffers at their
# pins. They are hung on the register tree once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![string match u_*_bank_*.u_macro [$inst getName]]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend memory_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "clock tree: [expr {[llength $memory_clocks] / 2}] memory clock pins taken off"

# Build the tree
# Dummy loads are left out. With both corners loaded the tree builder stops
# on them, finding no master for CKINVDCx10 (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Find the root net of a clock tree net
# The trace goes up through the tree's buffers and stops at any other driver.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# List the leaf nets of each tree with their buffer's location
# A leaf net is driven by a buffer and reaches a clock pin of some other cell.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver eq "" || !$sinks || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] x y
  dict lappend leaves [clock_root $net] [list $net $x $y]
}

# Give each memory a clock buffer of its own
# The two clock pins of a memory load 50 fF. Hung on a register leaf, they
# slowed its far pins past the 60 ps slew limit at TT (run r07), so each
# memory gets a buffer beside its clock pins, driven from the branch above
# the nearest leaf. Its pins then sit as many buffers from the root as the
# registers do.
set memory_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memory_pins [dict create]
foreach {iterm root} $memory_clocks {
  dict lappend memory_pins [[$iterm getInst] getName] $iterm $root
}
dict for {name pins} $memory_pins {
  lassign $pins iterm root
  if {![dict exists $leaves $root]} {
    utl::error FLW 30 "no register tree was built for $root"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set branch [[[$candidate getInst] findITerm A] getNet]
    }
  }

  # Place the buffer west of the pins, outside the memory's halo
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_[string map {. _} $name]]
  $buffer setLocation [expr {$x - 3000}] $y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_memory_[string map {. _} $name]]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf_net
  foreach {pin pin_root} $pins {
    $pin connect $leaf_net
  }
  puts [format "clock tree: %s on its own buffer from %s, %.1f um from the nearest leaf" \
    $name [$branch getName] [expr {$best_distance / 1000.0}]]
}

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement

# Upsize the leaf buffers whose sinks see too much slew
# Clock pin slew is limited to 60 ps at TT, about 78 ps at SS. Smaller sink
# clusters met it but spread the register arrivals from 57 to 78 ps, so only
# the leaves over 72 ps at SS on placement estimates get a stronger buffer.
set ::clock_tree_built 1
read_constraints
set upsized 0
foreach round {1 2} {
  foreach root [dict keys $leaves] {
    foreach leaf [dict get $leaves $root] {
      set net [lindex $leaf 0]
      set worst 0.0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          continue
        }
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= 72.0 || $driver eq ""} continue
      set next [dict get {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L \
        BUFx24_ASAP7_75t_L {}} [[$driver getMaster] getName]]
      if {$next eq ""} continue
      $driver swapMaster [[ord::get_db] findMaster $next]
      incr upsized
      puts [format "clock tree: %s to %s, %.1f ps at its sinks" [$net getName] $next $worst]
    }
  }
}
puts "clock tree: $upsized leaf buffers upsized"
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which the
# constraints measure once clock_tree_built is set.
set ::clock_tree_built 1
read_constraints
check_constraints
report_clock_arrivals

# Repair setup, with SLVT allowed, then hold without it
# SETUP_REPAIR_ARGS can bound the effort on a netlist far from timing.
set setup_repair {-repair_tns 100}
if {[info exists ::env(SETUP_REPAIR_ARGS)]} {
  set setup_repair $::env(SETUP_REPAIR_ARGS)
}
set_slvt_use 1
repair_timing -setup -setup_margin 0 {*}$setup_repair -verbose
set_slvt_use 0
repair_timing -hold -hold_margin 10 -verbose

detailed_placement
optimize_mirroring
global_connect

check_cells
check_macros
check_supplies

# Report timing at both corners
estimate_parasitics -placement
report_clock_arrivals
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_slvt_share
puts "instances: [llength [$block getInsts]]"

file mkdir $flow_dir/cts
write_db $flow_dir/cts/wave_packer.odb
