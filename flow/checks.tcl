# Wave packer flow checks

# Read the constraints and fail on any warning
# The test controls stay free, so that shift paths get hold repair as well.
proc read_constraints {} {
  set ::test_controls_free 1
  utl::teeStringBegin
  set failed [catch {read_sdc constraints/wave_packer_func.sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "constraints could not be read: $message"
  }
  set warnings [regexp -all -inline -line {^.*(WARNING|ERROR) STA-.*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 2 "constraints name objects that do not exist or are not accepted:\n[join $warnings \n]"
  }
  puts "check constraints: read without warnings"
}

# Fail on unconstrained endpoints, unclocked registers and loops
# Inputs without an input delay are left out, because the resets are bounded
# by set_max_delay instead.
proc check_constraints {} {
  utl::teeStringBegin
  set failed [catch {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks} message]
  set log [string trim [utl::teeStringEnd]]
  if {$failed} {
    utl::error FLW 3 "check_setup could not run: $message"
  }
  if {$log ne ""} {
    utl::error FLW 4 "check_setup found problems:\n$log"
  }
  puts "check constraints: every endpoint constrained, every register clocked"
}

# Fail on a macro that is unplaced, off the grid, outside the die or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 12} {
    utl::error FLW 5 "found [llength $macros] macros, expected 12"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      utl::error FLW 6 "macro $name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      utl::error FLW 7 "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 8 "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
          [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        utl::error FLW 9 "macro $name overlaps [$other getName]"
      }
    }
  }
  puts "check macros: [llength $macros] placed inside the die, on the grid, without overlap"
}

# Fail on a supply pin without a net or a grid that does not reach every cell
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 10 "$open supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      utl::error FLW 11 "check_power_grid failed on $net: $message"
    }
  }
  puts "check supplies: every supply pin on its net, VDD and VSS grids connected"
}

# Fail on an illegal standard cell placement
proc check_cells {} {
  if {[catch {check_placement -verbose} message]} {
    utl::error FLW 12 "check_placement failed: $message"
  }
  puts "check cells: placement legal"
}

# Measure the clock arrival at the registers and at the memories
# Insertion is the mean arrival at the registers and skew their spread, the
# measure of the constraints' port budgets. Each memory clock pin is given
# against that mean. The result holds, for each clock and corner, a list of
# register count, mean, lowest and highest arrival, and the memory offsets.
proc measure_clock_arrivals {} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set figures {}
  dict for {clock pins} $arrivals {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set figures $clock $corner [list [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] {}]
    }
  }
  foreach pin [get_pins -quiet {u_*_bank_*.u_macro/rclk u_*_bank_*.u_macro/wclk}] {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        if {![dict exists $figures $clock $corner]} continue
        set entry [dict get $figures $clock $corner]
        set offsets [lindex $entry 4]
        lappend offsets [expr {$time * 1e12 - [lindex $entry 1]}]
        dict set figures $clock $corner [lreplace $entry 4 4 $offsets]
      }
    }
  }
  return $figures
}

# Report the clock arrival at the registers and at the memories
proc report_clock_arrivals {} {
  dict for {clock corners} [measure_clock_arrivals] {
    dict for {corner entry} $corners {
      lassign $entry count mean low high offsets
      puts [format "clock %s at %s: %d registers, insertion %.1f ps (%.1f to %.1f), skew %.1f ps" \
        $clock $corner $count $mean $low $high [expr {$high - $low}]]
      if {[llength $offsets]} {
        puts [format "memory clock pins of %s at %s: %d, %.1f to %.1f ps from the register mean" \
          $clock $corner [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      }
    }
  }
}

# Report the share of SLVT instances
# Fill, decap and tap cells and the memories are left out of the count.
proc report_slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [[$inst getMaster] isBlock]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  puts [format "slvt share: %d of %d instances, %.2f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
}
