freesia-ralt interface
======================

This is what the board and the host see of freesia-ralt: its pins, its SPI frames
and its registers. Behaviour behind the registers is in the specification
(doc/plan.rst).

Pins
----

Pins are numbered as on the 64-lead QFN, counterclockwise from pin 1 at the north
end of the west side. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Every output drives up to 10 pF.

===== ===============  ======  =====================  ==================================
pin   name             dir     pad cell               function
===== ===============  ======  =====================  ==================================
1     IOVSS                    sg13g2_IOPadIOVss      I/O ground
2     IOVDD                    sg13g2_IOPadIOVdd      I/O supply
3     ``scan_out[1]``  out     sg13g2_IOPadOut16mA    scan chain 1 out, 0 in func
4     ``scan_in[1]``   in      sg13g2_IOPadIn         scan chain 1 in
5     VSS                      sg13g2_IOPadVss        core ground
6     VDD                      sg13g2_IOPadVdd        core supply
7     ``scan_out[0]``  out     sg13g2_IOPadOut16mA    scan chain 0 out, 0 in func
8     ``scan_in[0]``   in      sg13g2_IOPadIn         scan chain 0 in
9     IOVSS                    sg13g2_IOPadIOVss      I/O ground
10    IOVDD                    sg13g2_IOPadIOVdd      I/O supply
11    ``scan_en``      in      sg13g2_IOPadIn         scan enable, asynchronous
12    ``test_mode``    in      sg13g2_IOPadIn         test mode, asynchronous
13    ``rst_n``        in      sg13g2_IOPadIn         reset, active low, asynchronous
14    VSS                      sg13g2_IOPadVss        core ground
15    VDD                      sg13g2_IOPadVdd        core supply
16    ``clk``          in      sg13g2_IOPadIn         core clock, 137.5 MHz
17    ``alt_irq``      out     sg13g2_IOPadOut16mA    interrupt, active high
18    ``spi_miso``     out     sg13g2_IOPadOut16mA    SPI data out, 0 outside data bits
19    ``spi_mosi``     in      sg13g2_IOPadIn         SPI data in
20    ``spi_cs_n``     in      sg13g2_IOPadIn         SPI chip select, active low
21    ``spi_sclk``     in      sg13g2_IOPadIn         SPI clock, up to 20 MHz
22    IOVDD                    sg13g2_IOPadIOVdd      I/O supply
23    IOVSS                    sg13g2_IOPadIOVss      I/O ground
24    ``code_clk``     out     sg13g2_IOPadOut16mA    forwarded code clock, 34.375 MHz
25    ``code_out``     out     sg13g2_IOPadOut16mA    transmit code
26    ``tr_gate``      out     sg13g2_IOPadOut16mA    transmit/receive gate
27    ``gain_stb``     out     sg13g2_IOPadOut16mA    gain strobe
28-32 ``gain[0:4]``    out     sg13g2_IOPadOut16mA    receiver gain, pin 28 is bit 0
33    IOVDD                    sg13g2_IOPadIOVdd      I/O supply
34    IOVSS                    sg13g2_IOPadIOVss      I/O ground
35    VDD                      sg13g2_IOPadVdd        core supply
36    VSS                      sg13g2_IOPadVss        core ground
37-41 ``adc_q[0:4]``   in      sg13g2_IOPadIn         Q sample, pin 37 is bit 0
42    VDD                      sg13g2_IOPadVdd        core supply
43    VSS                      sg13g2_IOPadVss        core ground
44-48 ``adc_q[5:9]``   in      sg13g2_IOPadIn         Q sample, pin 48 is bit 9
49    ``adc_clk``      in      sg13g2_IOPadIn         ADC data clock, 68.75 MHz
50    ``adc_ovr``      in      sg13g2_IOPadIn         ADC overrange
51-55 ``adc_i[9:5]``   in      sg13g2_IOPadIn         I sample, pin 51 is bit 9
56    VSS                      sg13g2_IOPadVss        core ground
57    VDD                      sg13g2_IOPadVdd        core supply
58-62 ``adc_i[4:0]``   in      sg13g2_IOPadIn         I sample, pin 62 is bit 0
63    VSS                      sg13g2_IOPadVss        core ground
64    VDD                      sg13g2_IOPadVdd        core supply
===== ===============  ======  =====================  ==================================

