# Placement and timing repair

set place_density 0.60
set setup_margin 0.0
# Data transition limit for repair, below the kit's 2.5 ns. A weak gate on a
# long net across an SRAM channel slewed at 1.9 ns and cost 1.5 ns of delay.
set max_data_transition 1.0
set hold_margin 0.05
set wire_rc_signal_layer Metal3
set wire_rc_clock_layer Metal4

# Setup repair at placement leaves out buffering, which strung long chains of
# buffers on the SRAM write paths.
set setup_repair_moves "unbuffer,sizeup,swap,clone,split"
