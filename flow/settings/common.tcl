# Design, kit views and corners, used by every stage

set design freesia_ralt
# pinned, so that a stage repeats exactly; FLOW_THREADS sets another count for trials
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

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

# Pads stay out of mapping and repair, or ABC uses input pads as buffers. The
# gating cells belong to the wrappers that instantiate them, and scan flops
# to the scan step.
set dont_use {
  sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_70x70
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_antennanp
}

set site CoreSite
set site_width 0.48
set row_height 3.78

# signals on Metal2 to Metal5, the grid above
set min_signal_layer Metal2
set max_signal_layer Metal5
