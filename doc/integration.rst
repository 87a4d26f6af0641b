Integration notes
=================

freesia-ralt is delivered as a complete die with its pad ring, seal ring and
fill, for a 64-lead QFN. These notes are for the board and package owners, for
test, and for whoever drives the chip from a host processor. Pins, frames and
registers are in the interface specification, behaviour in the specification.

The figures below come from the layout of release 4.1, which run 034 built
with the steps of ``make signoff`` (runs/032-sram-diodes.rst). The
sign-off run on it gave SIGNOFF OPEN: every check passes but the routing
check's top-layer item, which counts the chip's ports on the kit's TopMetal2
bond pads. ``signoff/pending`` lists it. Tables that carry figures are generated include files, so they
follow the layout when ``make handoff`` runs on a new one.

Changes from release 4.0
------------------------

Release 4.1 is release 4.0's RTL and synthesis in a layout with more antenna
diodes, with the same pins, pad ring, package, clocks, constraints and
register map. Every SRAM input that logic drives and every flop input that an
SRAM output drives has a diode beside it, and so has every gate pin that came
within 10% of its antenna limit, because release 4.0 had three gates inside
one SRAM over the limit once the metal inside the SRAMs was counted
(specification, section Floorplan and clocking). The placement up to the clock
tree, and with it the scan chains (3,267 and 3,266 flops) and the capture
response, are those of release 4.0. No register or test pattern tells the two
apart, so the GDS and the hand-off views of one release belong together.

Changes from release 3.1
------------------------

Release 4.0 is a new layout from mended RTL in release 3.1's outline, with the
same pins, pad ring, package, clocks, constraints and register map. A host
that drives release 3.1 drives release 4.0 unchanged, and sees these
differences in function (specification, sections Correlator bank, Track loop
and altitude, Profile, Sequencer and Sample path):

- ``ALTITUDE`` follows the echo's fractional delay. The lanes see the replica
  through a dither, so the loop settles on the echo and not on whole half
  chips. With the nominal echo the mean ``ALTITUDE`` lies within a few
  hundredths of a half chip of the echo at every fraction (release 3.1: up to
  1.3 half chips off). Programming below gives the offset between
  ``ALTITUDE`` and the delay at the pins.
- No swap happens in a cycle in which ``FREEZE`` is set, also after frame
  4,074 of a sweep's or block's last period. A finished sweep then waits with
  ``MODE`` = 3, and a track block is dropped.
- Every field of ``SWEEP`` and ``PROCESS.POWER_SHIFT`` is taken in frame 4,074
  before the boundary of the sweep or block, with ``START_BIN`` and
  ``FREEZE``.
- ``DC_LEAK`` = 0 removes nothing and clears the DC estimate.
- ``STATUS.SEQ``, ``STATUS.COMPLETED``, ``PROFILE_RANGE`` and ``PROFILE_DATA``
  change in the same request cycle at a swap, which comes one cycle later than
  in release 3.1 (``B + 61`` with ``LAGS`` = 24).
- A detector run under way at an ``ABORT`` makes no entry, even after a new
  ``START``.
- ``ID`` reads 0x5241_1802, as in releases 2.1, 3.0 and 3.1. The chains have
  3,267 and 3,266 flops (release 3.1: 3,254 and 3,253), so a test program
  tells release 4.0 from the earlier ones by their lengths. The GDS and the
  chain files of the hand-off belong together.
- The clock tree, its insertion delays and skews in Clocks below, and the
  places of the spare cells inside their islands are new with the new
  placement.

Changes from release 3.0
------------------------

Release 3.1 is a new layout from the RTL in release 3.0's outline, with the
same pins, pad ring, package, clocks, constraints, register map and function.
It takes less power on the sustained workload again (Power below). A host that
drives release 3.0 or 2.1 drives release 3.1 unchanged. What differs:

