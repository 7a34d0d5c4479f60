# ============================================================================
# spare_mix.tcl : cell mix of one spare group
# ============================================================================

# Master and count of each role, in placement order
set spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_mux2_2    1
  sg13g2_xor2_1    1
  sg13g2_a21oi_2   1
  sg13g2_o21ai_1   1
  sg13g2_nand2_2   3
  sg13g2_nor2_2    2
  sg13g2_inv_4     2
  sg13g2_buf_4     2
}
set spare_roles {
  sg13g2_sdfrbpq_1 flop
  sg13g2_mux2_2    mux
  sg13g2_xor2_1    xor
  sg13g2_a21oi_2   aoi
  sg13g2_o21ai_1   oai
  sg13g2_nand2_2   nand
  sg13g2_nor2_2    nor
  sg13g2_inv_4     inv
  sg13g2_buf_4     buf
}

# Tie cells and the inputs they hold
# The flops' RESET_B and the NAND inputs go high, every other input low. The
# Liberty's fanout limit of 8 sets the inputs per tie cell.
set spare_tie_low   {sg13g2_tielo L_LO}
set spare_tie_high  {sg13g2_tiehi L_HI}
set spare_tie_fanout 8
set spare_high_pins {
  sg13g2_sdfrbpq_1 {RESET_B}
  sg13g2_nand2_2   {A B}
}
