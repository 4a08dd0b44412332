# Spare group cut for the failing run

set database $::env(DATABASE)
set cut $::env(BAD_DATABASE)

puts "spare-cut: reading $database"
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

# Gather each group's cells and spare centres
set members [dict create]
set sums [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d\d)_([a-z0-9]+)_\d+$} [$inst getName] -> number kind]} continue
  dict lappend members $number $inst
  if {$kind eq "tie"} continue
  set box [$inst getBBox]
  dict lappend sums $number [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Remove the groups centred in the south-west quarter
# The cells and their tie nets are dont_touch, which odb honours on destroy
# and disconnect, so the flag is cleared first. Nets left with no pins go with them.
set removed {}
set cells 0
foreach number [lsort [dict keys $sums]] {
  set x 0.0
  set y 0.0
  foreach {cx cy} [dict get $sums $number] {
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [expr {[llength [dict get $sums $number]] / 2}]
  if {$x / $count >= $middle_x || $y / $count >= $middle_y} continue
  set nets {}
  foreach inst [dict get $members $number] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr cells
  }
  foreach net [lsort -unique $nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  lappend removed g$number
}
if {![llength $removed]} {
  puts "spare-cut: no group is centred in the south-west quarter of the core"
  exit 1
}
puts "spare-cut: removed [llength $removed] groups, $cells cells: $removed"

file mkdir [file dirname $cut]
write_db $cut
puts "spare-cut: wrote $cut"