- 23 more clock gates hold 883 flops that load rarely or in part of the cycles
  (the specification's gate list, section Power consumption): the track loop's
  stages, the sequencer's plan, commit, swap, lock and scale registers, the
  offset unit's estimates and sample register, the replica's jump, half-chip,
  code and tap registers, the gain unit's last-sample registers, the profile
  unit's record and completed registers, the register unit's profile address
  and detector result, the SPI response and the code transmitter's LFSR.
  Release 3.1 has 41 gates. Each gate's test pin takes the synchronized
  ``scan_en``, so the chains still shift through every flop, and in a capture
  a flop behind a gate captures only where the gate's functional enable is
  high.
- ``ID`` reads 0x5241_1802, as in releases 3.0 and 2.1. The chains have the
  same lengths as release 3.0's (3,254 and 3,253 flops) but another flop order,
  so a test program tells the two apart only by the captured response of a
  pattern, checked against each release's chain files. The GDS and the chain
  files of the hand-off belong together.
- The clock tree's leaf buffers are sized to a 0.21 ns transition at the slow
  corner instead of 0.25 ns, and the gated branches change the tree, so the
  insertion delays and skews in Clocks below are new, as are the budgets of the
  pad timing that follows them.
- Every spare cell is free, as in release 3.0. The islands and their cells are
  release 3.0's, and the cells' places inside each island moved by a few
  micrometres with the new placement (the spare table).

Changes from release 2.1
------------------------

Release 3.0 is a new layout from the RTL in release 2.1's outline, with the
same pins, pad ring, package, clocks, constraints, register map and function.
It takes less power on the sustained workload (Power below). A host that
drives release 2.1 drives release 3.0 unchanged. What differs:

- ``ID`` reads 0x5241_1802, as in release 2.1, because ``ID[7:0]`` is the
  register map's revision and the map has not changed. No register tells the
  two releases apart. A test program tells them apart by the scan chains: it
  shifts a pattern through and counts the cycles to ``scan_out``, or it
  compares the captured response of a pattern with the chain files of each
  release. The GDS and the chain files of the hand-off belong together.
- The clock tree's buffers are sized to their loads. Leaf buffers drive their
  eight clock pins with ``sg13g2_buf_2`` or ``sg13g2_buf_4`` where release 2.1
  used ``sg13g2_buf_16``, so the insertion delays and skews in Clocks below are
  new, as are the budgets of the pad timing that follows them.
- The clock gates are release 2.1's 18. Release 3.1 adds gates for 883 more
  flops (above).
- The chains are stitched again on the new placement, so each chain's flops,
  order and length are new, and a test program needs release 3.0's chain files
  (Scan test below). Release 2.1's files don't apply.
- Every spare cell is free again, since release 2.1's change is now in the RTL.

Changes from release 2.0
------------------------

Release 2.1 is release 2.0's layout with one functional change, made in the
metal layers from spare cells (specification, section Release 2.1 ECO). The
pins, the pad ring, the package, the clocks, the constraints and every cell
and its place are those of release 2.0. What differs:

- ``alt_irq`` is held low for 8 core cycles (58 ns) after every write to
  ``IRQ_STATUS`` that the core takes, so a bit that is still set and enabled
  gives a new rising edge to an edge-triggered host. A level-sensitive host
  sees only the gap. Writes to other registers leave ``alt_irq`` alone, and a
  second write during the hold restarts it (interface specification, sections
  Interrupt re-arm and When requests meet).
- ``ID[7:0]`` reads 0x02 (release 2.0 and earlier: 0x01), so ``ID`` reads
  0x5241_1802. ``ID`` alone now tells release 2.1 from the others.
- The ECO takes 17 spare cells: 15 of island ``main_1_0`` and a flop and a
  buffer of ``main_2_0``. The spare table marks them, and 277 spare gates and
  flops stay free for later fixes.
- The three claimed flops (``spare_main_1_0_flop_0``, ``spare_main_1_0_flop_1``
  and ``spare_main_2_0_flop_0``) hold the hold counter. They keep their names
  and their places on the chains, so both chains keep their 3,252 flops and the
  chain files are those of release 2.0. A test program needs new expected
  values wherever a pattern captures into these three flops, since they now
  capture the counter's next state instead of 0.
- The timing at the pads, the clock tree and the power were as in release
  2.0 (run record 020). The figures below are release 3.0's.

Changes from release 1.2
------------------------

Release 2.0 is a new layout from the RTL, with the overrange report of release
1.2 in its sources. The pins, the pad ring, the package, the clocks, the
constraints of both modes and the register map are those of release 1.2, so a
host that drives release 1.2 drives release 2.0 unchanged. What differs:

- Each scan chain has 3,252 flops (release 1.2: 3,238 and 3,236). The 30 spare
  flops are on the chains like any other flop, so a test program needs new
  chain files (Scan test below).
- The die carries 372 spare cells in 18 islands for metal-only ECOs (Spare
  cells below).
- The SRAMs' constant pins share tie cells, eight pins to a cell.
- The timing at the pads and the clock tree figures are those of the new layout
  (Timing at the pads, Clocks).

Release 1.2 against release 1.1
-------------------------------

Release 1.2 was release 1.1's layout with one functional change, made as an
ECO on its database (run record 014), and release 2.0 keeps that change. The pins, the pad ring, the package and the clocks are the
same, and so is the programming of every register that release 1.1 has. The
change is in the register map:

=================  ===========  ======================================================
register           bits         release 1.2
=================  ===========  ======================================================
``IRQ_STATUS``     [6]          ``OVERRANGE``, W1C, set when a code period ends with
                                more overranged samples than ``GAIN_CTRL.OVR_LIMIT``
``IRQ_ENABLE``     [6:0]        one bit wider, reset 0. ``alt_irq`` follows bit 6 as
                                it follows the others
``LOCK_STATUS``    [26:16]      ``OVERRANGES``, the overranged samples of the last
                                complete period, 0 after reset
=================  ===========  ======================================================

In release 1.1 these bits read 0 and ignore writes, and ``ID`` is the same in
both releases. A host that must know which release it drives can write
``IRQ_ENABLE`` with bit 6 set, read it back, and then restore its own enable
value. The count and the interrupt work with
``GAIN_AUTO`` clear as well as set. The interface specification gives the exact
cycles, the cases where requests meet, and why a limit of 2,046 or more never
sets the bit (section Overrange count).

Hand-off views
--------------

``make handoff`` builds every view of the signed-off layout into
``build/handoff/`` from its final database, its GDS and the parasitics that its
sign-off extracted, and ``HANDOFF_RUN`` names the run that the generated tables
cite. None of the views is committed. Release 2.1's views are built by ``make
eco-handoff`` into ``build/handoff_eco/`` from the ECO layout, and the tables
in these notes are that layout's. Release 1.2's views are built the same way
at its own commit.

=====================  ==========================================  ===============================================
view                   file                                        contents
=====================  ==========================================  ===============================================
GDS                    ``freesia_ralt.gds``                        the die with seal ring, metal and active fill
LEF                    ``freesia_ralt.lef``                        an abstract of the die, pins on the bond pads
Liberty                ``freesia_ralt.{slow,typ,fast}.lib``        timing models of the functional mode, with the
                                                                   sign-off's parasitics and without the board's
                                                                   driver
netlist                ``freesia_ralt.v``                          the final netlist with the scan chains and the
                                                                   antenna diodes, without fill, decap, pad fillers,
                                                                   corners and bond pads
SPEF                   ``freesia_ralt.{slow,typ,fast}.spef``       the sign-off's parasitics of the final layout
SDC                    ``func.sdc``, ``shift.sdc``                 the constraints of both modes
pad table              ``pads.csv``                                every pad in package order, see below
flat timing            ``timing/{func,shift}_{slow,fast}.rpt``     pad-to-pad timing of both modes at both corners
clock tree             ``clock_tree.csv``                          insertion delay and skew, see below
scan chains            ``scan_chain_{0,1}.txt``                    the flops of each chain in shift order, see
                                                                   Scan test
spare cells            ``spares.csv``                              every spare cell with its island, place and use
=====================  ==========================================  ===============================================

``make handoff-check`` reads the views back as a user would. It reads the LEF
and each corner's Liberty into OpenROAD and links the die as a block in an
empty top, whose ADC inputs must then time against ``adc_clk``. It links the
netlist on its own against the kit's views, compares its ports and their
directions with the LEF, reads the SDC and each corner's SPEF onto it, and
requires the slow functional setup WNS of the flat report from the netlist
alone. It traces each scan chain through the netlist and compares it with its
chain file. It reads the GDS in KLayout and checks its single top cell, its
outline, the seal ring and the fill layers. ``make handoff-check-faults`` runs
the same check on five damaged copies (a truncated LEF, a slow Liberty without
its cell, a GDS with a second top cell, a netlist that lost a port declaration
and a chain file in which two neighbouring flops trade places) and fails unless
each is caught.

Layout
------

.. include:: handoff_gds.rst

Pinout and supplies
-------------------

Pins are numbered counterclockwise from pin 1 at the north end of the west
side. The pad order is set in ``flow/settings/floorplan.tcl``, and the pad table
is generated from the final layout, which must place every pad on its side in
that order. The budgets are those of ``constraints/func.sdc`` and
``constraints/shift.sdc`` in ns, written as max / min input or output delay
against the clock named beside them (``fall`` marks the falling edge), or as
the bound of a ``set_max_delay`` for the asynchronous pins. Each slack cell
gives the worst path from or to the pin at the slow and the fast corner, in ns.
A pin is untimed in a mode where no timed path starts or ends on it. The scan
outputs are held low in ``func``, and in ``shift`` the test clock muxes block
``adc_clk`` and ``spi_sclk`` while ``spi_cs_n`` clears nothing.

.. include:: handoff_pads.rst

The core runs from VDD at 1.2 V (1.08 V to 1.32 V) and the I/O from IOVDD at
3.3 V. Every one of the six VDD and six VSS pads must be bonded, because the
static IR-drop budget of 3% assumes current enters at all of them. The I/O
supply comes in on four IOVDD and four IOVSS pads. Each output can drive 10 pF. The outputs use
the kit's 16 mA output cell, whose Liberty limits lie below that load although
its tables cover it.

Clocks
------

=============  ===  ======================  ===================================================
clock          pin  frequency               notes
=============  ===  ======================  ===================================================
``clk``        16   137.5 MHz, 25 MHz scan  core clock, and the only clock in test mode
``adc_clk``    49   68.75 MHz               ADC data clock, asynchronous to ``clk``
``spi_sclk``   21   up to 20 MHz            runs only during frames
``code_clk``   24   34.375 MHz              output, ``clk`` divided by 4, forwarded with the code
=============  ===  ======================  ===================================================

``clk`` and ``adc_clk`` may come from unrelated oscillators. A difference in
frequency costs an occasional FIFO slip, counted in ``FIFO_SLIPS``. The measured
delay moves with the phase of the two clocks: it takes a new offset at each
start of the capture FIFO (reset or ``CAPTURE_RESTART``), slides with their rate
difference between slips and steps back at each slip, by up to 1.5 half chips
in all (Programming).

The clock tree figures run from the clock pad to the clock pin of every flop
and every SRAM, with propagated clocks on the sign-off's parasitics and without
the SDC's 5% derates, because they describe the tree itself
(``scripts/clock_tree.tcl``). Sinks of ``spi_sclk`` behind its clock inverter
count from the falling edge. The limits are 3.5 ns of insertion delay and
0.6 ns of skew. The ``met`` column shows where both hold.

.. include:: handoff_clock_tree.rst

Power
-----

On the sustained workload (the testbench's ``workload`` run, 16 periods a
position over a sweep) at the typical corner, release 4.1 takes 37.48 mW from
VDD and the I/O supply together: 10.27 mW in the clock network, 15.67 mW in
the registers, 6.17 mW in combinational logic and 5.36 mW in the pads with
the board's 10 pF loads (release 4.0: 37.56 mW in all; release 3.1: 36.82 mW; release 3.0: 41.15 mW,
10.85 in the clock network; release 2.1: 54.86 mW, 24.36 in the clock
network). The SRAMs' share is what the kit's views give, a few microwatts, and
is surely low. The workload sweeps in search, with the tracking lanes'
gate closed; the power in track was not measured.

