Design review
=============

The plan was reviewed twice against the requirements alone, before design work,
by working concrete cases through it. Each fault below has its failing case, its
severity, the fix now in the specification, and the test or run that covers it.
Tests are runs of the top-level testbench (``+test=NAME``) or the project's own
scripts. The last column gives the result of that test or run on the layout of run 008
(release 1.0). Run 012 (release 1.1) passed the same bench runs, sign-off
checks and own checks; its figures are in its run record.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result on the final layout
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
     - passes: ``spi_regs`` and ``reset_sweep`` on the RTL and on the synthesized and final netlists (run 008 sign-off, bench and gatesim); the scan shift script shifts both chains
   * - DR-2
     - At rate 2^23 + 2^10 the strobes sit on odd cycles for 8,192 cycles at a
       time, so Q met the chip of tap k-1 and the loop settled half a chip off.
       A strobe gap at the boundary also loaded one chain stage twice.
     - high
     - Each lane latches its chip in the I cycle, and windows close on a cycle
       count from the boundary.
     - ``track`` (moving target, rate at the clamp, bit for bit against the model); the bank's assertion that no chain stage is loaded while occupied
     - passes: ``track`` on the RTL and both netlists (run 008)
   * - DR-3
     - The accumulator's gate was open about 70 cycles a period, so an SPI
       profile read could wait 4,020 cycles and return a stale word.
     - high
     - The readout port has its own gate, opened by any pending request.
     - ``freeze_swap`` (profile reads at random times in a period)
     - passes: ``freeze_swap`` (run 008)
   * - DR-4
     - A fixed +16-chip jump cannot wrap a sweep (-496 chips) or reach a detected
       bin (260.5 chips).
     - medium
     - Moves load an absolute delay from ten stored matrices.
     - ``sweeps`` (consecutive sweeps), ``track`` (entries on an odd and an even bin)
     - passes: ``sweeps`` and ``track`` (run 008)
   * - DR-5
     - At ``LAGS`` = 24 the 43rd position covers bins 1,008 to 1,031, and the
       writes above 1,023 wrapped onto bins 0 to 7.
     - high
     - The bin index travels with the value, writes at 1,024 and above are
       dropped, and the position count is capped at ceil(1024/``LAGS``).
     - ``profile`` (a sweep ending past bin 1,023 at ``LAGS`` = 24), ``tests/run_lags.sh`` at 32 and 40
     - passes: ``profile`` (run 008); ``tests/run_lags.sh`` at 32 and 40, 6 of 6 cases, at commit 0cf88e4
   * - DR-6
     - With 16 periods, factor 4, noise N and echo 9N a period, the sweep crosses
       (160N against 64N), but one period's prompt of about 10N is always under
       64N, so lock was lost.
     - high
     - The lock monitor sums the prompt over the same P periods.
     - ``lock`` (lock held at P = 1 and P = 16)
     - passes: ``lock`` (run 008)
   * - DR-7
     - In shift the capture flops were clocked through one mux beside pin 49,
       about 3.9 ns of insertion and 1 ns of skew against the bank.
     - high
     - A test mux per leaf cluster of at most eight capture or SPI flops, fed
       from a ``clk`` leaf, with the capture flops clustered.
     - ``scripts/clock_tree.tcl`` (make own-checks): insertion and skew of ``clk`` in shift through the leaf muxes, and shift-mode timing in the whole sign-off run
     - passes: in shift ``clk`` reaches all 6,484 sinks in at most 2.922 ns with 0.389 ns of skew at slow, 1.316 and 0.234 ns at fast; shift setup +11.858 ns and hold +0.042 ns (run 008)
   * - DR-8
     - Each 50 um channel carried about 150 nets out through Metal3 alone, more
       than its tracks.
     - high
     - The read-modify-write adder sits in the channel, so about 86 nets cross,
       and Metal5 carries signals over the channels.
     - the global-route congestion of each run (runs/)
     - passes: the global route of run 008 has no overflow, and Metal5 carries signals over the SRAMs
   * - DR-9
     - Bond pads and the seal-ring offset need a 1.92 mm pad-limited die, and a
       1.95 mm die left no room for the core ring.
     - high
     - The outline is derived from these figures (about 2.0 mm).
     - ``scripts/check_floorplan.tcl`` on every placed design (utilization and outline)
     - passes: die 2,105 x 2,105 um, 4,431,025 um², the sign-off's die area goal (run 008); starting utilization 52.2% against 52% is open (pending list)
   * - DR-10
     - At rate 2^23 + 1 the third chip after the late dump starts 11 cycles after
       it, so a 12-cycle RTL path missed the model's chip.
     - high
     - Superseded by second review case 5: the rate is applied exactly 12 cycles
       after the late dump, and the RTL path takes at most 10.
     - ``track``: the model and the RTL apply the rate at the same cycle; a copy of the RTL one cycle late fails at the first update
     - passes: ``track`` (run 008)
   * - DR-11
     - The MISO flop behind its clock inverter moved to ``clk`` in shift and
       launched at 20 ns of 40, 4 ns late.
     - high
     - The test mux sits after the inverter, so every flop launches on the rising
       edge of ``clk`` in shift.
     - the ``spi_miso`` path in ``func`` and ``shift`` in the flat timing and the pad table of the hand-off
     - passes: ``spi_miso`` setup +6.033 ns and hold +31.9 ns at slow in ``func`` (``spi_sclk``), setup +14.661 ns at slow and hold +2.796 ns at fast in ``shift`` (``clk``), from the hand-off pad table of run 008
   * - DR-12
     - A 0.3 ns early SRAM clock tap left only 0.3 ns of skew for every flop.
     - medium
     - The SRAMs hang on their channel flops' branch, and delay cells mend their
       1.0 ns input hold.
     - ``scripts/sram_clock.tcl`` and hold in ``func`` at both corners. The SRAMs could not share a leaf with their channel flops, which are all gated, so the balancing step puts them within 0.2 ns of the latest group instead
     - passes: ``scripts/sram_clock.tcl`` puts every SRAM clock pin inside the latency range of its pair's channel registers at slow and fast; hold in ``func`` +0.042 ns at fast (run 008)
   * - DR-13
     - Gain steps at position boundaries left later noise bins 2.5 times the
       floor, so a factor of 2 reported bin 96 as the ground.
     - medium
     - In search the gain changes only between sweeps, in track at block
       boundaries, and the model follows the staggered windows.
     - ``sweeps`` (gain steps at sweep starts, against the model with the staggered windows)
     - passes: ``sweeps`` (run 008)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result on the final layout
   * - SR-1
     - In track the gain rises on noise alone after the echo goes, and the prompt
       noise power grows 16 times while the lock threshold stays, so altitude
       valid stays set.
     - high
     - In track the gain steps only at block boundaries, and the lock threshold
       is scaled by a register-set ratio at each step.
     - ``lock_loss`` (echo removed with the gain rising, lock lost as the model says)
     - passes: ``lock_loss`` (run 008)
   * - SR-2
     - A 20 ppm slow ADC clock empties the FIFO within a sweep, and the echo then
       arrives four half chips early, about 8.7 m low.
     - high
     - The read side inserts a zero sample below three words and drops one above
       five, counting each, so the latency from an ADC edge to its sample's
       cycle stays between 11 and 17 core cycles and the echo within 1.5 half
       chips of its delay (specification, section Sizes and margins).
     - ``fifo_slip`` (``adc_clk`` 400 ppm slow and fast, slip counts, echo bin within one)
     - passes: ``fifo_slip`` (run 008)
   * - SR-3
     - After track has delayed the replica by 60 half chips, a new search measured
       from the shifted origin and reported ground at bin 300 in bin 240.
     - high
     - Moves are absolute against the transmit code and clear the NCO phase and
       parity.
     - ``research`` (a search after track has moved the replica)
     - passes: ``research`` (run 008)
   * - SR-4
     - With the position count cut to 8, the detector still found an old echo at
       bin 500, or the SRAMs' power-up contents.
     - high
     - Each buffer keeps the range its sweep wrote, and the detector and the
       readout use only that range.
     - ``profile`` (a stale echo outside the written range after ``POSITIONS`` is cut)
     - passes: ``profile`` (run 008)
   * - SR-5
     - With the late lane on tap 17, the third chip comes 10 cycles after the
       late dump at nominal rate and about 8 at the upper clamp, so the new rate
       could be due before a 10-cycle path produced it.
     - high
     - The rate is applied exactly 12 cycles after the late dump in the RTL and
       the model.
     - ``track`` (rate applied exactly 12 cycles after the late dump, as in DR-10)
     - passes: ``track`` (run 008)
   * - SR-6
     - In scan capture, paths between the capture, SPI and core flops run on
       ``clk`` but were timed in neither mode, so a capture could take the new
       value.
     - medium
     - The shift mode's constraints leave the synchronized scan enable free, so
       capture paths are timed at 25 MHz and repaired for hold.
     - shift-mode timing in the whole sign-off run: capture paths are timed at 25 MHz and repaired for hold in an ECO session with the shift constraints alone
     - passes: capture paths timed at 25 MHz in ``shift``, hold +0.042 ns at fast and +0.116 ns at typical, setup +11.858 ns at slow (run 008 sign-off)

