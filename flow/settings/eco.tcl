# ECO round on the routed database
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_setup_moves "unbuffer,sizeup,swap,buffer,clone,split"
set eco_mux_buffer sg13g2_buf_4
