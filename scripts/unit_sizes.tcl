# Unit sizes

yosys -import

set out_dir [expr {[info exists ::env(UNIT_SIZES_DIR)] ? $::env(UNIT_SIZES_DIR) : "build/unit_sizes"}]
file mkdir $out_dir

# Gather the libraries of the flow's synthesis
# These are the slow corner LVT and RVT files in the flow's order, with the memory last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libs $lib_dir/fakeregfile_32x46.lib

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}

# Keep the Makefile's DONT_USE list
set dont_use [expr {[info exists ::env(DONT_USE)] ? $::env(DONT_USE) : {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}}]
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# Read the cells and the RTL
puts "unit-sizes: reading [llength $libs] libraries and the RTL"
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set rtl [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
foreach file $rtl {
    read_verilog -defer -sv $file
}
hierarchy -check -top wave_packer

# Run the flow's coarse and fine steps without flattening
puts "unit-sizes: generic synthesis with the hierarchy kept"
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top wave_packer -run :fine {*}$synth_args
synth -top wave_packer -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Name each flop after its register, as the flow does
yosys rename -wire
opt -purge

# Map latches, flops and logic
puts "unit-sizes: mapping every module with ABC at 1111 ps"
techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_latch_L.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $out_dir/abc.constr -D 1111

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Write the netlist and the statistics
tee -o $out_dir/stat.txt stat {*}$lib_args
write_json $out_dir/unit_sizes.json
puts "unit-sizes: wrote $out_dir/stat.txt and $out_dir/unit_sizes.json"