Testbench weaknesses
--------------------

Release 1.1's mutant check killed 17 of the 20 mutants of its control draw.
The three survivors below were weaknesses of the bench, not faults of the
design. The bench then got the tests in the last column, and the mutant check
was run again on the base design with them (``signoff run --only mutants``):
the control draw now kills 18 of 20 and the whole-design draw 26 of 30, as
before. Mutant
92 is killed by the ``freeze_swap`` run. Mutants 105 and 112 still survive, for
the reasons given in the table.

.. list-table::
   :header-rows: 1
   :widths: 8 32 34 26

   * - mutant
     - what it changes
     - why no run sees it
     - better test
   * - 92
     - ``detect_start`` held at 0 in the logic of ``detect_floor``
       (the ``if (detect_start)`` of the detector's idle state). The floor is
       then not cleared when a detection starts, and keeps the previous
       detection's value until the new one reaches its floor step.
     - The floor step overwrites the register in every detection that passes the
       window check. Only a detection that stops at the window check
       (``NOISE_INVALID``) leaves the old floor visible, and no run read
       ``DET_FLOOR`` after such a detection with an old non-zero floor in place.
     - Killed. The ``freeze_swap`` run now reads a non-zero ``DET_FLOOR`` before
       its noise-invalid detection, and expects ``DET_FLOOR`` and
       ``DET_THRESHOLD`` at 0 after it, as the specification's detector section
       gives.
   * - 105
     - ``frame == RESERVE_EARLY`` held at 0 in the logic of the square unit's
       ``reserve``. The arbiter no longer keeps the product stage free for the
       early tracking lane, so a lag value taken in that frame cycle would meet
       the early lane's sum at the product stage.
     - No input reaches that cycle with a lag value waiting. The lanes' dumps
       are timed by cycle counts from ``frame``, which shares the core reset
       with the dump chain, so lane k's value reaches the arbiter in frame cycle
       24 + k, after the early lane's slot. A monitor bound into the square
       unit for one trace, not kept, counted the reserved cycle 24 to 133
       times in each of the twelve runs, and a waiting lag value in none of
       them. Lag values waited only in frame cycles 24 to 49, with at most two
       in the skid buffer. The reservation is redundant logic, and the
       mutant is equivalent in every reachable state.
     - The ``track`` run now reads back the last track block of ``track_odd``
       and compares every lag power with the model. It does not kill 105. With
       the prompt lane's reservation removed by hand instead, the same run
       fails at bin 119, so the check sees a lost lag power. Release 2.1's
       sources (``eco/rearm.patch``) add an assertion in the square unit,
       checked in every bench run, that fails when a lag value waits on the
       dump chain or in the skid buffer in the early lane's slot (section
       Release 2.1 review).
   * - 112
     - The ``FLOOR`` case match held at 0 in the logic of ``multiply_step``,
       so the floor step no longer clears the step counter.
     - The counter is 0 at every entry to the floor step. It leaves reset at 0,
       only the multiply state counts it, and that state is left only at step 7,
       where the 3-bit counter wraps to 0. The detector has no abort, so the
       mutant is equivalent in every reachable state.
     - None at the pins. A bench assertion on ``multiply_step`` would need a
       probe inside the design, which the bench rules do not allow.

