# Cells that the kit update bans

set banned_cells {
  sg13g2_mux4_1
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1
  sg13g2_a22oi_1
  sg13g2_a221oi_1
}
