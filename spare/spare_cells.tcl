# Spare cell placement

source flow/setup.tcl
source flow/checks.tcl
source spare/mix.tcl

set start_db build/eco/flow/final/wave_packer.odb
if {[info exists ::env(START_DB)]} {
  set start_db $::env(START_DB)
}
set work $flow_dir/place
file mkdir $work

# Read the places to avoid
# A routing round that leaves violations names their boxes, and the next
# round places no spare or tie cell over them.
set avoid {}
if {[info exists ::env(AVOID)] && [file exists $::env(AVOID)]} {
  set handle [open $::env(AVOID)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*$} $line -> x1 y1 x2 y2]} {
      lappend avoid [list $x1 $y1 $x2 $y2]
    } elseif {![regexp {^\s*(#.*)?$} $line]} {
      error "spare cells: unreadable line in $::env(AVOID): $line"
    }
  }
  close $handle
}
puts "spare cells: [llength $avoid] boxes to avoid"

puts "spare cells: reading $start_db"
read_db $start_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc is_fill {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# Plan the group points
# Points up to half a pitch outside the core are pulled 2 um inside it. A
# point on a macro, or within 1 um of one, moves to 1.5 um beside its nearer
# side edge.
set pitch [expr {round($spare_pitch * $dbu)}]
set offset [expr {round($spare_offset * $dbu)}]
set inset [expr {2 * $dbu}]
set half [expr {$pitch / 2}]
set points {}
for {set j -1} {[$core yMin] + $offset + $j * $pitch <= [$core yMax] + $half} {incr j} {
  for {set i -1} {[$core xMin] + $offset + $i * $pitch <= [$core xMax] + $half} {incr i} {
    if {($i + $j) % 2} continue
    set x [expr {[$core xMin] + $offset + $i * $pitch}]
    set y [expr {[$core yMin] + $offset + $j * $pitch}]
    if {$x < [$core xMin] - $half || $y < [$core yMin] - $half} continue
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    foreach box $macros {
      if {$x >= [$box xMin] - $dbu && $x <= [$box xMax] + $dbu && $y >= [$box yMin] - $dbu && $y <= [$box yMax] + $dbu} {
        if {$x - [$box xMin] < [$box xMax] - $x} {
          set x [expr {[$box xMin] - 3 * $dbu / 2}]
        } else {
          set x [expr {[$box xMax] + 3 * $dbu / 2}]
        }
      }
    }
    lappend points [list $y $x]
  }
}
set points [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $points]]]
if {[llength $points] > 100} {
  utl::error FLW 80 "[llength $points] group points do not fit two-digit group numbers"
}
puts "spare cells: [llength $points] group points on a pitch of $spare_pitch um"

# Index the rows and the cells in them
# A row's free runs are the sites held by fill or decap, or by nothing.
set site_width 0
array set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
array set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend taken($y) [list [$box xMin] [$box xMax]]
  }
}
foreach y [array names taken] {
  set taken($y) [lsort -integer -index 0 $taken($y)]
}

# Give the free runs of a row between two x limits
proc free_runs {y low high} {
  global rows taken
  set runs {}
  if {![info exists rows($y)]} {
    return $runs
  }
  foreach row $rows($y) {
    lassign $row row_low row_high orient
    set start [expr {max($row_low, $low)}]
    set end [expr {min($row_high, $high)}]
    if {$start >= $end} continue
    set cursor $start
    if {[info exists taken($y)]} {
      foreach span $taken($y) {
        lassign $span span_low span_high
        if {$span_high <= $cursor} continue
        if {$span_low >= $end} break
        if {$span_low > $cursor} {
          lappend runs [list $cursor $span_low $row_low $orient]
        }
        set cursor [expr {max($cursor, $span_high)}]
      }
    }
    if {$cursor < $end} {
      lappend runs [list $cursor $end $row_low $orient]
    }
  }
  return $runs
}

