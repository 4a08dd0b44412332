# Floorplan and scan check

set placed build/flow/dplace/wave_packer.odb
if {[info exists ::env(DATABASE)]} {
  set placed $::env(DATABASE)
}
set scanned build/flow/scan/wave_packer.odb
if {[info exists ::env(SCAN_DATABASE)]} {
  set scanned $::env(SCAN_DATABASE)
}

set failures 0
proc result {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# Run one item, failing it if it cannot run
proc item {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Follow a scan net through buffers to the SI pins and scan outputs it reaches
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        }
        continue
      }
      set outputs {}
      set inputs 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend outputs $other
        } elseif {[$other isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  return $found
}

# Utilization at the floorplan
puts "reading $scanned"
item utilization {
  set scan_db [odb::dbDatabase_create]
  odb::read_db $scan_db $scanned
  set block [[$scan_db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set percent [expr {100.0 * $area / double([$core dx]) / double([$core dy])}]
  set die [$block getDieArea]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  result utilization [expr {abs($percent - 48.0) <= 1.0}] [format "%.1f%% of the core (48%% planned)" $percent]
  result outline [expr {abs($aspect - 1.3) <= 0.01}] [format "die %.2f x %.2f um, height %.3f times the width" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect]
  odb::dbDatabase_destroy $scan_db
}

puts "reading $placed"
read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Memories
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
item "macro orientation" {
  set turned {}
  foreach inst $macros {
    if {[$inst getOrient] ne "R0"} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  result "macro orientation" [expr {[llength $macros] == 12 && ![llength $turned]}] \
    [expr {[llength $turned] ? "not R0: [join $turned {, }]" : "[llength $macros] macros, all R0"}]
}
item "macro columns" {
  set columns {}
  foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set problems {}
  if {[dict size $columns] != 2} {
    lappend problems "[dict size $columns] columns"
  } else {
    lassign [lsort -integer [dict keys $columns]] west east
    foreach x [list $west $east] {
      if {[llength [dict get $columns $x]] != 6} {
        lappend problems "[llength [dict get $columns $x]] macros at x [microns $x]"
      }
    }
    set gap [microns [expr {$east - [[[lindex [dict get $columns $west] 0] getBBox] xMax]}]]
    if {$gap < 9.0} {
      lappend problems [format "columns %.2f um apart" $gap]
    }
    set strip [microns [expr {[$core xMax] - [[[lindex [dict get $columns $east] 0] getBBox] xMax]}]]
    if {$strip < 8.0} {
      lappend problems [format "east strip only %.2f um" $strip]
    }
    set third [expr {[$core yMin] + [$core dy] / 3}]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[regexp {index_bank} [$inst getName]] && [$box yMin] < $third} {
        lappend problems "[$inst getName] below the north two thirds"
      }
      if {[regexp {map_bank} [$inst getName]] && [$box yMax] > $third} {
        lappend problems "[$inst getName] above the south third"
      }
    }
  }
  result "macro columns" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {, }] : [format "two columns of six, %.2f um apart, %.2f um strip to the east, index banks north, map banks south" $gap $strip]}]
}

# Keep-outs west of each column
item keep-outs {
  set columns {}
  foreach inst $macros {
    set box [$inst getBBox]
    dict set columns [$box xMin] 1
  }
  set found 0
  set details {}
  foreach x [dict keys $columns] {
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      set width [microns [expr {[$box xMax] - [$box xMin]}]]
      if {[$blockage isSoft] && [$box xMax] == $x && $width >= 9.0} {
        incr found
        lappend details [format "%.2f um wide west of x %.2f" $width [microns $x]]
        break
      }
    }
  }
  result keep-outs [expr {$found == [dict size $columns] && $found == 2}] \
    "$found soft blockages: [join $details {, }]"
}

# Pin sides
proc side {bterm} {
  global die
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return none
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
item "pin sides" {
  set wrong {}
  set counts {}
  set height [$die dy]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} continue
    set where [side $bterm]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch -glob -- $name {
      idx_* {
        set ok [expr {$where eq "west" && $y >= $height / 4 && $y <= 3 * $height / 4}]
        set want "middle of west"
      }
      vtx_* {
        set ok [expr {$where eq "east" && $y >= $height / 2}]
        set want "north part of east"
      }
      tri_* {
        set ok [expr {$where eq "east" && $y <= $height / 2}]
        set want "south part of east"
      }
      default {
        set ok [expr {$where eq "north"}]
        set want north
      }
    }
    dict incr counts $want
    if {!$ok} {
      lappend wrong "$name on $where"
    }
  }
  result "pin sides" [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced, first [lrange $wrong 0 4]" : [join [lmap {key value} $counts {string cat "$value $key"}] {, }]}]
}

