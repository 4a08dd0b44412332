# Static IR drop at the peak workload

source flow/setup.tcl

set database $flow_dir/final/wave_packer.odb
set views $::env(HANDOFF)
set dump $::env(WORKLOAD_VCD)
set macro_liberty $::env(MACRO_LIBERTY)
set ir_dir $views/ir
set supply 0.7
set macro_watts 1.2e-3
set limit_pct 3.0
set margin 1.25

proc fail {message} {
  puts "ir: FAIL ($message)"
  exit 1
}

foreach file [list $database $views/wave_packer.spef $dump $macro_liberty] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
file mkdir $ir_dir
puts "ir: reading $database"
read_db $database

# Read the typical corner
# The memories take the copy of their view without power tables, and each is
# given its specified 1.2 mW on top further down.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz
                 OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz
                 SEQ_${vt}_TT_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $macro_liberty
set_wires

# Give M8 and M9 the resistance that the flow uses
# The grid analysis takes each layer's resistance from these settings, and the
# kit's own stop at M7.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $views/wave_packer.spef

# Read the functional constraints with their drivers and loads
set ::clock_tree_built 1
set ::timing_view 0
set ::test_controls_free 0
read_sdc constraints/wave_packer_func.sdc

# Read the activity of the workload window
# The dump names nets, so it is first rewritten with the pins of each net.
set pin_map [file rootname $dump]_pins.txt
set handle [open $pin_map w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set pins [lmap iterm [$net getITerms] {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }]
  foreach terminal [$net getBTerms] {
    lappend pins [$terminal getName]
  }
  puts $handle "[string map {\\ {}} [$net getName]] [join $pins]"
}
close $handle
set pin_dump [file rootname $dump]_pins.vcd
puts "ir: renaming the nets of $dump to their pins"
puts [exec python3 scripts/ir_vcd_pins.py $dump $pin_map $pin_dump]
puts "ir: reading $pin_dump"
read_vcd -scope wave_packer_tb/dut $pin_dump
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]

# Report the power
utl::teeStringBegin
report_power -digits 4
set report [utl::teeStringEnd]
set handle [open $ir_dir/power.rpt w]
puts $handle [string trim $report]
close $handle
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total

# Give each memory its 1.2 mW
# The copy of the view keeps the power of the nets that the memory drives and
# its leakage, which are counted beside the specified figure.
set macros [get_cells -filter "ref_name == fakeregfile_32x46" *]
set macro_total 0.0
set macro_names {}
foreach macro $macros {
  dict set macro_names [get_full_name $macro] 1
  lassign [sta::instance_power $macro [sta::cmd_scene]] macro_internal macro_switching macro_leakage macro_power
  set power [expr {$macro_power + $macro_watts}]
  set_pdnsim_inst_power -inst [get_full_name $macro] -power $power
  set macro_total [expr {$macro_total + $power}]
}
set total [expr {$total + [llength $macros] * $macro_watts}]
puts [format "ir: power %.2f mW at TT, of which the %d memories %.2f mW" \
  [expr {$total * 1e3}] [llength $macros] [expr {$macro_total * 1e3}]]

# Solve each rail fed at its bump pads
# The supply pins of the block are exactly the M9 pad pieces under the bumps,
# so the rails are fed over the whole of each pad and nowhere else.
set results {}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  utl::teeStringBegin
  analyze_power_grid -net $net -error_file $ir_dir/$net.errors.rpt -voltage_file $ir_dir/$net.voltage.csv
  set log [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)} $log]} {
    fail "no worst drop in the report of $net"
  }

  # Find the worst pin, and the worst pin of a standard cell
  # A memory draws its current at one point of the grid, so the worst pin of
  # a rail is usually a memory's. The worst cell shows the drop at the rails.
  set handle [open $ir_dir/$net.voltage.csv]
  gets $handle
  set sign [expr {$net eq "VDD" ? -1 : 1}]
  set worst {}
  foreach kind {any cell} {
    dict set worst $kind [list -1e9 {}]
  }
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set level [expr {$sign * $voltage}]
    if {$level > [lindex [dict get $worst any] 0]} {
      dict set worst any [list $level [list $instance $x $y $voltage]]
    }
    if {$level > [lindex [dict get $worst cell] 0] && ![dict exists $macro_names $instance]} {
      dict set worst cell [list $level [list $instance $x $y $voltage]]
    }
  }
  close $handle
  foreach kind {any cell} {
    lassign [lindex [dict get $worst $kind] 1] instance x y voltage
    set master [[[ord::get_db_block] findInst $instance] getMaster]
    set pin_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    dict set results $net $kind [list $pin_drop $instance [$master getName] $x $y]
    puts [format "ir: %s %s drop %.2f mV (%.2f%%) at %s (%s at %s, %s um)" $net \
      [expr {$kind eq "any" ? "worst" : "worst cell"}] [expr {$pin_drop * 1e3}] [expr {100 * $pin_drop / $supply}] \
      $instance [$master getName] $x $y]
  }
}