Release 1.2 review
------------------

The overrange report of release 1.2 (interface specification, sections
Registers, Overrange count and When requests meet) was reviewed by an engineer
who did not write it. The review read the interface, the reference model and
the RTL patch against each other, case by case where requests meet, with the
project's bench, a bench of its own that drives requests in exact cycles and
checks ``OVERRANGES`` against an independent count in every period (1,201
periods with FIFO slips near the boundaries), and the model run on the same
trials. The RTL agreed with the interface in every case. The faults were in the
model and the documents.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - A W1C of ``OVERRANGE`` taken in frame cycle 2, after the event of frame
       cycle 1: the RTL clears the bit, the model kept it set. An ``OVR_LIMIT``
       write taken in frame cycle 1: the RTL compares with the old limit, the
       model with the new one.
     - fault (model, release 1.2)
     - The model sets the period's interrupt before the writes of frame cycle
       2, and compares with the limit in force at the boundary.
     - The review's trials on the fixed model agree with the RTL in all eight
       meeting cases. No generated case changed.
   * - ``GAIN_AUTO`` set, ``OVR_LIMIT`` raised from 20 to 40 in frame cycle
       4,090, 4,091 or 0 before a gain boundary: the RTL steps the gain from 16
       to 15, the model did not.
     - fault (model, older than release 1.2)
     - The model reads ``OVR_LIMIT``, ``MAG_HIGH`` and ``MAG_LOW`` in frame
       cycle 4,090 and ``GAIN_AUTO`` and ``GAIN_MANUAL`` in cycle 4,091, as the
       RTL does.
     - The same trials, and the generated cases, unchanged.
   * - The interface said that every reported count is the one that the gain
       step compares. With one-period positions only every other period ends
       at a gain boundary, and with the reset ``SWEEP`` one in 688.
     - documentation
     - The interface gives the specification's condition (the next period
       ends at a gain boundary).
     - none needed
   * - No outcome was given for an ``IRQ_ENABLE`` write against the event, and
       the text left out that ``alt_irq`` is a register. A disable or W1C taken
       in frame cycle 2 gives one cycle of ``alt_irq``, as in release 1.1 for
       the other bits.
     - documentation
     - The interface states the one-cycle lag and the pulse, and has a row for
       the ``IRQ_ENABLE`` write.
     - none. The bench does not check ``alt_irq`` cycle by cycle (below).
   * - The release probe (write bit 6 of ``IRQ_ENABLE`` and read it back)
       enables the interrupt on a release 1.2 part.
     - documentation
     - The host restores its own enable value after the probe.
     - none needed

Remarks that were not fixed in release 1.2. The first two were fixed in the model
for release 2.0, and the third stands as a known weakness:

