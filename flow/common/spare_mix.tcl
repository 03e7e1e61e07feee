# Spare cell mix

# One cluster: kind, kit cell, count
# A mux is built from an AO22 and a spare inverter on its select, so the
# cluster holds two small inverters and two AO22.
set spare_mix {
  inv_x2 INVx2_ASAP7_75t_R    2
  inv_x4 INVx4_ASAP7_75t_R    1
  buf_x2 BUFx2_ASAP7_75t_R    1
  buf_x4 BUFx4_ASAP7_75t_R    1
  nand2  NAND2x1_ASAP7_75t_R  2
  nor2   NOR2x1_ASAP7_75t_R   2
  and2   AND2x2_ASAP7_75t_R   1
  or2    OR2x2_ASAP7_75t_R    1
  xor2   XOR2x1_ASAP7_75t_R   1
  ao22   AO22x1_ASAP7_75t_R   2
  oa22   OA22x2_ASAP7_75t_R   1
  aoi22  AOI22x1_ASAP7_75t_R  1
  oai22  OAI22x1_ASAP7_75t_R  1
  sdfh   SDFHx1_ASAP7_75t_R   2
  tiehi  TIEHIx1_ASAP7_75t_R  1
  tielo  TIELOx1_ASAP7_75t_R  1
}

# Tie cell that holds the spares' inputs low
set spare_tieoff_master TIELOx1_ASAP7_75t_R

# Revision register bits, one kept tie cell each
# Each has a spare tie of the other value within this many um.
set revision_tie_pattern {*u_revision.*u_tie.*u_cell}
set revision_spare_distance 5.0