# Measure the M2 and M3 use above every site
# A spare's pins are reached from M2, and its tie net runs on M2 and M3. The
# tracks above the fill that the spares replace often carry other nets. Each
# site counts the M2 and M3 wires and via pads of other nets above it, in
# prefix sums per row, so that a candidate place is priced by the mean
# number of used tracks over it.
set row_count [expr {[[$block getDieArea] yMax] / $row_height + 1}]
set site_count [expr {[[$block getDieArea] xMax] / $site_width + 2}]
set m2 [[[ord::get_db] getTech] findLayer M2]
set m3 [[[ord::get_db] getTech] findLayer M3]
array set steps {}
array set m2_steps {}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set track_shapes 0

# Bar the sites under M2 shapes of other nets for cells that draw on M2
# The scan flop draws its D, SE and SI pins and four obstructions on M2,
# across the inner tracks of its row, so on a site under an M2 wire or via
# pad of another net it shorts. Each M2 shape that meets a row's inner band
# (from 0.018 um above its lower edge to 0.018 um below its upper edge, the
# flop's M2 shapes in either orientation plus one spacing) bars the sites
# that it covers, widened by 0.072 um (two M2 pitches) at each end for the
# line-end rules. A cell with M2 shapes goes only on unbarred sites.
set bar_margin [expr {round(0.072 * $dbu)}]
set band [expr {round(0.018 * $dbu)}]
array set bar_steps {}
proc bar_shape {shape} {
  global bar_steps bar_margin band row_height site_width site_count
  set first [expr {max(0, ([$shape xMin] - $bar_margin) / $site_width)}]
  set last [expr {min($site_count - 1, ([$shape xMax] + $bar_margin - 1) / $site_width + 1)}]
  for {set row [expr {[$shape yMin] / $row_height}]} {$row <= ([$shape yMax] - 1) / $row_height} {incr row} {
    set low [expr {$row * $row_height + $band}]
    set high [expr {($row + 1) * $row_height - $band}]
    if {[$shape yMax] > $low && [$shape yMin] < $high} {
      lappend bar_steps($row) $first 1 $last -1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set on_m2 0
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[$via getBottomLayer] ni [list $m2 $m3] && [$via getTopLayer] ni [list $m2 $m3]} continue
        set on_m2 [expr {[$via getBottomLayer] eq $m2 || [$via getTopLayer] eq $m2}]
      } elseif {[$shape getTechLayer] ni [list $m2 $m3]} {
        continue
      } else {
        set on_m2 [expr {[$shape getTechLayer] eq $m2}]
      }
      set first [expr {[$shape xMin] / $site_width}]
      set last [expr {([$shape xMax] - 1) / $site_width + 1}]
      set low_row [expr {[$shape yMin] / $row_height}]
      set high_row [expr {([$shape yMax] - 1) / $row_height}]
      for {set row $low_row} {$row <= $high_row} {incr row} {
        lappend steps($row) $first 1 $last -1
      }
      if {[$shape isVia] || [$shape getTechLayer] eq $m2} {
        lappend m2_steps($low_row) $first 1 $last -1
      }
      if {$on_m2} {
        bar_shape $shape
      }
      incr track_shapes
    }
  }
}
# Turn the steps of each row into prefix sums of the use per site
proc prefix_sums {steps_name} {
  global row_count site_count
  upvar $steps_name steps
  array set sums {}
  for {set row 0} {$row < $row_count} {incr row} {
    set delta [lrepeat $site_count 0]
    if {[info exists steps($row)]} {
      foreach {site step} $steps($row) {
        lset delta $site [expr {[lindex $delta $site] + $step}]
      }
    }
    set level 0
    set total 0
    set row_sums [list 0]
    foreach step $delta {
      incr level $step
      incr total $level
      lappend row_sums $total
    }
    set sums($row) $row_sums
  }
  return [array get sums]
}
array set used [prefix_sums steps]
array set m2_used [prefix_sums m2_steps]
array set barred [prefix_sums bar_steps]
array unset steps
array unset m2_steps
array unset bar_steps
puts "spare cells: $track_shapes M2 and M3 wires and via pads of other nets measured"