- The model showed a new gain in ``LOCK_STATUS[4:0]`` one cycle later than the
  RTL (frame cycle 1 instead of 0). The model now shows it there from frame
  cycle 0, and on the pins from frame cycle 1, as the RTL does. A
  throwaway cycle-by-cycle comparison with an RTL simulation, not kept in the
  repository, of manual and automatic
  gain steps agrees in every cycle, and finds the old model one cycle late at
  each step. No generated case changed, because no ``LOCK_STATUS`` read comes
  within 1,300 cycles of a gain step.
- The model had no ``CAPTURE_RESTART``. It now holds the capture domain and the
  FIFO read side for 8 cycles from the second cycle after the write, empties the
  FIFO, clears the slip counters and ``CAPTURE_RUNNING``, and starts the read
  side again when it sees 4 words, while the sequencer, replica and gain unit
  run on. The same comparison, with five restarts at different phases and
  ``adc_clk`` at its nominal rate, at two thirds of it and at twice it, agrees
  in every cycle on the slots and their words, ``CAPTURE_RUNNING``,
  ``FIFO_SLIPS`` and ``OVERRANGES``, so the row for a restart in mid-period now
  holds in the model as well. No generated case writes a restart. The cases
  regenerated with the fixed model are identical to the old ones, and the
  bench passes on them (``signoff run`` with ``--only lock,design,bench``).
- The bench's overrange checks do not cover ``alt_irq`` cycle by cycle, an
  ``IRQ_ENABLE`` write against the event, a limit write near frame cycle 4,090
  with ``GAIN_AUTO`` set, ``GAIN_AUTO`` changed in mid-period, or reads of
  ``LOCK_STATUS`` and ``IRQ_STATUS`` in frame cycles 1 and 2.

Release 2.0 review
------------------

Release 2.0 rebuilds the chip from RTL with the overrange change in the sources,
the SRAM tie cells shared and spare cells for metal-only ECOs (specification,
sections Spare cells and Sizes and margins). The spare plan was read twice. The
first reading, against the requirements, gave DR-14 to DR-18. The second was by
an engineer who did not write the plan, against the budget measured on the
folded RTL, the fanout and slew limits, the scan and clock checks and the
routing at the SRAM column. That reading took a copy of the trial floorplan
through global placement, the spares, the scan step, placement and the clock
tree stage, drove an SRAM input from each pair 0 spare in static timing, and
ran the scan shift script on the placed copy. It gave R1 to R4. Runs 017 and
018 built the same layout (their DEFs are identical), so the results below
hold for release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-14
     - The scan step stitches every scan cell that it finds after global
       placement. Spares with tied clocks placed before it stop every chain
       behind them, and spares placed after it are flops on no chain, which the
       floorplan check and the scan netlist check reject.
     - high
     - Spare flops are ordinary scan flops, created before the scan step and
       stitched by it.
     - scan shift script on the final layout, floorplan check on the placed design
     - passes: the scan shift script shifts both chains of 3,252 flops, the 30 spare flops among them, and the floorplan check finds every spare flop's scan input connected and both chains at 3,252 flops (run 017)
   * - DR-15
     - Our clock script takes every register clock pin as a sink and the
       sign-off wants a clock on every register pin, so 24 tied clock pins fail
       both in func and shift and in CI's early run.
     - high
     - Spare flops join the ungated ``clk`` at its pad before the trunk and the
       tree are built, and the tree builder balances them like any sink.
     - clock script in both modes, early sign-off in CI
     - passes: our clock script in func and shift counts 6,516 sinks with the spares (clk 3.027 ns insertion and 0.490 ns skew at slow), and the sign-off's clock check passes (run 017); CI's early sign-off on the placed design with the spares passes its constraint checks (commit 59968e7)
   * - DR-16
     - Twelve islands of about six tie cells each count as about 3,830 um²,
       leaving about 1,220 um² under 52% by the estimate, and one tie per pin
       would start at 52.12%. The estimate itself moves by 1,000 to 2,000 um²
       with a new synthesis.
     - high
     - The folded RTL was synthesized and placed with shared ties first
       (51.68%, 6,565 um² of room), the spares sized from that room, eight pins
       a tie, and the drop order named in the specification.
     - floorplan check's utilization on the release layout
     - passes: 51.92% with 4,877 um² of spares (run 017)
   * - DR-17
     - A read flop at the west end of pair 0's channel is about 565 um from an
       island east of the column, on the logic of the worst setup path.
     - medium
     - Small islands in the middle of each pair channel, in the south channel
       and in the strip above the column, and the bound measured from every
       logic cell.
     - floorplan check's distance figure
     - passes: 346.5 um at most, from a register of the squaring unit east of the column (run 017)
   * - DR-18
     - The work order would cut no release after a miss that three attempts
       could not close, while the requirements go on from the best routed
       database with the miss listed.
     - medium
     - Release 2.0 is then cut from its best routed database with the miss in
       its pending list, and the README says which release meets which
       target.
     - README and the pending list
     - README and pending list as they stand for release 2.0
   * - R1
     - All the small islands' gates were of drive 1. Driving ``A_DIN[0]`` of
       SRAM 0 from the pair 0 island (230 um of wire) gave 0.79 to 0.93 ns of
       slew at the pin from the ``nand2``, ``nor2``, ``a21oi`` and ``o21ai``
       against the macro's 0.595 ns, and 0.38 ns from the ``buf_1``.
     - medium
     - Spare buffers are ``sg13g2_buf_4``, and the specification gives each
       kind's reach at 0.595 ns and routes a longer ECO net, or one to an
       SRAM input, through the buffer.
     - specification, section Spare cells
     - no run drives an SRAM from a spare. The reach figures are the review's static timing
   * - R2
     - The 350 um bound is to island points, and legalization left spares up
       to 26.7 um from theirs, so the farthest spare of a kind was up to 356 um
       away. An ``o21ai_1`` over 347 um gives 1.04 ns of slew, over the flow's
       1.0 ns data transition limit.
     - low
     - The specification states 390 um to a spare of every kind (bound plus
       the 40 um island radius that the check holds) and the rule above.
     - floorplan check's island radius
     - passes: every spare within 40 um of its point after placement (run 017)
   * - R3
     - The floorplan check at commit 1e382ad left the 30 spare buffers (217.7
       um²) out of the starting utilization, since it drops every
       ``sg13g2_buf_*``.
     - low
     - The check counts every ``spare_*`` cell, buffers included.
     - floorplan check
     - passes: the check counts 372 spare cells with 4,877 um² (run 017)
   * - R4
     - The budget's island areas were slightly off (315.6 for 315.7 um²).
     - low
     - The budget was recomputed with the drive-4 buffers (330.2 and 152.4
       um², 4,877 um² in all).
     - specification, section Sizes and margins
     - none needed

