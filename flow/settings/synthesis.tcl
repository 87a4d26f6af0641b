# Synthesis

# The kit's area script maps for delay and gave faster logic than the speed
# script on IHP.
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_pair_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set abc_period_ps 7272
