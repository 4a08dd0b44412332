# Spare flop faults for the failing runs

set database $::env(DATABASE)
set bad $::env(BAD_DATABASE)
set fault $::env(SPARE_FAULT)
set chain 3

source [file join [file dirname [info script]] scan_shift_walk.tcl]

if {$fault ne "chain" && $fault ne "clock"} {
  puts "spare-bad: unknown fault $fault, expected chain or clock"
  exit 1
}

puts "spare-bad: reading $database"
read_db $database
set block [ord::get_db_block]

# Pick the first spare flop by name
set spares {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_g* [$inst getName]]} {
    lappend spares [$inst getName]
  }
}
if {![llength $spares]} {
  puts "spare-bad: no spare scan flops in $database"
  exit 1
}
set spare [$block findInst [lindex [lsort $spares] 0]]

# Clear dont_touch on the spare and its nets, which bars any change to them
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
lassign [$spare getLocation] spare_x spare_y

# Walk the chain
set flops {}
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
while 1 {
  set loads [scan_loads $net]
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} break
  set flop [lindex $loads 0 1]
  if {[lsearch -exact $flops $flop] >= 0} break
  lappend flops $flop
  set net [[$flop findITerm QN] getNet]
}
if {[llength $flops] < 2} {
  puts "spare-bad: chain $chain has [llength $flops] flops"
  exit 1
}

# Find the chain flop nearest the spare
set nearest 0
set best ""
for {set index 0} {$index < [llength $flops] - 1} {incr index} {
  lassign [[lindex $flops $index] getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set nearest $index
  }
}
set earlier [lindex $flops $nearest]
set later [lindex $flops [expr {$nearest + 1}]]
puts [format "spare-bad: %s is %.1f um from %s, flop %d of %d on chain %d" [$spare getName] \
  [expr {double($best) / [$block getDbUnitsPerMicron]}] [$earlier getName] [expr {$nearest + 1}] [llength $flops] $chain]

if {$fault eq "chain"} {
  # Stitch the spare between two neighbours on the chain
  set pin [$spare findITerm SI]
  set tie [$pin getNet]
  $pin disconnect
  $pin connect [[$earlier findITerm QN] getNet]
  set output [odb::dbNet_create $block [$spare getName]_qn]
  [$spare findITerm QN] connect $output
  set pin [$later findITerm SI]
  $pin disconnect
  $pin connect $output
  puts "spare-bad: SI of [$spare getName] moved from [$tie getName] to [[[$earlier findITerm QN] getNet] getName],\
    SI of [$later getName] now on its QN"
} else {
  # Move the spare clock onto the neighbour's clock leaf
  set pin [$spare findITerm CLK]
  set tie [$pin getNet]
  set leaf [[$earlier findITerm CLK] getNet]
  $pin disconnect
  $pin connect $leaf
  puts "spare-bad: CLK of [$spare getName] moved from [$tie getName] to [$leaf getName],\
    the leaf of [$earlier getName] from [clock_port [$earlier findITerm CLK]]"
}

file mkdir [file dirname $bad]
write_db $bad
puts "spare-bad: wrote $bad"
