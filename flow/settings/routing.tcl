# Global and detailed routing

# Crowding Metal2 slows detailed routing most, so it gives up the most
# capacity at global route. The SRAM channel mouths overflowed at 0.65 and
# 0.5 on Metal2 and Metal3 (497 after the tree), at 0.45 and 0.3 (45) and at
# 0.4 and 0.25 (19), and antenna repair then crawled through its reroutes.
set layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}

# Setup repair on the global routes removes no buffer. With the sized clock
# tree, the first buffer it removed made the incremental router fail
# (GRT-0228, an edge usage of 65535 at gcell 229, 88) on every run of the
# stage, while the other moves went through.
set route_repair_moves "sizeup,swap,clone,split"

# antennas and fill
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set antenna_iterations 3
# A diode within this reach of an SRAM pin serves it. The fanout limit is the
# constraints' own.
set sram_diode_reach 20.0
set sram_diode_fanout_limit 8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# detailed route
set route_iterations 64
