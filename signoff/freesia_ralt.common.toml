# freesia_ralt: modes, corners, macros, pads, scan and crossings, shared by the
# chip layout's sign-off configuration (release 2.1's ECO configuration shared it too)

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- corners, with the I/O library's views

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------- SRAM

# The kit's fast view is characterised at -55 C.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# ---------------------------------------------------------------- pads

[[timing.macro_pin]]
name = ["u_pad_scan_out_*/pad", "u_pad_alt_irq/pad", "u_pad_spi_miso/pad", "u_pad_code_*/pad", "u_pad_tr_gate/pad", "u_pad_gain*/pad"]
reason = "the output pads' Liberty limits lie below the 10 pF board load, which their tables reach"

# ---------------------------------------------------------------- scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and the chains stitched after global placement"

# ---------------------------------------------------------------- asynchronous inputs

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and rst_n drives every reset directly"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "the SPI flops leave reset directly: between frames spi_sclk is stopped, and a frame that runs through a reset counts again from the release, where an edge close to it can only leave the count one short and cannot move the request toggle, and the host ends that frame with spi_cs_n before it uses the chip"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, asserted asynchronously and released through a two-stage synchronizer in each free-running domain"

[[crossing]]
scheme = "synchroniser"
from = ["scan_en", "test_mode"]
reason = "outside pins, held static by the tester in each mode and synchronized on clk"

# ---------------------------------------------------------------- crossings between adc_clk and clk

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.write_gray", "u_core.u_fifo.overflow_toggle"]
modes = ["func"]
reason = "the FIFO write pointer is Gray coded and the overflow flag is a toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.g_word*"]
modes = ["func"]
reason = "a FIFO word is read only after the synchronized write pointer shows it, and holds until the read pointer passes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.read_gray"]
modes = ["func"]
reason = "the FIFO read pointer is Gray coded"

[[crossing]]
scheme = "reset"
from = ["u_core.u_fifo.capture_hold"]
modes = ["func"]
reason = "a capture restart clears the adc_clk reset synchronizer, whose release passes its two stages"

# ---------------------------------------------------------------- crossings between spi_sclk and clk

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_toggle", "u_core.u_spi.ack_toggle"]
modes = ["func"]
reason = "the request and acknowledge handshakes are toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.held_command", "u_core.u_spi.g_data*"]
modes = ["func"]
reason = "the held command and write data stay put until the next request, at least 8.5 SCLK periods (425 ns at 20 MHz) and six clk cycles after the toggle by the stated request spacing, and clk takes the command within four cycles of the toggle and the data a cycle later"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_word"]
modes = ["func"]
reason = "the read word is written with the acknowledge toggle and loaded on spi_sclk only after the synchronized toggle shows it"