Timing at the pads
------------------

Each flat report holds, for one mode at one corner, the worst slack, total
negative slack and failing endpoints of every path group, a table of every port
with its budget and worst setup and hold slack, a table of every
``set_max_delay`` and multicycle exception with the worst path under it, and
then the full paths. The totals are these:

.. include:: handoff_timing.rst

``runs/excerpts/031-handoff-timing.txt`` holds a short excerpt of the four
reports.

Reset
-----

Hold ``rst_n`` low for at least 30 ns with ``clk`` and ``adc_clk`` running.
Reset is asserted asynchronously everywhere, and its release passes a
two-stage synchronizer on ``clk`` and another on ``adc_clk``, so the core leaves
reset two ``clk`` edges after ``rst_n`` rises. Keep ``test_mode`` and
``scan_en`` low through reset and afterwards. An SPI frame may start as soon as
``rst_n`` is high. If ``spi_sclk`` keeps running through a reset, end that frame
with ``spi_cs_n`` before using the chip.

Programming
-----------

After reset the chip is idle and transmits nothing. The settings below are
those of the testbench's cases (``tests/cases/gen_cases.py``). They use one or
two periods a position to keep the simulations short, and ``full_sweep`` writes
63 positions, which the chip clamps to the 43 shown. In flight the reset value of ``SWEEP`` (16 periods, 43
positions from bin 0) gives the full noncoherent gain.

