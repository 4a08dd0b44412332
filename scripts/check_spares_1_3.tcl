# Release 1.3 spare spread check

source [file join [file dirname [info script]] .. spare mix.tcl]

proc fail {message} {
  puts "spares-1.3: FAIL ($message)"
  exit 1
}

# Count a list and show its first items
proc summary {items} {
  set shown [join [lrange $items 0 3] ", "]
  if {[llength $items] > 4} {
    append shown ", [expr {[llength $items] - 4}] more"
  }
  return "[llength $items]: $shown"
}

foreach variable {DATABASE START_DATABASE} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}

# Read the plan
# The header comes first, then one row a pin: instance, pin, net after, net
# before (empty for an output that was open). Spares are the plan's
# spare_gNN_KIND_K instances; the other instances are loads.
set plan_file eco/release_1_3/plan.csv
if {[info exists ::env(PLAN)]} {
  set plan_file $::env(PLAN)
}
puts "spares-1.3: reading $plan_file"
if {![file readable $plan_file]} {
  fail "no plan $plan_file"
}
set handle [open $plan_file]
set plan_lines [split [read $handle] "\n"]
close $handle
set rows {}
set header 0
set number 0
foreach line $plan_lines {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {!$header} {
    if {$line ne "instance,pin,net,before"} {
      fail "line $number of $plan_file is '$line', not the header instance,pin,net,before"
    }
    set header 1
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 4 || [regexp {\s} $line] || "" in [lrange $fields 0 2]} {
    fail "unreadable line $number of $plan_file: $line"
  }
  lappend rows $fields
}
if {![llength $rows]} {
  fail "no pins in $plan_file"
}
set planned [dict create]
set used [dict create]
foreach row $rows {
  lassign $row name pin after before
  if {[dict exists $planned [list $name $pin]]} {
    fail "$plan_file names $name/$pin twice"
  }
  dict set planned [list $name $pin] $after
  if {![string match spare_g* $name]} continue
  if {![regexp {^spare_g(\d\d)_([a-z0-9]+)_\d+$} $name -> group_number kind]} {
    fail "$plan_file names $name, against the spare pattern"
  }
  if {$kind eq "tie"} {
    fail "$plan_file rewires tie cell $name"
  }
  dict set used $name g$group_number
}
if {![dict size $used]} {
  fail "$plan_file names no spares"
}
puts "spares-1.3: plan of [llength $rows] pins, [dict size $used] spares used: [lsort [dict keys $used]]"

# Read both databases
# Release 1.2's database goes into a database object of its own, beside the
# one that read_db fills.
set database $::env(DATABASE)
puts "spares-1.3: reading $database"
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

set start_database $::env(START_DATABASE)
puts "spares-1.3: reading $start_database"
if {![file exists $start_database]} {
  fail "no database $start_database"
}
set start [odb::dbDatabase_create]
if {[catch {odb::read_db $start $start_database} message]} {
  fail "could not read $start_database: $message"
}
if {[$start getChip] eq "NULL" || [[$start getChip] getBlock] eq "NULL"} {
  fail "$start_database holds no block"
}
set start_block [[$start getChip] getBlock]

set per_group 0
foreach {kind cell count} $spare_mix {
  incr per_group $count
}
puts "spares-1.3: mix of $per_group spares in [expr {[llength $spare_mix] / 3}] kinds and $spare_ties $spare_tie_cell\
  tie cells a group, reach $spare_reach um"