Port timing
-----------

==================================================  =====  ==================================================
ports                                               mode   budget at the pins
==================================================  =====  ==================================================
``adc_i``, ``adc_q``, ``adc_ovr``                   func   input delay 1.0 ns min, 5.8 ns max to ``adc_clk``
``code_out``, ``tr_gate``, ``gain``, ``gain_stb``   func   output delay 12 ns max, hold 1 ns, to ``code_clk``
``spi_mosi``, ``spi_cs_n``                          func   input delay 10 ns max to the falling ``spi_sclk``
``spi_miso``                                        func   output delay 10 ns, launched on the falling edge
``scan_in``, ``scan_out`` and every other port      shift  16 ns input and output delay to ``clk``
``rst_n``, ``scan_en``, ``test_mode``, ``alt_irq``  both   asynchronous, synchronized on chip
==================================================  =====  ==================================================

The ADC presents a new word on each rising edge of ``adc_clk`` and the chip takes
it on that edge. The transmitter samples ``code_out``, ``tr_gate``, ``gain`` and
``gain_stb`` on the rising edge of ``code_clk``. The outputs change one core
cycle after a rising edge of ``code_clk``, so the transmitter sees each value on
the following rising edge.

SPI frames
----------

The SPI slave works in mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_sclk`` and ``spi_miso`` changes on the falling edge, most significant bit
first. Edges are counted from the first rising edge after ``spi_cs_n`` falls.

=======  ==================  =====================================================
bits     content             notes
=======  ==================  =====================================================
1-8      command             bit 7: 1 = read, 0 = write; bits 6:0 register address
9-40     write data          write frames; the write is requested at rising edge 40
9-16     dummy byte          read frames; gives the core 375 ns
17-48    read data           read frames; bit 31 is valid before rising edge 17
49-80    next read word      continued clocking, see below
=======  ==================  =====================================================

A write takes effect only if all 32 data bits arrive. A frame that ends earlier
writes nothing, and clocks after edge 40 are ignored. A read request is made at
rising edge 8. With continued clocking, a read of ``PROFILE_DATA`` returns the
next bin in each following word, and a read of any other register returns the
same register again, read afresh. The next word is requested when the current
one is loaded, at rising edge 17 + 32i, 32 SCLK periods before it is needed. So a
``PROFILE_DATA`` frame that carries W words advances ``PROFILE_ADDR`` by W + 1,
and the host writes ``PROFILE_ADDR`` before each burst. For example, a burst of
64 words from bin 40 leaves ``PROFILE_ADDR`` at 105. ``spi_miso`` is 0 outside
read data bits. ``spi_cs_n`` must stay high for at least 25 ns between frames.

A request crosses into ``clk`` through a two-flop synchronizer. The core takes it
in the third core cycle after the one in which its rising edge (8 or 40)
arrives, or in the fourth when the edge comes just ahead of a ``clk`` edge. A
request made while ``clk`` is stopped outside reset is taken in the third cycle
after the one in which ``clk`` stopped. Two requests (rising edges 8, 17 + 32i
and 40) must come at least six core cycles apart, so at 20 MHz SCLK ``clk`` must
run above 15 MHz. While ``clk`` is stopped the chip holds one request: the host
starts no further frame until ``clk`` has run six cycles, and a read made while
``clk`` is stopped returns 0 in its data bits.

Registers
---------

All registers are 32 bits. Unlisted addresses read as 0 and ignore writes. Bits
not listed read as 0, and so do the pulse bits of ``CTRL``. An empty range in
``PROFILE_RANGE`` has hi no greater than lo.

