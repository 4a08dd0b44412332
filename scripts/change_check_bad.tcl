# Failing input of release 1.3's change check
# A copy of the spliced database with spare_g74_xor2_0, which drives
# ahb_hrdata[3]'s new net, moved onto the nearest logic cell, so that its
# pins and wires meet that cell's. The change check must fail on it.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set spare [$block findInst spare_g74_xor2_0]
if {$spare eq "NULL"} {
  error "change-check-bad: no spare_g74_xor2_0 in $::env(DATABASE)"
}

# Find the nearest logic cell
set target ""
set best 0
lassign [$spare getLocation] spare_x spare_y
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_g* [$inst getName]] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$target eq "" || $distance < $best} {
    set target $inst
    set best $distance
  }
}
if {$target eq ""} {
  error "change-check-bad: no logic cell to move the spare onto"
}

# Move the spare, which is dont_touch
$spare setDoNotTouch 0
lassign [$target getLocation] x y
$spare setOrient [$target getOrient]
$spare setLocation $x $y
$spare setDoNotTouch 1
puts "change-check-bad: spare_g74_xor2_0 moved onto [$target getName] at ($x, $y)"
write_db $::env(BAD_DATABASE)
