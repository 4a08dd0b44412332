# Spare cell groups

# Mix of each group
# Kind, cell and count. The kinds name the instances (spare_gNN_KIND_K).
set spare_mix {
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2  NOR2x1_ASAP7_75t_R  1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x2_ASAP7_75t_R  1
  xnor2 XNOR2x2_ASAP7_75t_R 1
  sdfh  SDFHx1_ASAP7_75t_L  1
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}

# Tie cells of each group
# Two tie-low cells (spare_gNN_tie_K, on nets spare_gNN_tie_net_K) hold
# every spare input of the group, about half each. A net may not take its
# cell's name, since one Verilog module cannot declare both.
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_ties 2

# Group grid
# Group points sit on every other point of a square grid of spare_pitch, so
# that each point serves a diamond of Manhattan radius spare_pitch. The grid
# starts spare_offset in from the core's south-west corner.
set spare_pitch 12.5
set spare_offset 6.25
set spare_reach 15.0

# A group whose centre lands farther than this from its point is placed
# again, steered back to it. Each point serves a diamond of Manhattan radius
# spare_pitch, so a centre within spare_margin keeps every cell within reach.
set spare_margin [expr {$spare_reach - $spare_pitch}]