=====  ==================  ====  ===========================================================
addr   name                acc   fields (reset value)
=====  ==================  ====  ===========================================================
0x00   ``ID``              RO    [31:16] 0x5241, [15:8] ``LAGS``, [7:0] 0x02
0x01   ``CTRL``            RW    [0] START (pulse), [1] ABORT (pulse), [2] TRACK_EN (0),
                                 [3] FREEZE (0), [4] TX_EN (0), [5] GAIN_AUTO (0),
                                 [6] CAPTURE_RESTART (pulse)
0x02   ``STATUS``          RO    [1:0] MODE (0 idle, 1 search, 2 track, 3 waiting on FREEZE),
                                 [2] ALT_VALID, [3] COMPLETED (0 = buffer A, 1 = B),
                                 [4] DETECTOR_BUSY, [5] CAPTURE_RUNNING,
                                 [12:8] FIFO_LEVEL, [23:16] SEQ.
                                 FIFO_LEVEL is the read side's level L, one cycle late
0x03   ``IRQ_STATUS``      W1C   [0] SWEEP_DONE, [1] DETECT_DONE, [2] TRACK_ENTERED,
                                 [3] ALT_UPDATE, [4] LOCK_LOST, [5] FIFO_SLIP,
                                 [6] OVERRANGE
0x04   ``IRQ_ENABLE``      RW    [6:0] (0)
0x05   ``SWEEP``           RW    [3:0] PERIODS_MINUS_1 (15), [13:8] POSITIONS (ceil(1024/LAGS)),
                                 [25:16] START_BIN (0)
0x06   ``PROCESS``         RW    [3:0] POWER_SHIFT (8), [11:8] DC_LEAK (8)
0x07   ``DETECT``          RW    [9:0] NOISE_START (896), [19:16] NOISE_LOG2 (7),
                                 [31:24] THRESH_FACTOR (0x40, 4.4 fixed point)
0x08   ``LOOP``            RW    [4:0] KP_SHIFT (19), [12:8] KI_SHIFT (21),
                                 [23:16] LOCK_BLOCKS (4)
0x09   ``GAIN_CTRL``       RW    [4:0] GAIN_MANUAL (16), [27:16] OVR_LIMIT (20)
0x0A   ``MAG_LOW``         RW    [23:0] (0x040000)
0x0B   ``MAG_HIGH``        RW    [23:0] (0x0C0000)
0x0C   ``GAIN_RATIO``      RW    [11:0] GAIN_UP_RATIO (0x195), [27:16] GAIN_DOWN_RATIO (0x0A1),
                                 8 fraction bits each
0x10   ``DET_RESULT``      RO    [9:0] BIN, [16] FOUND, [17] NOISE_INVALID, [18] DONE,
                                 [31:24] SEQ of the buffer scanned. From a run's start SEQ
                                 is that of the buffer being scanned. While DONE is 0 the
                                 other fields, DET_FLOOR, DET_THRESHOLD and DET_PEAK are
                                 free
0x11   ``DET_FLOOR``       RO    noise floor
0x12   ``DET_THRESHOLD``   RO    threshold
0x13   ``DET_PEAK``        RO    power of the crossing bin, 0 without a crossing
0x14   ``ALTITUDE``        RO    [24:0] prompt delay, 11 integer and 14 fraction bits of half chips
0x15   ``NCO_RATE``        RO    [23:0] (0x800000)
0x16   ``LOCK_SUM``        RO    prompt sum of the last block
0x17   ``LOCK_STATUS``     RO    [4:0] current gain, [15:8] low block count,
                                 [26:16] OVERRANGES, overranged samples of the last
                                 complete period (0)
0x18   ``FIFO_SLIPS``      RO    [7:0] inserted, [15:8] dropped, [31:24] overflow,
                                 each saturating at 255
0x19   ``LOCK_THRESHOLD``  RO    lock threshold in force
0x1C   ``PROFILE_ADDR``    RW    [9:0] bin (0)
0x1D   ``PROFILE_DATA``    RO    bin ``PROFILE_ADDR`` of the completed buffer, 0 outside its
                                 range; each read advances ``PROFILE_ADDR`` by one, modulo 1,024
