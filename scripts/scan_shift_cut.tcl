# Scan chain cut for the failing run

set database $::env(DATABASE)
set cut $::env(CUT_DATABASE)
set chain 3

source [file join [file dirname [info script]] scan_shift_walk.tcl]

puts "scan-shift: reading $database"
read_db $database
set block [ord::get_db_block]

# Walk the chain to the flop before its middle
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
  puts "scan-shift: chain $chain has [llength $flops] flops, nothing to cut"
  exit 1
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]

# Tie its SI to scan_en
# scan_en is held at 1 for the whole shift, so SI sees a constant and the
# rest of the chain never receives the pattern.
set pin [$victim findITerm SI]
$pin disconnect
$pin connect [[$block findBTerm scan_en] getNet]
puts "scan-shift: SI of [$victim getName], flop [expr {[llength $flops] / 2 + 1}] of [llength $flops] on chain $chain, now on scan_en"

file mkdir [file dirname $cut]
write_db $cut
puts "scan-shift: wrote $cut"
