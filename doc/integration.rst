Integration notes
=================

freesia-ralt is delivered as a complete die with its pad ring, seal ring and
fill, for a 64-lead QFN. These notes are for the board and package owners and
for whoever drives the chip from a host processor. Pins, frames and registers
are in the interface specification, behaviour in the specification.

Hand-off views
--------------

``make handoff`` builds every view from the committed sources into
``build/handoff/``. None of them is committed.

==================  ==============================================================
view                contents
==================  ==============================================================
GDS                 the die with seal ring and metal and active fill
LEF                 an abstract of the die, pins on the bond pads
Liberty             timing models at the slow, typical and fast corners, written
                    from the functional constraints without the board's driver
netlist             the final Verilog netlist, scan included
SPEF                parasitics of the final layout, extracted by OpenROAD with the
                    platform's rules, one file per corner name
SDC                 ``constraints/func.sdc`` and ``constraints/shift.sdc``
==================  ==============================================================

Supplies and board
------------------

The core runs from VDD at 1.2 V (1.08 V to 1.32 V) and the I/O from IOVDD at
3.3 V. Every one of the six VDD and six VSS pads must be bonded, because the
static IR-drop budget of 3% assumes current enters at all of them. Each output
can drive 10 pF. The outputs use the kit's 16 mA output cell, whose Liberty
limits lie below that load although its tables cover it.

Clocks and reset
----------------

``clk`` (137.5 MHz) and ``adc_clk`` (68.75 MHz) may come from unrelated
oscillators. A difference in frequency costs an occasional FIFO slip, counted
in ``FIFO_SLIPS``, and does not move the measured delay. ``spi_sclk`` runs only
during frames, at up to 20 MHz. Hold ``rst_n`` low for at least 30 ns with
``clk`` and ``adc_clk`` running. An SPI frame may start as soon as ``rst_n`` is
high.

Bringing up a search
--------------------

After reset the chip is idle and transmits nothing. A host starts it in a few
writes, for example:

1. ``SWEEP`` = 0x0000_2B0F (16 periods, 43 positions, start at bin 0).
2. ``DETECT`` = 0x4007_0380 (noise window of 128 bins from bin 896, factor 4.0).
3. ``IRQ_ENABLE`` = 0x0F (sweep done, detection, track entered, altitude).
4. ``CTRL`` = 0x35 (start, transmitter on, automatic gain, track enabled).

The first sweep then starts at the next code-period boundary, within 30 us,
and the first profile is complete after 20.5 ms. ``alt_irq`` rises on each event
that is enabled, and the host clears it by writing the bits back to
``IRQ_STATUS``. To read a profile without a swap in the middle, set ``FREEZE``,
read ``PROFILE_RANGE``, write ``PROFILE_ADDR`` and read ``PROFILE_DATA`` in one
burst, then clear ``FREEZE``.

An echo of zero delay at the pins lands in bin 8 (see the specification,
section Sizes and margins), so a bin ``b`` stands for a round-trip delay of
``b - 8`` half chips at 14.545 ns each, or about 2.18 m of altitude per bin.

Test
----

With ``test_mode`` high every flop runs on ``clk``, the reset synchronizers are
bypassed, and the two scan chains run from ``scan_in[0]`` to ``scan_out[0]`` and
from ``scan_in[1]`` to ``scan_out[1]`` while ``scan_en`` is high. Shift runs at
25 MHz. ``scan_out`` pins are held low when ``test_mode`` is low.