=================  ================  ================  ======================
register           search only       search, track     search, track, gain
=================  ================  ================  ======================
``SWEEP``          0x0000_2B00       0x00C0_0200       0x02A8_0201
``DETECT``         0xC007_0200       0xC003_00E8       0x8004_02C8
``LOOP``           reset value       0x0008_0E0B       0x0002_130F
``MAG_LOW``        reset value       reset value       0x0001_86A0
``MAG_HIGH``       reset value       reset value       0x0010_0000
``CTRL`` to start  0x11              0x15              0x35
bench case         ``full_sweep``    ``track_even``    ``loss_gain_rising``
=================  ================  ================  ======================

The cases' ``LOOP`` values suit their weak echoes only. In flight keep the reset
``LOOP``, or set it for the echo (specification, Track loop and altitude).

In words, the track setup sweeps 2 positions of one period from bin 192,
takes the noise floor over 8 bins from bin 232 with a threshold factor of
12.0, and tracks with ``KP_SHIFT`` 11, ``KI_SHIFT`` 14 and ``LOCK_BLOCKS`` 8. The
automatic-gain setup uses two periods a position, ``KP_SHIFT`` 15, ``KI_SHIFT``
19 and ``LOCK_BLOCKS`` 2. Write the settings first and ``CTRL`` last, since
``START`` is a pulse. Set ``IRQ_ENABLE`` for the events that should raise
``alt_irq`` (0x04 for track entry, 0x10 for lock loss), and clear them by
writing the bits back to ``IRQ_STATUS``.

