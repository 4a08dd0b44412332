# Hand-off abstract and pin table

source flow/setup.tcl
source scripts/handoff_pads.tcl

set database $flow_dir/final/wave_packer.odb
set views $::env(HANDOFF)
set lef $views/wave_packer.lef
set raw $views/wave_packer.lef.raw
set obstructed {M1 M2 M3 M4 M5 M6 M7 M8 M9}

proc fail {message} {
  puts "handoff-lef: FAIL ($message)"
  exit 1
}

puts "handoff-lef: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc microns {value} {
  global dbu
  return [regsub {\.?0+$} [format %.4f [expr {double($value) / $dbu}]] {}]
}

proc rect_text {rect} {
  return [join [lmap value $rect {microns $value}] " "]
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $raw
set handle [open $raw]
set lines [split [read $handle] \n]
close $handle
file delete $raw

# Keep the signal pins and drop the supply pins and obstructions
# The supply pins are written again from the pads, and the obstructions are
# replaced by the whole outline on every metal, because the bloated shapes
# leave the strip below the first row open.
set kept {}
set skip ""
foreach line $lines {
  if {$skip ne ""} {
    if {[regexp "^  END$skip\$" $line]} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> name]} {
    set skip " $name"
    continue
  }
  if {[regexp {^  OBS$} $line]} {
    set skip ""
    set skip_obs 1
  }
  if {[info exists skip_obs]} {
    if {[regexp {^  END$} $line]} {
      unset skip_obs
    }
    continue
  }
  if {[regexp {^END wave_packer$} $line]} {
    break
  }
  lappend kept $line
}
if {![llength $kept] || ![regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [join $kept \n] -> lef_width lef_height]} {
  fail "write_abstract_lef gave no macro with a size"
}
if {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
  fail "abstract size $lef_width x $lef_height differs from the die [microns [$die dx]] x [microns [$die dy]]"
}

# Add one port per bump pad
set bumps [bump_pads $block]
set supply {}
foreach name {VDD VSS} {
  lappend supply "  PIN $name"
  lappend supply "    DIRECTION INOUT ;"
  lappend supply "    USE [expr {$name eq "VDD" ? "POWER" : "GROUND"}] ;"
  set ports 0
  foreach bump $bumps {
    if {[dict get $bump net] ne $name} continue
    if {![llength [dict get $bump pieces]]} {
      fail "bump [dict get $bump name] has no $name pad"
    }
    lappend supply "    PORT"
    lappend supply "      LAYER M9 ;"
    foreach rect [dict get $bump pieces] {
      lappend supply "        RECT  [rect_text $rect] ;"
    }
    lappend supply "    END"
    incr ports
  }
  lappend supply "  END $name"
  puts "handoff-lef: $name has $ports bump pads on M9"
}

# Cover the outline on every metal
set cover {}
lappend cover "  OBS"
foreach layer $obstructed {
  lappend cover "    LAYER $layer ;"
  lappend cover "      RECT  0 0 [microns [$die dx]] [microns [$die dy]] ;"
}
lappend cover "  END"

set handle [open $lef w]
puts $handle [join [concat $kept $supply $cover [list "END wave_packer" "" "END LIBRARY"]] \n]
close $handle
puts "handoff-lef: wrote $lef with obstructions on [join $obstructed {, }] over [microns [$die dx]] x [microns [$die dy]] um"

# Compare every signal pin of the abstract with the database
set pins {}
set current ""
set layer ""
foreach line $kept {
  if {[regexp {^  PIN (\S+)$} $line -> current]} continue
  if {[regexp {^  END (\S+)$} $line]} {
    set current ""
  }
  if {$current eq ""} continue
  regexp {^\s+LAYER (\S+) ;} $line -> layer
  if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    dict lappend pins $current [list $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
  }
}

proc side {rect} {
  global die
  lassign $rect x1 y1 x2 y2
  if {$x1 == [$die xMin]} { return west }
  if {$x2 == [$die xMax]} { return east }
  if {$y2 == [$die yMax]} { return north }
  if {$y1 == [$die yMin]} { return south }
  return inside
}

