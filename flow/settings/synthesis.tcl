# Synthesis

# The kit's area script maps for delay and gave faster logic than the speed
# script on IHP.
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_pair_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set abc_period_ps 7272

# Adders that keep Brent-Kung carry trees, as Yosys selections: the lag lanes'
# sums, the offset unit's correction and error, the replica, and the control
# and interface units. Their paths have slack to spare, and Kogge-Stone trees
# there took 4,900 um2 more cells. The replica's trees keep the start of
# placement under 52% with the dither (51.90% against 52.02%).
set brent_kung_adders {
  {t:$alu a:src=*/ralt_corr_lane.sv:36.* %i w:u_core.u_bank.g_lane* %ci1 %i}
  {a:src=*/ralt_offset.sv:81.* a:src=*/ralt_offset.sv:82.*}
  {a:src=*/ralt_spi.sv:* a:src=*/ralt_regs.sv:* a:src=*/ralt_sequencer.sv:*}
  {a:src=*/ralt_sample_fifo.sv:* a:src=*/ralt_capture.sv:* a:src=*/ralt_gain.sv:*}
  {a:src=*/ralt_code_tx.sv:* a:src=*/ralt_corr_bank.sv:* a:src=*/ralt_profile.sv:*}
  {a:src=*/ralt_core.sv:*}
  {a:src=*/ralt_replica.sv:*}
}
