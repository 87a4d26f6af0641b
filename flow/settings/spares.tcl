# Spare cells for metal-only ECOs

# cell kinds and their masters
# The spare buffer is of drive 4, because a drive-1 gate in a pair channel
# island cannot reach an SRAM input at the channel's end within its 0.595 ns
# slew limit, and an ECO net there goes through the buffer.
set spare_masters [dict create \
  flop [dict get $scan_map sg13g2_dfrbpq_1] \
  mux2 sg13g2_mux2_1 \
  nand2 sg13g2_nand2_1 \
  nor2 sg13g2_nor2_1 \
  inv sg13g2_inv_1 \
  buf sg13g2_buf_4 \
  a21oi sg13g2_a21oi_1 \
  o21ai sg13g2_o21ai_1 \
  xor2 sg13g2_xor2_1 \
  tie sg13g2_tielo]

# Cells of each kind in an island, the tie cells not counted. Where area runs
# short, the full islands give up their xor2 and mux2 first, then their second
# flop, and last the main grid falls to three rows with a bound of 410 um.
set spare_mixes {
  full  {flop 2 mux2 1 nand2 4 nor2 4 inv 2 buf 2 a21oi 2 o21ai 2 xor2 1}
  small {flop 1 nand2 2 nor2 2 inv 1 a21oi 1 o21ai 1 buf 1}
}

# Island points in um from the core origin. The full islands sit at the
# centres of a 3 x 4 grid over the logic east of the SRAM column (x from
# 416.64 um). The small ones sit at mid-width of the column, in each pair
# channel, in the south channel above the clock trunk and in the north strip.
set spare_islands {
  main_0_0  585.44  178.13 full
  main_0_1  585.44  534.40 full
  main_0_2  585.44  890.66 full
  main_0_3  585.44 1246.93 full
  main_1_0  923.04  178.13 full
  main_1_1  923.04  534.40 full
  main_1_2  923.04  890.66 full
  main_1_3  923.04 1246.93 full
  main_2_0 1260.64  178.13 full
  main_2_1 1260.64  534.40 full
  main_2_2 1260.64  890.66 full
  main_2_3 1260.64 1246.93 full
  pair_0    208.32  203.78 small
  pair_1    208.32  511.34 small
  pair_2    208.32  818.90 small
  pair_3    208.32 1126.46 small
  south     208.32   45.00 small
  north     208.32 1347.65 small
}

# largest Manhattan distance from a spare cell to its island point (um)
set spare_island_radius 40.0
# largest Manhattan distance from a logic cell to the nearest island point (um)
set spare_max_distance 350.0
