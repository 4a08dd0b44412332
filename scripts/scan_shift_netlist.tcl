# Scan shift netlist and chain walk

set database $::env(DATABASE)
set out $::env(SCAN_SHIFT_DIR)

source [file join [file dirname [info script]] scan_shift_walk.tcl]

puts "scan-shift: reading $database"
read_db $database
set block [ord::get_db_block]

# Count the scan flops per clock
set domain {}
set counts [dict create core_clk 0 ahb_clk 0 other 0]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ne "core_clk" && $port ne "ahb_clk"} {
    puts "scan-shift: scan flop [$inst getName] is on no clock port"
    set port other
  }
  dict set domain $inst $port
  dict incr counts $port
}
puts "scan-shift: [dict get $counts core_clk] scan flops on core_clk, [dict get $counts ahb_clk] on ahb_clk"

# Walk every chain from scan_in to scan_out
set arguments [list +core_flops=[dict get $counts core_clk] +ahb_flops=[dict get $counts ahb_clk] \
  +other_flops=[dict get $counts other]]
set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
  set want [expr {$chain < 7 ? "core_clk" : "ahb_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last scan_in\[$chain\]
  set problem ""
  while {$problem eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after $last"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        set problem "ends on $target"
      }
      break
    }
    if {[dict exists $chained $target]} {
      set problem "meets [$target getName] a second time"
      break
    }
    dict set chained $target $chain
    if {[dict get $domain $target] ne $want} {
      set problem "holds [$target getName], not on $want"
    }
    incr length
    set last [$target getName]
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "QN of $last is open"
    }
  }
  if {$problem eq ""} {
    puts "scan-shift: chain $chain walked, $length flops"
  } else {
    puts "scan-shift: chain $chain walk fails after $length flops: $problem"
  }
  lappend arguments +walked$chain=$length +walk_ok$chain=[expr {$problem eq ""}]
}
set loose [expr {[dict size $domain] - [dict size $chained]}]
lappend arguments +loose_flops=$loose
puts "scan-shift: $loose scan flops on no chain"

set handle [open $out/walk.args w]
puts $handle [join $arguments "\n"]
close $handle

# Drop fill, decap and tap cells, which have no signal pins
# They are deleted in memory only, so this script must never write the
# database.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND"} {
        incr signals
      }
    }
    if {!$signals} {
      dict set physical [$master getName] 1
    }
  }
}
set dropped 0
foreach inst [$block getInsts] {
  if {[dict exists $physical [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "scan-shift: left out $dropped cells of [dict size $physical] masters without signal pins"

# Write the netlist
write_verilog $out/wave_packer.v
puts "scan-shift: wrote $out/wave_packer.v with [llength [$block getInsts]] instances"
