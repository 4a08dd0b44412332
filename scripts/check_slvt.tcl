# SLVT share check

set database build/flow/final/wave_packer.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set limit 32.0

proc fail {message} {
  puts "slvt: FAIL ($message)"
  exit 1
}

puts "slvt: reading $database"
if {![file exists $database]} {
  fail "no database $database"
}
if {[catch {read_db $database} message]} {
  fail "could not read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# Count logic cells and spares by threshold flavour
# Taps, fill, decap and the memories carry no logic, so they are left out of
# both the count and the total. Spares and their tie cells (spare_gNN_...)
# are counted apart from the logic cells, and the share must hold both over
# the logic cells alone and over the logic cells with the spares.
set counts [dict create L 0 R 0 SL 0]
set spares [dict create L 0 R 0 SL 0]
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr unknown $name
  } elseif {[string match spare_g* [$inst getName]]} {
    dict incr spares $flavour
  } else {
    dict incr counts $flavour
  }
}
if {[dict size $unknown]} {
  fail "[dict size $unknown] masters of no known flavour: [lrange [dict keys $unknown] 0 4]"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set spare_total [tcl::mathop::+ {*}[dict values $spares]]
if {$total == 0} {
  fail "no logic cells in $database"
}

# Report each flavour and the shares
puts "slvt: $total logic cells, $spare_total spares and their tie cells counted apart,\
  $left_out taps, fill, decap and macros left out"
foreach flavour {L R SL} {
  set count [dict get $counts $flavour]
  puts [format "slvt:   %-2s %7d  %6.2f%%   spares %5d" $flavour $count [expr {100.0 * $count / $total}] \
    [dict get $spares $flavour]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set spare_share [expr {100.0 * ([dict get $counts SL] + [dict get $spares SL]) / ($total + $spare_total)}]
if {$spare_total} {
  puts [format "slvt: %.2f%% SLVT over the logic cells and the spares" $spare_share]
}
if {$share > $limit} {
  fail [format "SLVT on %.2f%% of logic cells, limit %.0f%%" $share $limit]
}
if {$spare_share > $limit} {
  fail [format "SLVT on %.2f%% of logic cells and spares, limit %.0f%%" $spare_share $limit]
}
puts [format "slvt: PASS (%.2f%% SLVT, limit %.0f%%)" $share $limit]
exit 0
