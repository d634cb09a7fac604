# cells of a spare group, by kind: RVT, and the sizes that the levels use most
# outside the thin cells that the platform bars
set spare_masters {
  dff   DFFHQNx1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R

# clock leaves of the spare flip-flops: distance from the leaf buffer in um,
# and the worst clock pin slew of the leaf at SS in ps
set spare_clock_port core_clk
set spare_leaf_reach 25.0
set spare_leaf_slew 60.0
