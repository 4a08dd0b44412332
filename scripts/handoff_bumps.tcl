# Bump to grid table

source flow/setup.tcl
source scripts/handoff_pads.tcl

set database $flow_dir/final/wave_packer.odb
set views $::env(HANDOFF)
set table $views/wave_packer_bumps.csv

puts "handoff-bumps: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Write one row per pad piece and per V8 array
# A V8 array row gives its centre, which is the feed point on M9, and the M8
# strap that it lands on.
set bumps [bump_pads $block]
set problems 0
set handle [open $table w]
puts $handle "bump,net,bump_x_um,bump_y_um,shape,layer,x1_um,y1_um,x2_um,y2_um,feed_x_um,feed_y_um,cuts,strap_y1_um,strap_y2_um"
foreach bump $bumps {
  set name [dict get $bump name]
  set net [dict get $bump net]
  set head [list $name $net [microns [dict get $bump x]] [microns [dict get $bump y]]]
  foreach rect [dict get $bump pieces] {
    puts $handle [join [concat $head pad M9 [lmap value $rect {microns $value}] {"" "" "" "" ""}] ,]
  }
  set cuts 0
  foreach array [dict get $bump arrays] {
    lassign $array rect origin count strap
    if {$strap eq ""} {
      puts "handoff-bumps: $name has a V8 array at [microns [lindex $origin 0]], [microns [lindex $origin 1]] on no M8 strap of $net"
      incr problems
      continue
    }
    puts $handle [join [concat $head via V8 [lmap value $rect {microns $value}] \
      [microns [lindex $origin 0]] [microns [lindex $origin 1]] $count \
      [microns [lindex $strap 1]] [microns [lindex $strap 3]]] ,]
    incr cuts $count
  }
  set pieces [llength [dict get $bump pieces]]
  set arrays [llength [dict get $bump arrays]]
  if {!$pieces || !$arrays} {
    puts "handoff-bumps: $name has $pieces pad pieces and $arrays V8 arrays"
    incr problems
  }
  puts "handoff-bumps: $name $net at [microns [dict get $bump x]], [microns [dict get $bump y]]:\
    $pieces M9 pieces, $arrays V8 arrays with $cuts cuts onto [llength [dict get $bump straps]] M8 straps"
}
close $handle
if {$problems} {
  puts "handoff-bumps: FAIL ($problems problems in $database)"
  exit 1
}
puts "handoff-bumps: wrote $table"
exit 0
