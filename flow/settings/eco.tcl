# ECO rounds on the routed database
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.1
set eco_hold_margin 0.05
# Setup moves of the ECO rounds
set eco_setup_moves "unbuffer,sizeup,swap,buffer,clone,split"
set eco_antenna_margin 25
set eco_antenna_rounds 3
# pins within this share (%) of their antenna limit get a diode before repair
set eco_antenna_near_margin 10
# SRAM outputs: 90% of the 64 fF Liberty limit
set eco_sram_output_limit 0.0576
set eco_sram_output_buffer sg13g2_buf_4
# SRAM inputs: 90% of the 0.595 ns Liberty slew limit
set eco_sram_input_slew 0.535
set eco_sram_input_buffer sg13g2_buf_4