# Sort the instances
# The same sort as release 1.2's check, so that the logic cells compare.
set groups [dict create]
set strays {}
set logic {}
set macros 0
set left_out 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_g* $name]} {
    if {![regexp {^spare_g(\d\d)_([a-z0-9]+)_(\d+)$} $name -> group_number kind index]} {
      lappend strays $name
      continue
    }
    set role [expr {$kind eq "tie" ? "ties" : "spares"}]
    dict set groups g$group_number $role $name $inst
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
puts "spares-1.3: [dict size $groups] groups found, $logic_count logic cells, $macros macros and $left_out taps,\
  fill and decap left out"
if {![dict size $groups]} {
  fail "no spare groups in $database"
}
if {!$logic_count} {
  fail "no logic cells in $database"
}

set problems {}
if {[llength $strays]} {
  lappend problems "spare_g instances named against the pattern [summary $strays]"
}

# Compare the spares and tie cells with release 1.2
set changed {}
foreach old [$start_block getInsts] {
  set name [$old getName]
  if {![string match spare_g* $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changed "$name gone"
    continue
  }
  if {[[$inst getMaster] getName] ne [[$old getMaster] getName]} {
    lappend changed "$name now [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne [$old getLocation]} {
    lappend changed "$name moved from ([join [$old getLocation] {, }]) to ([join [$inst getLocation] {, }])"
  }
  if {[$inst getOrient] ne [$old getOrient]} {
    lappend changed "$name turned from [$old getOrient] to [$inst getOrient]"
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [$start_block findInst [$inst getName]] eq "NULL"} {
    lappend changed "[$inst getName] new"
  }
}
puts "spares-1.3: [llength $changed] spare and tie cells changed since $start_database"
if {[llength $changed]} {
  lappend problems "spare and tie cells changed since release 1.2 [summary $changed]"
}

# Check the plan's pins
foreach name [lsort -unique [lmap key [dict keys $planned] {lindex $key 0}]] {
  if {[$block findInst $name] eq "NULL"} {
    fail "$plan_file names $name, which $database lacks"
  }
}
set off_plan {}
dict for {key after} $planned {
  lassign $key name pin
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$plan_file names pin $name/$pin, which its cell lacks"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $after} {
    lappend off_plan "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $after"
  }
}
if {[llength $off_plan]} {
  lappend problems "pins of the plan off their nets [summary $off_plan]"
}

# Check each group
# A group is complete when release 1.2's check finds no fault in it and none
# of its spares is used. The pins of the used spares are checked apart.
set incomplete 0
set faulty {}
set loose {}
set still_tied {}
set loose_ties {}
set free [dict create]
set free_total 0
set centres {}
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
  set own_nets {}
  for {set k 0} {$k < $spare_ties} {incr k} {
    lappend own_nets spare_${group}_tie_net_$k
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
      lappend loose_ties "$name on no net"
      continue
    }
    if {[$net getName] ne "spare_${group}_tie_net_$k"} {
      lappend faults "$name drives [$net getName], not spare_${group}_tie_net_$k"
      lappend loose_ties "$name on [$net getName]"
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

  # Check dont_touch and placement
  foreach {name inst} [dict merge $spares $ties] {
    if {![$inst isDoNotTouch]} {
      lappend faults "$name lacks dont_touch"
    }
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
  }

  # Check the pins of every spare
  # A free spare keeps every input on its own group's tie nets and every
  # output open. A used spare has no input left on a tie net and drives a load.
  set group_used 0
  foreach {name inst} $spares {
    set pin_faults {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin $name/[$mterm getName]
      if {[dict exists $used $name]} {
        if {[$mterm getIoType] eq "INPUT"} {
          if {$net ne "NULL" && [regexp {^spare_g\d\d_tie_net_\d+$} [$net getName]]} {
            lappend still_tied "$pin on [$net getName]"
          }
        } elseif {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          lappend still_tied "$pin drives nothing"
        }
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend pin_faults "$pin is open"
          lappend loose "$pin open"
        } else {
          if {![dict exists $tie_nets [$net getName]]} {
            lappend pin_faults "$pin is on [$net getName]"
          }
          if {[$net getName] ni $own_nets} {
            lappend loose "$pin on [$net getName]"
          }
        }
      } elseif {$net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          lappend pin_faults "$pin drives [$net getName]"
        }
        lappend loose "$pin on [$net getName]"
      }
    }
    if {[dict exists $used $name]} {
      incr group_used
    } elseif {![llength $pin_faults]} {
      regexp {^spare_g\d\d_([a-z0-9]+)_\d+$} $name -> kind
      dict incr free $kind
      incr free_total
    }
    lappend faults {*}$pin_faults
  }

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
  if {[llength $faults] || $group_used} {
    incr incomplete
    set reasons $faults
    if {$group_used} {
      set reasons [linsert $faults 0 "$group_used spares used"]
    }
    set shown [join [lrange $reasons 0 3] ", "]
    if {[llength $reasons] > 4} {
      append shown ", [expr {[llength $reasons] - 4}] more"
    }
    puts "spares-1.3:   $group $where  incomplete: $shown"
    if {[llength $faults]} {
      lappend faulty $group
    }
  } else {
    lappend centres $group $x $y
  }
}
set complete [expr {[dict size $groups] - $incomplete}]
puts "spares-1.3: $complete of [dict size $groups] groups complete"

