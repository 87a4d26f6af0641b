# Die, pad ring, SRAM column and power grid

# The pad ring sets the least die: 16 pads of 80 um between 180 um corners,
# with 70 um bond pads and a 70 um seal-ring offset outside them. The outline
# is frozen with the RTL.
set io_length 180.0
set io_width 80.0
set bondpad_size 70.0
set sealring_offset 70.0
set die_size 2105.0
set core_ring_margin 17.5

# pad ring, in package pin order on each side
set pads_west {
  u_pad_p01_iovss u_pad_p02_iovdd u_pad_scan_out_1 u_pad_scan_in_1
  u_pad_p05_vss u_pad_p06_vdd u_pad_scan_out_0 u_pad_scan_in_0
  u_pad_p09_iovss u_pad_p10_iovdd u_pad_scan_en u_pad_test_mode
  u_pad_rst_n u_pad_p14_vss u_pad_p15_vdd u_pad_clk
}
set pads_south {
  u_pad_alt_irq u_pad_spi_miso u_pad_spi_mosi u_pad_spi_cs_n
  u_pad_spi_sclk u_pad_p22_iovdd u_pad_p23_iovss u_pad_code_clk
  u_pad_code_out u_pad_tr_gate u_pad_gain_stb u_pad_gain_0
  u_pad_gain_1 u_pad_gain_2 u_pad_gain_3 u_pad_gain_4
}
set pads_east {
  u_pad_p33_iovdd u_pad_p34_iovss u_pad_p35_vdd u_pad_p36_vss
  u_pad_adc_q_0 u_pad_adc_q_1 u_pad_adc_q_2 u_pad_adc_q_3
  u_pad_adc_q_4 u_pad_p42_vdd u_pad_p43_vss u_pad_adc_q_5
  u_pad_adc_q_6 u_pad_adc_q_7 u_pad_adc_q_8 u_pad_adc_q_9
}
set pads_north {
  u_pad_adc_clk u_pad_adc_ovr u_pad_adc_i_9 u_pad_adc_i_8
  u_pad_adc_i_7 u_pad_adc_i_6 u_pad_adc_i_5 u_pad_p56_vss
  u_pad_p57_vdd u_pad_adc_i_4 u_pad_adc_i_3 u_pad_adc_i_2
  u_pad_adc_i_1 u_pad_adc_i_0 u_pad_p63_vss u_pad_p64_vdd
}
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# SRAM column, from the core's south-west corner
set sram_column_start 60.0
set sram_channel 50.0
set sram_pair_gap 20.0
set sram_halo 2.0

# power grid
set ring_width 5.0
set ring_spacing 2.0
# With 4.5 um from the core the outer ring came within 1.1 um of the east
# pads, and the generator cut its corners there.
set ring_offset 2.5
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 4.0

# constant pins a tie cell, held to the fanout limit
set tie_group_size 8
