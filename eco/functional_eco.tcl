# Wave packer functional ECO

source flow/setup.tcl
source flow/checks.tcl
source scripts/scan_shift_walk.tcl

set start_db build/flow/final/wave_packer.odb
if {[info exists ::env(START_DB)]} {
  set start_db $::env(START_DB)
}
set netlist build/eco/synth/wave_packer.v
if {[info exists ::env(ECO_NETLIST)]} {
  set netlist $::env(ECO_NETLIST)
}
set start_spef [file join [file dirname [file dirname $start_db]] route wave_packer.spef]
if {[info exists ::env(START_SPEF)]} {
  set start_spef $::env(START_SPEF)
}
set work $flow_dir/route
file mkdir $work

# Ports whose read path is replaced
set replaced_ports {ahb_hrdata[*]}

# Most new clock pins that one leaf net may take
set leaf_limit 3

puts "functional eco: reading $start_db"
read_db $start_db
read_corner_libraries
set_cell_restrictions
set_slvt_use 0
set_wires
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed [design_is_routed]

# Report timing as eco.tcl does
proc report_slack {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "functional eco: %s, setup worst slack %.1f ps (TNS %.1f ps), hold worst slack %.1f ps" \
    $label $setup $tns $hold]
  return [list $setup $hold]
}

# Time the start database on its extracted wires
if {$routed && [file exists $start_spef]} {
  read_spef -corner slow $start_spef
  read_spef -corner fast $start_spef
  set before_source "extracted ($start_spef)"
} else {
  estimate_parasitics -placement
  set before_source "placement estimate"
}
set ::clock_tree_built 1
read_constraints
check_constraints
set before_slack [report_slack "before, $before_source"]

# Tell fill from logic
proc is_fill {inst} {
  return [string equal [[$inst getMaster] getType] CORE_SPACER]
}

# Record every cell's master and place
set before {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Cut the cones out of the patched netlist
set names [open $work/instances.txt w]
foreach inst [$block getInsts] {
  puts $names [$inst getName]
}
close $names
set lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeregfile_32x46.lef]
set command [list python3 eco/cut_cones.py --netlist $netlist --instances $work/instances.txt \
  --ports {*}$replaced_ports --out $work/cones.tcl]
foreach lef $lefs {
  lappend command --lef $lef
}
puts [exec {*}$command]
source $work/cones.tcl

# Take the fill out, keeping a record of it
set fill {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
puts "functional eco: [llength $fill] fill and decap cells taken out"

global_route -start_incremental

# Index the registers by name without Yosys's cell type
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|ASYNC|DHL|DLL)} [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [$inst getName] $] 0] $inst
  }
}

# Keep the names of the nets whose pins change
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Get the net on an output pin, making one if it has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_[string map {\\ {} [ _ ] _ $ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  touch $net
  return $net
}

# Give the database net for a net of the patched netlist
# Nets at the cut go to the register, port or gate of the same name, and
# every other net is made new under the name that the cutter gave it.
proc resolve {name} {
  global eco_boundary eco_net_names registers block
  if {[dict exists $eco_boundary $name]} {
    set entry [dict get $eco_boundary $name]
    switch -- [lindex $entry 0] {
      register {
        set key [lindex [split [lindex $entry 1] $] 0]
        if {![dict exists $registers $key]} {
          utl::error FLW 60 "register $key of the patched netlist is not in the database"
        }
        return [output_net [dict get $registers $key] [lindex $entry 2]]
      }
      port {
        set bterm [$block findBTerm [lindex $entry 1]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          utl::error FLW 61 "port [lindex $entry 1] is not in the database"
        }
        return [$bterm getNet]
      }
      default {
        set inst [$block findInst [lindex $entry 1]]
        if {$inst eq "NULL"} {
          utl::error FLW 62 "cell [lindex $entry 1] is not in the database"
        }
        return [output_net $inst [lindex $entry 2]]
      }
    }
  }
  set net_name [dict get $eco_net_names $name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  return $net
}

# Add the new registers as scan flops
# As in scan insertion, each takes the SDFH twin of its drive and flavour.
set new_cells {}
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master d_net qn_net clock_kind clock_source
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    utl::error FLW 63 "new register $name is a $master, which has no scan twin"
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 64 "new register $name is already in the database"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  set net [odb::dbNet_create $block [dict get $eco_net_names $qn_net]]
  connect [$inst findITerm QN] $net
  dict set registers [lindex [split $name $] 0] $inst
  lappend new_flops [list $inst $clock_kind $clock_source]
  lappend new_cells $inst
}
foreach entry $eco_flops {
  set inst [$block findInst [lindex $entry 0]]
  connect [$inst findITerm D] [resolve [lindex $entry 2]]
}
puts "functional eco: [llength $new_flops] new registers added as scan flops"

# Copy the cone cells
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 65 "could not add cell $name ($master)"
  }
  foreach {pin net} $connections {
    connect [$inst findITerm $pin] [resolve $net]
  }
  lappend new_cells $inst
}
puts "functional eco: [llength $eco_cells] cone cells copied from the patched netlist"