The first sweep starts at the next code-period boundary, within 30 us. To read
a profile without a swap in the middle, set ``FREEZE``, read ``PROFILE_RANGE``,
write ``PROFILE_ADDR`` and read ``PROFILE_DATA`` in one burst, then clear
``FREEZE``. An echo of zero delay at the pins lands in bin 8 (see the
specification, section Sizes and margins), so a bin ``b`` stands for a
round-trip delay of ``b - 8`` half chips at 14.545 ns each, or about 2.18 m of
altitude per bin. In track, ``ALTITUDE - 8`` is the round-trip delay in half
chips less a quarter half chip when ``adc_clk`` rises half a ``clk`` period after
``clk``. In general the offset is ``(T - 14) / 2`` half chips, where ``T`` is
the time in core cycles from the ``adc_clk`` edge that captures an ADC word to
the start of its sample's cycle, 13.5 at that phase. The two clocks are
asynchronous, so ``T`` takes a new value from 13 to 15 cycles at each start of
the capture FIFO (reset or ``CAPTURE_RESTART``) and, when their rates differ,
slides between slips, down to 11 cycles for a slow ``adc_clk`` and up to 17 for
a fast one. ``ALTITUDE - 8`` thus lies within 1.5 half chips of the round-trip
delay, and within a half chip of it while ``adc_clk`` runs at exactly half
``clk``. No calibration removes the offset, since the chip has no time
reference for ``adc_clk`` (specification, section Sizes and margins, Echo
latency).

