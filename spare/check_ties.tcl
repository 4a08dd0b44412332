# Router's design rule check on the spliced database

# The tie nets are routed in a session of their own, which sees every other
# net only as held special wiring. This check runs the router's checker on
# the whole spliced database, with every net as it is, and fails on any
# marker that names a spare cell or a tie net. Markers that name neither
# are counted and listed apart: the checker also reports false markers at
# the edges of its tiles, and release 1.1 passed sign-off's routing check.
# Each failing marker's box, widened by 0.5 um, goes to the places that the
# next round avoids.

source flow/setup.tcl

# The checker's markers depend on the thread count only in their order
set_thread_count 8

set work $flow_dir/route
set database $work/wave_packer.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set report $work/check_ties.rpt
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
}
set avoid_out $work/avoid.txt
if {[info exists ::env(AVOID_OUT)]} {
  set avoid_out $::env(AVOID_OUT)
}
puts "check ties: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

file delete -force $report
drt::check_drc -output_file $report
if {![file exists $report]} {
  utl::error FLW 95 "the checker wrote no report $report"
}

# Read the markers
# Each marker is a 'violation type' line, a 'srcs' line and a 'bbox' line.
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle
set markers {}
set type ""
set sources ""
foreach line $lines {
  if {[regexp {^\s*violation type:\s*(\S.*)$} $line -> type]} {
    set type [string map {" " _} [string trim $type]]
    set sources ""
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
  } elseif {[regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)(?: on Layer (\S+))?} $line -> x1 y1 x2 y2 layer]} {
    if {$layer eq ""} {
      set layer "no layer"
    }
    if {$type eq ""} {
      utl::error FLW 96 "marker box without a violation type in $report"
    }
    lappend markers [list $type $layer [string trim $sources] $x1 $y1 $x2 $y2]
    set type ""
  } elseif {[string trim $line] ne "" && ![regexp {^\s*(congestion|comment)} $line]} {
    utl::error FLW 97 "unread line in $report: $line"
  }
}
if {$type ne ""} {
  utl::error FLW 98 "the last marker in $report has no box"
}

# Sort them into those of the spares and the rest
set spare_markers {}
set other 0
array set by_rule {}
foreach marker $markers {
  lassign $marker type layer sources x1 y1 x2 y2
  if {[regexp {(net|inst|iterm):spare_g\d+_} $sources]} {
    lappend spare_markers $marker
    if {![info exists by_rule($type/$layer)]} {
      set by_rule($type/$layer) 0
    }
    incr by_rule($type/$layer)
  } else {
    incr other
    if {$other <= 10} {
      puts "check ties: marker without a spare: $type on $layer, $sources at ($x1, $y1)"
    }
  }
}
foreach rule [lsort [array names by_rule]] {
  puts "check ties: $by_rule($rule) markers $rule"
}
foreach marker [lrange $spare_markers 0 19] {
  lassign $marker type layer sources x1 y1 x2 y2
  puts "check ties: $type on $layer, $sources at ($x1, $y1) - ($x2, $y2)"
}

# Write the failing markers' boxes, widened by 0.5 um, for the next round
set handle [open $avoid_out w]
foreach marker $spare_markers {
  lassign $marker type layer sources x1 y1 x2 y2
  puts $handle [format "%d %d %d %d" [expr {round($x1 * $dbu) - $dbu / 2}] [expr {round($y1 * $dbu) - $dbu / 2}] \
    [expr {round($x2 * $dbu) + $dbu / 2}] [expr {round($y2 * $dbu) + $dbu / 2}]]
}
close $handle

puts "check ties: [llength $markers] markers, [llength $spare_markers] naming a spare cell or tie net, $other others"
if {[llength $spare_markers]} {
  utl::error FLW 99 "[llength $spare_markers] checker markers name a spare cell or tie net"
}
puts "check ties: PASS"
