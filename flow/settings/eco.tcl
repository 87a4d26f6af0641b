# ECO round on the routed database
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_setup_moves "unbuffer,sizeup,swap,buffer,clone,split"
set eco_mux_buffer sg13g2_buf_4

# second round, against the sign-off's parasitics
set eco2_slew_margin 10
set eco2_cap_margin 10
set eco2_setup_moves "unbuffer,sizeup,swap,buffer,clone,split"
set eco2_antenna_margin 25
set eco2_antenna_rounds 2
set eco2_setup_margin 0.15
set eco2_long_net_buffer sg13g2_buf_4
