# Wave packer hand-off views

source flow/setup.tcl
source flow/checks.tcl

set view $::env(VIEW)
set views $::env(HANDOFF)
file mkdir $views

read_db $flow_dir/final/wave_packer.odb

# Write the netlist and extract the routed wires
# This runs in a session of its own, because extraction drops the router's
# patch wires from the database that it reads. ASAP7 has one set of
# extraction rules, so the one SPEF serves every corner.
if {$view eq "netlist"} {
  read_corner_libraries typical
  set_wires
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/wave_packer.v
  puts "views: wrote $views/wave_packer.v"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/wave_packer.spef
  puts "views: wrote $views/wave_packer.spef"
  exit
}

# Write the timing model of one mode and corner
# The port drivers are left out, because the model would count the clock
# port's driver into every arc. One corner is loaded in each session, because
# with several loaded the fast model takes the slow clock-to-output delays.
if {$view eq "liberty"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  read_corner_libraries $corner
  set_wires
  read_spef $views/wave_packer.spef
  set ::clock_tree_built 1
  set ::timing_view 1
  set ::test_controls_free 0
  read_sdc constraints/wave_packer_$mode.sdc
  write_timing_model -library_name wave_packer_${mode}_$corner $views/wave_packer_${mode}_$corner.lib
  puts "views: wrote $views/wave_packer_${mode}_$corner.lib"
  exit
}

# Write the stand-alone constraints of one mode
# All three corners are loaded, so that the reference register of each port
# budget is the one nearest the mean clock arrival at every corner. The
# drivers and loads are kept, so that the file times the block as sign-off
# does.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_corner_libraries {slow typical fast}
  set_wires
  foreach corner {slow typical fast} {
    read_spef -corner $corner $views/wave_packer.spef
  }
  set ::clock_tree_built 1
  set ::timing_view 0
  set ::test_controls_free 0
  read_sdc constraints/wave_packer_$mode.sdc
  set written $views/wave_packer_$mode.sdc.raw
  write_sdc -no_timestamp -digits 4 $written

  # Spell out the derates and drop repeats
  # write_sdc merges equal cell and net derates into one line without a type,
  # which other timers read differently, and repeats the memory derate once
  # for each corner's copy of its library.
  set handle [open $written]
  set lines {}
  set seen {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side value]} {
      lappend lines "set_timing_derate -cell_delay $side $value" "set_timing_derate -net_delay $side $value"
      continue
    }
    if {[regexp {^set_.*[^\\]$} $line] && [dict exists $seen $line]} continue
    dict set seen $line 1
    lappend lines $line
  }
  close $handle
  file delete $written
  set body [join $lines \n]
  if {[regexp {source |at_mean_arrival|\$} [regsub -all {\{[^\}]*\}} $body {}]]} {
    utl::error FLW 60 "the written constraints of $mode still call a procedure or a variable"
  }
  foreach needed {create_clock set_clock_uncertainty set_timing_derate set_input_delay set_output_delay
                  set_driving_cell set_load set_max_delay set_false_path set_case_analysis} {
    if {![string match "*$needed *" $body]} {
      utl::error FLW 61 "the written constraints of $mode have no $needed"
    }
  }
  set handle [open $views/wave_packer_$mode.sdc w]
  puts $handle "# Wave packer constraints, $mode mode"
  puts $handle "# Written from $flow_dir/final/wave_packer.odb and constraints/wave_packer_$mode.sdc."
  puts $handle "# Times in ps and capacitances in fF, the units of the ASAP7 Liberty. The drivers"
  puts $handle "# are BUFx2_ASAP7_75t_R of asap7sc7p5t_INVBUF_RVT. Each port budget counts from the"
  puts $handle "# clock at the register named by -reference_pin, the one nearest the mean arrival."
  puts $handle "# The two clocks are asynchronous. Every path between them ends on a synchronizer or"
  puts $handle "# on data held until a synchronized handshake takes it, so it is bounded by one core"
  puts $handle "# period without clock latency and has no hold check. Each reset pin is bounded by"
  puts $handle "# one period of its own clock and has no hold check, since it is released through a"
  puts $handle "# synchronizer."
  puts $handle ""
  puts -nonewline $handle $body
  close $handle
  puts "views: wrote $views/wave_packer_$mode.sdc"
  exit
}

utl::error FLW 62 "unknown view $view, expected netlist, liberty or sdc"
