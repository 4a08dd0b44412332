# Spare spread check

source [file join [file dirname [info script]] .. spare mix.tcl]

proc fail {message} {
  puts "spares: FAIL ($message)"
  exit 1
}

if {![info exists ::env(DATABASE)]} {
  fail "DATABASE is not set"
}
set database $::env(DATABASE)
puts "spares: reading $database"
if {![file exists $database]} {
  fail "no database $database"
}
if {[catch {read_db $database} message]} {
  fail "could not read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

set per_group 0
foreach {kind cell count} $spare_mix {
  incr per_group $count
}
puts "spares: mix of $per_group spares in [expr {[llength $spare_mix] / 3}] kinds and $spare_ties $spare_tie_cell\
  tie cells a group, reach $spare_reach um"

# Sort the instances
# Spares and tie cells go by group, logic cells keep only their centres.
set groups [dict create]
set strays {}
set logic {}
set macros 0
set left_out 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_g* $name]} {
    if {![regexp {^spare_g(\d\d)_([a-z0-9]+)_(\d+)$} $name -> number kind index]} {
      lappend strays $name
      continue
    }
    set role [expr {$kind eq "tie" ? "ties" : "spares"}]
    dict set groups g$number $role $name $inst
  } elseif {[$master isBlock]} {
    incr macros
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr left_out
  } else {
    set box [$inst getBBox]
    lappend logic $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set logic_count [expr {[llength $logic] / 3}]
puts "spares: [dict size $groups] groups found, $logic_count logic cells, $macros macros and $left_out taps,\
  fill and decap left out"
if {[llength $strays]} {
  puts "spares: [llength $strays] spare_g instances named against the pattern: [lrange $strays 0 4]"
}
if {![dict size $groups]} {
  fail "no spare groups in $database"
}
if {!$logic_count} {
  fail "no logic cells in $database"
}

# Check each group
set problems {}
set incomplete 0
set by_cell [dict create]
set spare_total 0
set tie_total 0
set centres {}
puts "spares: groups (centre in um)"
foreach group [lsort [dict keys $groups]] {
  set spares {}
  set ties {}
  if {[dict exists $groups $group spares]} {
    set spares [dict get $groups $group spares]
  }
  if {[dict exists $groups $group ties]} {
    set ties [dict get $groups $group ties]
  }
  set faults {}

  # Compare the spares with the mix
  set expected {}
  foreach {kind cell count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      set name spare_${group}_${kind}_$k
      lappend expected $name
      if {![dict exists $spares $name]} {
        lappend faults "no $name"
      } elseif {[[[dict get $spares $name] getMaster] getName] ne $cell} {
        lappend faults "$name is [[[dict get $spares $name] getMaster] getName]"
      }
    }
  }
  foreach name [dict keys $spares] {
    if {$name ni $expected} {
      lappend faults "$name is not in the mix"
    }
  }

  # Check the tie cells and their nets
  set tie_nets [dict create]
  for {set k 0} {$k < $spare_ties} {incr k} {
    set name spare_${group}_tie_$k
    if {![dict exists $ties $name]} {
      lappend faults "no $name"
      continue
    }
    set tie [dict get $ties $name]
    if {[[$tie getMaster] getName] ne $spare_tie_cell} {
      lappend faults "$name is [[$tie getMaster] getName]"
    }
    set net NULL
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      lappend faults "$name drives no net"
      continue
    }
    if {[$net getName] ne "spare_${group}_tie_net_$k"} {
      lappend faults "$name drives [$net getName], not spare_${group}_tie_net_$k"
    }
    dict set tie_nets [$net getName] $name
    if {[llength [$net getBTerms]]} {
      lappend faults "[$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $tie && ![dict exists $spares [$load getName]]} {
        lappend faults "[$net getName] reaches [$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach name [dict keys $ties] {
    if {![regexp {_tie_(\d+)$} $name -> k] || $k >= $spare_ties} {
      lappend faults "$name is beyond the group's $spare_ties tie cells"
    }
  }

  # Check dont_touch and the pins of every spare
  foreach {name inst} [dict merge $spares $ties] {
    if {![$inst isDoNotTouch]} {
      lappend faults "$name lacks dont_touch"
    }
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
  }
  foreach {name inst} $spares {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin $name/[$mterm getName]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend faults "$pin is open"
        } elseif {![dict exists $tie_nets [$net getName]]} {
          lappend faults "$pin is on [$net getName]"
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend faults "$pin drives [$net getName]"
      }
    }
    dict incr by_cell [[$inst getMaster] getName]
  }
  incr spare_total [dict size $spares]
  incr tie_total [dict size $ties]

  # Take the mean of the spare centres
  set x 0.0
  set y 0.0
  foreach inst [dict values $spares] {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set where "no spares"
  if {[dict size $spares]} {
    set x [expr {$x / [dict size $spares]}]
    set y [expr {$y / [dict size $spares]}]
    set where [format "at %7.2f %7.2f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  if {[llength $faults]} {
    incr incomplete
    set shown [join [lrange $faults 0 3] ", "]
    if {[llength $faults] > 4} {
      append shown ", [expr {[llength $faults] - 4}] more"
    }
    puts "spares:   $group $where  incomplete: $shown"
  } else {
    lappend centres $group $x $y
    puts "spares:   $group $where  complete"
  }
}
if {$incomplete} {
  lappend problems "$incomplete of [dict size $groups] groups incomplete"
}
if {[llength $strays]} {
  lappend problems "[llength $strays] spare_g instances named against the pattern"
}

# Report the counts
puts "spares: spares by cell type"
foreach cell [lsort [dict keys $by_cell]] {
  puts [format "spares:   %-22s %6d" $cell [dict get $by_cell $cell]]
}
puts [format "spares:   %-22s %6d" total $spare_total]
puts [format "spares:   %-22s %6d" "tie cells" $tie_total]
puts [format "spares:   %-22s %6d" "logic cells" $logic_count]

# Find the logic cell farthest from a complete group
# A plain search of every centre is fast enough for about 80 groups, as long
# as it runs inside a proc, where Tcl compiles the variables to slots.
proc nearest_group {x y centres} {
  set best Inf
  set nearest ""
  foreach {group cx cy} $centres {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
      set nearest $group
    }
  }
  return [list $best $nearest]
}

set start [clock milliseconds]
set reach [expr {$spare_reach * $dbu}]
set worst -1.0
set beyond 0
if {[llength $centres]} {
  foreach {name x y} $logic {
    lassign [nearest_group $x $y $centres] distance group
    if {$distance > $reach} {
      incr beyond
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_cell $name
      set worst_group $group
      set worst_at [format "%.2f %.2f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  set worst_um [format %.2f [expr {$worst / $dbu}]]
  puts "spares: farthest logic cell $worst_cell at $worst_at, $worst_um um from $worst_group, in\
    [expr {[clock milliseconds] - $start}] ms"
  if {$beyond} {
    lappend problems "$beyond logic cells beyond reach $spare_reach um, the farthest $worst_cell at $worst_um um"
  }
} else {
  lappend problems "no complete group to measure the spread"
}

if {[llength $problems]} {
  fail [join $problems ", "]
}
puts "spares: PASS ([dict size $groups] groups complete, $spare_total spares, $tie_total tie cells,\
  farthest logic cell $worst_um um from a group, reach $spare_reach um)"
exit 0