# Find the site columns of each signal pin of a master
proc pin_columns {master} {
  global site_width
  set columns {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set low ""
    set high ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$low eq "" || [$box xMin] < $low} {
          set low [$box xMin]
        }
        if {$high eq "" || [$box xMax] > $high} {
          set high [$box xMax]
        }
      }
    }
    lappend columns [list [expr {$low / $site_width}] [expr {($high - 1) / $site_width + 1}]]
  }
  return $columns
}

# Tell whether a master has M2 shapes in its pins or obstructions
proc master_draws_m2 {master} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          return 1
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      return 1
    }
  }
  return 0
}

# Tell whether a place has a barred site under it
proc is_barred {master left row_y} {
  global barred site_width row_height
  set sums $barred([expr {$row_y / $row_height}])
  set first [expr {$left / $site_width}]
  set count [expr {[$master getWidth] / $site_width}]
  return [expr {[lindex $sums [expr {$first + $count}]] - [lindex $sums $first] > 0}]
}

# Price one place by its track use
# The mean use over the cell costs 0.5 um a track. Each signal pin adds
# 0.6 um times the square of the mean M2 use over its own columns, since a
# pin under several M2 wires of other nets may have no access point left.
proc track_cost {master left row_y} {
  global used m2_used site_width row_height columns_of
  set row [expr {$row_y / $row_height}]
  set sums $used($row)
  set first [expr {$left / $site_width}]
  set count [expr {[$master getWidth] / $site_width}]
  set cost [expr {500 * ([lindex $sums [expr {$first + $count}]] - [lindex $sums $first]) / $count}]
  set pin_sums $m2_used($row)
  foreach column $columns_of([$master getName]) {
    lassign $column low high
    set pin_use [expr {double([lindex $pin_sums [expr {$first + $high}]] - [lindex $pin_sums [expr {$first + $low}]]) / ($high - $low)}]
    set cost [expr {$cost + round(600 * $pin_use * $pin_use)}]
  }
  return $cost
}

# Build the list of cells of one group, widest first
set group_cells {}
foreach {kind cell count} $spare_mix {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 81 "no master $cell"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend group_cells [list ${kind}_$k $master]
  }
}
set tie_master [$db findMaster $spare_tie_cell]
array set columns_of {}
array set draws_m2 {}
foreach master [concat [lmap entry $group_cells {lindex $entry 1}] $tie_master] {
  set columns_of([$master getName]) [pin_columns $master]
  set draws_m2([$master getName]) [master_draws_m2 $master]
}
puts "spare cells: cells with M2 shapes, placed on unbarred sites only:\
  [lsort [lmap name [array names draws_m2] {expr {$draws_m2($name) ? $name : [continue]}}]]"
set group_cells [lsort -decreasing -integer -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $group_cells]

# Find the cheapest free place for one cell near a point
# Every site of every free run within reach is priced by its Manhattan
# distance to the point plus its track use. The reach widens in steps of
# 3 um until the cell fits, up to 20 um, or 40 um for a cell with M2 shapes.
proc best_place {master x y} {
  global site_width row_height dbu avoid draws_m2
  set width [$master getWidth]
  set check_bar $draws_m2([$master getName])
  set near {}
  foreach box $avoid {
    lassign $box x1 y1 x2 y2
    if {$x2 > $x - 25 * $dbu && $x1 < $x + 25 * $dbu && $y2 > $y - 25 * $dbu && $y1 < $y + 25 * $dbu} {
      lappend near $box
    }
  }
  set best {}
  # A cell that draws on M2 may look twice as far for an unbarred place
  set limit [expr {($check_bar ? 40 : 20) * $dbu}]
  for {set reach [expr {3 * $dbu}]} {$reach <= $limit && $best eq {}} {incr reach [expr {3 * $dbu}]} {
    set low_row [expr {(($y - $reach) / $row_height) * $row_height}]
    for {set row_y $low_row} {$row_y <= $y + $reach} {incr row_y $row_height} {
      set row_distance [expr {abs($row_y + $row_height / 2 - $y)}]
      foreach run [free_runs $row_y [expr {$x - $reach}] [expr {$x + $reach}]] {
        lassign $run low high origin orient
        set first [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {$origin + (($high - $width - $origin) / $site_width) * $site_width}]
        for {set left $first} {$left <= $last} {incr left $site_width} {
          set clear 1
          foreach box $near {
            lassign $box x1 y1 x2 y2
            if {$left < $x2 && $left + $width > $x1 && $row_y < $y2 && $row_y + $row_height > $y1} {
              set clear 0
              break
            }
          }
          if {!$clear || ($check_bar && [is_barred $master $left $row_y])} continue
          set cost [expr {abs($left + $width / 2 - $x) + $row_distance + [track_cost $master $left $row_y]}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $left $row_y $orient]
          }
        }
      }
    }
  }
  return $best
}

