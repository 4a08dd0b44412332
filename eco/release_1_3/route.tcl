# Release 1.3 routing of the changed nets with every other net held

source flow/setup.tcl

# Route on eight threads
# The router's result depends on the thread count, so it stays fixed here.
set_thread_count 8

set work $flow_dir/route
file mkdir $work

# Read the placed design from its DEF
# Converting wires to special wiring in a session read from the .odb
# crashes; one read from the DEF does not.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_32x46} {
  read_lef $platform/lef/$library.lef
}
puts "route: reading $flow_dir/place/wave_packer.def"
read_def $flow_dir/place/wave_packer.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the nets to route
set handle [open $flow_dir/place/changed.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle

# Keep only the neighbourhood of each changed net
# Each net's window is the box of its cells widened by 3 um. Cells and held
# wires outside every window are left out of this session, which cuts the
# router's pin access and memory to a fraction. The new wires are checked
# afterwards to lie 1 um inside their window, so that nothing that the
# router could have met was left out.
set margin [expr {3 * $dbu}]
set windows {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 126 "net $name of the change is not in the DEF"
  }
  set window {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$window eq {}} {
      set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $window x1 y1 x2 y2
      set window [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
  lassign $window x1 y1 x2 y2
  dict set windows $name [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
puts "route: [dict size $windows] net windows"

# Index the windows in 10 um buckets
set bucket [expr {10 * $dbu}]
array set buckets {}
dict for {name window} $windows {
  lassign $window x1 y1 x2 y2
  for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
    for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
      lappend buckets($i,$j) $window
    }
  }
}

# Tell whether a box meets any window
proc near_window {x1 y1 x2 y2} {
  global buckets bucket
  for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
    for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
      if {![info exists buckets($i,$j)]} continue
      foreach window $buckets($i,$j) {
        lassign $window wx1 wy1 wx2 wy2
        if {$x1 < $wx2 && $x2 > $wx1 && $y1 < $wy2 && $y2 > $wy1} {
          return 1
        }
      }
    }
  }
  return 0
}

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![near_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "route: $removed cells outside the windows left out"

# Hold every other net as special wiring, and as obstructions near the change
# Each existing wire, via and patch near a window becomes special wiring of
# its net, so that the router can neither move nor reroute it. The router
# keeps plain spacing to special wiring but not corner spacing: in run r15
# this session's checker found nothing at (58.050, 109.679) on M3, where the
# same wires in the spliced database gave a corner spacing marker between
# spare_g52_tie_net_0 and net7352, and with the held shapes as obstructions
# the same check reported it. Obstructions for every held shape took the
# router 43 GB of the machine's 47 (run r16, stopped), so after global
# routing only the held shapes within 0.6 um of a changed net's route guides
# are added again as obstructions of their layers (below). The segments and
# vias come from the path iterator. The router's patches are read from the
# DEF, since the decoder's rectangle call takes reference arguments that Tcl
# cannot pass.
set tech [[ord::get_db] getTech]
array set patches {}
set patch_count 0
set handle [open $flow_dir/place/wave_packer.def]
set in_nets 0
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} break
  if {[regexp {^\s*- (\S+)} $line -> net_name]} continue
  if {[regexp {NEW (\S+) \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
    lappend patches($net_name) [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    incr patch_count
  }
}
close $handle
puts "route: $patch_count patches on [array size patches] nets read from the DEF"

# Index of held shapes in 2 um buckets, for the obstructions near the change
set held_shapes {}
array set held_buckets {}
set held_bucket [expr {2 * $dbu}]
proc keep {layer x1 y1 x2 y2} {
  global held_shapes held_buckets held_bucket
  set index [llength $held_shapes]
  lappend held_shapes [list $layer $x1 $y1 $x2 $y2]
  for {set i [expr {$x1 / $held_bucket}]} {$i <= $x2 / $held_bucket} {incr i} {
    for {set j [expr {$y1 / $held_bucket}]} {$j <= $y2 / $held_bucket} {incr j} {
      lappend held_buckets($i,$j) $index
    }
  }
}

proc hold_net {net} {
  global tech
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![near_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
        # Every box of the via, its cut and both metal pads
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer eq "NULL"} continue
          keep $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        keep [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      incr count
    }
  }
  global patches patches_used
  set name [$net getName]
  if {[info exists patches($name)]} {
    foreach patch $patches($name) {
      lassign $patch layer x1 y1 x2 y2
      incr patches_used
      if {![near_window $x1 $y1 $x2 $y2]} continue
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      keep [$tech findLayer $layer] $x1 $y1 $x2 $y2
      incr count
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set shapes 0
set patches_used 0
set routed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $windows [$net getName]]} {
    lappend routed_nets $net
    continue
  }
  if {[$net getWire] eq "NULL"} {
    $net setSpecial
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
puts "route: $held nets held as $shapes special shapes, [llength $routed_nets] nets to route"
if {$patches_used != $patch_count} {
  utl::error FLW 127 "only $patches_used of the DEF's $patch_count patches found their nets"
}

# Route the changed nets
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $work/congestion.rpt -verbose

# Add the held shapes near the changed nets' guides again as obstructions
set guide_margin [expr {round(0.6 * $dbu)}]
array set obstructed {}
set guides 0
foreach net $routed_nets {
  foreach guide [$net getGuides] {
    incr guides
    set box [$guide getBox]
    set x1 [expr {[$box xMin] - $guide_margin}]
    set y1 [expr {[$box yMin] - $guide_margin}]
    set x2 [expr {[$box xMax] + $guide_margin}]
    set y2 [expr {[$box yMax] + $guide_margin}]
    for {set i [expr {max(0, $x1) / $held_bucket}]} {$i <= $x2 / $held_bucket} {incr i} {
      for {set j [expr {max(0, $y1) / $held_bucket}]} {$j <= $y2 / $held_bucket} {incr j} {
        if {![info exists held_buckets($i,$j)]} continue
        foreach index $held_buckets($i,$j) {
          if {[info exists obstructed($index)]} continue
          lassign [lindex $held_shapes $index] layer a1 b1 a2 b2
          if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} {
            odb::dbObstruction_create $block $layer $a1 $b1 $a2 $b2
            set obstructed($index) 1
          }
        }
      }
    }
  }
}
if {!$guides} {
  utl::error FLW 128 "global routing left the changed nets no guides"
}
puts "route: [array size obstructed] held shapes within 0.6 um of $guides guides added as obstructions"
detailed_route -output_drc $work/violations.rpt -or_seed 1 -drc_report_iter_step 5 -droute_end_iter 8 -verbose 1

# Fail on an unrouted net
set open 0
foreach net $routed_nets {
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open} {
  utl::error FLW 129 "$open changed nets have no wires"
}
set violations 0
if {[file exists $work/violations.rpt]} {
  set handle [open $work/violations.rpt]
  set violations [regexp -all -line {violation type} [read $handle]]
  close $handle
}
puts "route: [llength $routed_nets] nets routed, $violations router violations"

# Check that every new wire lies 1 um inside its net's window
set outside 0
foreach net $routed_nets {
  lassign [dict get $windows [$net getName]] x1 y1 x2 y2
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin [$net getWire]
  set inside 1
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape xMin] < $x1 + $dbu || [$shape yMin] < $y1 + $dbu || [$shape xMax] > $x2 - $dbu || [$shape yMax] > $y2 - $dbu} {
        set inside 0
      }
    }
  }
  if {!$inside} {
    puts "route: [$net getName] reaches within 1 um of its window's edge"
    incr outside
  }
}
if {$outside} {
  utl::error FLW 130 "$outside changed nets reach the edge of their windows"
}
if {$violations} {
  utl::error FLW 131 "the router left $violations violations"
}

write_db $work/routed.odb
write_def $work/routed.def
set handle [open $work/routed.txt w]
foreach net $routed_nets {
  puts $handle [$net getName]
}
close $handle
puts "route: wrote $work/routed.odb"
