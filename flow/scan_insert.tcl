# Wave packer scan insertion

source flow/setup.tcl
source flow/checks.tcl

read_db $flow_dir/floorplan/wave_packer.odb
read_libraries
set_cell_restrictions

set db [ord::get_db]
set block [ord::get_db_block]

# Swap every plain flop for its scan twin
# A flop keeps its name, drive and threshold flavour. The reset synchronizer
# flops have an asynchronous reset, so they are DFFASRHQN cells and stay as
# they are: no ASAP7 scan flop has one. odb cannot swap masters with other
# pins, so each flop is rebuilt in place with the same connections.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [[$inst getMaster] getName] -> drive vt]} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, SE on scan_en"

global_connect

read_constraints

file mkdir $flow_dir/scan
write_db $flow_dir/scan/wave_packer.odb
