# Hand-off views loaded by their consumers

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(HANDOFF)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set process [dict get {slow SS typical TT fast FF} $corner]

proc fail {message} {
  puts "handoff-load: FAIL ($message)"
  exit 1
}

proc read_cell_libraries {} {
  global platform process
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
                   OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz
                   SEQ_${vt}_${process}_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
}

# Load the abstract, the timing models and the netlist in OpenROAD
# The netlist is linked on the kit's cells, and the ports of the abstract,
# of each timing model and of the netlist are compared by name.
if {[info commands read_lef] ne ""} {
  set_thread_count 4
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach library {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_32x46} {
    read_lef $platform/lef/$library.lef
  }
  read_lef -library $views/wave_packer.lef
  set master [[ord::get_db] findMaster wave_packer]
  if {$master eq "NULL"} {
    fail "the abstract defines no wave_packer"
  }
  set abstract [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  puts "handoff-load: abstract wave_packer [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
    [llength $abstract] pins, class [$master getType]"

  foreach model [lsort [glob -nocomplain $views/wave_packer_*_*.lib]] {
    read_liberty $model
    set cell [lindex [get_lib_cells -quiet [file rootname [file tail $model]]/wave_packer] 0]
    if {$cell eq ""} {
      fail "$model has no cell wave_packer"
    }
    # Buses are listed beside their bits, so only the bits are compared.
    set names [lmap port [get_lib_pins -of_objects $cell] {get_name $port}]
    set ports [lsort [lmap name $names {
      expr {[lsearch -glob $names "$name\\\[*"] >= 0 || $name in {VDD VSS} ? [continue] : $name}
    }]]
    set signals [lsearch -all -inline -not -regexp $abstract {^(VDD|VSS)$}]
    if {$ports ne $signals} {
      fail "$model has [llength $ports] pins, the abstract [llength $signals] signal pins, and they differ"
    }
    puts "handoff-load: [file tail $model] read, its [llength $ports] pins match the abstract"
  }

  read_cell_libraries
  read_verilog $views/wave_packer.v
  link_design wave_packer
  set block [ord::get_db_block]
  set terminals [lsort [lmap terminal [$block getBTerms] {$terminal getName}]]
  if {$terminals ne [lsearch -all -inline -not -regexp $abstract {^(VDD|VSS)$}]} {
    fail "the netlist has [llength $terminals] ports, which differ from the abstract's signal pins"
  }
  puts "handoff-load: wave_packer.v linked, [llength [$block getInsts]] instances, [llength $terminals] ports as in the abstract"
  puts "handoff-load: every view loaded in openroad"
  exit 0
}

# Time the netlist with its parasitics and one mode's constraints in OpenSTA
set mode $::env(MODE)
read_cell_libraries
read_verilog $views/wave_packer.v
link_design wave_packer
read_spef $views/wave_packer.spef
read_sdc $views/wave_packer_$mode.sdc
report_parasitic_annotation -report_unannotated
report_checks -path_delay min_max -format full_clock_expanded -digits 1
report_wns
report_tns
puts "handoff-load: netlist, SPEF and $mode constraints loaded in sta at the $corner corner"
exit 0
