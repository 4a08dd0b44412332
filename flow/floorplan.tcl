# Wave packer floorplan

source flow/setup.tcl
source flow/checks.tcl

read_kit
read_verilog $flow_dir/synth/wave_packer.v
link_design wave_packer
set_cell_restrictions
read_constraints
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report the starting utilization of the frozen outline
# The outline was sized at RTL freeze for 48% of the scan-inserted cell and
# macro area, 1.3 times as tall as wide, and stays fixed when the netlist
# moves a little. Each flop is counted as the scan flop that replaces it.
set die_width 121.12
set die_height 157.46
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set margin 2.16
set core_area [expr {($die_width - 2.0 * $margin) * ($die_height - 2.0 * $margin)}]
puts [format "outline: cell and macro area %.1f um2, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $die_width $die_height [expr {100.0 * $cell_area / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_bottom}]

# Find the memories
set index_banks {}
set map_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {index_bank_(\d+)} [$inst getName] -> bank]} {
    lappend index_banks [list $bank $inst]
  } elseif {[regexp {map_bank_(\d+)} [$inst getName] -> bank]} {
    lappend map_banks [list $bank $inst]
  } else {
    utl::error FLW 20 "unexpected macro [$inst getName]"
  }
}
if {[llength $index_banks] != 8 || [llength $map_banks] != 4} {
  utl::error FLW 21 "found [llength $index_banks] index and [llength $map_banks] map banks"
}

# Place the memories in two columns along the east side
# Rows are numbered from the south. The map banks take the two south rows and
# the index banks the four above them, west column before east. Origins are
# snapped to 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and
# M4 tracks), so the west-edge pins land on M4 tracks.
set macro_width 6.08
set macro_height 16.8
set channel 10.0
set drain_strip 12.0
set east_x [expr {$core_right - $drain_strip - $macro_width}]
set west_x [expr {$east_x - $channel - $macro_width}]
set slot [expr {$core_height / 6.0}]
proc snap {value step} {
  return [expr {round(floor($value / $step) * $step * 1000.0) / 1000.0}]
}
set placements {}
foreach entry [lsort -integer -index 0 $map_banks] {
  lassign $entry bank inst
  lappend placements [list $inst [expr {$bank / 2}] [expr {$bank % 2}]]
}
foreach entry [lsort -integer -index 0 $index_banks] {
  lassign $entry bank inst
  lappend placements [list $inst [expr {5 - $bank / 2}] [expr {$bank % 2}]]
}
foreach entry $placements {
  lassign $entry inst row column
  set x [snap [expr {$column ? $east_x : $west_x}] 0.432]
  set y [snap [expr {$core_bottom + ($row + 0.5) * $slot - $macro_height / 2.0}] 2.16]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  puts [format "macro %s at %.3f %.3f" [$inst getName] $x $y]
}

# Keep the pin channels west of each column for pin access and hold buffers
set column_bottom [snap [expr {$core_bottom + 0.5 * $slot - $macro_height / 2.0}] 2.16]
set column_top [expr {[snap [expr {$core_bottom + 5.5 * $slot - $macro_height / 2.0}] 2.16] + $macro_height}]
foreach x [list [snap $west_x 0.432] [snap $east_x 0.432]] {
  create_blockage -soft -region [list [expr {$x - $channel}] $column_bottom $x $column_top]
}

# Place the pins by side
# The index port takes the middle of the west edge. The vertex channel takes
# the north half of the east edge, the triangle channel the south half, and
# the bus, clocks, resets and test ports the north edge.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
set west_low [format %.2f [expr {0.25 * $die_height}]]
set west_high [format %.2f [expr {0.75 * $die_height}]]
set east_middle [format %.2f [expr {0.5 * $die_height}]]
set_io_pin_constraint -region left:$west_low-$west_high -pin_names [port_names {idx_*}]
set_io_pin_constraint -region right:$east_middle-$die_height -pin_names [port_names {vtx_*}]
set_io_pin_constraint -region right:0-$east_middle -pin_names [port_names {tri_*}]
set_io_pin_constraint -region top:* -pin_names [port_names {ahb_* core_clk core_rst_n scan_en test_mode scan_in* scan_out*}]
place_pins -hor_layers M4 -ver_layers M5

# Insert taps
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform/openRoad/tapcell.tcl

# Build the power grid
source flow/power_grid.tcl

check_macros
check_supplies

file mkdir $flow_dir/floorplan
write_db $flow_dir/floorplan/wave_packer.odb
