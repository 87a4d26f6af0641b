# Clock tree

# The kit's fanout limit of 8 binds the tree too.
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# trunk from the clk pad, through the channel below the SRAM column
set trunk_buffer sg13g2_buf_16
set trunk_channel_height 30.0
set trunk_spacing 200.0
