# Bump pads of the final database

# List the bumps with their pads, V8 arrays and M8 straps
# Bumps stand on a 50 um grid from 25 um in from the south-west corner, VDD
# where row and column add up to an even number. A pad is every M9 piece of
# the bump's net that lies inside its 16 um square, as in the bump map. Each
# bump is a dict with name, net, x, y (dbu), pieces {rect ...}, arrays
# {{rect origin cuts strap} ...} and straps {rect ...}.
proc bump_pads {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach name {VDD VSS} {
    set pieces($name) {}
    set arrays($name) {}
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getBottomLayer] getName] ne "M8" || [[$via getTopLayer] getName] ne "M9"} continue
          set cuts 0
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] eq "V8"} {
              incr cuts
            }
          }
          lappend arrays($name) [list $rect [$box getViaXY] $cuts]
          continue
        }
        switch [[$box getTechLayer] getName] {
          M9 { lappend pieces($name) $rect }
          M8 { lappend straps($name) $rect }
        }
      }
    }
  }

  set bumps {}
  set pitch [expr {50 * $dbu}]
  set half [expr {8 * $dbu}]
  for {set row 0} {25 * $dbu + $row * $pitch < [$die yMax]} {incr row} {
    for {set column 0} {25 * $dbu + $column * $pitch < [$die xMax]} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set x [expr {25 * $dbu + $column * $pitch}]
      set y [expr {25 * $dbu + $row * $pitch}]
      set square [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      set pad [lsort -integer -index 0 [lmap rect $pieces($net) {
        expr {[rect_inside $rect $square] ? $rect : [continue]}
      }]]
      set feeds {}
      set joined {}
      foreach array $arrays($net) {
        lassign $array box origin cuts
        set under 0
        foreach rect $pad {
          if {[rect_overlaps $rect $box]} {
            set under 1
          }
        }
        if {!$under} continue
        set strap ""
        foreach candidate $straps($net) {
          if {[rect_overlaps $candidate $box]} {
            set strap $candidate
            dict set joined $candidate 1
            break
          }
        }
        lappend feeds [list $box $origin $cuts $strap]
      }
      lappend bumps [dict create name B_${row}_$column net $net x $x y $y pieces $pad \
        arrays $feeds straps [dict keys $joined]]
    }
  }
  return $bumps
}

proc rect_inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}

proc rect_overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
