# Wave packer final database

source flow/setup.tcl
source flow/checks.tcl

read_db $flow_dir/eco/wave_packer.odb

# Check the filled rows and the supplies
check_cells
check_macros
check_supplies
report_design_area
report_slvt_share
puts "instances: [llength [[ord::get_db_block] getInsts]]"

file mkdir $flow_dir/final
write_db $flow_dir/final/wave_packer.odb
write_def $flow_dir/final/wave_packer.def
