# Failing input of the spare stage's tie check
# A copy of the spliced database with spare_g00_sdfh_0 moved onto the nearest
# logic scan flop of the same cell, so that its M2 pins and obstructions
# meet that flop's pins and wires. The tie check must fail on it.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set spare [$block findInst spare_g00_sdfh_0]
if {$spare eq "NULL"} {
  error "spare-ties-bad: no spare_g00_sdfh_0 in $::env(DATABASE)"
}
# The nearest such flop, so that the group's window stays small
set target ""
set best 0
lassign [$spare getLocation] spare_x spare_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [[$spare getMaster] getName] || [string match spare_g* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$target eq "" || $distance < $best} {
    set target $inst
    set best $distance
  }
}
if {$target eq ""} {
  error "spare-ties-bad: no logic [[$spare getMaster] getName] to move the spare onto"
}
# The spare is dont_touch, which odb honours on a move
$spare setDoNotTouch 0
lassign [$target getLocation] x y
$spare setOrient [$target getOrient]
$spare setLocation $x $y
$spare setDoNotTouch 1
puts "spare-ties-bad: spare_g00_sdfh_0 moved onto [$target getName] at ($x, $y)"
write_db $::env(BAD_DATABASE)
