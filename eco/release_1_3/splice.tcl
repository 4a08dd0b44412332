# Release 1.3 wiring splice

source flow/setup.tcl
source flow/checks.tcl

set work $flow_dir/route

puts "splice: reading $flow_dir/place/wave_packer.odb"
read_db $flow_dir/place/wave_packer.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the changed nets' wires from the routing session's DEF
# The decoder's rectangle call takes reference arguments that Tcl cannot
# pass, so the router's patches come from the DEF, in the order in which the
# wire holds them. The text of each changed net is kept for the comparison
# at the end.
proc nets_of {path names} {
  set found {}
  set handle [open $path]
  set in_nets 0
  set name ""
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      if {[lsearch -exact $names $name] < 0} {
        set name ""
      }
    }
    if {$name ne ""} {
      dict append found $name "$line\n"
    }
  }
  close $handle
  return $found
}
array set patches {}
set routed_text {}
proc read_routed {path list} {
  global patches routed_text
  set handle [open $list]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set text [nets_of $path $names]
  foreach name $names {
    if {![dict exists $text $name]} {
      utl::error FLW 132 "net $name of $list is not in $path"
    }
    set net_text [dict get $text $name]
    dict set routed_text $name $net_text
    set patches($name) {}
    foreach {match x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $net_text] {
      lappend patches($name) [list $x1 $y1 $x2 $y2]
    }
  }
  return $names
}

# Copy one wire opcode by opcode
# Junction numbers of the routed wire are mapped to those that the encoder
# gives back, and pins, vias and layers are found again by name.
proc copy_wire {net source} {
  global block tech patches
  set name [$net getName]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$source getWire]
  array set junctions {}
  set type ROUTED
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 {
        set type [$decoder getWireType]
        $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] $type
      }
      1 {
        $encoder newPath $junctions([$decoder getJunctionValue]) $type
      }
      4 {
        lassign [$decoder getPoint] x y
        set junctions([$decoder getJunctionId]) [$encoder addPoint $x $y]
      }
      5 {
        lassign [$decoder getPoint_ext] x y ext
        set junctions([$decoder getJunctionId]) [$encoder addPoint $x $y $ext]
      }
      6 {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          utl::error FLW 133 "net $name uses via [[$decoder getVia] getName], which the database lacks"
        }
        set junctions([$decoder getJunctionId]) [$encoder addVia $via]
      }
      7 {
        set junctions([$decoder getJunctionId]) [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      }
      8 {
        if {![llength $patches($name)]} {
          utl::error FLW 134 "net $name has more patches in its wire than in the DEF"
        }
        $encoder addRect {*}[lindex $patches($name) 0]
        set patches($name) [lrange $patches($name) 1 end]
      }
      9 {
        set pin [$decoder getITerm]
        set iterm [[$block findInst [[$pin getInst] getName]] findITerm [[$pin getMTerm] getName]]
        $encoder addITerm $iterm
      }
      default {
        utl::error FLW 135 "net $name holds wire opcode $opcode, which the splice does not copy"
      }
    }
  }
  $encoder end
  if {[llength $patches($name)]} {
    utl::error FLW 136 "net $name has fewer patches in its wire than in the DEF"
  }
}

set names [read_routed $work/routed.def $work/routed.txt]
set scratch [odb::dbDatabase_create]
odb::read_db $scratch $work/routed.odb
set scratch_block [[$scratch getChip] getBlock]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 137 "net $name of the routing session is not in the database"
  }
  set source [$scratch_block findNet $name]
  if {$source eq "NULL" || [$source getWire] eq "NULL"} {
    utl::error FLW 138 "net $name has no routed wire"
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 139 "net $name is already routed"
  }
  copy_wire $net $source
}
odb::dbDatabase_destroy $scratch
puts "splice: [llength $names] nets spliced"

# Compare the spliced nets with the routed ones
# Both DEFs come from the same writer, so every changed net's text must match.
write_def $work/wave_packer.def
set spliced_text [nets_of $work/wave_packer.def $names]
set differ 0
dict for {name text} $routed_text {
  if {![dict exists $spliced_text $name] || [dict get $spliced_text $name] ne $text} {
    incr differ
    puts "  $name differs from the routed net"
  }
}
if {$differ || [dict size $spliced_text] != [dict size $routed_text]} {
  utl::error FLW 140 "$differ of [dict size $routed_text] nets differ after the splice"
}
puts "splice: every changed net's DEF text equals the routed one"

if {![design_is_routed]} {
  utl::error FLW 141 "the design has unrouted nets after the splice"
}
check_antennas -report_file $work/antenna.rpt

write_db $work/wave_packer.odb
puts "splice: wrote $work/wave_packer.odb"