foreach name [dict keys $used] {
  if {[$block findInst $name] eq "NULL" || ![dict exists $groups [dict get $used $name] spares $name]} {
    fail "$plan_file uses $name, which $database lacks"
  }
}
if {[llength $loose]} {
  lappend problems "free spare pins off their group's tie nets or on a net [summary $loose]"
}
if {[llength $still_tied]} {
  lappend problems "used spare pins still tied or driving nothing [summary $still_tied]"
}
if {[llength $loose_ties]} {
  lappend problems "tie cells off their tie nets [summary $loose_ties]"
}
if {[llength $faulty]} {
  lappend problems "groups incomplete beyond the used spares [summary $faulty]"
}

# Report the spares left
set by_kind {}
foreach {kind cell count} $spare_mix {
  lappend by_kind "$kind [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]"
}
puts "spares-1.3: free spares by kind: [join $by_kind {, }]"
puts "spares-1.3: $free_total of [expr {$per_group * [dict size $groups]}] spares free, [dict size $used] used"

# Find each logic cell's nearest complete group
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

if {![llength $centres]} {
  fail "no complete group to measure the spread"
}
set search_start [clock milliseconds]
set reach [expr {$spare_reach * $dbu}]
set worst -1.0
set uncovered {}
foreach {name x y} $logic {
  lassign [nearest_group $x $y $centres] distance group
  if {$distance > $reach} {
    lappend uncovered [list $name [expr {$x / $dbu}] [expr {$y / $dbu}] $group [expr {$distance / $dbu}]]
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_cell $name
    set worst_group $group
  }
}
set worst_um [format %.2f [expr {$worst / $dbu}]]
puts "spares-1.3: farthest logic cell $worst_cell, $worst_um um from $worst_group, in\
  [expr {[clock milliseconds] - $search_start}] ms"

# List the logic cells beyond reach, the farthest first
set uncovered [lsort -real -decreasing -index 4 $uncovered]
set first {}
foreach cell [lrange $uncovered 0 4] {
  lassign $cell name x y group distance
  lappend first [format "%s %.2f um from %s" $name $distance $group]
}
puts "spares-1.3: [llength $uncovered] logic cells without a complete group within $spare_reach um\
  [expr {[llength $first] ? "([join $first {, }])" : ""}]"
if {[info exists ::env(LIST_OUT)]} {
  file mkdir [file dirname $::env(LIST_OUT)]
  set handle [open $::env(LIST_OUT) w]
  puts $handle "# Generated by scripts/check_spares_1_3.tcl from $database"
  puts $handle "name,x_um,y_um,nearest_group,distance_um"
  foreach cell $uncovered {
    lassign $cell name x y group distance
    puts $handle [format "%s,%.3f,%.3f,%s,%.3f" $name $x $y $group $distance]
  }
  close $handle
  puts "spares-1.3: wrote $::env(LIST_OUT)"
}

if {[llength $problems]} {
  fail [join $problems "; "]
}
puts "spares-1.3: PASS ($complete of [dict size $groups] groups complete, $free_total spares free,\
  [llength $uncovered] logic cells beyond reach $spare_reach um)"
exit 0
