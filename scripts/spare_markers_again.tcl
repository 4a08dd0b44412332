# Tie check markers checked again

# The spare stage's tie check (spare/check_ties.tcl) checks again only the
# markers that name a spare or a tie net. This report runs the router's
# checker again in a 2 um box around every marker of its report, those
# between existing nets too, and counts the markers that come back there
# with the same rule, layer and box, since the checker reports false markers
# along the edges of its 3.99 um tiles.

source flow/setup.tcl
set_thread_count 8

set database $::env(DATABASE)
set report $::env(REPORT)
set work [file dirname $::env(OUT)]
file mkdir $work
puts "markers again: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the markers of one report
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
        utl::error FLW 110 "marker box without a violation type in $name"
      }
      lappend markers [list $type $layer [string trim $sources] $x1 $y1 $x2 $y2]
      set type ""
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(congestion|comment|#)} $line]} {
      utl::error FLW 111 "unread line in $name: $line"
    }
  }
  return $markers
}

if {![file exists $report]} {
  utl::error FLW 112 "no tie check report $report"
}
set handle [open $report]
set markers [lsort -unique [read_markers [read $handle] $report]]
close $handle
if {![llength $markers]} {
  utl::error FLW 113 "no markers in $report"
}
puts "markers again: [llength $markers] distinct markers in $report"

# Check each marker again in a 2 um box around its centre
set part $work/again.rpt
set out [open $::env(OUT) w]
array set count {}
set again 0
set done 0
foreach marker $markers {
  lassign $marker type layer sources x1 y1 x2 y2
  set kind [expr {[regexp {(net|inst|iterm):spare_g\d+_} $sources] ? "spare" : "other"}]
  set cx [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set cy [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  file delete -force $part
  drt::check_drc -box [list [expr {$cx - $dbu}] [expr {$cy - $dbu}] [expr {$cx + $dbu}] [expr {$cy + $dbu}]] \
    -output_file $part
  if {![file exists $part]} {
    utl::error FLW 114 "the checker wrote no report $part"
  }
  set handle [open $part]
  set text [read $handle]
  close $handle
  set found 0
  foreach other [read_markers $text $part] {
    lassign $other type2 layer2 sources2 a1 b1 a2 b2
    if {$type2 eq $type && $layer2 eq $layer && $a1 == $x1 && $b1 == $y1 && $a2 == $x2 && $b2 == $y2} {
      set found 1
      break
    }
  }
  set verdict [expr {$found ? "again" : "gone"}]
  if {![info exists count($kind/$verdict)]} {
    set count($kind/$verdict) 0
  }
  incr count($kind/$verdict)
  incr again $found
  puts $out "$verdict $kind $type $layer {$sources} $x1 $y1 $x2 $y2"
  if {$found} {
    puts "markers again: found again: $type on $layer, $sources at ($x1, $y1) - ($x2, $y2)"
  }
  if {[incr done] % 100 == 0} {
    puts "markers again: $done of [llength $markers] checked"
  }
}
close $out
file delete -force $part

foreach key [lsort [array names count]] {
  lassign [split $key /] kind verdict
  puts "markers again: $count($key) markers naming [expr {$kind eq "spare" ? "a spare or tie net" : "existing nets only"}], $verdict"
}
puts "markers again: [llength $markers] markers checked, $again found again in a 2 um box, wrote $::env(OUT)"
