Design review
=============

The plan was reviewed twice against the requirements alone, before design work,
by working concrete cases through it. Each fault below has its failing case, its
severity, the fix now in the specification, and the test or run that covers it.
Tests are runs of the top-level testbench (``+test=NAME``) or the project's own
scripts. A cover marked *pending* has no passing test yet and stands in the
pending list.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A write frame toggles the request at edge 40 and ``spi_cs_n`` rises 25 ns
       later. Clearing the whole SPI block on it dropped the toggle, so the core
       saw a second request (a write of zero to address 0), and the held data
       could vanish before the core took it. In shift an idle-high ``spi_cs_n``
       held the SPI flops in reset.
     - high
     - ``spi_cs_n`` clears only the bit counter and shift register, the toggle
       and held words clear on ``rst_n`` alone, and nothing in test mode.
     - ``spi_regs`` (writes with ``spi_cs_n`` rising 25 ns after edge 40 at 16 ``clk`` phases), ``reset_sweep``; the shift through the SPI flops is the scan shift script
   * - DR-2
     - At rate 2^23 + 2^10 the strobes sit on odd cycles for 8,192 cycles at a
       time, so Q met the chip of tap k-1 and the loop settled half a chip off.
       A strobe gap at the boundary also loaded one chain stage twice.
     - high
     - Each lane latches its chip in the I cycle, and windows close on a cycle
       count from the boundary.
     - ``track`` (moving target, rate at the clamp, bit for bit against the model); the bank's assertion that no chain stage is loaded while occupied
   * - DR-3
     - The accumulator's gate was open about 70 cycles a period, so an SPI
       profile read could wait 4,020 cycles and return a stale word.
     - high
     - The readout port has its own gate, opened by any pending request.
     - ``freeze_swap`` (profile reads at random times in a period)
   * - DR-4
     - A fixed +16-chip jump cannot wrap a sweep (-496 chips) or reach a detected
       bin (260.5 chips).
     - medium
     - Moves load an absolute delay from ten stored matrices.
     - ``sweeps`` (consecutive sweeps), ``track`` (entries on an odd and an even bin)
   * - DR-5
     - At ``LAGS`` = 24 the 43rd position covers bins 1,008 to 1,031, and the
       writes above 1,023 wrapped onto bins 0 to 7.
     - high
     - The bin index travels with the value, writes at 1,024 and above are
       dropped, and the position count is capped at ceil(1024/``LAGS``).
     - ``profile`` (a sweep ending past bin 1,023 at ``LAGS`` = 24), ``tests/run_lags.sh`` at 32 and 40
   * - DR-6
     - With 16 periods, factor 4, noise N and echo 9N a period, the sweep crosses
       (160N against 64N), but one period's prompt of about 10N is always under
       64N, so lock was lost.
     - high
     - The lock monitor sums the prompt over the same P periods.
     - ``lock`` (lock held at P = 1 and P = 16)
   * - DR-7
     - In shift the capture flops were clocked through one mux beside pin 49,
       about 3.9 ns of insertion and 1 ns of skew against the bank.
     - high
     - A test mux per leaf cluster of at most eight capture or SPI flops, fed
       from a ``clk`` leaf, with the capture flops clustered.
     - ``scripts/clock_tree.tcl`` (make own-checks): in shift ``clk`` reaches all 6,484 sinks through the leaf muxes within 3.5 ns (3.43 ns at slow, run 004); the skew was 0.505 ns at slow in run 003 and 0.730 ns after the ECO rounds of run 004 (pending)
   * - DR-8
     - Each 50 um channel carried about 150 nets out through Metal3 alone, more
       than its tracks.
     - high
     - The read-modify-write adder sits in the channel, so about 86 nets cross,
       and Metal5 carries signals over the channels.
     - the global-route congestion map of each placement run (runs/)
   * - DR-9
     - Bond pads and the seal-ring offset need a 1.92 mm pad-limited die, and a
       1.95 mm die left no room for the core ring.
     - high
     - The outline is derived from these figures (about 2.0 mm).
     - ``scripts/check_floorplan.tcl`` on every placed design (utilization and outline)
   * - DR-10
     - At rate 2^23 + 1 the third chip after the late dump starts 11 cycles after
       it, so a 12-cycle RTL path missed the model's chip.
     - high
     - Superseded by second review case 5: the rate is applied exactly 12 cycles
       after the late dump, and the RTL path takes at most 10.
     - ``track``: the model and the RTL apply the rate at the same cycle; a copy of the RTL one cycle late fails at the first update
   * - DR-11
     - The MISO flop behind its clock inverter moved to ``clk`` in shift and
       launched at 20 ns of 40, 4 ns late.
     - high
     - The test mux sits after the inverter, so every flop launches on the rising
       edge of ``clk`` in shift.
     - shift-mode timing in the whole sign-off run: setup in shift passes by 12.4 ns at slow (run 004)
   * - DR-12
     - A 0.3 ns early SRAM clock tap left only 0.3 ns of skew for every flop.
     - medium
     - The SRAMs hang on their channel flops' branch, and delay cells mend their
       1.0 ns input hold.
     - the skew script and hold in func at both corners (run 003). The SRAMs could not share a leaf with their channel flops, which are all gated, so the balancing step puts them within 0.2 ns of the latest group instead; hold in func passes at both corners
   * - DR-13
     - Gain steps at position boundaries left later noise bins 2.5 times the
       floor, so a factor of 2 reported bin 96 as the ground.
     - medium
     - In search the gain changes only between sweeps, in track at block
       boundaries, and the model follows the staggered windows.
     - ``sweeps`` (gain steps at sweep starts, against the model with the staggered windows)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - In track the gain rises on noise alone after the echo goes, and the prompt
       noise power grows 16 times while the lock threshold stays, so altitude
       valid stays set.
     - high
     - In track the gain steps only at block boundaries, and the lock threshold
       is scaled by a register-set ratio at each step.
     - ``lock_loss`` (echo removed with the gain rising, lock lost as the model says)
   * - SR-2
     - A 20 ppm slow ADC clock empties the FIFO within a sweep, and the echo then
       arrives four half chips early, about 8.7 m low.
     - high
     - The read side inserts a zero sample below three words and drops one above
       five, counting each, so latency stays within one sample.
     - ``fifo_slip`` (``adc_clk`` 400 ppm slow and fast, slip counts, echo bin within one)
   * - SR-3
     - After track has delayed the replica by 60 half chips, a new search measured
       from the shifted origin and reported ground at bin 300 in bin 240.
     - high
     - Moves are absolute against the transmit code and clear the NCO phase and
       parity.
     - ``research`` (a search after track has moved the replica)
   * - SR-4
     - With the position count cut to 8, the detector still found an old echo at
       bin 500, or the SRAMs' power-up contents.
     - high
     - Each buffer keeps the range its sweep wrote, and the detector and the
       readout use only that range.
     - ``profile`` (a stale echo outside the written range after ``POSITIONS`` is cut)
   * - SR-5
     - With the late lane on tap 17, the third chip comes 10 cycles after the
       late dump at nominal rate and about 8 at the upper clamp, so the new rate
       could be due before a 10-cycle path produced it.
     - high
     - The rate is applied exactly 12 cycles after the late dump in the RTL and
       the model.
     - ``track`` (rate applied exactly 12 cycles after the late dump, as in DR-10)
   * - SR-6
     - In scan capture, paths between the capture, SPI and core flops run on
       ``clk`` but were timed in neither mode, so a capture could take the new
       value.
     - medium
     - The shift mode's constraints leave the synchronized scan enable free, so
       capture paths are timed at 25 MHz and repaired for hold.
     - shift-mode timing in the whole sign-off run: capture paths are timed at 25 MHz and repaired for hold in a session with the shift constraints alone; 10 endpoints still miss hold by up to 0.121 ns (run 004, pending)
