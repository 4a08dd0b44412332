# Scan shift netlist and chain walk

set database $::env(DATABASE)
set out $::env(SCAN_SHIFT_DIR)

source [file join [file dirname [info script]] scan_shift_walk.tcl]

puts "scan-shift: reading $database"
read_db $database
set block [ord::get_db_block]

# Count the scan flops per clock
# Spare flops (spare_g*) belong on no chain and no clock, so they are kept
# apart and checked after the walk.
set domain {}
set spares {}
set counts [dict create core_clk 0 ahb_clk 0 other 0]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_g* [$inst getName]]} {
    dict set spares $inst 1
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port ne "core_clk" && $port ne "ahb_clk"} {
    puts "scan-shift: scan flop [$inst getName] is on no clock port"
    set port other
  }
  dict set domain $inst $port
  dict incr counts $port
}
puts "scan-shift: [dict get $counts core_clk] scan flops on core_clk, [dict get $counts ahb_clk] on ahb_clk,\
  [dict size $spares] spares left out"

# Walk every chain from scan_in to scan_out
set arguments [list +core_flops=[dict get $counts core_clk] +ahb_flops=[dict get $counts ahb_clk] \
  +other_flops=[dict get $counts other]]
set chained {}
set spare_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set want [expr {$chain < 7 ? "core_clk" : "ahb_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last scan_in\[$chain\]
  set problem ""
  set spare ""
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
    if {[dict exists $spares $target]} {
      dict set spare_chains $target $chain
      set spare [$target getName]
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "QN of spare flop $spare is open"
      }
      continue
    }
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
  if {$problem eq "" && $spare ne ""} {
    set problem "passes spare flop $spare"
  }
  if {$problem eq ""} {
    puts "scan-shift: chain $chain walked, $length flops"
  } else {
    puts "scan-shift: chain $chain walk fails after $length flops: $problem"
  }
  lappend arguments +walked$chain=$length +walk_ok$chain=[expr {$problem eq ""}]
}
set loose [expr {[dict size $domain] - [dict size $chained] + [dict size $spare_chains]}]
lappend arguments +loose_flops=$loose
puts "scan-shift: $loose scan flops on no chain"

# Keep spare flops off the chains and the clocks
# A spare CLK must sit on a net driven by tie cells alone.
set on_chain 0
set on_clock 0
foreach inst [dict keys $spares] {
  set output [[$inst findITerm QN] getNet]
  if {[dict exists $spare_chains $inst]} {
    puts "scan-shift: spare flop [$inst getName] is on chain [dict get $spare_chains $inst]"
    incr on_chain
  } elseif {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
    puts "scan-shift: spare flop [$inst getName] drives [$output getName]"
    incr on_chain
  }
  set net [[$inst findITerm CLK] getNet]
  set drivers {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if {$net eq "NULL"} {
    puts "scan-shift: spare flop [$inst getName] has CLK on no net"
    incr on_clock
  } elseif {[llength [$net getBTerms]] || ![llength $drivers] || [llength [lsearch -all -inline -not $drivers TIE*]]} {
    puts "scan-shift: spare flop [$inst getName] has CLK on [$net getName], not a tie net"
    incr on_clock
  }
}
lappend arguments +spare_flops=[dict size $spares] +spare_on_chain=$on_chain +spare_on_clock=$on_clock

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
