# Router's design rule check around the release 1.3 change

# The changed nets are routed in a session of their own, which sees every
# other net only as held special wiring and obstructions. This check runs
# the router's checker on the spliced database, with every net as it is,
# over each changed net's window, and fails on any marker that names a
# changed net or a cell on one and that the checker reports again in a 2 um
# box around it (below). Markers that name neither are counted and listed
# apart: the checker also reports false markers at the edges of its tiles.

source flow/setup.tcl

# The checker's markers depend on the thread count only in their order
set_thread_count 8

set work $flow_dir/route
set database $work/wave_packer.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set report $work/check.rpt
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
}
puts "check change: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the markers of one report
# Each marker is a 'violation type' line, a 'srcs' line and a 'bbox' line.
proc read_markers {text name} {
  set markers {}
  set type ""
  set sources ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*violation type:\s*(\S.*)$} $line -> type]} {
      set type [string map {" " _} [string trim $type]]
      set sources ""
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    } elseif {[regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)(?: on Layer (\S+))?} $line -> x1 y1 x2 y2 layer]} {
      if {$layer eq ""} {
        set layer "no layer"
      }
      if {$type eq ""} {
        utl::error FLW 142 "marker box without a violation type in $name"
      }
      lappend markers [list $type $layer [string trim $sources] $x1 $y1 $x2 $y2]
      set type ""
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(congestion|comment)} $line]} {
      utl::error FLW 143 "unread line in $name: $line"
    }
  }
  if {$type ne ""} {
    utl::error FLW 144 "the last marker in $name has no box"
  }
  return $markers
}

# Check each changed net's window
# A check of the whole die takes more memory than the machine has (46 GB,
# seen), so the checker runs on each changed net's window: the box of its
# cells and wires, widened by 1.5 um. The checker also reports false
# markers where shapes are cut at a box's edge, so a marker counts only
# where it lies 0.5 um or more inside its window, which keeps every cell and
# wire of the net 1 um clear of that band.
proc widen {window x1 y1 x2 y2} {
  if {$window eq {}} {
    return [list $x1 $y1 $x2 $y2]
  }
  lassign $window a1 b1 a2 b2
  return [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
}
set handle [open $flow_dir/place/changed.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle
set windows {}
set touched {}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 145 "changed net $name has no wire"
  }
  set window {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set window [widen $window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend touched [[$iterm getInst] getName]
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set window [widen $window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  dict set windows $name $window
}
set margin [expr {round(1.5 * $dbu)}]
set band [expr {round(0.5 * $dbu)}]
file delete -force $report
set all [open $report w]
set markers {}
array set seen {}
set cut 0
dict for {name window} $windows {
  lassign $window x1 y1 x2 y2
  set x1 [expr {$x1 - $margin}]
  set y1 [expr {$y1 - $margin}]
  set x2 [expr {$x2 + $margin}]
  set y2 [expr {$y2 + $margin}]
  set part $report.part
  file delete -force $part
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $part
  if {![file exists $part]} {
    utl::error FLW 147 "the checker wrote no report $part"
  }
  set handle [open $part]
  set text [read $handle]
  close $handle
  file delete $part
  puts $all [format "# net %s window (%.3f, %.3f) - (%.3f, %.3f)" $name [expr {double($x1) / $dbu}] \
    [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
  puts -nonewline $all $text
  foreach marker [read_markers $text $part] {
    lassign $marker type layer sources mx1 my1 mx2 my2
    if {$mx1 * $dbu < $x1 + $band || $my1 * $dbu < $y1 + $band || $mx2 * $dbu > $x2 - $band || $my2 * $dbu > $y2 - $band} {
      incr cut
      continue
    }
    if {[info exists seen($marker)]} continue
    set seen($marker) 1
    lappend markers $marker
  }
}
close $all
puts "check change: [dict size $windows] net windows checked, $cut markers within 0.5 um of a window's edge left out"

# Sort them into those of the change and the rest
# Each marker that names a changed net or a cell on one is checked again in
# a box of 2 um around its centre. The checker works in tiles of seven
# routing cells (3.99 um), laid from the routing cell below the box's lower
# left corner, and reports false markers along their edges. A 2 um box lies
# inside one tile, so only a marker that the checker reports again there,
# with the same rule, layer and box, counts.
proc confirmed {marker} {
  global dbu report
  lassign $marker type layer sources x1 y1 x2 y2
  set cx [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set cy [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  set part $report.confirm
  file delete -force $part
  drt::check_drc -box [list [expr {$cx - $dbu}] [expr {$cy - $dbu}] [expr {$cx + $dbu}] [expr {$cy + $dbu}]] \
    -output_file $part
  if {![file exists $part]} {
    utl::error FLW 146 "the checker wrote no report $part"
  }
  set handle [open $part]
  set text [read $handle]
  close $handle
  file delete $part
  foreach again [read_markers $text $part] {
    lassign $again type2 layer2 sources2 a1 b1 a2 b2
    if {$type2 eq $type && $layer2 eq $layer && $a1 == $x1 && $b1 == $y1 && $a2 == $x2 && $b2 == $y2} {
      return 1
    }
  }
  return 0
}
set change_markers {}
set unconfirmed 0
set other 0
array set by_rule {}
foreach marker $markers {
  lassign $marker type layer sources x1 y1 x2 y2
  set ours 0
  foreach source [split $sources] {
    if {[regexp {^net:(.*)$} $source -> name] && [lsearch -exact $changed $name] >= 0} {
      set ours 1
    }
    if {[regexp {^(inst|iterm):([^/]*)} $source -> kind name] && [lsearch -exact $touched $name] >= 0} {
      set ours 1
    }
  }
  if {$ours} {
    if {![confirmed $marker]} {
      incr unconfirmed
      puts "check change: not found again in a 2 um box: $type on $layer, $sources at ($x1, $y1) - ($x2, $y2)"
      continue
    }
    lappend change_markers $marker
    if {![info exists by_rule($type/$layer)]} {
      set by_rule($type/$layer) 0
    }
    incr by_rule($type/$layer)
  } else {
    incr other
    if {$other <= 10} {
      puts "check change: marker away from the change: $type on $layer, $sources at ($x1, $y1)"
    }
  }
}
puts "check change: $unconfirmed markers at the change not found again in a 2 um box around them"
foreach rule [lsort [array names by_rule]] {
  puts "check change: $by_rule($rule) markers $rule"
}
foreach marker [lrange $change_markers 0 19] {
  lassign $marker type layer sources x1 y1 x2 y2
  puts "check change: $type on $layer, $sources at ($x1, $y1) - ($x2, $y2)"
}

puts "check change: [llength $markers] markers, [llength $change_markers] found again at the change, $unconfirmed not found again, $other others"
if {[llength $change_markers]} {
  utl::error FLW 148 "[llength $change_markers] checker markers at the change"
}
puts "check change: PASS"
