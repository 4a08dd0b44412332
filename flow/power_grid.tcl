# Wave packer power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lookup region
# The reuse lookup sits in the centre-west of the logic area, west of the
# memory channels. Extra straps cross it in both directions.
set logic_right [expr {[snap $west_x 0.432] - $channel}]
set logic_width [expr {$logic_right - $core_left}]
set lookup_left [expr {$core_left + 0.15 * $logic_width}]
set lookup_right [expr {$core_left + 0.65 * $logic_width}]
set lookup_bottom [expr {$core_bottom + 0.25 * $core_height}]
set lookup_top [expr {$core_bottom + 0.75 * $core_height}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0
# M8 carries no signal, so its straps are packed at the wide-metal spacing of
# 1 um, with 40 nm to spare.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.04 -pitch 5.28 -offset 2.0

# Add straps over the lookup, halfway between the regular ones
set m5_count [expr {int(($lookup_right - $lookup_left) / 5.4)}]
set m5_offset [expr {[snap [expr {$lookup_left - $core_left}] 5.4] + 0.3 + 2.7}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset -number_of_straps $m5_count
set m7_count [expr {int(($lookup_right - $lookup_left) / 10.8)}]
set m7_offset [expr {[snap [expr {$lookup_left - $core_left}] 10.8] + 2.0 + 5.4}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset $m7_offset -number_of_straps $m7_count
set m6_count [expr {int(($lookup_top - $lookup_bottom) / 5.4)}]
set m6_offset [expr {[snap [expr {$lookup_bottom - $core_bottom}] 5.4] + 0.513 + 2.7}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset -number_of_straps $m6_count

# Add M5 straps over the memory columns, halfway between the regular ones
# A memory draws its current through one V4 cut wherever an M5 strap crosses
# one of its M4 supply pins, and one pair of regular straps crosses each.
set memory_left [expr {[snap $west_x 0.432] - $channel}]
set m5_count [expr {int(($core_right - $memory_left) / 5.4)}]
set m5_offset [expr {[snap [expr {$memory_left - $core_left}] 5.4] + 0.3 + 2.7}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset -number_of_straps $m5_count

# Connect the layers
# The V6 and V7 arrays are spread to 78 nm cut pitch, because pdngen's default
# leaves the cuts closer than the DRC deck allows.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}

# Join the memories from their M4 pins
define_pdn_grid -name memories -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Draw the M9 straps and the bump pads
# pdngen has no shape for a pad, and M9 may be no wider than 2 um, so M9 is
# drawn here. Straps 1.46 um wide run north on a 2.5 um pitch, VDD and VSS in
# turn. Bumps stand on a 50 um grid from 25 um in from the south-west corner,
# VDD where row and column add up to an even number. A bump's pad is the six
# straps under it, cut out for 16 um and given the bump's net. They form the
# net's pin. Every M9 piece is joined by V8 arrays to the M8 straps of its net.
set tech [$db getTech]
set m8 [$tech findLayer M8]
set v8 [$tech findLayer V8]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch [expr {50 * $dbu}]
set bump_first [expr {25 * $dbu}]
set strap_pitch [expr {round(2.5 * $dbu)}]
set strap_width [expr {round(1.46 * $dbu)}]
set pad_half [expr {8 * $dbu}]
set pad_reach [expr {round(7.5 * $dbu)}]
set end_gap [expr {round(1.2 * $dbu)}]
set cut [expr {round(0.04 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set inset [expr {round(0.05 * $dbu)}]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  $net setSpecial
  set terminal [odb::dbBTerm_create $net $name]
  $terminal setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $terminal setIoType INOUT
  set wire($name) [lindex [$net getSWires] 0]
  set pin($name) $terminal
  set m8_straps($name) {}
  foreach box [$wire($name) getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m8} {
      lappend m8_straps($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# List the bumps
set bumps {}
for {set row 0} {$bump_first + $row * $bump_pitch < [$die yMax]} {incr row} {
  for {set column 0} {$bump_first + $column * $bump_pitch < [$die xMax]} {incr column} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $name [expr {$bump_first + $column * $bump_pitch}] [expr {$bump_first + $row * $bump_pitch}]]
  }
}

# Cut each strap into pieces at the pads
# Strap centres sit 1.25 um either side of each bump column, so that six
# straps fall under a pad.
set pieces {}
set centre [expr {$bump_first + $strap_pitch / 2 - $strap_pitch * (($bump_first - [$core xMin]) / $strap_pitch)}]
for {set index 0} {$centre + $strap_width / 2 <= [$core xMax]} {incr index; incr centre $strap_pitch} {
  set left [expr {$centre - $strap_width / 2}]
  if {$left < [$core xMin]} continue
  set right [expr {$left + $strap_width}]
  set net [expr {($centre - $bump_first - $strap_pitch / 2) / $strap_pitch % 2 ? "VSS" : "VDD"}]
  set bottom [$core yMin]
  foreach bump [lsort -integer -index 2 $bumps] {
    lassign $bump pad_net x y
    if {abs($centre - $x) > $pad_reach} continue
    set pad_bottom [expr {max($y - $pad_half, [$core yMin])}]
    set pad_top [expr {min($y + $pad_half, [$core yMax])}]
    if {$pad_bottom - $end_gap > $bottom} {
      lappend pieces [list $net $left $bottom $right [expr {$pad_bottom - $end_gap}] ""]
    }
    lappend pieces [list $pad_net $left $pad_bottom $right $pad_top $bump]
    set bottom [expr {$pad_top + $end_gap}]
  }
  if {$bottom < [$core yMax]} {
    lappend pieces [list $net $left $bottom $right [$core yMax] ""]
  }
}

# Draw the pieces, their V8 arrays and the pad pins
# pdngen ends the M8 straps at the last M7 strap, so a piece east of them
# would float and is left out.
set vias {}
set arrays 0
set drawn 0
set pad_pins {}
foreach piece $pieces {
  lassign $piece name x1 y1 x2 y2 bump
  set landings {}
  foreach strap $m8_straps($name) {
    lassign $strap sx1 sy1 sx2 sy2
    set ax1 [expr {max($x1, $sx1) + $inset}]
    set ax2 [expr {min($x2, $sx2) - $inset}]
    set ay1 [expr {max($y1, $sy1) + $inset}]
    set ay2 [expr {min($y2, $sy2) - $inset}]
    if {$ax2 - $ax1 < $cut || $ay2 - $ay1 < $cut} continue
    lappend landings [list $ax1 $ay1 $ax2 $ay2]
  }
  if {![llength $landings]} {
    if {$bump ne ""} {
      utl::error FLW 44 "the pad of bump $bump has no M8 strap of its net below it"
    }
    continue
  }
  odb::dbSBox_create $wire($name) $m9 $x1 $y1 $x2 $y2 STRIPE
  incr drawn
  if {$bump ne ""} {
    if {![dict exists $pad_pins $bump]} {
      set bpin [odb::dbBPin_create $pin($name)]
      $bpin setPlacementStatus FIRM
      dict set pad_pins $bump $bpin
    }
    odb::dbBox_create [dict get $pad_pins $bump] $m9 $x1 $y1 $x2 $y2
  }
  foreach landing $landings {
    lassign $landing ax1 ay1 ax2 ay2
    set columns [expr {($ax2 - $ax1 - $cut) / $cut_pitch + 1}]
    set rows [expr {($ay2 - $ay1 - $cut) / $cut_pitch + 1}]
    set key ${columns}x$rows
    if {![dict exists $vias $key]} {
      set params [odb::dbViaParams]
      $params setBottomLayer $m8
      $params setCutLayer $v8
      $params setTopLayer $m9
      $params setXCutSize $cut
      $params setYCutSize $cut
      $params setXCutSpacing [expr {$cut_pitch - $cut}]
      $params setYCutSpacing [expr {$cut_pitch - $cut}]
      $params setNumCutCols $columns
      $params setNumCutRows $rows
      set via [odb::dbVia_create $block "m9_via_$key"]
      $via setViaParams $params
      dict set vias $key $via
    }
    set width [expr {($columns - 1) * $cut_pitch + $cut}]
    set height [expr {($rows - 1) * $cut_pitch + $cut}]
    odb::dbSBox_create $wire($name) [dict get $vias $key] [expr {$ax1 + $width / 2}] [expr {$ay1 + $height / 2}] STRIPE
    incr arrays
  }
}
puts "power grid: $drawn M9 pieces, [dict size $pad_pins] bump pads, $arrays V8 arrays"
