# Wave packer fill and final database

source flow/setup.tcl
source flow/checks.tcl

read_db $flow_dir/route/wave_packer.odb

# Fill the rows
# Taps stay where they are. A gap takes fill of the flavour beside it, so
# fill and decap cells of all three are offered.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

check_cells
check_macros
check_supplies
report_design_area
report_slvt_share
puts "instances: [llength [[ord::get_db_block] getInsts]]"

file mkdir $flow_dir/final
write_db $flow_dir/final/wave_packer.odb
write_def $flow_dir/final/wave_packer.def
