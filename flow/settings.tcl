# freesia_ralt flow settings, by stage

set design freesia_ralt
set threads 8

# kit views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $sram_dir/lef/$sram_master.lef]

set corner_libs(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(typ) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set corner_libs(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

# synthesis
# Pads stay out of mapping, or ABC uses input pads as buffers. The gating
# cells are reserved for the wrappers that instantiate them.
set dont_use {
  sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_70x70
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp
}
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set abc_period_ps 7272

# die and core
# The pad ring sets the least die: 16 pads of 80 um between 180 um corners,
# with 70 um bond pads and a 70 um seal-ring offset outside them. The outline
# is frozen with the RTL.
set io_length 180.0
set io_width 80.0
set bondpad_size 70.0
set sealring_offset 70.0
set die_size 2000.0
set core_ring_margin 17.5
set site CoreSite
set row_height 3.78
set site_width 0.48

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
  u_pad_adc_i_7 u_pad_adc_i_6 u_pad_adc_i_5 u_pad_p57_vss
  u_pad_p58_vdd u_pad_adc_i_4 u_pad_adc_i_3 u_pad_adc_i_2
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

# routing layers and global-route capacity
set min_signal_layer Metal2
set max_signal_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set macro_metal5_adjustment 0.9

# power grid
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 10.0
set sram_strap_offset 4.0

# scan
set scan_chains 2
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_excluded_modules {u_core.u_sync_scan_en u_core.u_sync_test_mode}

# placement
set place_density 0.60
set setup_margin 0.0
set hold_margin 0.05
set wire_rc_clock_layer Metal4
set wire_rc_signal_layer Metal3

# clock tree
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
