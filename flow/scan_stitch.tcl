# Wave packer scan stitching

# Find the clock port that drives a clock pin
# The trace passes clock gates through CLK and buffers through their one input.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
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

# Order flops in a serpentine
# The west half runs north to south and the east half back north, in bands
# of 2.16 um that alternate in x, so both ends of a chain lie near the north
# edge where its ports are.
proc serpentine {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round(2.16 * $dbu)}]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {([llength $by_x] + 1) / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      if {$direction eq "down"} {
        set row [expr {-$row}]
      }
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Tell a synchronizer's first stage by its register name
proc first_stage {inst} {
  return [regexp {(^|[./])stage1($|[^0-9A-Za-z_])} [$inst getName]]
}

# Get the net on an output pin, making one if it has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]

# Sort the scan flops by clock
set core_flops {}
set ahb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  switch -- [clock_port [$inst findITerm CLK]] {
    core_clk {lappend core_flops [list $inst $x $y]}
    ahb_clk {lappend ahb_flops [list $inst $x $y]}
    default {utl::error FLW 30 "scan flop [$inst getName] has no clock port"}
  }
}

# Split the core flops into seven strips of equal count
set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine $ahb_flops]

# Stitch SI to the previous QN, from scan_in to scan_out
# A chain that would end on a synchronizer's first stage ends on its last
# other flop instead, so no shift result is taken from a stage that may be
# metastable.
set report [open $flow_dir/place/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $chains $chain]
  if {![llength $order]} {
    utl::error FLW 31 "scan chain $chain has no flops"
  }
  if {[first_stage [lindex $order end]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index]]} break
    }
    if {$index < 0} {
      utl::error FLW 32 "scan chain $chain holds only first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    puts $report "$chain [$inst getName]"
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] <= 1} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
  puts "scan chain $chain: [llength $order] flops"
}
close $report
