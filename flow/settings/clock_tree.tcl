# Clock tree

# The kit's fanout limit of 8 binds the tree too.
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300

# builder buffers sized to their loads at the slow corner, leaves first: the
# clock transition target is 0.21 ns at a leaf's clock pins and 0.07 ns at
# the inputs of the upper levels, and an upper buffer may add at most
# clock_upper_delay one stage below its loads. The sign-off's clock pin limit
# is 150 ps at the typical corner, and the kit's buffers slew 1.54 times
# slower at the slow corner than at typical (Liberty output transition
# tables of buf_2, buf_4 and buf_8), so the limit is 0.231 ns at slow. A
# target of 0.25 ns left one pin at 150.27 ps in run 028; 0.21 ns leaves 9%.
set clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_slew 0.21
set clock_upper_slew 0.07
set clock_upper_delay 0.02

# trunk from the clk pad, through the channel below the SRAM column
set trunk_buffer sg13g2_buf_16
set trunk_channel_height 30.0
set trunk_spacing 500.0

# group balancing after the builder; a delay cell goes in where more than
# its threshold is missing. With the 41 gates of the head a window of
# 0.2 ns left 0.754 ns of clk skew at sign-off (run 027), and 0.1 ns takes
# the tree stage's estimate on run 027's placement from 0.720 to 0.530 ns.
set clock_balance_window 0.1
set clock_balance_rounds 8
set clock_balance_buffer sg13g2_buf_4
set clock_balance_small sg13g2_buf_2
set clock_balance_delays {
  sg13g2_dlygate4sd3_1 0.75
  sg13g2_dlygate4sd2_1 0.45
  sg13g2_dlygate4sd1_1 0.35
}

# repair once the tree is built
set setup_margin 0.1
set hold_margin 0.1
set clock_mux_buffer sg13g2_buf_4

# clock net fanout, repaired at the end of the stage and checked before routing
set clock_fanout_limit 8