# Write the report
set allowed [expr {$limit_pct / $margin}]
set handle [open $ir_dir/wave_packer_ir.rpt w]
puts $handle "Static IR drop of wave_packer at the peak workload"
puts $handle ""
puts $handle "Database     $database"
puts $handle "Parasitics   $views/wave_packer.spef (signal nets, for the power)"
puts $handle "Activity     $dump, scope wave_packer_tb/dut"
puts $handle "             the bench's +test=workload run on the hand-off netlist, over its throughput window"
set run_log [file join [file dirname $dump] run.log]
if {[file exists $run_log]} {
  set handle_log [open $run_log]
  foreach line [split [read $handle_log] \n] {
    if {[regexp {^ir-workload: window (opens|closes) at (\S+) ns} $line -> edge time]} {
      set window($edge) $time
    }
  }
  close $handle_log
  if {[info exists window(opens)] && [info exists window(closes)]} {
    puts $handle [format "Window       %s ns to %s ns of the run, %.3f ns" $window(opens) $window(closes) \
      [expr {$window(closes) - $window(opens)}]]
  }
}
puts $handle "Corner       TT, $supply V, constraints/wave_packer_func.sdc with its drivers and loads"
puts $handle "Feeds        each rail at its M9 bump pads (the block's supply pins), nowhere else"
puts $handle ""
puts $handle "This is an estimate. Each fakeregfile_32x46 counts 1.2 mW, the specification's"
puts $handle "figure, on an abstract model that has no power tables and no layout of its own."
puts $handle ""
regexp {vcd\s+(\d+)} $annotation -> annotated
regexp {unannotated\s+(\d+)} $annotation -> unannotated
puts $handle "Pins         $annotated with activity from the dump, $unannotated without, which take propagated activity"
puts $handle ""
puts $handle [format "%-40s %10s" "Power at TT (mW)" ""]
puts $handle [format "%-40s %10.3f" "report_power (power.rpt)" [expr {($total - [llength $macros] * $macro_watts) * 1e3}]]
puts $handle [format "%-40s %10.3f" "  internal" [expr {$internal * 1e3}]]
puts $handle [format "%-40s %10.3f" "  switching" [expr {$switching * 1e3}]]
puts $handle [format "%-40s %10.3f" "  leakage, memories included" [expr {$leakage * 1e3}]]
puts $handle [format "%-40s %10.3f" "memories, [llength $macros] x [expr {$macro_watts * 1e3}]" [expr {[llength $macros] * $macro_watts * 1e3}]]
puts $handle [format "%-40s %10.3f" "total" [expr {$total * 1e3}]]
puts $handle [format "%-40s %10.3f" "given to the memories in the grid" [expr {$macro_total * 1e3}]]
puts $handle ""
puts $handle "The limit is $limit_pct% per rail at $margin times this power ([format %.1f [expr {$margin * $total * 1e3}]] mW),"
puts $handle "which is [format %.1f $allowed]% at this power. Static drop is linear in the current."
puts $handle ""
puts $handle [format "%-5s %-6s %9s %7s %9s  %-28s %-22s %9s %9s" rail pin "drop (mV)" "(%)" "at 1.25x" \
  instance cell "x (um)" "y (um)"]
set worst_pct 0
dict for {net kinds} $results {
  dict for {kind entry} $kinds {
    lassign $entry drop instance master x y
    set pct [expr {100 * $drop / $supply}]
    set worst_pct [expr {max($worst_pct, $pct)}]
    puts $handle [format "%-5s %-6s %9.2f %7.2f %8.2f%%  %-28s %-22s %9.3f %9.3f" $net \
      [expr {$kind eq "any" ? "worst" : "cell"}] [expr {$drop * 1e3}] $pct [expr {$pct * $margin}] \
      $instance $master $x $y]
  }
}
puts $handle ""
puts $handle "Drop maps: VDD.voltage.csv and VSS.voltage.csv (every supply pin), ir_map.png"
close $handle
puts "ir: wrote $ir_dir/wave_packer_ir.rpt"
puts [format "ir: worst rail %.2f%% against %.1f%% at this power" $worst_pct $allowed]
exit 0