# Mark a place as taken
proc take {left width row_y} {
  global taken
  lappend taken($row_y) [list $left [expr {$left + $width}]]
  set taken($row_y) [lsort -integer -index 0 $taken($row_y)]
}

# Place one group's cells near its point
# The spares go first, widest first. They are then split at the median of
# their x into two halves, and each half's tie cell goes to the middle of
# its half, so that each tie net stays short and the two do not cross.
#
# With steer set, each spare is aimed at the place that keeps the mean of the
# spares placed so far on the point, at most 4 um from it in x and in y.
proc place_group {group x y {steer 0}} {
  global group_cells tie_master spare_ties dbu row_height
  set placed {}
  set sum_x 0
  set sum_y 0
  set limit [expr {4 * $dbu}]
  foreach entry $group_cells {
    lassign $entry suffix master
    set target_x $x
    set target_y $y
    if {$steer} {
      set count [expr {[llength $placed] + 1}]
      set target_x [expr {min(max($count * $x - $sum_x, $x - $limit), $x + $limit)}]
      set target_y [expr {min(max($count * $y - $sum_y, $y - $limit), $y + $limit)}]
    }
    set best [best_place $master $target_x $target_y]
    if {$best eq {}} {
      utl::error FLW 82 "group $group has no room for its $suffix cell within reach"
    }
    lassign $best cost left row_y orient
    take $left [$master getWidth] $row_y
    lappend placed [list $suffix $master $left $row_y $orient [expr {$left + [$master getWidth] / 2}]]
    incr sum_x [expr {$left + [$master getWidth] / 2}]
    incr sum_y [expr {$row_y + $row_height / 2}]
  }
  set placed [lsort -integer -index 5 $placed]
  set size [expr {([llength $placed] + $spare_ties - 1) / $spare_ties}]
  set cells {}
  for {set k 0} {$k < $spare_ties} {incr k} {
    set half [lrange $placed [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach cell $half {
      lassign $cell suffix master left row_y orient centre
      lappend cells [list $suffix $master $left $row_y $orient tie_$k]
      incr sum_x $centre
      incr sum_y $row_y
    }
    set best [best_place $tie_master [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]]
    if {$best eq {}} {
      utl::error FLW 82 "group $group has no room for its tie_$k cell within 20 um"
    }
    lassign $best cost left row_y orient
    take $left [$tie_master getWidth] $row_y
    lappend cells [list tie_$k $tie_master $left $row_y $orient ""]
  }
  return $cells
}

# Give back the places of a group's cells
proc untake {cells} {
  global taken
  foreach cell $cells {
    lassign $cell suffix master left row_y
    set index [lsearch -exact $taken($row_y) [list $left [expr {$left + [$master getWidth]}]]]
    if {$index < 0} {
      utl::error FLW 84 "no place taken for $suffix at $left $row_y"
    }
    set taken($row_y) [lreplace $taken($row_y) $index $index]
  }
}

# Centre of a group's spares and its Manhattan distance from the point
proc group_shift {cells x y} {
  global row_height
  set sum_x 0
  set sum_y 0
  set spares 0
  foreach cell $cells {
    lassign $cell suffix master left row_y
    if {[string match tie_* $suffix]} continue
    incr sum_x [expr {$left + [$master getWidth] / 2}]
    incr sum_y [expr {$row_y + $row_height / 2}]
    incr spares
  }
  return [expr {abs($sum_x / $spares - $x) + abs($sum_y / $spares - $y)}]
}

# Index the fill and decap cells by row
array set fill_cells {}
foreach inst [$block getInsts] {
  if {![is_fill [$inst getMaster]]} continue
  lappend fill_cells([[$inst getBBox] yMin]) $inst
}

# Take out the fill and decap cells under a new cell
set removed_fill 0
set removed_decap 0
proc clear_fill {left right row_y} {
  global fill_cells removed_fill removed_decap
  if {![info exists fill_cells($row_y)]} {
    return
  }
  set kept {}
  foreach inst $fill_cells($row_y) {
    set box [$inst getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right} {
      lappend kept $inst
      continue
    }
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      incr removed_decap
    } else {
      incr removed_fill
    }
    odb::dbInst_destroy $inst
  }
  set fill_cells($row_y) $kept
}

# Place the groups
set tie_of {}
set group 0
set worst_offset 0
set groups {}
foreach point $points {
  lassign $point y x
  set name [format "spare_g%02d" $group]
  set sum_x 0
  set sum_y 0
  set spares 0

  # Place a group again, steered, if its centre is more than spare_margin
  # from its point, and keep the closer of the two
  set cells [place_group $group $x $y]
  set shift [group_shift $cells $x $y]
  if {$shift > $spare_margin * $dbu} {
    untake $cells
    set steered [place_group $group $x $y 1]
    set steered_shift [group_shift $steered $x $y]
    if {$steered_shift < $shift} {
      set cells $steered
    } else {
      untake $steered
      foreach cell $cells {
        lassign $cell suffix master left row_y
        take $left [$master getWidth] $row_y
      }
    }
    puts [format "spare cells: %s placed again, steered: centre %.2f um from its point, %.2f um before" \
      $name [expr {double($steered_shift) / $dbu}] [expr {double($shift) / $dbu}]]
  }
  foreach cell $cells {
    lassign $cell suffix master left row_y orient tie
    dict set tie_of ${name}_$suffix $tie
    clear_fill $left [expr {$left + [$master getWidth]}] $row_y
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    if {![string match tie_* $suffix]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr spares
    }
  }
  set centre_x [expr {$sum_x / $spares}]
  set centre_y [expr {$sum_y / $spares}]
  set shift [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  set worst_offset [expr {max($worst_offset, $shift)}]
  lappend groups [list $name $x $y $centre_x $centre_y]
  incr group
}
puts [format "spare cells: %d groups placed, group centres at most %.2f um from their points" \
  $group [expr {double($worst_offset) / $dbu}]]
puts "spare cells: $removed_fill fill and $removed_decap decap cells taken out"

# Tie every spare input to its half's tie cell
set tie_nets 0
set tied 0
foreach entry $groups {
  set name [lindex $entry 0]
  for {set k 0} {$k < $spare_ties} {incr k} {
    set net [odb::dbNet_create $block ${name}_tie_net_$k]
    set tie [$block findInst ${name}_tie_$k]
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        $iterm connect $net
      }
    }
    incr tie_nets
  }
  foreach {kind cell count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      set inst [$block findInst ${name}_${kind}_$k]
      set net [$block findNet ${name}_[string map {tie_ tie_net_} [dict get $tie_of [$inst getName]]]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        $iterm connect $net
        incr tied
      }
    }
  }
}
puts "spare cells: $tied spare inputs on $tie_nets tie nets"

# Connect the supplies and fill the gaps left beside the new cells
set before_fill 0
foreach inst [$block getInsts] {
  if {[is_fill [$inst getMaster]]} {
    incr before_fill
  }
}
fill_rows
set after_fill 0
foreach inst [$block getInsts] {
  if {[is_fill [$inst getMaster]]} {
    incr after_fill
  }
}
puts "spare cells: [expr {$after_fill - $before_fill}] fill and decap cells put back in the gaps"

# Keep every spare, tie cell and tie net from repair and sizing
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
check_cells
check_supplies

# Write the group table
set handle [open $work/groups.txt w]
puts $handle "# group point_x_um point_y_um centre_x_um centre_y_um"
foreach entry $groups {
  lassign $entry name x y centre_x centre_y
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
}
close $handle

write_db $work/wave_packer.odb
write_def $work/wave_packer.def
puts "spare cells: wrote $work/wave_packer.odb"
