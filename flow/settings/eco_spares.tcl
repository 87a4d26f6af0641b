# Metal-only ECO on the spare cells

# new nets of the map
set eco_net_prefix eco_

# Pins of a spare flop that keep their nets: the flop stays on the clock tree,
# the reset and its scan chain, and only D (and loads on Q) change.
set eco_flop_kept_pins {CLK RESET_B SCE SCD Q}

# Antenna repair by routing alone. A violating net's global guides on Metal2
# and Metal3 are moved to Metal4 and Metal5, with a via stack in each pin's
# gcell, so the long runs are drawn last and the lower layers reach a gate
# only through the stack.
set eco_antenna_lift {Metal2 Metal4 Metal3 Metal5}
set eco_antenna_rounds 2
