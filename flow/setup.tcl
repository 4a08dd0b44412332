# Wave packer tool setup

set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}

# Read the kit
# LVT and RVT carry the logic. SLVT is read by the later repair stages only.
proc read_kit {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_32x46.lef
  read_libraries
}

# Read the slow-corner Liberty
proc read_libraries {} {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   SEQ_${vt}_SS_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
}

# Restrict the cells repair may use
# The x1p and xp cells crowd pin access. DFFHQx4 has no scan twin.
proc set_cell_restrictions {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
}

# Set wire parasitics and layers
# The platform's capacitance of M3, M4, M5 and M7 is 8% to 24% below what the
# extraction rules give on the routed wires of run r07. Global routing
# estimates then missed about 18 ps on the reuse lookup's long lane nets, so
# those layers take the values fitted on r07's extracted nets.
proc set_wires {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.66E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.09E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.90E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.82E-01
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Read the Liberty of the slow and fast corners
# SLVT is read as well, but only setup repair may use it (set_slvt_use).
proc read_corner_libraries {{corners {slow fast}}} {
  global platform
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
                     OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz
                     SEQ_${vt}_${process}_nldm_220123.lib} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[subst $group]
      }
    }
    # The memory has one view, which the constraints derate by 10%.
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
  }
}

# Allow or bar SLVT cells
proc set_slvt_use {allowed} {
  if {$allowed} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_cell_restrictions
  } else {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
}

# Fill the rows with decap and filler cells
# A gap takes fill of the flavour beside it, so all three are offered. Taps
# stay where they are.
proc fill_rows {} {
  set fillers {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
}