0x1E   ``PROFILE_RANGE``   RO    [10:0] lo, [26:16] hi of the completed buffer
=====  ==================  ====  ===========================================================

Release 1.2 adds ``IRQ_STATUS.OVERRANGE``, bit 6 of ``IRQ_ENABLE`` and
``LOCK_STATUS.OVERRANGES``. Release 1.1 lacks them, and
there these bits read as 0 and ignore writes. ``ID`` is the same in both releases,
so a host that must tell them apart writes ``IRQ_ENABLE`` with bit 6 set, reads
it back, and then writes its own enable value again, since a set bit 6 also
enables the interrupt. Release 2.1 adds the interrupt re-arm (below) and reads
0x02 in ``ID[7:0]``, where release 2.0 and every earlier release read 0x01, so
the host tells release 2.1 apart by ``ID`` alone. ``ID[31:8]`` is unchanged, and
with ``LAGS`` = 24 release 2.1 reads 0x5241_1802. Releases 3.0 and 3.1 have
release 2.1's register map and function, and release 4.0 has that register map
with the mended function of the specification. All four read the same ``ID``,
since ``ID[7:0]`` is the register map's revision, and no register tells them
apart. A test program tells them apart by the scan chains (integration notes,
sections Changes from release 3.1, Changes from release 3.0 and Changes from
release 2.1).

Writes of ``POSITIONS`` are clamped to 1 to ceil(1024/``LAGS``), of
``NOISE_LOG2`` to at most 10, and of ``LOCK_BLOCKS`` to at least 1, and read back
as stored. ``alt_irq`` is high while any bit of ``IRQ_STATUS`` is set together
with its bit of ``IRQ_ENABLE``. It is a register, so it follows both one cycle
late, and a bit that is disabled in the cycle after it is set still gives
``alt_irq`` one cycle high. So does a bit cleared in that cycle in release 2.0
and earlier, while in release 2.1 the clearing write holds ``alt_irq`` low
instead. ``ALT_UPDATE`` is set at each altitude update,
``TRACK_ENTERED`` at each entry, ``LOCK_LOST`` when lock is lost, ``SWEEP_DONE``
at each swap in search, ``DETECT_DONE`` when the detector finishes,
``FIFO_SLIP`` whenever a slip counter counts, and ``OVERRANGE`` when a period ends
with more overranged samples than ``OVR_LIMIT``. ``DETECT_DONE`` is set up to one
cycle after ``DETECTOR_BUSY`` falls. A bit that is set by an event in the cycle
of a clearing write stays set.

Interrupt re-arm
----------------

From release 2.1, every write to ``IRQ_STATUS`` that the core takes holds
``alt_irq`` low for 8 core cycles (58 ns at 137.5 MHz), whatever data it
carries. The hold is there for hosts with an edge-triggered interrupt input.
Without it, a handler that clears one bit while another enabled bit is still
set sees ``alt_irq`` stay high through the clearing write, gets no new edge, and
misses the pending event. After the hold ``alt_irq`` again follows
``IRQ_STATUS`` and ``IRQ_ENABLE`` one cycle late, so a bit that is still set and
enabled gives a new rising edge. A level-sensitive host sees only the gap.
Release 2.0 and earlier have no hold, and there ``alt_irq`` follows the two
registers at all times.

For a write that the core takes in cycle t (see SPI frames for t):

====================  ====================================================================
core cycle            ``alt_irq``
====================  ====================================================================
up to t               as without the write
t + 1 to t + 8        low
t + 9 on              high while ``IRQ_STATUS`` and ``IRQ_ENABLE`` share a set bit in the
                      cycle before, so in t + 9 it shows the registers of t + 8
====================  ====================================================================