# Tell buffers, which pass a net on unchanged
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc readers {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Hang the ports on their new cones
# The port buffers and any buffers behind them stay, and the first of them
# takes the new cone in place of the old one. The walk back stops at a net
# that anything else reads.
set old_roots {}
foreach entry $eco_roots {
  lassign $entry port root
  set new_net [resolve $root]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set input ""
  while {[readers $net] == 1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  lappend old_roots $net
  if {$input eq ""} {
    touch $net
    $bterm disconnect
    $bterm connect $new_net
  } else {
    connect $input $new_net
  }
}
puts "functional eco: [llength $eco_roots] ports moved to their new cones"

# Sweep the cells that nothing reads any more
# Only logic cells are swept: registers, clock gates and memories stay even
# if their outputs are unread.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock] || [$master isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return 0
    }
  }
  return [expr {![regexp {^(TAPCELL|ICG)} [$master getName]]}]
}

proc is_read {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_cells 0
set pending {}
foreach net $old_roots {
  set driver [driver_of $net]
  if {$driver ne ""} {
    lappend pending [[$driver getInst] getName]
  }
}
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
while {[llength $pending]} {
  set inst [$block findInst [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$inst eq "NULL" || [dict exists $new_names [$inst getName]] || ![is_logic $inst]} continue
  set read 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [is_read [$iterm getNet]]} {
      set read 1
    }
  }
  if {$read} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      lappend inputs [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  incr removed_cells
  foreach name $inputs {
    set net [$block findNet $name]
    touch $net
    if {[is_read $net]} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend pending [[$driver getInst] getName]
    }
  }
}
puts "functional eco: $removed_cells cells of the old read path swept"

# Connect every new input that the cones left open
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [lsearch {SI SE CLK} [[$iterm getMTerm] getName]] < 0} {
      utl::error FLW 66 "input [$inst getName]/[[$iterm getMTerm] getName] is open after the edit"
    }
  }
}

# Place the new cells beside the pins they connect to
# Each new cell goes to the mean of its nets' other pins, repeated until the
# new cells settle between the fixed ones. Clock, scan and nets of more than
# 64 pins are left out.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list $x $y]
}

set net_fixed {}
set net_movable {}
set cell_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set name [$net getName]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 64} continue
    dict lappend cell_nets [$inst getName] $name
    if {[dict exists $net_fixed $name]} continue
    set fixed {}
    set movable {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $new_names [$other_inst getName]]} {
        lappend movable [$other_inst getName]
      } else {
        lappend fixed [pin_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend fixed [list $x $y]
      }
    }
    dict set net_fixed $name $fixed
    dict set net_movable $name [lsort -unique $movable]
  }
}

