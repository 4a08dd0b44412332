# Global-routing congestion dump

set database build/flow/grt/wave_packer.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set output build/picture/congestion.txt
if {[info exists ::env(CONGESTION_DUMP)]} {
  set output $::env(CONGESTION_DUMP)
}
set signal_layers {M2 M3 M4 M5 M6 M7}

# Read the routed block
puts "congestion: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]

# Stop on a database without global routes
# The router keeps usage and capacity on the block's gcell grid, which a
# database from before global routing does not have.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion: $database has no gcell grid"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set layers {}
foreach name $signal_layers {
  lappend layers [$tech findLayer $name]
}

# Write the die, the layers and their directions
file mkdir [file dirname $output]
set stream [open $output w]
set die [$block getDieArea]
puts $stream "database $database"
puts $stream [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] * $scale}] [expr {[$die yMin] * $scale}] \
  [expr {[$die xMax] * $scale}] [expr {[$die yMax] * $scale}]]
set directions {}
foreach layer $layers {
  lappend directions [string index [$layer getDirection] 0]
}
puts $stream "layers $signal_layers"
puts $stream "directions $directions"

# Write the gcell edges in microns
set edges {}
foreach x $columns {
  lappend edges [format %.3f [expr {$x * $scale}]]
}
puts $stream "columns $edges"
set edges {}
foreach y $rows {
  lappend edges [format %.3f [expr {$y * $scale}]]
}
puts $stream "rows $edges"

# Write the macro outlines
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] * $scale}] \
      [expr {[$box yMin] * $scale}] [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
  }
}

# Write capacity and usage of every gcell, layer by layer
set total_usage 0.0
for {set row 0} {$row < [llength $rows]} {incr row} {
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set line "cell $column $row"
    foreach layer $layers {
      set usage [$grid getUsage $layer $column $row]
      append line " [$grid getCapacity $layer $column $row] $usage"
      set total_usage [expr {$total_usage + $usage}]
    }
    puts $stream $line
  }
}
close $stream

# Refuse a grid that the router never filled
if {$total_usage == 0.0} {
  file delete $output
  error "congestion: $database has no routing usage on $signal_layers"
}
puts "congestion: wrote [llength $columns] x [llength $rows] gcells to $output"