For example, a handler that clears ``SWEEP_DONE`` while ``DETECT_DONE`` is set
and enabled sees ``alt_irq`` fall in t + 1 and rise again in t + 9. Another write
to ``IRQ_STATUS`` during the hold restarts it, so ``alt_irq`` stays low until 8
cycles after the last write. Writes to other registers leave the hold alone, and
``rst_n`` ends it. At the nominal clocks two SPI writes are at least 2.05 us
(about 280 core cycles) apart. Within the request spacing of section SPI frames
a second write therefore meets a hold only when ``clk`` stops between the two and
the second is the one request held over the stop.

Overrange count
---------------

The gain unit counts the samples that arrive with ``adc_ovr`` set, period by
period, whatever ``GAIN_AUTO`` is. A period's samples are those whose cycle lies
between two boundaries (specification, sections Time in the core and Sample
path). In frame cycle 1 after the period ends, the count is loaded into
``OVERRANGES`` and compared with the ``OVR_LIMIT`` in force in that cycle, and a
count above the limit sets ``OVERRANGE``. Both are seen from frame cycle 2, and
``alt_irq`` one cycle later. With ``GAIN_AUTO`` set, and when the next period
ends at a gain boundary, the gain step compares the same count with
``OVR_LIMIT``. Gain boundaries are rarer than periods (specification, section
Gain control), so most counts are reported and never compared. For example, at
the reset limit of 20 a period with 20 overranged samples leaves ``OVERRANGE``
clear and one with 21 sets it.

A period holds at most 2,046 samples, so the 11-bit count never wraps and a
limit of 2,046 or more never sets ``OVERRANGE``. The bound comes from the rate at
which the offset unit delivers samples:

- The FIFO read side acts only in I cycles, and each action gives the offset
  unit one slot. That slot holds one popped word, a zero sample when the level is
  2 or less (an insertion), or the second of two popped words (a drop). Slips
  therefore change which word a slot carries but never add a slot.
- The offset unit marks a sample valid only in the cycle after an odd cycle
  (``meas_valid`` is loaded with ``odd_cycle`` and the slot flag), so at most
  every second cycle carries a sample. The gain unit counts only valid samples.
  A zero sample is valid but never overranged, because the overrange bit passes
  only with a popped word.
- A period has 4,092 cycles, an even number, so it holds exactly 2,046 I cycles.

With every word overranged the count is exactly 2,046 at the nominal rate, and
also while ``adc_clk`` runs fast and the read side drops words. When ``adc_clk``
runs slow it falls by one for each zero sample. Words lost to a FIFO overflow or
a ``CAPTURE_RESTART`` only lower it.

Slip counters
-------------

``FIFO_SLIPS`` counts the slips of the sample FIFO (specification, section Sample
path). An insertion or a drop is counted at the end of the I cycle in which the
read side acts, so the new count is seen from the next cycle. A word that the
write side drops at a full FIFO toggles a flag on ``adc_clk``, and the flag
reaches ``clk`` through two flops. The overflow count therefore rises at the
third rising edge of ``clk`` after the ``adc_clk`` edge that dropped the word.
Two overflows between the same two ``clk`` edges leave the flag as it was and
are not counted. That can only happen while ``adc_clk`` runs faster than ``clk``,
more than twice its nominal rate.

Each slip also raises an event flag in the cycle in which its count changes. If
a count changes from cycle n, ``FIFO_SLIP`` reads 1 from cycle n + 1, and a W1C
taken in cycle n leaves it set. A slip whose count already stands at 255 sets
``FIFO_SLIP`` all the same, so the bit goes on reporting slips after a count has
saturated. During the hold of a ``CAPTURE_RESTART`` the counts read 0 and no slip
sets the bit. A slip in the cycle in which the ``CAPTURE_RESTART`` is taken, or in
the next, still sets ``FIFO_SLIP``.

When requests meet
------------------

=========================================  ==============================================================
case                                       outcome
=========================================  ==============================================================
detector and SPI read the completed        both get the stored words; the SPI read goes first and the
buffer in the same cycle                   detector waits a cycle, so the order is free to the host
swap during an SPI profile readout,        each word comes from the buffer that ``STATUS.COMPLETED``
``FREEZE`` clear                           shows in the cycle in which the core takes its request;
                                           ``STATUS.SEQ`` before and after the readout tells the host
                                           whether a swap came between
