# Functional ECO
set patch_max_fanout 8
set patch_place_rounds 20
set patch_tap_buffer sg13g2_buf_1
# Pin swaps and clones would move loads on the start database's dont_touch nets.
set patch_setup_moves "sizeup,buffer,split"
# sites left free on each side of a new cell when it is legalized
set patch_padding 2