# Scan chains
# Spare flops (spare_g*) belong on no chain and no clock, so they are left out
# of the chains and checked on their own.
item "scan chains" {
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_g* [$inst getName]]} {
      dict set spares $inst 1
    }
  }
  set spare_chains {}
  set chained {}
  set lengths {}
  set problems {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set want [expr {$chain < 7 ? "core_clk" : "ahb_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend problems "chain $chain forks or breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $loads] loads)"
        break
      }
      lassign [lindex $loads 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends on $target"
        }
        break
      }
      if {[dict exists $chained $target]} {
        lappend problems "chain $chain loops at [$target getName]"
        break
      }
      dict set chained $target $chain
      if {[dict exists $spares $target]} {
        dict set spare_chains $target $chain
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} break
        continue
      }
      if {[clock_port [$target findITerm CLK]] ne $want} {
        lappend problems "chain $chain holds [$target getName], not on $want"
      }
      incr length
      set last $target
      set net [[$target findITerm QN] getNet]
    }
    if {$last ne "" && [regexp {(^|[./])stage1($|[^0-9A-Za-z_])} [$last getName]]} {
      lappend problems "chain $chain ends on synchronizer first stage [$last getName]"
    }
    lappend lengths $length
  }
  set core_lengths [lrange $lengths 0 6]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 1} {
    lappend problems "core chains differ by $spread flops"
  }
  set loose 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $inst] && ![dict exists $spares $inst]} {
      incr loose
    }
  }
  if {$loose} {
    lappend problems "$loose scan flops on no chain"
  }

  # Keep spare flops off the chains and the clocks
  # A spare CLK must sit on a net driven by tie cells alone.
  set on_chain {}
  set on_clock {}
  foreach inst [dict keys $spares] {
    set output [[$inst findITerm QN] getNet]
    if {[dict exists $spare_chains $inst]} {
      lappend on_chain "[$inst getName] on chain [dict get $spare_chains $inst]"
    } elseif {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
      lappend on_chain "[$inst getName] driving [$output getName]"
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
      lappend on_clock "[$inst getName] on no net"
    } elseif {[llength [$net getBTerms]] || ![llength $drivers] || [llength [lsearch -all -inline -not $drivers TIE*]]} {
      lappend on_clock "[$inst getName] on [$net getName]"
    }
  }
  puts "scan chains: [dict size $spares] spare scan flops left out"
  if {[llength $on_chain]} {
    lappend problems "[llength $on_chain] spare scan flops on a chain, first [lindex $on_chain 0]"
  }
  if {[llength $on_clock]} {
    lappend problems "[llength $on_clock] spare scan flops with CLK off a tie net, first [lindex $on_clock 0]"
  }
  result "scan chains" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : "lengths $lengths, 0 to 6 on core_clk, 7 on ahb_clk, none ends on a first stage"}]
}

# Routing layers
item "signal layers" {
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer M2] getRoutingLevel]
  set highest [[$tech findLayer M7] getRoutingLevel]
  set problems {}
  if {[$block getMaxRoutingLayer] != $highest || [$block getMinRoutingLayer] != $lowest} {
    lappend problems "routing layers set to levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < $lowest || $level > $highest} {
          lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  result "signal layers" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : "signals limited to M2 to M7, pins inside that range"}]
}
item "power layers" {
  set problems {}
  set shapes 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M8" && $layer ne "M9"} continue
        incr shapes
        if {!$supply} {
          lappend problems "[$net getName] on $layer"
        }
      }
    }
  }
  result "power layers" [expr {$shapes > 0 && ![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : "$shapes shapes on M8 and M9, all on VDD or VSS"}]
}

# Bump pads
# A pad is built from M9 strap pieces, so any pin box inside the bump's 16 um
# square counts.
item "bump pads" {
  set dbu [$block getDbUnitsPerMicron]
  set problems {}
  set pads 0
  for {set row 0} {(25 + 50 * $row) * $dbu < [$die yMax]} {incr row} {
    for {set column 0} {(25 + 50 * $column) * $dbu < [$die xMax]} {incr column} {
      set want [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set x [expr {(25 + 50 * $column) * $dbu}]
      set y [expr {(25 + 50 * $row) * $dbu}]
      set found 0
      foreach name {VDD VSS} {
        foreach bpin [[$block findBTerm $name] getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9" && [$box xMin] < $x + 8 * $dbu && [$box xMax] > $x - 8 * $dbu
                && [$box yMin] < $y + 8 * $dbu && [$box yMax] > $y - 8 * $dbu} {
              if {$name eq $want} {
                set found 1
              } else {
                lappend problems "bump ($row, $column) lands on $name"
              }
            }
          }
        }
      }
      if {$found} {
        incr pads
      } else {
        lappend problems "no $want pad under bump ($row, $column)"
      }
    }
  }
  result "bump pads" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : "$pads pads on M9, one under each bump, VDD where row and column add up to an even number"}]
}

if {$failures} {
  puts "floorplan check: $failures items failed"
  exit 1
}
puts "floorplan check: all items passed"
exit 0