Scan test
---------

Every flop but the two synchronizers of ``scan_en`` and ``test_mode`` is on
one of two chains, chain 0 from ``scan_in[0]`` (pin 8) to ``scan_out[0]``
(pin 7) and chain 1 from ``scan_in[1]`` (pin 4) to ``scan_out[1]`` (pin 3).
In releases 4.0 and 4.1 chain 0 has 3,267 flops and chain 1 3,266, the spare flops
among them (releases 3.0 and 3.1: 3,254 and 3,253, in another order in each;
releases 2.0 and 2.1: 3,252 each). Neither chain inverts. Every clock
gate is open while the synchronized ``scan_en`` is high, so the chains shift
through every flop. The procedure is:

1. Drive ``test_mode`` and ``scan_en`` high and run ``clk`` at 25 MHz.
2. Pulse ``rst_n`` low. In test mode it resets every flop directly, and the two
   test-signal synchronizers read 1 two ``clk`` edges after it rises.
3. Apply each scan bit after a falling edge of ``clk``. The flops shift on the
   rising edge, and ``scan_out`` is valid after the next falling edge.
4. For a capture, drop ``scan_en``, then raise it again to unload. The flops
   see each change of ``scan_en`` two rising edges late, because it passes its
   synchronizer, so the tester must allow for those edges.

The bit shifted in first leaves ``scan_out`` first, after as many rising edges
as its chain has flops, so loading both chains takes 3,267 cycles, or 130.7
us at 25 MHz. For a capture with one ``clk`` edge, drop ``scan_en`` for one
cycle two edges before the capture edge: the two edges in between are the last
two shift edges of the load, and the capture edge is then the only one that
sees the synchronized ``scan_en`` low. Behind a clock gate a flop captures only
where the gate's functional enable is high. ``scripts/scan_capture.sh``
simulates exactly this on the final netlist. The
chains are stitched by location along horizontal bands, and
``scripts/scan_netlist.tcl`` traces the flop order from the netlist. The shift
budgets are 16 ns of input and output delay against ``clk`` (see the pad
table), and ``scan_out`` is held low whenever ``test_mode`` is low.

The hand-off lists each chain in ``scan_chain_0.txt`` and ``scan_chain_1.txt``,
traced on the final database by ``scripts/handoff_scan_chains.tcl``. Below a
few header lines marked with ``#``, each line gives a position, a flop and its
cell. Position 1 is the flop whose ``SCD`` pin is fed from ``scan_in``, and the
last position is the flop that drives ``scan_out``, so the bit shifted in first
ends up in the last flop. A line also names any cells between the previous flop
(or the ``scan_in`` pad) and this flop. On this layout they are delay cells
from hold fixing and buffers, with no inverter or lockup latch. The header gives
the path from the last flop through the AND gate that holds ``scan_out`` low
outside test mode to the output pad. ``make handoff-check`` traces the chains
again through the hand-off netlist (``scripts/handoff_check_scan.py``) and
fails at the first flop that differs from the file.

