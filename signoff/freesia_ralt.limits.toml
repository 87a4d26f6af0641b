# freesia_ralt: the specification's limits for the chip level
kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 cells; the ceiling is twice that
cells = 64000

# corners: slow with OCV for setup and hold, fast for hold
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3.0

# signals on Metal1 to Metal5, the grid on TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"

# a filled chip
[decks]
density = true

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

# core clock pad, scan shift at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# ADC data clock
[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.22]

# SPI clock, mode 0 at 20 MHz
[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# forwarded code clock, core clock divided by 4
[[timing.clock]]
name = ["code_clk"]
modes = ["func"]
period_ns = 29.0909
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["code_clk"]
modes = ["shift"]
period_ns = 160.0
uncertainty_ns = [0.05, 0.22]
optional = true

# every other clock in every mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.22]

# ADC bus, to its data clock at the pin
[[timing.port]]
name = ["adc_i*", "adc_q*", "adc_ovr"]
modes = ["func"]
input_ns = [1.0, 5.8]

# code, T/R gate and gain outputs, to the forwarded code clock at its pin
[[timing.port]]
name = ["code_out", "tr_gate", "gain*"]
modes = ["func"]
output_ns = [-1.0, 12.0]

# SPI inputs, to the SPI clock at its pin
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 10.0]

# SPI output
[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 10.0]

# scan chains in shift
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# every other port in shift, to the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# board: drive of every input, load of every output
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# throughput of the sustained workload: cycles per integration period over a sweep at 16 periods a position
[[goal]]
figure = "bench_period_cycles"
max = 4101

# outline fixed at RTL freeze: 2,105 x 2,105 um, from 52% starting utilization of the core
[[goal]]
figure = "die_area_um2"
max = 4431025