Remarks from the reading that were not changed, and stand as known weaknesses:

- Every spare flop is on ``clk``. A fix in the ``adc_clk`` or ``spi_sclk``
  domain that needs a flop still needs all layers.
- The spare flops are free of dont_touch, so a repair step could resize or
  move them. The floorplan check accepts any scan master for a spare flop.
- The spare tie nets are dont_touch, so an ECO must clear it on the tie net as
  well as on the gate.
- In both clock tree stages of the reading, with and without spares, the tree
  builder's tap buffer ``clk_trunk_4`` ended about 207 um west of its scripted
  point, moved by a legalization after the builder.

Weaknesses of the model found while its two faults were fixed (section Release
1.2 review), not changed, because no generated case reaches them: the model
never sets ``IRQ_STATUS.FIFO_SLIP``, its ``FIFO_SLIPS`` has an underflow field
in bits 23:16 that the RTL and the interface do not have, and it counts FIFO
overflows at the ``adc_clk`` edge without the two-flop crossing.

Release 2.1 review
------------------

Release 2.1 adds the interrupt re-arm and the ``ID`` revision as a metal-only
ECO on release 2.0's spare cells (specification, section Release 2.1 ECO). The
plan's first reading gave DR-19 to DR-21. The spare map was then written from
release 2.0's netlist, and read before the first ECO run by an engineer who did
not write it, against the slew, fanout, capacitance, antenna, setup and hold
limits in both modes. That reading simulated the mapped cones on the kit's gate
models against the RTL (200,019 cycles of the counter and ``alt_irq`` with
random writes and resets, every address and handshake combination of the read
data, 64 cycles of scan shift) and timed the map on release 2.0's sign-off
parasitics with the new wire added. It gave M1 to M4. Run 020 is the first ECO
run, on run 019's layout (release 2.0 rebuilt at the head, DEF identical to
run 018's), judged on the sign-off's own extraction. Run 021, the release,
built the same ECO layout (its DEF is identical to run 020's), so the results
below hold for release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-19
     - Only ``main_0_0`` was thought to lie among the register and SPI logic,
       and the change's estimate (three flops, about 16 gates) would use every
       gate there, with no inverter pair or buffer left for repair.
     - medium
     - The change was mapped onto named spares from release 2.0's netlist
       before the first ECO run. The write decode and the interrupt OR lie
       nearest ``main_1_0`` (135 and 166 um), which takes 15 cells, and bit 2
       of the count goes to ``main_2_0`` with a ``buf_4`` each way. The read
       data need no gate, since two read-multiplexer pins trade nets.
       ``main_1_0`` keeps an inverter pair and a ``buf_4``.
     - the map's tables (document Release 2.1 spare-cell map, at fa1b4ba), the ECO
       sign-off's electrical and slack checks
     - passes: electrical and slack pass on run 020. On its slow extraction
       the map's nets reach at most 0.881 ns, and the paths through the new
       nets have +2.824 ns of setup at slow and +0.280 ns of hold at fast in
       func and shift
   * - DR-20
     - Nets driven by release 2.0 cells get longer and can't be buffered, and
       the ``alt_irq`` register's D net, cut for the gate, failed the antenna
       rule at a ratio of 276 in run 003.
     - medium
     - Each function sits in the island nearest its tapped drivers, and each
       tap's added length and slow slew were listed before the run. The gate
       is cut in at the input of the buffer ``wire15955``, so the register's D
       net keeps its route. Antenna repair by routing only (guides lifted to
       Metal4 and Metal5).
     - the ECO sign-off's electrical, antenna and frozen checks
     - passes: no antenna violation after the ECO's detailed route (the
       router's check and the sign-off's), frozen 6 of 6. Tapped nets at slow
       on run 020: ``_10269_`` 0.820 ns, ``_02467_`` 0.687, ``_25958_`` 0.881,
       ``_08015_`` 0.671
   * - DR-21
     - The plan said the chain files stay unchanged, while release 2.0's
       integration notes said that a fix with a spare flop changes them.
     - low
     - The claimed flops keep their names and chain neighbours, so chain
       order, lengths and files are unchanged. The integration notes state
       that the capture values of test patterns change for the three flops.
     - ``make handoff-check`` on the ECO layout, tracing the chains against
       their files
     - passes: ``make eco-handoff-check`` traced both chains of run 021's ECO
       layout against their files, and the files equal run 018's below their
       header line
   * - M1
     - ``_25958_`` (an ``a21oi_1``) slews 0.893 ns in release 2.0's sign-off.
       The moved read-multiplexer pin lies 58.5 um from its route, and with
       that branch the estimate gave 1.05 to 1.08 ns at every pin, over the
       flow's 1.0 ns data transition target.
     - medium
     - Measure on the routed ECO before forcing the branch onto Metal4 and
       Metal5, which the reading estimated at 0.966 ns.
     - ECO report on the sign-off's slow extraction
       (``scripts/eco_report.tcl``)
     - measured 0.881 ns on run 020, with 313 um of wire (242 um in release
       2.0), so no layer change was made
   * - M2
     - The map report timed func only, so scan shift through the claimed
       flops, whose outputs now carry logic, went unchecked.
     - low
     - The ECO report times the new nets in shift at the fast corner too.
     - ``scripts/eco_report.tcl``, the ECO sign-off's slack check
     - passes: shift hold through the new nets +0.280 ns at fast on run 020.
       The reading found the chain neighbours' hold improved (for example
       ``last_overranges[3]`` from +0.168 to +0.207 ns)
   * - M3
     - The map report estimates tapped nets from placement, which read lower
       than their extraction: ``_02467_`` 0.73 to 0.85 ns on release 2.0's
       parasitics with the new wire, against 0.69 in the report, and
       ``_10269_`` 0.88 to 0.91 against 0.86, already at the fanout limit of
       8.
     - low
     - The figures that count are the routed ECO's, on the sign-off's
       extraction.
     - ECO report on run 020
     - ``_02467_`` 0.687 ns and ``_10269_`` 0.820 ns, with 8 loads
   * - M4
     - The map report's antenna figure is one straight run into the smallest
       gate, while the kit's rule is cumulative. Counted that way
       ``_02467_`` reaches 155 to 186 and ``eco_irq_gated`` 146 to 176, and the
       two 330 to 370 um legs to ``main_2_0`` 271 to 352, against 200.
     - low
     - The ECO's antenna step lifts a violating net's guides to Metal4 and
       Metal5 and routes it again.
     - the router's antenna check and the sign-off's antenna check
     - passes: no violating net after the detailed route of run 020, so the
       lift was not needed

