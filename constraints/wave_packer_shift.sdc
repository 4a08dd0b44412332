# Wave packer scan shift mode

set core_period 10000
set ahb_period 10000
set test_value 1

set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/wave_packer_common.sdc
