# SLVT share failing input with the spares

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(DATABASE)
set db [ord::get_db]
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Sort the instances into logic cells and spares
set logic {}
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[string match spare_g* [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend logic $inst
  }
}
if {![llength $spares]} {
  puts "slvt-spares-bad: FAIL (no spares in $::env(DATABASE))"
  exit 1
}

# Swap logic cells to SLVT up to just under the limit
# The logic cells alone then pass, and only the spares, all swapped to SLVT
# as well, take the share over the limit.
proc swap_to_slvt {inst} {
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  return 1
}
set slvt 0
foreach inst $logic {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set wanted [expr {int(0.319 * [llength $logic])}]
foreach inst $logic {
  if {$slvt >= $wanted} break
  incr slvt [swap_to_slvt $inst]
}
set swapped 0
foreach inst $spares {
  incr swapped [swap_to_slvt $inst]
}
puts "slvt-spares-bad: $slvt of [llength $logic] logic cells and $swapped of [llength $spares] spares on SLVT"
write_db $::env(BAD_DATABASE)
puts "slvt-spares-bad: wrote $::env(BAD_DATABASE)"
