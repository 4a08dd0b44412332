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
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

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

# Land a pad under each bump
# Bumps stand on a 50 um grid from 25 um in from the south-west corner, VDD
# where row and column add up to an even number. Each 16 um M9 pad is joined
# to the M8 straps of its own net and is that net's pin. pdngen has no shape
# for a pad, so the pads and their V8 arrays are drawn here.
set tech [$db getTech]
set m8 [$tech findLayer M8]
set v8 [$tech findLayer V8]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set pitch [expr {50 * $dbu}]
set half_pad [expr {8 * $dbu}]
set cut [expr {round(0.04 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set inset [expr {round(0.05 * $dbu)}]
set via_count 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  $net setSpecial
  set terminal [odb::dbBTerm_create $net $name]
  $terminal setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $terminal setIoType INOUT
  set wire($name) [lindex [$net getSWires] 0]
  set pin($name) $terminal
}
set bumps 0
for {set row 0} {25 * $dbu + $row * $pitch < [$die yMax]} {incr row} {
  for {set column 0} {25 * $dbu + $column * $pitch < [$die xMax]} {incr column} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {25 * $dbu + $column * $pitch}]
    set y [expr {25 * $dbu + $row * $pitch}]
    set left [expr {max($x - $half_pad, [$die xMin])}]
    set right [expr {min($x + $half_pad, [$die xMax])}]
    set bottom [expr {max($y - $half_pad, [$die yMin])}]
    set top [expr {min($y + $half_pad, [$die yMax])}]
    odb::dbSBox_create $wire($name) $m9 $left $bottom $right $top STRIPE
    set bpin [odb::dbBPin_create $pin($name)]
    odb::dbBox_create $bpin $m9 $left $bottom $right $top
    $bpin setPlacementStatus FIRM
    incr bumps
    foreach strap [$wire($name) getWires] {
      if {[$strap isVia] || [$strap getTechLayer] ne $m8} continue
      set x1 [expr {max($left, [$strap xMin]) + $inset}]
      set x2 [expr {min($right, [$strap xMax]) - $inset}]
      set y1 [expr {max($bottom, [$strap yMin]) + $inset}]
      set y2 [expr {min($top, [$strap yMax]) - $inset}]
      if {$x2 - $x1 < $cut || $y2 - $y1 < $cut} continue
      set columns [expr {($x2 - $x1 - $cut) / $cut_pitch + 1}]
      set rows [expr {($y2 - $y1 - $cut) / $cut_pitch + 1}]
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
      set via [odb::dbVia_create $block "pad_via_${columns}_${rows}_[incr via_count]"]
      $via setViaParams $params
      set width [expr {($columns - 1) * $cut_pitch + $cut}]
      set height [expr {($rows - 1) * $cut_pitch + $cut}]
      odb::dbSBox_create $wire($name) $via [expr {$x1 + $width / 2}] [expr {$y1 + $height / 2}] STRIPE
    }
  }
}
puts "power grid: $bumps bump pads on M9"
