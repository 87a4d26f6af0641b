# freesia_ralt, scan shift mode

# ---------------------------------------------------------------- clocks

# In test mode every flop runs on clk from its pad, through the leaf test
# clock muxes, at the 25 MHz of the tester.
create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The timer ignores a constant on a register's output, so the synchronized
# test mode is held at the inputs that its second stage drives.
set test_mode_loads [get_pins -of_objects [get_nets -of_objects [get_pins {u_core.u_sync_test_mode.stage_2$_DFF_PN0_/Q}]] -filter "direction == input"]

# The tester holds test_mode high, so the test clock muxes pass clk, the reset
# synchronizers are bypassed and the scan outputs are open. The synchronized
# scan enable is left free, so the capture cycles between the functional
# domains are timed here at the shift clock as well as the shift paths.
set_case_analysis 1 $test_mode_loads

# ---------------------------------------------------------------- board

set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 8 [current_design]

# ---------------------------------------------------------------- on-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ---------------------------------------------------------------- tester interface

set clocked_inputs [get_ports {scan_in[*] adc_clk adc_i[*] adc_q[*] adc_ovr spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 16.0 $clocked_inputs
set_input_delay -clock clk -min 0.0 $clocked_inputs

set clocked_outputs [get_ports {scan_out[*] spi_miso code_clk code_out tr_gate gain[*] gain_stb}]
set_output_delay -clock clk -max 16.0 $clocked_outputs
set_output_delay -clock clk -min 0.0 $clocked_outputs

# ---------------------------------------------------------------- asynchronous pins

# rst_n drives every flop's reset directly in test mode. The bound keeps its
# tree within half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# scan_en and test_mode only reach their synchronizers' first stages.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# scan_en and test_mode have no hold relation to clk.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# alt_irq is read by the host without a clock.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports alt_irq]
# alt_irq has no hold relation to the host.
set_false_path -hold -to [get_ports alt_irq]
