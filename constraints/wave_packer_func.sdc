# Wave packer functional mode

set core_period 1111
set ahb_period 2500

# Sign-off holds scan_en and test_mode at 0 in this mode. The flow sets
# ::test_controls_free before reading the file, so that the shift paths are
# timed beside the functional ones and get their hold repair too.
if {[info exists ::test_controls_free] && $::test_controls_free} {
  set test_value free
} else {
  set test_value 0
}

# Synthesis reads a copy of this file from its results folder, so the shared
# file is also looked for under the project's constraints folder.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/wave_packer_common.sdc]} {
  set constraints_dir [file normalize constraints]
}
source $constraints_dir/wave_packer_common.sdc