swap due during a readout, ``FREEZE`` set  no swap; a finished sweep waits (``MODE`` = 3) until ``FREEZE``
                                           is cleared, a track block is overwritten by the next one. A
                                           ``FREEZE`` write that the core takes up to the cycle before the
                                           swap (``B + 60`` after the last boundary with ``LAGS`` = 24)
                                           stops it
register write while a sweep runs          ``SWEEP`` and ``POWER_SHIFT`` take effect at the next sweep or
                                           block planned after the write (frame 4,074), ``DETECT`` at the
                                           next detector run that starts after it, ``LOOP`` and gain
                                           settings at their next use, ``CTRL`` at once (specification,
                                           sections Sequencer, Track loop and altitude and Gain control)
SPI frame cut short                        no write; a read has no effect but the ``PROFILE_ADDR`` advance
                                           of a ``PROFILE_DATA`` word already requested
a read in the first frame after ``rst_n``  reset values; the frame may start as soon as ``rst_n`` is high
a sample in the first slot after           zero until the read side sees 4 words; ``CAPTURE_RUNNING`` is 0
``CAPTURE_RESTART``                        until then
``START`` while running, ``ABORT`` idle    ignored
W1C of ``OVERRANGE`` in the cycle that     the bit stays set, and a W1C one cycle later clears it
sets it (frame cycle 1)
``OVR_LIMIT`` written during a period      the period's ``OVERRANGE`` uses the limit in force in frame cycle 1
                                           after it ends, so a write that the core takes in frame cycle 0 or
                                           earlier applies to it and one taken later applies to the next
                                           period. ``OVERRANGES`` does not depend on the limit. With
                                           ``GAIN_AUTO`` set, the gain step compares the same count with the
                                           limit in force in frame cycle 4,090 before the next gain
                                           boundary, so a write that the core takes in frame cycle 4,089 or
                                           earlier applies to the step and one taken in 4,090 or 4,091 does
                                           not. A write between frame cycles 1 and 4,089 can therefore step
                                           the gain without the interrupt, or the reverse. ``MAG_LOW`` and
                                           ``MAG_HIGH`` are those in force in frame cycle 4,090 as well,
                                           and ``GAIN_CTRL.GAIN_MANUAL`` and ``CTRL.GAIN_AUTO`` those in
                                           force in frame cycle 4,091
``rst_n`` in mid-period                    ``OVERRANGES``, ``OVERRANGE`` and its enable read 0 at once, and
                                           the partial count is lost. The first period after the release,
                                           cycles 0 to 4,091, is counted whole and shown from cycle 4,094
``IRQ_ENABLE`` write of bit 6 in the       the enable is stored as written, and ``alt_irq`` rises one cycle
cycle that sets ``OVERRANGE``              after both the bit and its enable read 1
write to ``IRQ_STATUS`` in the cycle t     the event's bit stays set, as in earlier releases. ``alt_irq`` is
in which an event sets a bit               low in t + 1 to t + 8 and rises in t + 9 if the bit is enabled
write to ``IRQ_STATUS`` in the last        the hold restarts: ``alt_irq`` stays low for 8 more cycles, to
cycle of a hold (t + 8)                    t + 16, and follows the registers again from t + 17
``IRQ_ENABLE`` written during a hold       the register takes the value at once, and a read returns it.
                                           ``alt_irq`` stays low to the end of the hold and then follows
                                           the new enable, one cycle late as always, so an enable written
                                           in t + 8 acts from t + 10
``rst_n`` during a hold                    the hold ends and its count is cleared. ``alt_irq`` is low, as
                                           after any reset, until a bit is set and enabled again
``CAPTURE_RESTART`` in mid-period          the count goes on, without the samples that the restart loses
=========================================  ==============================================================