Spare cells
-----------

Release 2.0 carries spare cells for fixes in the metal layers alone: twelve
islands on a grid east of the SRAM column, one in each pair channel, one in the
channel below the column and one above it. A full island holds two scan flops
with reset, a ``mux2``, four ``nand2``, four ``nor2``, two inverters, two
``buf_4``, two ``a21oi``, two ``o21ai`` and an ``xor2``. The six small islands
in and around the column hold one flop, two ``nand2``, two ``nor2``, an
inverter, an ``a21oi``, an ``o21ai`` and a ``buf_4``. Every logic cell is
within 350 um of an island's centre (specification, section Spare cells).

The gates have their inputs tied low, eight pins to a tie cell, and their
outputs open, and they and their tie nets are dont_touch, so an ECO clears that
first. The spare flops are clocked by ``clk`` through the clock tree, reset
with the core, and sit on the scan chains. A metal fix that uses one keeps
its name and chain neighbours and changes only its D, so the chain files stay
as they are and only the capture values of test patterns change. A net from a spare gate that runs more than 200 um, or
that ends on an SRAM input, should go through the island's buffer to keep its
slew within the limits. The table lists every spare cell of the layout, with
the lower-left corner of its cell in die coordinates. In release 4.1 every
spare cell is free:

.. include:: handoff_spares.rst

Open items and known weaknesses
-------------------------------

Further items are added here as they are found.

- The sign-off's routing check counts the 44 chip ports on their TopMetal2
  bond pads against its Metal5 top layer, so its verdict stays SIGNOFF OPEN. No
  signal wire is drawn above Metal5, which ``scripts/check_signal_layers.py``
  checks on the final layout.
- The Liberty models cover the functional mode only. ``write_timing_model``
  gives ``code_clk`` arcs related to itself, which the reader warns about
  (STA-1212), so a user should time ``code_clk`` and the code outputs from the
  netlist rather than from the model.
- The flat reports and the pad table cover the slow and fast corners. Hold in
  ``shift`` at the typical corner, which the sign-off also reports, is not in
  them.
- The scan capture run (``scripts/scan_capture.sh``) is a zero-delay
  simulation of one capture edge, compared with the netlist's next-state logic.
  The capture paths' timing comes from ``shift.sdc`` at the shift clock.
- The timing sessions find drivers without parasitics on the layout. These are
  the floating outputs of the free spare gates (and, before release 3.0, of the
  clock tree's dummy loads), and
  the short nets between the chip ports and their pad cells, which the router
  does not draw.
- Every spare flop is on ``clk``, so a fix in the ``adc_clk`` or ``spi_sclk``
  domain that needs a flop still needs all layers. The spare flops are free of
  dont_touch, which the clock tree builder needs, so a later repair step could
  resize or move them.
- ``ID`` reads the same in releases 2.1, 3.0, 3.1, 4.0 and 4.1 (Changes from
  release 3.1), only the chain lengths tell releases 4.0 and 4.1 from the
  earlier ones, and nothing but the layout tells release 4.1 from 4.0.
- The sign-off's antenna check does not see the metal and gates inside the
  SRAMs. The GDS antenna check of the project, which does, finds no gate over
  the limit in release 4.1 and three in release 4.0.
- One spare tie cell, ``spare_main_0_3_tie_0``, lies 40.7 um from its island's
  point, 0.7 um beyond the island's radius, after the legalization of the
  global route stage moved it. It still ties the island's spare gates.
- The offset between ``ALTITUDE`` and the delay at the pins moves with the
  phase of ``adc_clk`` against ``clk`` (Programming): it takes a new value at
  each start of the capture FIFO and slides between slips when the two rates
  differ, by up to 1.5 half chips (about 3.3 m of altitude) in all, and no
  calibration removes it.
