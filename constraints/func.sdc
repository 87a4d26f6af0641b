# freesia_ralt, functional mode

# ---------------------------------------------------------------- clocks

create_clock -name clk -period 7.2727 [get_ports clk]
create_clock -name adc_clk -period 14.5454 [get_ports adc_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# The transmitter is clocked by clk divided by 4 from a register in the code
# generator, so the forwarded clock is defined at its pin.
create_generated_clock -name code_clk -source [get_ports clk] -divide_by 4 [get_ports code_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The timer ignores a constant on a register's output, so each synchronized
# test signal is held at the inputs that its second stage drives.
set test_mode_loads [get_pins -of_objects [get_nets -of_objects [get_pins {u_core.u_sync_test_mode.stage_2$_DFF_PN0_/Q}]] -filter "direction == input"]
set scan_enable_loads [get_pins -of_objects [get_nets -of_objects [get_pins {u_core.u_sync_scan_en.stage_2$_DFF_PN0_/Q}]] -filter "direction == input"]

# Outside test the board holds test_mode low, so its synchronized copy is
# constant and the test clock muxes pass the functional clocks.
set_case_analysis 0 $test_mode_loads

# Outside test the board holds scan_en low, so the synchronized scan enable is
# constant and every scan flop takes its functional input.
set_case_analysis 0 $scan_enable_loads

# The scan data pins only matter while the scan enable is high, which this mode
# excludes, but the timer still checks them, across clock domains too. A
# bound keeps them constrained without a relation between the domains. The
# proof is the mode itself: the case analysis above holds the synchronized scan
# enable at 0 on every scan flop's SE pin, so no SCD path is ever selected, and
# shift.sdc times these paths at 25 MHz.
set_max_delay 7.0 -ignore_clock_latency -through [get_pins */SCD]
# Scan data pins in functional mode: no hold relation.
set_false_path -hold -through [get_pins */SCD]

# ---------------------------------------------------------------- board

set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 8 [current_design]

# ---------------------------------------------------------------- on-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ---------------------------------------------------------------- ADC interface

set adc_ports [get_ports {adc_i[*] adc_q[*] adc_ovr}]
set_input_delay -clock adc_clk -max 5.8 $adc_ports
set_input_delay -clock adc_clk -min 1.0 $adc_ports

# ---------------------------------------------------------------- SPI interface

# The host changes MOSI and chip select on the falling edge and samples MISO
# on the rising edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 10.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# ---------------------------------------------------------------- transmitter interface

set code_ports [get_ports {code_out tr_gate gain[*] gain_stb}]
set_output_delay -clock code_clk -max 12.0 $code_ports
set_output_delay -clock code_clk -min -1.0 $code_ports

# The code and gain outputs change one clk cycle after code_clk rises and are
# sampled on the next rising edge of code_clk, three clk cycles later. Their
# hold is against the code_clk edge one clk cycle before they change. The
# assertion in ralt_code_tx and the testbench's pin checker show that they
# never change in any other cycle.
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to $code_ports
set_multicycle_path -hold -start 3 -from [get_clocks clk] -to $code_ports

# ---------------------------------------------------------------- scan inputs

# The scan inputs only reach scan data pins here, so they are timed against
# clk with no budget of their own.
set_input_delay -clock clk 0.0 [get_ports {scan_in[*]}]

# ---------------------------------------------------------------- asynchronous pins

# rst_n is asserted asynchronously and released through the reset
# synchronizers, and the SPI flops see it directly. The bound keeps its tree
# within one clk period.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# scan_en and test_mode only reach their synchronizers' first stages.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# scan_en and test_mode have no hold relation to clk.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# alt_irq is read by the host without a clock.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports alt_irq]
# alt_irq has no hold relation to the host.
set_false_path -hold -to [get_ports alt_irq]

# ---------------------------------------------------------------- crossings between adc_clk and clk

# The FIFO write pointer is Gray coded and passes a two-stage synchronizer on
# clk. Its bits must land within one clk period of each other.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_core.u_fifo.write_gray*}] -to [get_clocks clk]
# Gray pointer into a synchronizer: no hold relation.
set_false_path -hold -from [get_cells {u_core.u_fifo.write_gray*}] -to [get_clocks clk]

# The overflow toggle passes a two-stage synchronizer on clk.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_core.u_fifo.overflow_toggle*}] -to [get_clocks clk]
# Toggle into a synchronizer: no hold relation.
set_false_path -hold -from [get_cells {u_core.u_fifo.overflow_toggle*}] -to [get_clocks clk]

# A FIFO word is read on clk only after the synchronized write pointer shows
# it, two clk cycles after it was written, and it holds until the read
# pointer passes it. The bound keeps the read within one clk period.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_core.u_fifo.g_word*}] -to [get_clocks clk]
# Held FIFO words: no hold relation.
set_false_path -hold -from [get_cells {u_core.u_fifo.g_word*}] -to [get_clocks clk]

# The read pointer is Gray coded and passes two-stage synchronizers on
# adc_clk. Its bits must land within one clk period of each other.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_core.u_fifo.read_gray*}] -to [get_clocks adc_clk]
# Gray pointer into a synchronizer: no hold relation.
set_false_path -hold -from [get_cells {u_core.u_fifo.read_gray*}] -to [get_clocks adc_clk]

# A capture restart clears the adc_clk reset synchronizer asynchronously, and
# its release passes that synchronizer.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_core.u_fifo.capture_hold*}] -to [get_clocks adc_clk]
# Asynchronous clear: no hold relation.
set_false_path -hold -from [get_cells {u_core.u_fifo.capture_hold*}] -to [get_clocks adc_clk]

# ---------------------------------------------------------------- crossings between spi_sclk and clk

# The request toggle passes a two-stage synchronizer on clk.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_core.u_spi.request_toggle*}] -to [get_clocks clk]
# Toggle into a synchronizer: no hold relation.
set_false_path -hold -from [get_cells {u_core.u_spi.request_toggle*}] -to [get_clocks clk]

# The held command and write data stay put until the next request, at least
# 8.5 SCLK periods (425 ns at 20 MHz) and six clk cycles after the toggle by
# the stated request spacing. clk takes the command within four cycles of the
# toggle and the data a cycle later. The bound keeps the capture within one
# clk period.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_core.u_spi.held_command* u_core.u_spi.g_data*}] -to [get_clocks clk]
# Held words: no hold relation.
set_false_path -hold -from [get_cells {u_core.u_spi.held_command* u_core.u_spi.g_data*}] -to [get_clocks clk]

# The acknowledge toggle passes a two-stage synchronizer on spi_sclk.
set_max_delay 25.0 -ignore_clock_latency -from [get_cells {u_core.u_spi.ack_toggle*}] -to [get_clocks spi_sclk]
# Toggle into a synchronizer: no hold relation.
set_false_path -hold -from [get_cells {u_core.u_spi.ack_toggle*}] -to [get_clocks spi_sclk]

# The read word is written with the acknowledge toggle and loaded into the MISO
# shift register only after the synchronized toggle shows it. The bound keeps
# it within half an SCLK period.
set_max_delay 25.0 -ignore_clock_latency -from [get_cells {u_core.u_spi.read_word*}] -to [get_clocks spi_sclk]
# Held read word: no hold relation.
set_false_path -hold -from [get_cells {u_core.u_spi.read_word*}] -to [get_clocks spi_sclk]