set points {}
for {set round 0} {$round < 60} {incr round} {
  set next {}
  foreach inst $new_cells {
    set cell [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach name [expr {[dict exists $cell_nets $cell] ? [dict get $cell_nets $cell] : {}}] {
      set net_x 0.0
      set net_y 0.0
      set net_count 0
      foreach point [dict get $net_fixed $name] {
        set net_x [expr {$net_x + [lindex $point 0]}]
        set net_y [expr {$net_y + [lindex $point 1]}]
        incr net_count
      }
      foreach other [dict get $net_movable $name] {
        if {$other eq $cell || ![dict exists $points $other]} continue
        lassign [dict get $points $other] x y
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr net_count
      }
      if {!$net_count} continue
      set sum_x [expr {$sum_x + $net_x / $net_count}]
      set sum_y [expr {$sum_y + $net_y / $net_count}]
      incr count
    }
    if {$count} {
      dict set next $cell [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } elseif {[dict exists $points $cell]} {
      dict set next $cell [dict get $points $cell]
    }
  }
  set points $next
}

set core [$block getCoreArea]
set unplaced 0
foreach inst $new_cells {
  set cell [$inst getName]
  if {![dict exists $points $cell]} {
    incr unplaced
    set point [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
  } else {
    set point [dict get $points $cell]
  }
  set master [$inst getMaster]
  set x [expr {round([lindex $point 0] - [$master getWidth] / 2.0)}]
  set y [expr {round([lindex $point 1] - [$master getHeight] / 2.0)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {$unplaced} {
  utl::error FLW 67 "$unplaced new cells have no placed neighbour"
}

# Find the buffered copies of a net
# Repair leaves many nets as a tree of buffers. Copies on hold buffers, on
# scan links only or behind new buffers are left out.
proc net_copies {net} {
  global new_names
  set copies [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match hold* [$inst getName]] ||
          [dict exists $new_names [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
      set functional 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
          set functional 1
        }
      }
      if {!$functional} continue
      lappend copies $output
      lappend pending $output
    }
  }
  return $copies
}

# Take each cut net from a nearby buffered copy
# A new pin on a register or port net moves to the nearest copy whose
# driver has 50 ps of setup slack or more, so that it neither loads the root
# of a repaired tree nor slows a critical path. Where no copy has that much,
# the copy with the most slack is taken.
proc copy_source {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [list [pin_point $driver] [get_pins -quiet [$driver getName]]]
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    return {}
  }
  lassign [$bterm getFirstPinLocation] found x y
  return [list [list $x $y] [get_ports -quiet [$bterm getName]]]
}

proc copy_slack {pin} {
  if {$pin eq "" || [catch {get_property $pin slack_max} slack] || ![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

set moved_pins 0
foreach inst $new_cells {
  lassign [$inst getLocation] cell_x cell_y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [string match eco_* [$net getName]]} continue
    set near ""
    set spare ""
    foreach copy [net_copies $net] {
      set source [copy_source $copy]
      if {![llength $source]} continue
      lassign $source point pin
      set distance [expr {abs([lindex $point 0] - $cell_x) + abs([lindex $point 1] - $cell_y)}]
      set slack [copy_slack $pin]
      if {$slack >= 50 && ($near eq "" || $distance < [lindex $near 1])} {
        set near [list $copy $distance]
      }
      if {$spare eq "" || $slack > [lindex $spare 1]} {
        set spare [list $copy $slack]
      }
    }
    set best [expr {$near ne "" ? [lindex $near 0] : [lindex $spare 0]}]
    if {$best ne "" && $best ne $net} {
      connect $iterm $best
      incr moved_pins
    }
  }
}
puts "functional eco: $moved_pins new pins moved to a buffered copy of their net"

# Legalize the new cells with every other cell locked
proc legalize {} {
  global before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
check_cells
puts "functional eco: [llength $new_cells] new cells placed"

# Walk the scan chains
# Each link is kept as the flop and the net on its SI pin.
set chain_flops {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} break
    set flop [lindex $loads 0 1]
    lappend chain_flops [list $flop $chain]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $loads] != 1 || [lindex $loads 0 1] ne "scan_out\[$chain\]"} {
    utl::error FLW 68 "scan chain $chain does not end on scan_out\[$chain\] after $length flops"
  }
}
puts "functional eco: [llength $chain_flops] flops on the eight scan chains"

# Find the leaf nets of a clock below a port or a clock gate
# The walk passes the tree's buffers and stops at other clock gates.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [pin_point $iterm]
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# Stitch the new flops into the chains of their clock
# Chains 0 to 6 shift on core_clk and chain 7 on ahb_clk. The core chains
# must stay within one flop of each other in length (the floorplan check and
# the scan shift check), so each core chain gets a target length: the core
# flop count over seven, one more on the longest chains for the remainder.
# Each new core flop in turn goes to the chain with room that passes nearest
# to it. The flops given to a chain are strung in a nearest-neighbour path,
# cut where two neighbours lie more than segment_gap apart, and each piece
# goes in ahead of the chain flop nearest its end.
set segment_gap [expr {30 * $dbu}]
proc distance {a b} {
  lassign [pin_point [$a findITerm SI]] ax ay
  lassign [pin_point [$b findITerm SI]] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set by_port {}
foreach entry $new_flops {
  lassign $entry inst clock_kind clock_source
  if {$clock_kind eq "port"} {
    set port $clock_source
  } else {
    set port [clock_port [[$block findInst $clock_source] findITerm CLK]]
  }
  if {$port ne "core_clk" && $port ne "ahb_clk"} {
    utl::error FLW 69 "new flop [$inst getName] is on $port, which has no scan chain"
  }
  dict lappend by_port $port $inst
}

# Find the room left on each chain
set chain_points {}
foreach link $chain_flops {
  lassign $link flop chain
  lappend chain_points [concat [pin_point [$flop findITerm SI]] $chain]
}
set lengths {}
set core_total 0
foreach link $chain_flops {
  dict incr lengths [lindex $link 1]
  if {[lindex $link 1] < 7} {
    incr core_total
  }
}
set new_core [expr {[dict exists $by_port core_clk] ? [llength [dict get $by_port core_clk]] : 0}]
set core_base [expr {($core_total + $new_core) / 7}]
set core_extra [expr {($core_total + $new_core) % 7}]
set core_limit [expr {$core_extra ? $core_base + 1 : $core_base}]
set order {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend order [list $chain [dict get $lengths $chain]]
}
set room {}
set rank 0
foreach entry [lsort -integer -decreasing -index 1 $order] {
  lassign $entry chain length
  set target [expr {$rank < $core_extra ? $core_base + 1 : $core_base}]
  if {$target < $length} {
    utl::error FLW 75 "scan chain $chain already holds $length flops, more than its target of $target"
  }
  dict set room $chain [expr {$target - $length}]
  incr rank
}
dict set room 7 1000000
puts "functional eco: new core flops per chain [lmap chain {0 1 2 3 4 5 6} {dict get $room $chain}]"

# Give each new flop a chain
set assigned {}
dict for {port flops} $by_port {
  set pairs {}
  foreach inst $flops {
    lassign [pin_point [$inst findITerm SI]] x y
    set nearest {}
    foreach point $chain_points {
      lassign $point flop_x flop_y chain
      if {($port eq "ahb_clk") != ($chain == 7)} continue
      set gap [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {![dict exists $nearest $chain] || $gap < [dict get $nearest $chain]} {
        dict set nearest $chain $gap
      }
    }
    dict for {chain gap} $nearest {
      lappend pairs [list $gap $inst $chain]
    }
  }
  set placed {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair gap inst chain
    if {[dict exists $placed $inst] || [dict get $room $chain] <= 0} continue
    dict set placed $inst 1
    dict incr room $chain -1
    dict lappend assigned $chain $inst
  }
  if {[dict size $placed] != [llength $flops]} {
    utl::error FLW 72 "the chains of $port have no room for [expr {[llength $flops] - [dict size $placed]}] new flops"
  }
}

set stitched 0
set links 0
set link_flops {}
set se_pieces {}
set report [open $work/scan_insertions.txt w]
foreach chain [lsort -integer [dict keys $assigned]] {
  set flops [dict get $assigned $chain]

  # String the flops from the one lowest and leftmost
  set left [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {($ax + $ay) - ($bx + $by)}
  }}} $flops]
  set path [list [lindex $left 0]]
  set left [lrange $left 1 end]
  while {[llength $left]} {
    set best 0
    for {set index 1} {$index < [llength $left]} {incr index} {
      if {[distance [lindex $path end] [lindex $left $index]] < [distance [lindex $path end] [lindex $left $best]]} {
        set best $index
      }
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }

  # Cut the path into pieces
  set pieces {}
  set piece [list [lindex $path 0]]
  foreach inst [lrange $path 1 end] {
    if {[distance [lindex $piece end] $inst] > $segment_gap} {
      lappend pieces $piece
      set piece {}
    }
    lappend piece $inst
  }
  lappend pieces $piece

  # Insert each piece ahead of the nearest flop of the chain
  foreach piece $pieces {
    set best ""
    foreach link $chain_flops {
      if {[lindex $link 1] != $chain} continue
      set gap [distance [lindex $piece end] [lindex $link 0]]
      if {$best eq "" || $gap < $best_gap} {
        set best [lindex $link 0]
        set best_gap $gap
      }
    }
    set link [[$best findITerm SI] getNet]
    set enable [[$best findITerm SE] getNet]
    foreach inst $piece {
      connect [$inst findITerm SI] $link
      set link [output_net $inst QN]
      puts $report "$chain [$inst getName] ahead of [$best getName]"
      incr stitched
    }
    connect [$best findITerm SI] $link
    lappend se_pieces [list $piece $enable]
    lappend link_flops $best
    incr links
    puts [format "functional eco: %d new flops into chain %d ahead of %s, %.1f um from it" \
      [llength $piece] $chain [$best getName] [expr {$best_gap / double($dbu)}]]
  }
}
close $report
puts "functional eco: $stitched new flops stitched at $links chain links, core chains limited to $core_limit flops"

# Give the new flops' scan enables buffers of their own
# The scan enable tree's leaves carry at most 24 pins. Each piece's flops
# hang, at most se_group to a net, on a new buffer of the tree's own kind,
# which is driven from the scan enable net of the chain flop that the piece
# goes ahead of and placed at the middle of its pins. That net gains one pin
# for each group.
set se_group 16
set se_buffers 0
foreach entry $se_pieces {
  lassign $entry piece enable
  for {set first 0} {$first < [llength $piece]} {incr first $se_group} {
    set group [lrange $piece $first [expr {$first + $se_group - 1}]]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_se_buffer_$se_buffers"]
    set net [odb::dbNet_create $block "eco_se_$se_buffers"]
    connect [$buffer findITerm A] $enable
    connect [$buffer findITerm Y] $net
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group {
      connect [$inst findITerm SE] $net
      lassign [pin_point [$inst findITerm SE]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set master [$buffer getMaster]
    set x [expr {round($sum_x / [llength $group] - [$master getWidth] / 2.0)}]
    set y [expr {round($sum_y / [llength $group] - [$master getHeight] / 2.0)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr se_buffers
  }
}
legalize
puts "functional eco: $se_buffers scan enable buffers for the new flops, at most $se_group pins each"

# Hang each new flop on a nearby leaf of its clock
# A leaf takes at most leaf_limit new sinks, so that its slew and the
# skew between leaves stay as the tree builder left them.
set leaf_sets {}
set leaf_use {}
set leaf_report [open $work/clock_leaves.txt w]
foreach entry $new_flops {
  lassign $entry inst clock_kind clock_source
  if {$clock_kind eq "port"} {
    set root [[$block findBTerm $clock_source] getNet]
  } else {
    set root [[[$block findInst $clock_source] findITerm GCLK] getNet]
  }
  set key [$root getName]
  if {![dict exists $leaf_sets $key]} {
    dict set leaf_sets $key [clock_leaves $root]
    puts "functional eco: [llength [dict get $leaf_sets $key]] leaf nets below $key"
  }
  lassign [pin_point [$inst findITerm CLK]] x y
  set best ""
  set best_distance ""
  foreach leaf [dict get $leaf_sets $key] {
    lassign $leaf net sinks
    set name [$net getName]
    if {[dict exists $leaf_use $name] && [dict get $leaf_use $name] >= $leaf_limit} continue
    foreach sink $sinks {
      set distance [expr {abs($x - [lindex $sink 0]) + abs($y - [lindex $sink 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 70 "no clock leaf left for [$inst getName] below $key"
  }
  connect [$inst findITerm CLK] $best
  dict incr leaf_use [$best getName]
  puts $leaf_report [format "%s %s %.1f" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
close $leaf_report
puts "functional eco: [llength $new_flops] clock pins on [dict size $leaf_use] leaf nets, at most\
  [tcl::mathfunc::max {*}[dict values $leaf_use]] new sinks on one"

# Repair the new nets only
# Every unchanged cell and every net that reaches a pin of one, or a port,
# is set dont_touch, so that repair buffers and sizes only the new logic.
# The marks are cleared after.
set marked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend marked $inst
  }
}
set free_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set held [expr {[llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $before [[$iterm getInst] getName]]} {
      set held 1
      break
    }
  }
  if {$held} {
    $net setDoNotTouch 1
    lappend marked $net
  } else {
    incr free_nets
  }
}
puts "functional eco: $free_nets nets open to repair"
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
check_constraints
report_slack "after the edit, placement estimate"
repair_design
legalize

# Repair setup on the new logic, with SLVT allowed, then hold without it
# The margins are those of the global routing stage.
estimate_parasitics -placement
set_slvt_use 1
repair_timing -setup -setup_margin 10 -repair_tns 100
set_slvt_use 0

# Repair hold with the chain flops ahead of each new piece open as well
# Their SI pins now hang on a new flop, which can sit on another leaf or in
# another part of the die, so these links may need hold buffers.
foreach flop $link_flops {
  $flop setDoNotTouch 0
  [[$flop findITerm SI] getNet] setDoNotTouch 0
}
repair_timing -hold -hold_margin 10
legalize

# Check that every new flop is timed
set untimed 0
set worst_setup ""
set worst_hold ""
foreach entry $new_flops {
  set pin [get_pins -quiet "[[lindex $entry 0] getName]/D"]
  set setup [copy_slack $pin]
  set hold [expr {[catch {get_property $pin slack_min} value] || ![string is double -strict $value] ? 1e9 : $value}]
  if {$setup >= 1e9 || $hold >= 1e9} {
    incr untimed
    continue
  }
  set worst_setup [expr {$worst_setup eq "" ? $setup : min($worst_setup, $setup)}]
  set worst_hold [expr {$worst_hold eq "" ? $hold : min($worst_hold, $hold)}]
}
if {$untimed} {
  utl::error FLW 73 "$untimed new flops have no setup or hold check at D"
}
puts [format "functional eco: all %d new flops timed at D, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [llength $new_flops] $worst_setup $worst_hold]
foreach object $marked {
  $object setDoNotTouch 0
}
check_cells

# Count the changes
set added 0
set removed 0
set resized 0
set moved 0
set now {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $before $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
dict for {name entry} $before {
  if {![dict exists $now $name]} {
    incr removed
  }
}
puts "functional eco: cells added $added, removed $removed, resized $resized, moved $moved"
estimate_parasitics -placement
report_slack "after repair, placement estimate"

# Unroute the nets whose pins changed and route them globally
set changed 0
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "functional eco: $changed nets to route, $unrouted of them unrouted and [expr {$changed - $unrouted}] new or without wires"
global_route -end_incremental -congestion_report_file $work/congestion.rpt
estimate_parasitics -global_routing
report_slack "after global routing, global route estimate"

# Fill the rows again as the flow does
# Fill takes its name from its row and site, so a gap that the ECO left alone
# gets back the same cells under the same names.
fill_rows
set kept 0
foreach entry $fill {
  lassign $entry name master location
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
    incr kept
  }
}
set count 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    incr count
  }
}
puts "functional eco: $count fill and decap cells, $kept of the start's [llength $fill] as they were"
check_cells
check_supplies

# Route the changed nets
# The router's result depends on the thread count, so it is fixed here as in
# the routing stage.
# A pin near the new cells can lose its access points (DRT-1231). The nets
# on that pin's cell are then unrouted as well and the router runs again.
if {$routed} {
  set_thread_count 12
  set_routing_layers -signal M2-M7 -clock M4-M7
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $work/violations.rpt -or_seed 1 -drc_report_iter_step 5 -verbose 1} message]} break
    if {$attempt > 2 || ![regexp {No access point for (\S+)/[^/\s]+ } $message -> name] || [$block findInst $name] eq "NULL"} {
      utl::error FLW 74 "detailed routing failed: $message"
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "functional eco: no access point on $name, its nets unrouted and routing run again"
  }
  if {![design_is_routed]} {
    utl::error FLW 71 "the design has unrouted nets after the ECO"
  }
  set violations 0
  if {[file exists $work/violations.rpt]} {
    set handle [open $work/violations.rpt]
    set violations [regexp -all -line {violation type} [read $handle]]
    close $handle
  }
  puts "functional eco: $violations router violations"
  check_antennas -report_file $work/antenna.rpt
} else {
  puts "functional eco: the start database has no detailed routes, so routing is left out"
}

puts [format "functional eco: setup %.1f ps and hold %.1f ps before the ECO (%s)" {*}$before_slack $before_source]
write_db $work/wave_packer.odb
puts "functional eco: wrote $work/wave_packer.odb"