The reading also found that release 2.0 itself has 18 nets (72 pins) over the
flow's 1.0 ns data transition target on its sign-off parasitics, the worst at
2.42 ns on ``wire16773/A``. The sign-off checks the kit's limit of 2.5 ns, so
the 1.0 ns target is the flow's repair goal and not a sign-off limit. The ECO
touches none of these nets.

The function side of release 2.1 was checked as follows.

- The bench compares ``alt_irq`` with the model in every cycle of every model
  case. The model leaves open the cycles in which the specification bounds an
  event without fixing it (a swap within 128 cycles, a detection within 3,000,
  a track entry or altitude update in the boundary's cycle or the next), and
  the SPI latency of its case variants. The directed runs have no model, and
  there a pin monitor checks the hold after every ``IRQ_STATUS`` write and the
  ``spi_regs`` run checks the meeting cases cycle by cycle (writes at t + 4,
  t + 8 and t + 9, ``IRQ_ENABLE`` during the hold, a clearing write in the
  event's cycle, ``rst_n`` during the hold). A hold of 7 cycles, ``ID`` at
  0x01, a hold without restart, no hold, a hold started by ``IRQ_ENABLE``
  writes and an event lost to a clear each failed the bench. A count that
  resets to 7 instead of 0 did not: ``IRQ_STATUS`` and ``IRQ_ENABLE`` reset
  with it, and no bit can be set and enabled within 7 cycles, so no pin shows
  it. Only the equivalence check covers the counter's reset value.
- Two SPI writes at the nominal clocks are about 280 core cycles apart, so the
  bench stops ``clk`` to place a second write inside a hold.
- The model's three faults from the release 1.2 review are mended in the
  patched model (``FIFO_SLIP`` set at each slip, also at a saturated count, no
  underflow field, overflows counted at the third ``clk`` edge after the
  crossing). The new ``slip_counts`` case, played in the ``fifo_slip`` run,
  compares ``FIFO_SLIPS`` and ``FIFO_SLIP`` with the model, and the new
  ``ovr_limit_late`` case, played in the ``spi_regs`` run, writes
  ``OVR_LIMIT`` in frame cycles 4,088 to 4,091 with ``GAIN_AUTO`` set and
  compares the interrupt, ``LOCK_STATUS`` and the gain pins with the model.
  Counting overflows on the rising flag only, no ``FIFO_SLIP`` at a saturated
  count and a gain step that compares with the limit of frame cycle 4,091 each
  failed these cases. The model's SPI latency constants were one cycle long
  (275 and 55 for 274 and 54 core cycles); the 14 older cases regenerate
  byte for byte with the corrected ones.
- Mutant 105 of release 2.0's draw (106 in the patched draw) changes the
  square unit only when a lag value waits in the early lane's slot. The
  patched RTL asserts in every run that none does: lane k reaches the arbiter
  in frame cycle ``LAGS + k``, two cycles after the slot. It is an assertion in
  ``ralt_square.sv`` and not a bench probe, because the sign-off's design
  check refuses a ``bind`` into the design. With every lane dumping two cycles
  early and the chain clock left on, all twelve runs fail at that assertion.
  On the mutant itself it stays silent, and the mutant survives, because the
  mutant differs from the design only where the assertion would fire. The
  patched design's mutant check gives 26 of 30 and 18 of 20, as release 2.0.

Release 3.0 review
------------------

Release 3.0 is a full-layer respin in release 2.1's outline that cuts the
power on the sustained workload with release 2.1's function (specification,
section Power consumption). The plan's power section was read against the
requirements, release 2.0's and 2.1's records, the clock tree flow, the
constraints, the RTL of the gated and enabled units and the power check's
grouping, in a reading apart from the writing of the plan. The reading found
two high and three medium faults. It also worked out from the kit's tables
that resizing the leaf buffers alone is worth 5 to 13 mW, against the 8.35 mW that the clock
network goal needs. Run 024 is release 3.0, with the tree sizing alone, and
run 029 is release 3.1, which adds the clock gates (run 027 first built them
and failed the clock slew limit).

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-22
     - Balancing by topology alone, without delay cells, breaks skew and the
       worst setup path: the ``spi_sclk`` MISO flops take the pad's falling
       edge about 0.55 ns after the rising one, and in ``clk`` the SRAMs sit on
       ungated branches while their channel registers are gated. No branch
       topology makes a clock later without a stage.
     - high
     - The balancing step and its delay cells stay. The sizing changes the
       builder's buffers only, and the balancing step runs after it.
     - the sign-off's clock and slack checks, our own skew, insertion and SRAM
       clock checks at slow and fast in both modes
     - Run 024: clk skew 0.559 ns and insertion 3.190 ns at slow, 0.290
       and 1.390 ns at fast, in both modes; spi_sclk skew 0.308 ns; every
       SRAM clock inside its registers' range; setup +0.120 ns. The
       balancing step added 147 delay cells and 157 buffers (run 021: 145 and
       169). Release 3.1 (run 029), with 41 gates: clk skew 0.588 ns and
       insertion 3.254 ns at slow, 0.305 and 1.446 ns at fast; spi_sclk skew
       0.181 ns; every SRAM clock inside its registers' range; setup
       +0.029 ns.
   * - DR-23
     - With the patched bench locked, ``make signoff`` at the commits of
       releases 2.1 to 1.0 fails ``lock``, and the workload's stimulus, the
       bench's entry in ``design.json`` and the ``[power]`` settings lie
       outside the lock, so the power figure could move without a function
       change.
     - high
     - The lock holds the bench and its cases with their generator. The bench
       entry and the ``[power]`` settings stay as in release 2.1 (no
       ``[power]`` table, so the check's defaults). The README says that the
       earlier releases' rebuilds fail ``lock`` unless run without it.
     - ``lock`` in every run since the fold-in, the run record's settings rows
     - ``lock`` passed in runs 022 to 029, CI and the release runs of
       releases 3.0 and 3.1.
       The bench entry and the ``[power]`` settings are release 2.1's (run
       record 022, before-and-after table).
   * - DR-24
     - The patched bench expects ``ID[7:0]`` = 0x02, so release 3.0 reads what
       release 2.1 reads while its chains are new (and so does release 3.1).
     - medium
     - ``ID[7:0]`` is the register map's revision and stays 0x02. The
       interface specification and the integration notes say that ``ID``
       doesn't tell release 3.0 from 2.1 and that a test program tells them
       apart by the chains.
     - ``make handoff-check``, which traces release 3.0's chains against its
       own chain files
     - ``make handoff-check`` traced run 024's chains (3,254 and 3,253 flops)
       against its own chain files and failed on a swapped pair of flops
       (``make handoff-check-faults``, 5 of 5); the same on run 029's chains
       for release 3.1, whose lengths are release 3.0's and whose order is
       new.
   * - DR-25
     - A capture reference computed from the netlist alone fails a correct
       netlist: the flops beside the SRAM outputs capture the macros' read
       data, and the capture registers on the ADC pins their pin values.
     - medium
     - The reference takes the input pins and each SRAM's outputs from the
       simulation just before the capture edge. The four synchronizer flops
       off the chains are counted and named as left out.
     - the capture run in ``make own-checks`` and its planted fault, a gate's
       test pin on ``test_mode``, in ``make own-checks-faults``
     - Release 3.0 (run 024): 16 patterns, 6,507 flops compared, 4 left out,
       0 mismatches; with a gate's test pin on ``test_mode`` 1,078
       mismatches. Release 3.1 (run 029), with 41 gates: 19 patterns, every
       gate seen open and closed, 6,507 flops compared, 4 left out, 0
       mismatches; with a gate's test pin on ``test_mode`` 1,075 mismatches.
   * - DR-26
     - The power check groups whole instances, so a register's own clock-pin
       energy is in ``sequential_power_mw``, and crediting clock gating to
       ``clock_power_mw`` overstates it about threefold.
     - medium
     - The split follows the check's groups. The tree sizing is estimated
       against ``clock_power_mw`` and the gating mainly against
       ``sequential_power_mw``, so the 16 mW goal rests on the sizing.
     - ``make power-split``, whose groups match the report within 0.02 mW, and
       the before-and-after table by group and clock network part
     - Every group within 0.0001 mW of the report (runs 022, 024 and 029).
       The sizing's estimate was about 11 mW of clock power and run 024
       measured 13.61 mW; the gating's was 4.8 mW of register power
       and run 027 measured 4.47 mW in all, release 3.1 (run 029) 4.60 mW of
       register power and 4.33 mW in all.

Release 4.0 review
------------------

Release 4.0 mends the chip's function: a dither in the lanes' view of the
replica lets the track loop and ``ALTITUDE`` follow the echo's fractional
delay, and the sequencer, offset and profile units keep their stated cycles
for ``FREEZE``, the settings, ``DC_LEAK`` = 0 and the status of a swap
(specification, sections Correlator bank, Track loop and altitude, Sequencer,
Profile and Sample path). The changed plan was read against the requirements
and both specifications, in a reading apart from the writing of the change,
with RTL simulations of the core to confirm each case. The reading found one
moderate and three minor faults, listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 24 18 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-27
     - A finished sweep waits on ``FREEZE``, which is cleared late in a
       frame (frame 4,040), so the swap's detector run is still under way at
       the next boundary. An ``ABORT`` during the run and a ``START`` before
       the boundary put the chip back in search, and the old run's crossing
       then enters track, where the specification says that no entry follows
       a run under way at an ``ABORT``. The model did the same.
     - moderate
     - An ``ABORT`` marks the run under way, the next detector start clears
       the mark, and a marked run makes no entry, in the RTL and the model.
     - the freeze_swap run (``ABORT`` and ``START`` during a detector run)
     - Fails on the sequencer without the mend (``MODE`` 2 and
       ``TRACK_ENTERED`` set), passes with it.
   * - DR-28
     - A ``FREEZE`` clear taken a few cycles after a sweep's last boundary,
       before its last write: ``MODE`` reads 1 only two cycles after the
       swap at ``B + 61``, not from the third cycle after the clear, as the
       specification said.
     - minor
     - The specification counts the cycles from the swap.
     - reading
     - Specification, section Sequencer.
   * - DR-29
     - The gate table of section Power consumption gave the offset
       estimate's gate as open only for ``DC_LEAK`` other than 0, while the
       estimate must now clear on every word at ``DC_LEAK`` = 0.
     - minor
     - The table gives the RTL's enable, every popped word.
     - reading
     - Specification, section Power consumption.
   * - DR-30
     - The echo latency paragraph said both that every pin delay within a
       half chip gives the same samples and that ``ALTITUDE`` follows the
       pin delay linearly. The first holds for an echo without a band limit,
       for which ``ALTITUDE`` then steps by whole half chips; the second
       needs the receiver's band limit of about one sample.
     - minor
     - The paragraph separates the two cases.
     - the altitude cases of the track run, whose channel has that band limit
     - Specification, section Sizes and margins.

The reading also confirmed, each by derivation or simulation: the dither's
mean delay, lane 0's chip at ``H`` = 2,045, the lead held low in Q cycles and
wherever the phase is zero (search, after a move, after a return from track
or an ``ABORT``), at most one strobe a cycle at the rate clamp, a bias of at
most 2.4e-4 half chip from the 12-bit compare, the loop table's figures from
the poles, and the stated cycles of ``START`` (20), a ``FREEZE`` clear (21),
the swap (``B + 61``), the detector start (``S + 2``), the ``LOOP`` shifts
(``B + 2(m+1) + 6``), the ``DC_LEAK`` of a word (``p + 1``) and an ``ABORT``
around a swap. It put the dither's own noise at 0.19 to 0.61 times the
thermal noise of a lane's sum for the nominal echo and 0.003 times for the
weakest. Two remarks stand as known weaknesses: the prompt's power midway
between two half chips is 0.73 of that on a whole half chip, so the lock
test's margin on the weakest echo depends on the echo's fraction (the
specification now says so), and the model refuses a case in which an entry
meets the end of a one-period sweep, which the RTL abandons as specified, so
no case covers it. The timing of the lead flag's paths was read, not timed;
the sign-off's timing covers it.