set problems {}
set rows {}
set counts {}
foreach terminal [$block getBTerms] {
  set name [$terminal getName]
  if {[[$terminal getNet] isSpecial]} continue
  set placed {}
  foreach bpin [$terminal getBPins] {
    foreach box [$bpin getBoxes] {
      lappend placed [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {[llength $placed] != 1} {
    lappend problems "$name has [llength $placed] pin shapes in the database"
    continue
  }
  if {![dict exists $pins $name]} {
    lappend problems "$name is missing from the abstract"
    continue
  }
  if {[dict get $pins $name] ne $placed} {
    lappend problems "$name is [dict get $pins $name] in the abstract and $placed in the database"
  }
  lassign [lindex $placed 0] layer rect
  set where [side $rect]
  if {$where eq "inside"} {
    lappend problems "$name does not touch the die edge"
  }
  dict incr counts "$where $layer"
  lassign $rect x1 y1 x2 y2
  lappend rows [list $name [string tolower [$terminal getIoType]] $where $layer \
    [microns [expr {($x1 + $x2) / 2}]] [microns [expr {($y1 + $y2) / 2}]]]
}
foreach name [dict keys $pins] {
  set terminal [$block findBTerm $name]
  if {$terminal eq "NULL"} {
    lappend problems "$name is in the abstract but not in the database"
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "handoff-lef: $problem"
  }
  file delete $lef
  fail "[llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}] with the signal pins of the abstract"
}
dict for {key count} $counts {
  puts "handoff-lef: $count signal pins on the $key edge layer"
}
puts "handoff-lef: every one of [llength $rows] signal pins matches the database in layer and position"

# Write the pin table
set handle [open $views/wave_packer_pins.csv w]
puts $handle "pin,direction,side,layer,x_um,y_um"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $handle [join $row ,]
}
close $handle

# Write the summary by port
# Pins of one bus are listed from the first to the last along the edge.
set ports {}
foreach row $rows {
  lassign $row name direction where layer x y
  regsub {\[\d+\]$} $name {} port
  dict lappend ports $port [list $where $layer $direction [expr {$where in {north south} ? $x : $y}]]
}
set summary {}
dict for {port entries} $ports {
  set sides [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  set layers [lsort -unique [lmap entry $entries {lindex $entry 1}]]
  set along [lsort -real [lmap entry $entries {lindex $entry 3}]]
  lappend summary [list $port [lindex $entries 0 2] [llength $entries] [join $sides /] [join $layers /] \
    [lindex $along 0] [lindex $along end]]
}
set order {west 0 north 1 east 2 south 3}
set summary [lsort -command {apply {{a b} {
  global order
  set sa [lindex [split [lindex $a 3] /] 0]
  set sb [lindex [split [lindex $b 3] /] 0]
  if {$sa ne $sb} { return [expr {[dict get $order $sa] - [dict get $order $sb]}] }
  return [expr {[lindex $a 5] < [lindex $b 5] ? -1 : [lindex $a 5] > [lindex $b 5]}]
}}} $summary]
set handle [open $views/wave_packer_pins.rst w]
puts $handle ".. list-table:: Pin positions"
puts $handle "   :header-rows: 1"
puts $handle ""
puts $handle "   * - Port"
puts $handle "     - Direction"
puts $handle "     - Pins"
puts $handle "     - Edge"
puts $handle "     - Layer"
puts $handle "     - From (um)"
puts $handle "     - To (um)"
foreach entry $summary {
  lassign $entry port direction count where layer first last
  puts $handle "   * - ``$port``"
  puts $handle "     - $direction"
  puts $handle "     - $count"
  puts $handle "     - $where"
  puts $handle "     - $layer"
  puts $handle "     - $first"
  puts $handle "     - $last"
}
close $handle
puts "handoff-lef: wrote $views/wave_packer_pins.csv and $views/wave_packer_pins.rst"
puts "handoff-lef: PASS"
exit 0
