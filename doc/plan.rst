freesia-ralt specification
==========================

freesia-ralt is the baseband processor of a pseudo-noise radar altimeter. It sends
a 1,023-chip code to the transmitter at 34.375 Mchip/s, takes the echo from a dual
10-bit ADC at two complex samples per chip, correlates the echo against a delayed
replica of the code in ``LAGS`` lag lanes at half-chip spacing, and builds a
1,024-bin delay profile. A detector finds the earliest ground return in the profile,
and a second-order code-delay loop then tracks it and reports the altitude.

The chip is one flat level, ``freesia_ralt``, with its pad ring, in IHP SG13G2 at
137.5 MHz. Ports, pins and registers are given in the interface specification
(doc/interface.rst). This document gives the behaviour, the floorplan and the
clocking. The reference model in ``model/`` follows it bit for bit from the FIFO's
read side on.

Units
-----

=====================  ============  ==================================================
module                 clock         function
=====================  ============  ==================================================
``ralt_capture``       ``adc_clk``   ADC pin registers and the FIFO write side
``ralt_sample_fifo``   both          16 words of 21 bits, Gray pointers, level regulation
``ralt_offset``        ``clk``       DC estimate per rail, subtracted from each sample
``ralt_replica``       ``clk``       24-bit code NCO, replica LFSR, moves, tapped delay line
``ralt_code_tx``       ``clk``       transmit LFSR, ``code_clk`` divider, output registers
``ralt_corr_bank``     ``clk``       ``LAGS`` lag lanes, early/prompt/late lanes, dump chain
``ralt_corr_lane``     ``clk``       one lane: chip latch, I/Q accumulators, chain stage
``ralt_square``        ``clk``       arbiter, skid buffer, I² + Q², scaling to 32 bits
``ralt_profile``       ``clk``       bin read-modify-write, buffers, swap, readout port
``ralt_detector``      ``clk``       noise floor, threshold, earliest crossing
``ralt_track``         ``clk``       discriminator, loop filter, rate clamp, altitude
``ralt_gain``          ``clk``       magnitude and overrange counts, gain steps
``ralt_sequencer``     ``clk``       search, track, positions, periods, lock monitor
``ralt_spi``           ``spi_sclk``  mode 0 slave, toggle handshake into ``clk``
``ralt_regs``          ``clk``       control and status registers, profile data port
``ralt_core``          all           units, resets, test-mode synchronizers
=====================  ============  ==================================================

The wrappers ``ralt_sram`` (the kit SRAM), ``ralt_clock_gate``
(``sg13g2_slgcp_1``), ``ralt_sync``, ``ralt_reset_sync`` and ``ralt_clock_mux``
hold every kit cell that the RTL instantiates, apart from the pads in the chip top.

Clocks and modes
----------------

===============  ============================  ==========================================
clock            period                        source and use
===============  ============================  ==========================================
``clk``          7.2727 ns (137.5 MHz)         pin 16; everything but capture and SPI
``adc_clk``      14.5454 ns (68.75 MHz)        pin 49; capture registers, FIFO write side
``spi_sclk``     50 ns (20 MHz), bursts        pin 21; SPI shift logic
``code_clk``     29.0909 ns (``clk`` / 4)      divider in ``ralt_code_tx``, pin 24
===============  ============================  ==========================================

The three input clocks are mutually asynchronous. In ``func`` mode ``test_mode`` is
0 and the synchronized scan enable is 0. In ``shift`` mode both are 1, ``clk`` runs
at 40 ns on its pad, and leaf clock muxes put every capture and SPI flop on ``clk``.

Time in the core
----------------

We count core cycles from the release of the core reset. Cycle 0 is the first
cycle in which the synchronized reset is high. The frame counter ``frame`` runs
from 0 to 4,091 and wraps, so ``frame = n mod 4092`` in cycle ``n``. A cycle with
``frame = 0`` is a *boundary*, and a *period* is the 4,092 cycles from one boundary
to the next. Even cycles are *I cycles* and odd cycles are *Q cycles*. Every
register below is updated at the end of a cycle, and a value "in cycle n" is the
register's output during that cycle.

Transmit code
-------------

The code is the maximal-length sequence of x^10 + x^3 + 1. The LFSR state
``s[9:0]`` starts at all ones, the chip is ``s[0]``, and a step shifts right with
``s[9] <= s[3] ^ s[0]``. Chip ``c`` (0 to 1,022) of a period is transmitted in
cycles ``4c`` to ``4c+3`` of the frame, so the transmit LFSR holds the start state
in cycles 0 to 3 of every frame. ``code_clk`` is high in frame cycles 4c and 4c+1
(its register rises at the start of 4c), and ``code_out``, ``tr_gate``, ``gain``
and ``gain_stb`` change only at the start of frame cycles 4c+1. So each output
changes one core cycle after a rising edge of ``code_clk`` and holds for four
cycles. ``code_out`` shows chip ``c`` in cycles 4c+1 to 4c+4. ``tr_gate`` follows
``CTRL.TX_EN`` and changes only at frame cycle 1. In reset and in cycle 0,
``code_clk`` and ``code_out`` read 1 (chip 0). ``tr_gate`` takes the ``TX_EN`` in
force in frame cycle 0.

A chip value of 0 multiplies a sample by +1 and a chip value of 1 by -1.

Sample path
-----------

**Capture.** On every rising edge of ``adc_clk`` the capture registers take
``adc_i``, ``adc_q`` and ``adc_ovr``. ADC data are two's complement. On the next
rising edge the captured word is written into the FIFO, unless the capture domain
is in reset or the FIFO is full, in which case the word is dropped and the
overflow counter counts it. A drop toggles a flag that crosses into ``clk``
through two flops, so two drops between the same two ``clk`` edges leave the
flag as it was and are not counted. That takes an ``adc_clk`` at more than twice
its nominal rate. Which ``adc_clk`` edge after the release of the capture domain
gives the first word written is free.

**FIFO.** The FIFO holds 16 words of 21 bits (I, Q, overrange). The write pointer
is a 5-bit Gray count, updated with the write, and passes through two flops on
``clk``. The read pointer passes back through two flops on ``adc_clk`` for the full
test. The read side sees the level ``L`` as the synchronized write pointer minus
the read pointer. After a restart the read side is idle until it sees ``L >= 4``
in an I cycle. From then on it acts once in every I cycle:

=============  ============================================  ===================
level ``L``    action                                        counted as
=============  ============================================  ===================
0 to 2         zero sample, no pop                           inserted
3 to 5         pop one word, which is the sample             none
6 to 16        pop two words, the second is the sample       dropped
=============  ============================================  ===================

A drop frees its second word for the write side one cycle after the first. The
regulation keeps the time from an ``adc_clk`` edge to its sample's cycle between
11 and 17 core cycles, and between 13 and 15 at the start, so a slow or fast
``adc_clk`` costs an occasional slip and shifts the measured delay by up to 1.5
half chips (section Sizes and margins, Echo latency). The read side never pops
below three words, so once it runs the level stays at 2 or more and an empty
FIFO cannot occur. At exactly half the core clock the level seen in the I cycles
never leaves 3 to 5, and between them it can read one more or one less. The
write side sees the level about three words higher than the read side, because
each pointer reaches the other side two flops late, so 16 words are needed for
the write side never to find the FIFO full while the read side regulates at 6.
With 8 words a fast ``adc_clk`` overflowed at each drop. A zero sample has
I = Q = 0 after offset removal, no overrange, and leaves the DC estimate unchanged.

**Offset removal.** Each rail keeps a DC estimate ``dc`` of 26 bits (10 integer
and 16 fraction bits, two's complement), cleared by reset. For a popped value
``x`` the corrected sample is ``x - (dc >>> 16)``, which always fits 11 bits, and
the estimate then moves by ``((x << 16) - dc) >>> DC_LEAK``. With ``DC_LEAK = 0``
nothing is removed and each word clears the estimate, so a later nonzero
``DC_LEAK`` starts again from zero. A word popped in cycle ``p`` is corrected,
and moves the estimate, with the ``DC_LEAK`` in force in cycle ``p + 1``. Shifts
are arithmetic, rounding toward minus infinity.

**Alignment.** A word popped in I cycle ``p`` is correlated as I in cycle ``p+4``
and as Q in cycle ``p+5``. We call ``t = p+4`` the sample's cycle. The RTL may
pipeline differently inside, but the lanes must see exactly this alignment
against the replica taps defined below.

Replica
-------

**NCO.** The replica runs on a 24-bit phase accumulator. In each cycle
``{carry, phase} <= phase + rate``, and a carry is a *strobe*. The nominal rate
2^23 gives a strobe at the end of every odd cycle. The rate is 2^23 except in
track, where the loop sets it.

**Half-chip index.** ``H`` (0 to 2,045) counts the replica's half chips, and each
strobe adds one, modulo 2,046. The replica LFSR holds the code state of chip
``H >> 1`` and steps on each strobe that makes ``H`` even. A second counter of
``H`` is kept beside the LFSR for the altitude, because the LFSR state alone does
not give its index.

**Delay line.** ``tap[0..LAGS-1]`` shifts on every strobe: ``tap[k] <= tap[k-1]``
and ``tap[0] <=`` the replica chip after the strobe. So tap ``k`` is the replica
delayed by ``k`` half chips.

**Delay.** The replica's delay against the transmit code, in units of 2^-24 half
chip, is ``frame * 2^23 - (H * 2^24 + phase)`` modulo 2,046 * 2^24. At the nominal
rate it stays constant.

**Moves.** A move sets the delay to ``D`` half chips (0 to 2,045) at a boundary
``B``. It replaces the update at the end of cycle ``B-1``: ``phase <= 0``,
``H <= (-D) mod 2046``, the LFSR is loaded with the state of chip ``H >> 1``, and
the delay line shifts as for a strobe with ``tap[0] <=`` the new chip, whatever
the NCO gave in that cycle. The LFSR state is built from ten stored matrices
A^(2^i) in the ten cycles before the boundary, so a move must be known at least
16 cycles ahead. At the nominal rate tap ``k`` reaches the new replica exactly in
cycle ``B+2k``, which is where lane ``k``'s window starts, so a sweep has no dead
time. Moves are absolute, so leaving track also returns the replica to the
transmit code's timing.

Correlator bank
---------------

Lane ``k`` (0 to ``LAGS-1``) uses tap ``k``. In each I cycle ``t`` it latches
``tap[k]`` as it is in cycle ``t``, adds or subtracts the I sample in cycle ``t``
and the Q sample in cycle ``t+1`` with that one chip, so both rails always meet
the same chip even when an off-nominal rate moves the strobes. Each rail has a
22-bit two's complement accumulator (2,046 samples of at most 1,023).

A window is 4,092 cycles. Lane ``k``'s window closes at ``B + 2k`` for every
boundary ``B``: the *dump* loads the accumulators into the lane's stage of the
dump chain and restarts them with the product of cycle ``B+2k``. So the dumped
pair holds the samples whose cycle ``t`` lies in ``[B+2k-4092, B+2k)``. Dumps are
counted in cycles, not strobes, so no two lanes load one chain stage in the same
cycle at any rate. The chain moves one stage a cycle from lane 0 toward lane
``LAGS-1`` and on to the squaring pipelines, so lane values leave it in lane
order, one a cycle.

The early, prompt and late lanes are lanes of the same kind on taps ``m-1``,
``m`` and ``m+1``, with ``m = LAGS/2``, and close at ``B + 2(m-1)``, ``B + 2m``
and ``B + 2(m+1)``. They are clock-gated in search and deliver their sums straight
to the arbiter, which gives them priority. A four-entry skid buffer at the end of
the lag chain holds the lag values that lose a cycle, and their order is kept.
The strobe is computed one cycle ahead and registered in one copy for each group
of eight lanes, placed with its group.

**Dither.** A lane samples the replica only in I cycles, one sample a half chip,
so on its own it would see every replica delay between ``n - 1`` and ``n`` half
chips as ``n``, and the loop could not tell the NCO phase. We therefore let each
I cycle see the replica one half chip early with a probability equal to the
phase. A 17-bit LFSR ``dither``, all ones after reset, steps in every cycle with
``dither <= {dither[15:0], dither[16] ^ dither[13]}`` (period 131,071 cycles). A flag *lead* is 1 in I
cycle ``t`` when bits 11 to 0 of ``dither`` in cycle ``t-1`` are below bits 23 to
12 of the NCO phase in cycle ``t``, and 0 in every Q cycle. With lead set, lane
``k`` latches ``tap[k-1]`` in place of ``tap[k]``, and lane 0 the chip of half
chip ``H + 1``. The early, prompt and late lanes do the same on their taps. Over
a window the sums are then those of a replica at the mean delay, which is the
replica's true delay, and the early-late difference follows the phase. The lead
is registered in one copy for each group of eight lanes, as the strobe is. In
search the phase of every I cycle is zero, so the lead is never set and search
profiles are those of whole half chips.

**Bins.** If the closing window of lane ``k`` belongs to a replica at delay ``D``,
its power belongs to bin ``D + k``. An echo of delay ``d`` half chips (counted
from the transmit code in the core to the sample's cycle) peaks in bin ``d``. The
fixed part of the delay between ``code_out`` and the sample's cycle is derived in
Sizes and margins.

Power
-----

For each dumped pair the power is ``I*I + Q*Q`` (up to 44 bits), shifted right by
``POWER_SHIFT`` and saturated to 32 bits. Two pipelines square the rails and a
third stage sums, shifts and saturates.

Profile
-------

The profile has two buffers of 1,024 bins of 32 bits. Bin ``b`` of buffer A is
word ``b >> 2`` of SRAM ``b mod 4``, and of buffer B word ``b >> 2`` of SRAM
``4 + (b mod 4)``. Consecutive lanes therefore go to different SRAMs, and each
SRAM sees its read and its write-back two cycles apart with no two bins of one
SRAM in flight. The first period at a position writes the power, and each later
period adds to it with saturation at 2^32 - 1. A power for a bin of 1,024 or above
is dropped.

Each buffer keeps the range of bins that its last sweep wrote, ``[lo, hi)``. A
search sweep writes ``[START_BIN, min(1024, START_BIN + N * LAGS))``, and a track
block writes ``[D, min(1024, D + LAGS))``, which is empty for ``D`` of 1,024
or more (an entry on a bin below ``m``). Bins outside the range read as zero
and are never used by the detector, so neither stale sweeps nor the SRAMs'
power-up contents can produce a crossing. After reset both ranges are empty.

One buffer accumulates and the other is *completed*. The detector and the SPI
profile port read only the completed buffer. After reset buffer A accumulates.
When a sweep or track block is complete (its last write done), the buffers
*swap*: the accumulating buffer becomes the completed one, ``STATUS.SEQ``
increments and the next sweep accumulates in the other buffer. A swap comes at
most 128 cycles after the sweep's last boundary. No swap happens in a cycle in
which ``CTRL.FREEZE`` is set, so the completed buffer stays put for the host
(see Sequencer for what then waits and what is dropped).

For a swap in cycle ``S`` (``B + 61`` after a sweep's last boundary ``B`` with
``LAGS`` = 24), ``STATUS.SEQ``, ``STATUS.COMPLETED`` and ``PROFILE_RANGE`` change
at the end of ``S``. A read that the core takes in ``S`` or earlier sees all
three from before the swap, and one taken from ``S + 1`` on sees them from after
it. A ``PROFILE_DATA`` word comes from the buffer that ``STATUS.COMPLETED`` shows
in the cycle in which the core takes its request. ``SWEEP_DONE`` is set a cycle
later, so a read of ``IRQ_STATUS`` taken from ``S + 2`` on sees it.

Sequencer
---------

The sequencer is idle after reset. ``CTRL.START`` starts a search at the first
boundary ``B0`` at least 20 cycles after the write reaches the core, and
``STATUS.MODE`` reads idle until ``B0``. An ``ABORT`` before ``B0`` is ignored,
like any ``ABORT`` while idle. ``CTRL.ABORT``
returns it to idle at once: the rate returns to nominal, the partial sweep or block
is abandoned without a swap, altitude valid is cleared, and no register changes.
A finished sweep or block whose swap is still due and a lock test not yet made
are dropped too. A detector run that has started finishes and sets
``DET_RESULT`` and ``DETECT_DONE``, and no entry follows. An ``ABORT`` taken in
the cycle before an entry boundary ends the track that the entry starts: the
chip is idle from the boundary, and ``TRACK_ENTERED``, ``ALT_UPDATE``,
``ALTITUDE`` and ``LOCK_THRESHOLD`` still report the entry. An ``ABORT`` acts in
the cycle after the core takes it. So one taken in the cycle before a swap
stops the swap, and one taken in the cycle of a search swap lets the swap,
``SEQ`` and ``SWEEP_DONE`` stand and stops its detector run before it starts.

**Search.** A sweep reads ``SWEEP`` and ``POWER_SHIFT`` for its first boundary,
and a track block reads ``PERIODS_MINUS_1`` and ``POWER_SHIFT`` for its own. The
settings and ``FREEZE`` are sampled at frame 4,074 before that boundary, 18
cycles ahead, because the move must be set up 16 cycles ahead. So a write that
the core takes in frame 4,073 or earlier applies to that sweep or block, and one
taken later applies to the next, for every field alike. A sweep
has ``N`` positions with ``P`` periods each (``N`` from 1 to ceil(1024/``LAGS``),
``P`` from 1 to 16). Position ``p`` starts with a move to
``D = START_BIN + p * LAGS`` at boundary ``B0 + p*P*4092``, and the windows that
close in the ``P`` periods after it are its periods 0 to ``P-1``. At the sweep's
last boundary ``BN = B0 + N*P*4092`` the next sweep starts with a move back to
``START_BIN`` (it reads ``SWEEP`` again), and the finished sweep swaps when its
last write is done. If ``FREEZE`` is set at frame 4,074 before ``BN``, the
sequencer waits instead (``MODE`` = 3): no move, no windows used. If ``FREEZE`` is
set later but before the swap, the next sweep has already started at ``BN``. It
is given up, and the sequencer waits from the first cycle after frame 0 in which
``FREEZE`` is set. While it waits, the finished sweep keeps its swap. When
``FREEZE`` is cleared, the swap happens in the first cycle in which ``FREEZE`` is
0 and the sweep's last write is done. A ``FREEZE`` write that the core takes up
to the cycle before the swap (``B + 60`` with ``LAGS`` = 24, see Profile) thus
stops it, and one taken in the swap's cycle comes after it. ``MODE`` reads 1 from
the second cycle after the swap (the third after the clearing write is taken,
once the last write is done), although no sweep runs until the next one starts
at the first boundary at least 21 cycles after the clear. At 16 periods a
32-position sweep takes 32 × 16 × 4,092 = 2,095,104 cycles, plus at most 128
cycles of tail before its swap.

**Detection.** After each swap in search the detector scans the completed buffer
(see Detector). If it finds a crossing at bin ``b`` and ``CTRL.TRACK_EN`` is set,
the chip enters track at the first boundary at least 3,072 cycles after the swap
(normally the first boundary after the sweep's last one), abandoning the sweep in
progress. A sweep whose last windows close at the entry boundary is abandoned
too, without a swap. ``TRACK_EN`` is looked at in the cycle in which the detector
finishes, and a later change neither cancels nor makes that entry. For a swap in
cycle ``S`` the detector starts in ``S + 2`` with the ``DETECT`` in force in that
cycle, so a ``DETECT`` write that the core takes in ``S + 1`` or earlier applies
to that run and one taken later to the next.

**Track.** Entry takes precedence over a sweep that would start at the same
boundary. It is a move to ``D = (b - m) mod 2046``, so that the prompt lane
sits on the detected bin, with the rate at 2^23 and the loop's integrator at zero.
Altitude valid is set, and the lock threshold is the detector's threshold. Track
runs in blocks of ``P`` periods from the entry boundary. The lag lanes keep
running, and each block writes bins ``D + k`` into the accumulating buffer as a
one-position sweep (labels stay those of the entry delay while the loop moves the
replica), then swaps. A block swaps only if ``FREEZE`` is 0 in every cycle from
frame 4,074 before its end boundary to its swap, so a ``FREEZE`` write that the
core takes up to the cycle before the swap stops it. The block is then dropped,
and the next block overwrites it. The detector does not run in track.

**Lock monitor.** At the end of each block the prompt powers of its ``P`` windows
are summed (saturated to 32 bits) and compared with the lock threshold, which was
built from the same number of periods. A sum below the threshold counts a low
block, and any other sum clears the count. When the count reaches
``LOCK_BLOCKS``, altitude valid is cleared and the chip returns to search at the
next boundary with a move to ``START_BIN``, which also clears the NCO phase and
the half-chip parity. The rate is 2^23 from that boundary on, so ``NCO_RATE``
reads 0x800000 in search after a loss (run lock_loss reads it once a period).
The block in progress at the return is dropped without a swap.

Detector
--------

The detector reads the completed buffer's range ``[lo, hi)``. The noise window is
``[NOISE_START, NOISE_START + 2^NOISE_LOG2)``. If the window is not inside
``[lo, hi)`` the result is *noise invalid* and there is no crossing. Otherwise the
floor is the sum of the window's bins shifted right by ``NOISE_LOG2``, the
threshold is ``(floor * THRESH_FACTOR) >> 4`` saturated to 32 bits, and the
crossing is the smallest bin ``b`` in ``[lo, hi)`` whose power exceeds the
threshold. The detector reads its parameters when it starts and finishes within
3,000 cycles of the swap. Each run clears the results of the last one when it
starts, so after a run without a crossing ``DET_RESULT.BIN`` and ``DET_PEAK``
read 0, and after a noise-invalid run ``DET_FLOOR`` and ``DET_THRESHOLD`` read 0
as well.

Track loop and altitude
-----------------------

For each period in track after the entry, the loop takes the early and late
powers of the windows that closed at ``B + 2(m-1)`` and ``B + 2(m+1)``:

.. code-block:: text

   e      = early - late
   integ  = clamp(integ + (e >>> KI_SHIFT), -762600, 762600)
   rate   = clamp(2^23 + integ + (e >>> KP_SHIFT), 2^23 - 762600, 2^23 + 762600)

The clamp is 2^23/11 rounded down. The new rate is used by the NCO from cycle
``B + 2(m+1) + 12`` on, exactly 12 cycles after the late dump, in the RTL and in
the model alike. The RTL computes it in at most 10 cycles and holds it until that
cycle. A rate that applied on a chip edge instead would move by a cycle with the
rate, because the dump is counted in cycles and the chips in strobes. The update
uses the ``KP_SHIFT`` and ``KI_SHIFT`` in force in cycle ``B + 2(m+1) + 6``, so a
``LOOP`` write that the core takes in ``B + 2(m+1) + 5`` or earlier applies to it.

**Loop gains.** Near lock the early and late lanes sit one half chip either side
of the echo on a correlation triangle one chip wide, so ``e`` changes by about
``P0`` for each half chip of error, where ``P0`` is the prompt power on the peak.
The dither (section Correlator bank) gives the lanes the sums of the replica's
true delay, so this holds at every NCO phase. An echo band-limited to one
sample, as the ADC's aperture gives it, has its peak rounded over the middle
half chip, and its prompt power on the peak is (7/8)^2 = 0.77 times the ``P0``
that its amplitude gives below. The early and late lanes stay on the straight
flanks, where ``e`` still changes by ``P0`` for each half chip. Midway between two half
chips the prompt's amplitude is 0.75 of the unrounded peak, against 0.875 on a
whole half chip, so its power is 0.73 of that on the peak and the lock test's
margin on the weakest echo depends on the echo's fraction.
A rate offset ``r`` moves the replica by ``r * 4092 / 2^24``, or 2.44e-4 half chips
a period. Per period the loop therefore has a proportional gain
``a = 2.44e-4 * P0 / 2^KP_SHIFT`` and an integral gain
``b = 2.44e-4 * P0 / 2^KI_SHIFT``. Each window sees the rate of the period before
it, averaged over the period, so the loop starts to ring near a = 1.4 and is
unstable above 2.

An echo of amplitude ``A`` per rail at the ADC gives ``P0 = (2046 * A)^2 / 2^POWER_SHIFT``,
or 16,352 A² at the reset ``POWER_SHIFT`` of 8. The automatic gain keeps the mean
``|I| + |Q|`` of a sample between 128 and 384 (the reset ``MAG_LOW`` and ``MAG_HIGH``
over 2,046 samples), so an echo that fills the ADC on its own reaches at most
about A = 400, or P0 = 2.7e9. We design for a
nominal echo as strong as the noise at the ADC (0 dB a sample, 30 dB in one
period's prompt) with the gain in the middle of its window, A = 160 over a noise
of 113 per rail, which gives P0 = 4.2e8. The weakest echo that the lock monitor
holds at 16 periods, 9 N a period, gives P0 = 4.4e6 with N = 16 σ² and σ = 160 in
the middle of the window.

The weakest echo bounds ``KI_SHIFT`` from above. Both shifts round toward minus
infinity, so the integrator rests only where ``e`` averages 2^(KI_SHIFT-1), and the
prompt then sits about 2^(KI_SHIFT-1) / P0 half chips beyond the echo's delay. With the reset
values (``KP_SHIFT`` 19, ``KI_SHIFT`` 21) the loop behaves as follows:

===================  =======  =====  ======  =====================================================
echo                 P0       a      b       behaviour
===================  =======  =====  ======  =====================================================
weakest, 9 N         4.4e6    0.002  0.0005  slow, rings over about 280 periods and barely damps,
                                             prompt up to 0.24 half chip beyond the echo
nominal, 0 dB        4.2e8    0.20   0.049   damping 0.42, rings with a period of 28 periods,
                                             within 5% of a step after 29 periods
strongest            2.7e9    1.26   0.31    rings with a period of 5 periods, decays 10% a period
===================  =======  =====  ======  =====================================================

The figures come from the loop's poles with the one period of delay above. In
the reference model, which follows the RTL and its dither bit for bit, the
nominal echo rings with a period of about 30 periods after the entry. Over
periods 33 to 64 of track, with three noise seeds each, its mean ``ALTITUDE``
lies within 0.035 half chip of the echo at fractions 0, 0.25, 0.5, 0.75 and
0.85 of a half chip (echo centred on its bin, see Sizes and margins), with a
standard deviation of at most 0.07 within a run (``scripts/altitude_study.py
--centre 0.5``). The weakest echo, over periods 301 to 400 of track with three
seeds, sits 0.02 to 0.17 half chip beyond the echo with a standard deviation of
0.23 to 0.28, so its offset is below the bound but not measured well. The testbench checks the mean of 20 periods
on the nominal echo at three fractions within 0.3 half chip (run track).

19 is the smallest ``KP_SHIFT`` that keeps the strongest echo below the ringing
point, and 21 the largest ``KI_SHIFT`` that keeps the weakest echo's offset under
a quarter half chip. The earlier values 12 and 18 gave a = 25 on the nominal echo,
and its first update threw the replica 35 half chips off. A host that knows its
echo can set ``LOOP`` for it, for example 12 and 18 for an echo near the weakest
at a fixed gain.

In each boundary cycle ``B`` in track, ``ALTITUDE`` takes the prompt delay,
``((m - H) * 2^24 - phase) mod (2046 * 2^24)``, shifted right by 10, so it has 11
integer and 14 fraction bits of half chips. The value of cycle ``B`` is loaded
into ``ALTITUDE`` at the end of ``B + 1``, where ``IRQ_STATUS.ALT_UPDATE`` is set
too, so a read that the core takes in ``B + 2`` or later sees both.

Gain control
------------

Gain control measures each period from boundary to boundary: the number of
samples with overrange set, and the sum of ``|I| + |Q|`` over the corrected
samples whose cycle lies in the period. At a *gain boundary* it compares the
counts of the period that ended one period earlier (``[B - 8184, B - 4092)``),
because the last period's counts are not ready at ``B``. More overranges than
``OVR_LIMIT`` or a sum above ``MAG_HIGH`` steps the gain down by one, a sum below
``MAG_LOW`` steps it up by one, within 0 to 31. ``MAG_LOW`` and ``MAG_HIGH`` are
those in force in frame cycle 4,090 before the gain boundary, as ``OVR_LIMIT``
is. The gain that holds from a boundary is set from ``GAIN_CTRL`` and
``CTRL.GAIN_AUTO`` in force in frame cycle 4,091 before it.

In search the gain boundaries are the first boundaries of the sweeps, so every bin
of a profile and its noise floor come from one gain. In track they are the first
boundaries of the blocks after the entry block, so a lock test never mixes two
gains, and at each step the lock threshold is multiplied by ``GAIN_UP_RATIO`` or
``GAIN_DOWN_RATIO`` (8 fraction bits) and saturated, to follow the noise power.
The product is formed by a short sequential multiply and is in force within 128
cycles of the gain boundary, long before the block's lock test. The multiply
takes the ``GAIN_RATIO`` in force when it starts, after the last prompt of the
block before the step has been summed (``B + 32`` with ``LAGS`` = 24), and uses
one ratio whole. A
changed gain appears on ``gain`` at frame cycle 1 of the gain boundary with
``gain_stb`` high for one ``code_clk`` period. Lanes whose windows start a few
cycles after the boundary take some samples at the old gain, and the model does
the same. With ``GAIN_AUTO`` clear the gain follows ``GAIN_MANUAL`` at the next
boundary.

**Overrange report.** In release 1.2 the overrange count of every period also
goes to the host, whatever ``GAIN_AUTO`` is, so that clipping shows with a fixed
gain too. The count of the period ``[B - 4092, B)`` is loaded into
``LOCK_STATUS.OVERRANGES`` at the end of cycle ``B + 1`` and compared there with
the ``OVR_LIMIT`` in force in that cycle. A count above the limit sets
``IRQ_STATUS.OVERRANGE`` at the same edge, and a clearing write in that cycle
leaves the bit set. Both read 0 after reset, and the first period counted is
cycles 0 to 4,091. If ``B + 4092`` is a gain boundary, its step compares the
same count with the ``OVR_LIMIT`` in force in cycle ``B + 4090``. The interface
specification shows why the 11-bit count never wraps (section Overrange count)
and says which release has which register fields (section Registers).

SPI
---

The SPI slave works in mode 0, most significant bit first, and is described with
its frames in the interface specification. Requests cross into ``clk`` by a toggle
with the command and data held beside it. ``spi_cs_n`` high clears only the bit
counter and the shift register, so a frame that ends 25 ns after its last edge
still delivers its request, and in test mode it clears nothing. The held command
and data stay valid until the next request, at least 8.5 SCLK periods later (425
ns at 20 MHz), and the core takes them within five cycles (interface
specification, section SPI frames). Read
data come back in a held register with its own acknowledge toggle, synchronized
on ``spi_sclk`` during the dummy byte.

Resets
------

``rst_n`` is asserted asynchronously everywhere. Every flop has an asynchronous
reset, so the minimum low time of ``rst_n`` is 30 ns, about two ``adc_clk``
periods, and far more than any reset tree needs. The release passes through a two-stage
synchronizer on ``clk`` and another on ``adc_clk``. The SPI flops are released
directly, because ``spi_sclk`` is stopped between frames, and a frame may start as
soon as ``rst_n`` is high. If ``spi_sclk`` keeps running through a reset, the bit
counter starts again at the release, so the rest of that frame is taken as a new
frame. The host must end such a frame with ``spi_cs_n`` before it uses the chip.

==========================  ====================================================================
reset                       effect
==========================  ====================================================================
``rst_n``                   every domain, all registers to their reset values, FIFO empty,
                            profile ranges empty, sequencer idle, gain 16 (the reset
                            value of ``GAIN_MANUAL``), transmit code at its start state
``CTRL.CAPTURE_RESTART``    capture domain and FIFO only: the ``adc_clk`` reset is held for
                            8 ``clk`` cycles, the FIFO empties and its slip counters clear, the
                            read side gives uncounted zero samples until it sees 4 words again;
                            the sequencer, replica and profile keep running. For a
                            ``CAPTURE_RESTART`` taken in cycle t the hold covers cycles t + 2
                            to t + 9
``spi_cs_n`` high           SPI bit counter and shift register only (not in test mode)
``CTRL.ABORT``              sequencer only, as above
==========================  ====================================================================

No interface accepts a transfer while the logic behind it is in reset: the FIFO
takes no word while the capture domain is in reset, and the SPI request is held
until the core can take it. One write frame that ends while the core is still in
reset, or while ``clk`` is stopped, therefore takes effect whole in the first
cycles after ``clk`` runs out of reset. A request made before cycle 0 is taken
in one of cycles 1 to 3 (free).

Test
----

Every flop but the two synchronizers of ``scan_en`` and ``test_mode`` is a scan
flop, on two chains of about equal length stitched by location, with no chain
ending on a synchronizer's first stage. Those two synchronizers are cleared by
``rst_n`` directly, so both test signals read 0 until two ``clk`` edges after
``rst_n`` rises. Each ``scan_out`` pad is driven through an
AND with the synchronized ``test_mode``. In test mode the reset synchronizers are
bypassed, so ``rst_n`` drives the resets directly. A test mux at each leaf
cluster of at most eight capture or SPI flops takes its ``clk`` input from a leaf
of the ``clk`` tree. For the SPI flops that work on the falling edge the mux sits
after the clock inverter, so in shift every flop launches on the rising edge of
``clk``.

Clock gates with the synchronized scan enable on their test pin gate the tracking
lanes in search, the squaring pipelines and the accumulate path between dumps,
the detector and the register groups. The readout port and the completed
buffer's interface have a gate of their own, open whenever an SPI or detector
request is pending. After release 3.0 the sources add 23 gates for rarely
loaded registers (Power consumption), 41 in all, each open in shift like the
others.

``scripts/scan_capture.sh`` simulates capture on the final netlist. It loads
16 patterns through both chains, drops ``scan_en`` for one cycle so that one
``clk`` edge captures with the synchronized scan enable low, unloads, and
compares every chain flop with a response that a separate evaluator computes
from the netlist's next-state logic and the cells' Liberty functions. The
evaluator takes the loaded state, the input pins and each SRAM's outputs just
before the capture edge, and a flop behind a gate whose functional enable is
low holds. Besides zeros, ones and random loads, patterns are chosen so that
every gate is seen open and closed. The four synchronizer flops of ``scan_en``
and ``test_mode`` are off the chains and are left out.

Floorplan and clocking
----------------------

The die is 2,105 um square and the pad ring follows the package, 16 pads a side
between corner cells, with fillers closing equal gaps and a 70 um bond pad
outside each pad (``flow/pads.tcl``). The core sits 337.5 um inside each die
edge.

The eight SRAMs form one column along the west edge of the core, four pairs from
south to north starting 60 um above the core's south edge (``flow/macros.tcl``).
In pair ``i`` the lower SRAM is SRAM ``i`` of buffer A, mirrored so its pins face
up, and the upper one is SRAM ``4 + i`` of buffer B with its pins facing down,
around a 50 um channel that holds the pair's read-modify-write logic. Pairs are
20 um apart, and hard placement blockages keep cells out of those gaps. The
profile's sequencing and the rest of the logic are placed east of the column by
the timing-driven placer.

The power grid (``flow/grid.tcl``) is a core ring on TopMetal1 and TopMetal2
joined to the pads' supply rails, straps 4 um wide at a 75.6 um pitch on both top
metals over the whole core, Metal1 rails on the rows, and Metal5 straps every
20 um across each SRAM that meet its Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and rise to TopMetal1. No TopMetal2 line is wider than
5 um, so the kit's wide-line spacing rule (TM2.bR) does not apply to the grid.
Signals route on Metal2 to Metal5.

The ``clk`` tree starts at pin 16 with a trunk of ``sg13g2_buf_16`` buffers
placed by script every 500 um east along a channel 30 um above the core's south
edge, below the SRAM column, and then north to the centre of the logic region
(``flow/clock_tree.tcl``). The tree builder works from the trunk's end with
clusters of at most eight sinks. Its buffers are then sized to their loads
(Power consumption), and a balancing step adds delay where a group of sinks is
early. The ``adc_clk`` and ``spi_sclk`` trees are small and
local. The ``spi_sclk`` tree is balanced as one tree, because its MISO flops sit
behind the clock inverter and their latency counts against the rising-edge flops
(``flow/clock_balance.tcl``). Each test mux gets a clock buffer behind it when the
tree is built, and no later step touches a clock net or clock cell. Every capture and SPI flop is clocked through a test mux at a leaf
cluster of at most eight flops, whose ``clk`` input is a leaf of the ``clk``
tree.

The read-modify-write adder of each pair channel sits between the SRAM read
data and the SRAM write data. Synthesis maps it with ABC's delay script and the
rest of the design with the area script, which had turned its prefix tree into
a ripple chain of 30 gates. Setup and hold are repaired again on the global
routes, and after routing three ECO rounds each keep every wire except those of
the nets they change (``flow/eco.tcl``). The first repairs against the flow's
own extraction, the second and third against the parasitics that the sign-off
extracts from the round before; the third round came with release 3.1, after
run 028 ended with one net over its capacitance limit and 12 ps of setup on
nets that the second round had routed again.

The router's antenna check sees neither the metal inside an SRAM nor its gates,
and the kit's antenna deck counts a driver as protection even where only a
higher metal joins it to the gate. An SRAM's own pin wire already takes a third
of the technology LEF's cumulative ratio of 200 (``A_ADDR[5]`` has 13.93 um² of
Metal2 on a 0.20 um² gate, a ratio of 70), so about 130 um of Metal2 to Metal4
on the gate side of a net breaks the rule. Run 032 found three such SRAM gates
in the release 4.0 layout, two of them on ``A_ADDR`` pins, at ratios of 215.0
to 239.4 on Metal4.

Every SRAM input that logic drives, the clock pins included, and every gate
input on an SRAM output net therefore gets its own ``sg13g2_antennanp`` beside
the pin (``flow/sram_diodes.tcl``). The diodes are placed at global route after
the repair and before the nets are routed again, each legalized alone from its
pin, and each ECO round's antenna step gives a diode to any such pin that the
round's edits left without one within 20 um. A net already at the fanout limit
of 8 gets no diode, and the flow reports it. The tie nets of the constant pins
get none, since each tie cell sits among the eight neighbouring pins that it
ties and joins them on the lowest metals. The diodes come after placement and
are not part of the starting utilization, as the router's own diodes are not.

The GDS counts a little more metal than the router does, and run 033 left a
hold cell's input at 198.1 by the router's count and at 201.9 in the GDS. So
each ECO round's antenna step gives a diode to every gate pin whose cumulative
ratio on some layer comes within 10% of its limit by the router's count, before
the router's own repair of the pins over it. ``scripts/check_antenna_gds.sh``
(``make own-checks``) checks the final GDS with a copy of the kit's antenna
deck in which each layer's metal counts wherever no diode or driver is joined
to the gate by the metals up to that layer.

Two scan chains of about 3,250 flops each are stitched by location after global
placement, along a serpentine of horizontal bands (``flow/scan_stitch.tcl``).
Chain ``c`` starts at ``scan_in[c]`` and ends on the free input of the AND gate
that drives ``scan_out[c]``. The flops of the ``scan_en`` and ``test_mode``
synchronizers stay off the chains, and no chain ends on a synchronizer's first
stage.

Spare cells
~~~~~~~~~~~

From release 2.0 the chip carries spare cells, so that a later logic fix can be
made in the metal layers alone. They sit in islands on a grid, each island a
small block of gates and scan flops with its own tie cells:

============  =====  ================================================  =========
island        count  point (core coordinates, um)                      cells
============  =====  ================================================  =========
``main_i_j``  12     x = 416.6 + 337.6 (i + 0.5), y = 356.3 (j + 0.5)  full mix
                     with i = 0 to 2 and j = 0 to 3, east of the
                     column
``pair_n``    4      x = 208.3, middle of pair ``n``'s channel         small mix
``south``     1      x = 208.3, y = 45, above the clock trunk          small mix
``north``     1      x = 208.3, y = 1,347.6, above the column          small mix
============  =====  ================================================  =========

The full mix is two scan flops with reset (``sg13g2_sdfrbpq_1``), a
``mux2``, four ``nand2``, four ``nor2``, two inverters, two buffers, two
``a21oi``, two ``o21ai`` and an ``xor2``. The small mix is one scan flop, two
``nand2``, two ``nor2``, an inverter, an ``a21oi``, an ``o21ai`` and a buffer.
The buffers are ``sg13g2_buf_4`` and the rest of drive 1. Every spare gate
input and every spare flop's D is tied low, eight pins at most to a ``sg13g2_tielo`` of the same island, because the
fanout limit of 8 binds every net. A full island has 39 tied pins and five tie
cells, a small island 17 pins and three.

The spares are created by ``flow/spares.tcl`` after global placement and
before the scan step, around their island's point, and detailed placement
legalizes them with everything else. The gates keep their outputs open and are
dont_touch, so no repair step resizes or removes them. The flops are ordinary
scan flops and stay free of dont_touch, because the tree builder stops on a
dont_touch flop. Each one is connected to the ungated ``clk`` net at the pad
before the clock trunk and tree are built, so it becomes a sink that the tree
builder balances like any other. Its reset is the ``clk`` domain's core reset
and its scan enable is the one that every scan flop has, and the scan step
stitches it into the chains by location. A spare flop with a tied clock pin
would fail our clock script and the sign-off's check for a clock on every
register, and a spare flop off the chains would fail the chain checks. Every
spare flop is on ``clk``, so a fix in the ``adc_clk`` or ``spi_sclk`` domain
that needs a flop still needs all layers. An ECO that takes a spare gate first
clears dont_touch on the gate and on its tie net.

Every logic cell lies within 350 um (Manhattan) of an island's point. East of
the column the grid cell is 337.6 x 356.3 um, so a cell is at most 168.8 +
178.1 = 347 um from its island. In a pair channel the farthest cell, at the
column's west end, is 208.3 + 25 = 233 um from its channel's island, in the
south channel 208.3 + 45 = 253 um, and in the north strip 208.3 + 77.5 = 286
um. Legalization leaves a spare up to 40 um from its point, so a spare of
every kind lies within 390 um of any logic cell. The floorplan check
(``scripts/check_floorplan.tcl``) finds every island with its mix and its cells
within 40 um of its point, measures the distance from every logic cell to its
nearest island point, and counts the spares, buffers included, in the starting
utilization.

A drive-1 gate is slow over such distances. At the slow corner with a 0.2 ns
input slew, an ``o21ai_1`` reaches 0.595 ns of slew, the SRAM inputs' limit,
after about 180 um of wire, an ``a21oi_1``, ``nor2_1`` or ``xor2_1`` after about
220 um and a ``nand2_1`` after 330 um, and at 350 um an ``o21ai_1`` is at about
1.0 ns, the flow's data transition limit. An ECO net from a spare gate that is
longer than 200 um, or that ends on an SRAM input, therefore goes through the
island's ``buf_4``. Even a ``buf_1`` stays under 0.595 ns over about 480 um.

Release 2.1 ECO
---------------

Release 3.0 carries this change in its RTL, and the ECO's patch, map and
stages stay at release 2.1's commit.

Release 2.1 adds the interrupt re-arm and reads 0x02 in ``ID[7:0]`` (interface
specification, sections Interrupt re-arm and Registers). It is made in the
metal layers of release 2.0's routed database, from spare cells only. No cell
is added, removed, moved, flipped or resized, fillers, decaps, ties and diodes
included, and only Metal1 to Metal5, Via1 to Via4 and their fill change. The
RTL, model, testbench and case changes are ``eco/rearm.patch``, which make
applies to a copy of the sources, so the sources at the head still build
release 2.0.

The hold is a 3-bit down counter ``irq_hold_count`` on the ungated ``clk``,
reset by the core reset. A write to ``IRQ_STATUS`` loads 7, and the counter
then counts down to 0. Three flops give only eight states, one of them idle,
so the write decode itself is part of the hold term:

====================  ===================================================
signal                function
====================  ===================================================
``irq_hold``          write taken, or ``irq_hold_count`` not 0
next count            7 on a write, else the count less 1 until it is 0
``alt_irq`` next      ``!irq_hold && |(IRQ_STATUS & IRQ_ENABLE)``
====================  ===================================================

Sign-off's equivalence check compares register by register against the
resynthesized patched RTL, so the spare flops must hold exactly this binary
count. The map below was chosen before the first ECO run, and its generated
tables (per island, per net, per pin, the antenna runs, the repair reserve and
the timing of every changed path, all estimated on release 2.0's layout) are
in the document Release 2.1 spare-cell map, which stays with its generator at release 2.1's commit fa1b4ba.

The register and SPI logic lies nearest island ``main_1_0``. The write decode's
driver is 135 um from it and the interrupt OR's 166 um, against 316 and 332 um
to ``main_0_0``. ``main_1_0`` has two flops, so bit 2 of the count sits in
``main_2_0``, 340 um east, with a ``buf_4`` on each leg. The revision needs no
gate: two pins of the read multiplexer trade nets. Bit 0's address-0 term is
replaced by ``!readout_req``, and bit 1 takes ``!(address == ID ||
readout_req)`` in place of ``!readout_req``, so each net keeps its number of
loads.

========================  =====================================================
function                  cells
========================  =====================================================
write decode, twice       ``main_1_0``: ``a21oi_1`` and ``a21oi_0`` as inverters
inverted                  (A1 and A2 stay on the tie), because the tap takes the
                          decode's eighth and last load
count decode              ``main_1_0``: ``nor2_2``, ``nor2_3``, ``nor2_0``,
                          ``xor2_0``, ``nand2_0``
next count                ``main_1_0``: ``o21ai_0``, ``o21ai_1``, ``nand2_1``,
                          ``buf_1`` (to ``main_2_0``)
count flops               ``main_1_0``: ``flop_0``, ``flop_1``. ``main_2_0``:
                          ``flop_0``, and ``buf_0`` back to ``main_1_0``
``alt_irq`` gate          ``main_1_0``: ``nand2_2`` (hold), ``mux2_0`` with A1
                          on the tie
========================  =====================================================

The gate is cut in at the input of the release 2.0 buffer ``wire15955``, which
drives the ``alt_irq`` register, so the register's D net keeps its route. That
net failed the antenna rule at a ratio of 276 in run 003, and no diode sits on
a net that the ECO cuts. After the map ``main_1_0`` keeps both inverters, a
``buf_4``, a ``nand2`` and a ``nor2``, and ``main_2_0`` keeps all but a flop and
a buffer. The nearest free inverter pair and ``buf_4`` lie 14 to 25 um from the
counter's D pins, 148 to 204 um from the read-word flops and about 270 um from
``alt_irq``'s D.

The ECO lengthens four nets that release 2.0 cells drive, and these cells
can't be resized or buffered. The map's estimates, with release 2.0's
extracted parasitics on every net that the ECO leaves alone, gave the
following (``_10269_`` goes from 7 to 8 loads, the fanout limit):

=============  ===============================  ==========  ===============
net            driver                           added (um)  slew, slow (ns)
=============  ===============================  ==========  ===============
``_10269_``    write decode, ``nand2_1``        85          0.69 to 0.86
``_02467_``    interrupt OR, ``nand4_1``        29          0.59 to 0.69
``_25958_``    address-0 term, ``a21oi_1``      58          0.89 to 1.06
``_08015_``    ``!readout_req``, ``inv_1``      0           0.73 to 0.75
=============  ===============================  ==========  ===============

``_25958_`` was the one estimate over the flow's data transition target of
1.0 ns (the kit's limit, which sign-off checks, is 2.5 ns). It is measured on
the routed ECO (run records 020 and 021). A new net longer than about 150 um
from a drive-1 spare goes through a ``buf_4``, which holds the two 330 to 370
um legs to ``main_2_0`` under 0.15 ns.

The ECO is ``flow/eco_spares.tcl``. It reads the map (``eco/map.txt``), finds
the claimed spares and the tapped nets by name, clears dont_touch only on the
claimed cells, takes claimed inputs off their tie nets (the tie cells stay,
with fewer loads), makes the connections, destroys the wires of every touched
net and routes them again with an incremental global route and a detailed
route. Antenna violations are repaired by routing alone: a violating net's
guides on Metal2 and Metal3 move up to Metal4 and Metal5, with a via stack at
each pin. The script checks at the end that every cell keeps its master,
place and orientation. The map touches 29 nets (14 new nets, the 7 taps,
``net14104``, which loses a read-multiplexer pin, and 7 spare tie nets), and
the sign-off goal allows as many again for neighbours that the detailed
router moves, 58 in all.

The claimed flops keep their names, clock, reset, scan enable and chain
neighbours, and only their D changes, so the chains keep their order and
length and the chain files do not change. Test patterns do change where they
capture into the three flops, since these now capture logic instead of 0.

Power consumption
-----------------

The sign-off's power check runs the sustained workload (testbench run
``workload``) on the final netlist with the extracted parasitics at the typical
corner (1.2 V, 25 C) in ``func``, with the SDC's pad loads, and splits the
result by group. A cell that drives a clock net counts to the clock network, a
flop with its own clock pin to the registers, and so on. Release 3.0 sets two
goals in the sign-off configuration: at most 44.0 mW in all and at most
16.0 mW in the clock network. The pads (the board's 10 pF loads), the SRAMs
(the kit's views), the clock period and ``LAGS`` are not levers.

``make power-split`` splits a sign-off run's per-instance power
(``power/instances.tsv``) in the check's own groups, matches each group's
total with the report within 0.02 mW, and breaks it down by clock network
part, by unit, by clock gate with its enable's duty, and by register groups
with a hold enable on a free clock. Run 022 is the folded design through the
whole flow with no power change:

=======================  ============  ============  ==============================
group                    run 021       run 022       notes
=======================  ============  ============  ==============================
clock network            24.36 mW      24.46 mW      1,421 ``buf_16`` take 20.62 mW
registers                20.28 mW      20.24 mW      3,020 flops on free clocks take 19.55
combinational logic      4.85 mW       5.72 mW       1,248 hold buffers take 1.26
SRAMs                    0.006 mW      0.006 mW      from the kit's SRAM views
pads                     5.37 mW       5.36 mW       I/O cells with the SDC loads
total                    54.86 mW      55.78 mW      12 uW of it leakage
=======================  ============  ============  ==============================

Run 022 takes 0.93 mW (1.7%) more than release 2.1 (run 021). Nearly all of it
is hold buffers: the new layout's repair left 1,248 of them against 664, and
they take 0.83 mW more on the busy lane paths. The dummy loads of the tree
builder add 0.13 mW. The function and workload are the same (the bench is
locked).

===============================  =====  ========  ========
clock network part, run 022      cells  internal  total
===============================  =====  ========  ========
scripted trunk, ``buf_16``           5  0.10 mW   0.16 mW
tree builder, ``buf_16``         1,421  13.65 mW  20.62 mW
tree builder's dummy loads         703  1.61 mW   1.61 mW
balancing buffers                  165  0.64 mW   0.77 mW
balancing delay cells              160  0.62 mW   0.75 mW
test muxes and their buffers       142  0.24 mW   0.51 mW
clock gates                         18  0.04 mW   0.04 mW
===============================  =====  ========  ========

A scan flop's clock pin takes 5.9 uW at 137.5 MHz (0.043 pJ a cycle), the
median of the free flops whose data hardly toggle less that of the flops behind
a mostly closed gate. Of the 6,511 registers, 3,491 sit behind the 18 gates of
release 2.1 and take 0.69 mW. The 3,020 on free clocks take 19.55 mW, and 1,008
of them have a hold enable.

**Clock tree sizing.** The tree builder put a ``buf_16`` at every node, though
a leaf drives at most eight clock pins over about 60 um. After the builder,
``flow/clock_size.tcl`` gives each of its buffers the smallest size of
``buf_2``, ``buf_4``, ``buf_8`` and ``buf_16`` that meets the clock transition
target at the slow corner, leaves first: 0.25 ns at the clock pins in release
3.0 and 0.21 ns from release 3.1, and 0.07 ns at the inputs of the upper
levels, where a buffer may also add at most 20 ps to the arrival one stage
below its loads. The slews are then checked again from the root down. The
sign-off's clock pin limit is 150 ps at typical, and the kit's buffers slew
1.54 times slower at slow than at typical (their Liberty output transition
tables), so the limit is 0.231 ns at slow; run 028, with the 0.25 ns target,
left one pin at 150.27 ps. The builder adds no dummy loads. After release 3.0, a net that
misses the leaf target even from a ``buf_16`` has its farther half split
behind a buffer of its own, the fanout guard runs ahead of the balancing step
too, and the balancing window is 0.1 ns instead of 0.2 ns, because run 027
failed the sign-off's clock slew limit on one such net and read 0.754 ns of
clk skew. The trunk, the balancing step
and its delay cells stay, because they carry the ``spi_sclk`` edge asymmetry,
the gate and test mux delays and the SRAM clocks of the ungated branches. The
estimate, written before the first run with it (commit 37eeb60), came from the
clock tree stage on release 2.0's placement with release 2.1's activity: the
clock network falls from 24.75 to 11.14 mW and the total from 55.22 to
41.40 mW, against 24.36 and 54.86 mW at sign-off, so about 11 mW of clock
power.

**Clock gating.** This lever is in release 3.1 and not in release 3.0
(below). A group of at least eight flops that shares a hold
enable with a duty below about a half moves behind a clock gate (``ralt_clock_gate``
with the synchronized scan enable on its test pin). The estimate, written
before the first run with the gates (commit 0651f2a), is the groups' clock pin
power times one less the duty: 4.8 mW of register power. The gates open while
the reset is asserted, as the register unit's gates do, so that the reset
values load with the gate closed too.

===========================================  ==========================================  =======  ======
gate                                         enable                                      flops    duty
===========================================  ==========================================  =======  ======
``u_track.u_gate_update``                    a loop stage loads, or ``loop_clear``       265      0.0003
``u_track.u_gate_altitude``                  boundary in track                           25       0.0001
``u_sequencer.u_gate_plan``                  ``plan_cycle``                              65       0.0003
``u_sequencer.u_gate_commit``                ``commit_cycle``                            43       0.0003
``u_sequencer.u_gate_swap``                  a pending swap is taken                     31       0.0001
``u_sequencer.u_gate_lock``                  lock monitor loads                          89       0.0001
``u_sequencer.u_gate_scale``                 scale division runs                         86       0.0001
``u_offset.g_rail[0..1].u_gate_dc``          estimate update, every popped word          26 each  0.50
``u_offset.u_gate_sample``                   odd cycle                                   23       0.50
``u_replica.u_gate_jump``                    jump prepared or running                    26       0.003
``u_replica.u_gate_half``                    half-chip step                              11       0.50
``u_replica.u_gate_lfsr``                    chip step                                   10       0.25
``u_replica.g_group[0..2].u_gate_tap``       the group's strobe                          8 each   0.50
``u_gain.u_gate_last``                       first sample of a period                    34       0.0003
``u_profile.u_gate_record``                  boundary or abort                           15       0.0003
``u_profile.u_gate_completed``               buffer swap                                 23       0.0001
``u_regs.u_profile_address_gate``            profile done or address write               10       0.0001
``u_regs.u_detect_result_gate``              detector start or done                      9        0.0001
``u_spi.u_gate_response``                    response to an SPI request                  32       0.0002
``u_code_tx.u_gate_lfsr``                    chip end                                    10       0.25
===========================================  ==========================================  =======  ======

The duties were counted at every ``clk`` edge of the workload run on the new
RTL. The near-zero ones are mostly the reset cycles, when every gate is open.
The capture FIFO's words (336 flops on ``adc_clk``) stay ungated, because a gate
there needs the scan enable synchronized into ``adc_clk``. The NCO and the
correlator lanes' accumulators load every cycle and stay too. No stage toggles
without useful work in the split, so no operand is isolated.

Release 3.0 (run 024, commit 2522809) has the tree sizing alone. Run 027
added the gates and failed the clock slew limit, and release 3.1 (run 029,
commit b5445bf) has both levers. Release 4.0 (run 031, commit c355308) keeps
them with the mended function:

=======================  ============  ============  ============  ============  ============
group                    run 021       run 024       run 027       run 029       run 031
=======================  ============  ============  ============  ============  ============
clock network            24.36 mW      10.85 mW      9.60 mW       10.09 mW      10.28 mW
registers                20.28 mW      20.07 mW      15.42 mW      15.47 mW      15.66 mW
combinational logic      4.85 mW       4.86 mW       6.29 mW       5.90 mW       6.25 mW
SRAMs                    0.006 mW      0.006 mW      0.006 mW      0.006 mW      0.006 mW
pads                     5.37 mW       5.36 mW       5.36 mW       5.36 mW       5.36 mW
total                    54.86 mW      41.15 mW      36.68 mW      36.82 mW      37.56 mW
=======================  ============  ============  ============  ============  ============

The sizing took 13.61 mW off the clock network against the estimate of about
11 mW, and the hold buffers fell from 1,248 in run 022 to 680. In run 024 the
builder's buffers are 1,085 ``buf_2``, 10 ``buf_4``, 163 ``buf_8`` and 163
``buf_16`` and take 8.69 mW, the dummy loads are gone, and the worst clock pin
slew at typical is 131 ps. The gates took 4.47 mW more off, against the
estimate of 4.8 mW, but run 027 fails the sign-off's clock slew limit of
150 ps at typical on one leaf net of the free register tree (302 ps at 9
pins), and one spare tie net was left open by the router. Release 3.1 builds
the gates with the tree changes above, the 0.21 ns leaf target and a third ECO
round: 4.33 mW below release 3.0 in all, 4.60 mW of it in the registers, and
the worst clock pin at 146.6 ps (run record 022).

The SRAM figure is what the kit's Liberty views give: they carry about 0.1 pJ a
clock edge and no access energy to speak of, so the macros' real share will be
larger than shown. Glitches are not counted, since the activity comes from a
simulation without cell delays.

Sizes and margins
-----------------

**Lag count.** The first synthesis gave 32,192 logic cells at ``LAGS`` = 24,
35,096 at 32 and 38,156 at 40 (buffers, ties, pads and SRAMs aside), about 3,000
cells for each group of eight lanes. ``LAGS`` is therefore 24, the value nearest
the planned 32,000 cells, so ``m`` = 12 and a full sweep has 43 positions. At 16
periods a position a full sweep takes 43 × 16 × 4,092 = 2,815,296 cycles (20.5 ms)
instead of the 2.1 million of a 32-position sweep, and the last position writes
bins 1,008 to 1,023 and drops 1,024 to 1,031.

**Die and core.** The pad ring alone needs 16 pads of 80 um between two 180 um
corner cells on each side, with a 70 um bond pad and a 70 um seal-ring offset
outside the I/O cells: 16 × 80 + 2 × 180 + 2 × (70 + 70) = 1,920 um. The core
holds 661,777 um² of standard cells after scan replacement (``LAGS`` = 24) and
8 × 416.64 × 118.78 = 395,908 um² of SRAM. At the starting utilization of 52%
that needs 2,034,000 um², or 1,426 um a side. Each side adds 17.5 um for the
core ring, 180 um of I/O cell, 70 um of bond pad and 70 um of seal-ring offset,
337.5 um in all, so the die is at least 2,101 um. We use 2,105 um, which snaps
to a core of 1,429.4 × 1,425.1 um at 51.9%. The outline is frozen with the RTL.

**RTL freeze.** The RTL is frozen at commit 2b46878 with ``LAGS`` = 24 and 33,997
logic cells in the synthesized netlist (the sign-off's count, buffers and ties
aside). The outline is frozen with it: a die of 2,105 × 2,105 um and a core of
1,429.44 × 1,425.06 um, derived above. Later changes to the RTL need a reason
from a report, a review or a failing test, and are listed in the run records. The
reset values of ``KP_SHIFT`` and ``KI_SHIFT`` changed after the freeze from 12 and 18
to 19 and 21, because with the old values the loop lost lock on the nominal echo
(bench case ``defaults_nominal``, see Track loop and altitude). Release 1.0
(run 008) had 34,343 logic cells after the loop's new reset values and the
mapping of the pair channels' adder with ABC's delay script, and its starting
utilization rose to 52.2%. Release 1.1 (run 012) gives Kogge-Stone carry trees
only to the adders that bind timing and Brent-Kung trees to the rest (the lag
lanes, the offset unit's correction and the control units). It has 33,698 logic
cells and starts at 51.95%. Release 1.2 adds the overrange report (see Gain
control), because with ``GAIN_AUTO`` clear nothing told the host that the ADC
clipped. It brings out the count that the gain unit already kept and widens
``IRQ_STATUS`` and ``IRQ_ENABLE`` by one bit. It is made as an ECO on release
1.1's database (run 014), which keeps the floorplan and adds 1,428 um² of cells
without buffers, so a fresh floorplan of its netlist would start at 52.02%. The
ECO passes every sign-off check but the routing check's top-layer item that
release 1.1 also leaves open (run 015). Release 2.0 has the change in its RTL,
shares the SRAM tie cells and carries spare cells, and starts at 51.92%
(runs 017 and 018, below). Release 2.1 adds the interrupt re-arm and the
``ID`` revision, because an edge-triggered host missed events that were still
pending (interface specification, section Interrupt re-arm). It is a
metal-only ECO on release 2.0's spare cells (section Release 2.1 ECO), so its
cells, their places and its starting utilization are release 2.0's. Release
3.0 has that change in its RTL, and its layout starts at 51.90% (run 024).
After release 3.0 the sources move 883 rarely loaded flops behind 23 new clock
gates, because the power split of run 022 showed 3,020 flops on free clocks
taking 19.55 mW, most of it their clock pins (Power consumption).

**Spare budget.** Release 2.0 has the overrange change in its RTL and shares
the SRAMs' tie cells, eight neighbouring constant pins a cell (880 tie cells
down to 120, ``flow/floorplan.tcl``). Synthesized and placed that way without
spares, the floorplan check counts 656,787 um² of cells and 395,908 um² of SRAM
over the 2,037,038 um² core, 51.68% (trial placement at four threads, commit
fa1e9c7). 52% is 1,059,260 um², which leaves 6,565 um² for the
spares. With the kit's areas a full island is 293.9 um² of gates and flops and
36.3 um² of tie cells, 330.2 um², and a small island 130.6 + 21.8 = 152.4 um².
Twelve full and six small islands take 3,962.6 + 914.5 = 4,877 um², so the
start rises to 51.92% and 1,688 um² stay free for the difference between this
trial and the signed-off run. Repair at placement added 246 um² of cells
other than buffers in the trial, with and without spares. Run 017, the first
build with spares at eight threads, starts at 51.92% (661,665 um² of cells,
4,877 um² of them spares) with 1,687 um² to spare. If the room is short, the spares go in this order:
first the ``xor2`` and ``mux2`` of every full island (32.7 um² an island, with
the same five tie cells), then the second flop of every full island (63.5 um²),
and last the main grid falls to three rows, 475 um apart, with a bound of 410 um.

**SRAM column.** Four pairs of 2 × 118.78 um with a 50 um channel each, and 20 um
between pairs, make a column 1,210.2 um tall and 416.6 um wide. It starts 60 um
above the core's south edge, which leaves a channel for the clock trunk and the
west pads' nets, and ends 154.9 um below the north edge, more than the 40 um
that the plan asks for.

**Clock insertion.** From pin 16 to the farthest lane in the north-east corner is
about 1.43 + 1.43 = 2.86 mm by Manhattan distance. The budget is 0.3 ns for the
pad, 1.5 ns for the trunk through the south channel to the centre of the logic,
and 1.2 ns for the branches and leaves, 3.0 ns against the limit of 3.5 ns.

**SRAM read path.** At the slow corner the SRAM's clock-to-output is 5.19 ns.
With the 5% derate, a flop setup of about 0.3 ns and 0.22 ns of uncertainty the
path needs 5.19 × 1.05 + 0.3 + 0.22 = 5.97 ns of the 7.27 ns period, so the
read data go straight into flops beside the pins and the 1.3 ns left covers the
wire. The read-modify-write adder therefore starts from those flops, and its
sum goes into the SRAM's data pins, whose setup is negative.

**Code outputs.** ``code_out``, ``tr_gate``, ``gain`` and ``gain_stb`` change one
core cycle after ``code_clk`` rises and are sampled on the next rising edge of
``code_clk``, three core cycles later. Setup therefore has 3 × 7.27 = 21.8 ns
less the 12 ns output delay, and hold has 7.27 ns against the 1 ns hold
requirement. The data and ``code_clk`` leave through the same pad cell, so the
pad delays cancel. A multicycle of 3 on ``clk`` describes this in the
constraints, and the testbench checks on every edge that the outputs change only
in the cycle after ``code_clk`` rises.

**Track update.** With ``m`` = 12 the late lane uses tap 13.

====================  ===========================================
cycle                 event
====================  ===========================================
``B + 26``            late window closes and dumps
``B + 31``            late power leaves the squaring pipelines
``B + 36``            loop filter and clamp done (5 stages)
``B + 37``            the NCO, which runs one cycle ahead, takes it
``B + 38``            new rate in the NCO addition, 12 cycles after the dump
====================  ===========================================

**Echo latency.** With ``adc_clk`` at exactly half the core clock, the ADC taking
``code_out`` in the middle of a core cycle ``n`` gives the sample of cycle
``n + 14``: 13.5 cycles from the ``adc_clk`` edge through the capture register,
the FIFO write, two synchronizer flops, the level seen at four words and the
four-cycle read pipeline. Since ``code_out`` lags the core's transmit code by one
cycle, an echo of zero delay at the pins peaks in bin 8, and an echo delayed by
``2d`` core cycles peaks in bin ``8 + d``. Another phase or rate of ``adc_clk``
changes the 13.5 cycles and moves the bins with it, as the last paragraph of
this section gives.

For an echo without a band limit, every pin delay from ``2d - 0.5`` to
``2d + 1.5`` core cycles gives the samples of bin ``8 + d`` exactly, because the
ADC samples in the middle of a core cycle and only I cycles carry samples. The
loop cannot tell such delays apart, and ``ALTITUDE`` then steps by whole half
chips. The receiver's band limit of about one sample (an ADC that averages its
input over the sample period, as the testbench's channel does) makes the samples
follow the delay between those steps. The track loop then puts the prompt on the
echo, so an echo delayed by ``2d + 0.5`` cycles reads ``ALTITUDE = 8 + d``, and
``ALTITUDE - 8`` is the pin delay in half chips less 0.25. That quarter half chip
belongs to this phase of ``adc_clk`` against ``clk`` (rising edges half a ``clk``
period apart, as in the testbench).

In general ``ALTITUDE - 8`` is the pin delay in half chips plus ``(T - 14) / 2``,
where ``T`` is the time in core cycles from the ``adc_clk`` edge that captures a
word to the start of its sample's cycle (13.5 above). Since ``adc_clk`` and
``clk`` are asynchronous, ``T`` takes a new value at each start of the capture
FIFO (reset or ``CAPTURE_RESTART``) and, when their rates differ, slides between
slips. The FIFO's regulation bounds it (section Sample path, FIFO): each level
that the read side can see in an I cycle stands for a window of ``T`` one
sample (two cycles) wide, and the read side starts at four words, inserts a
zero sample at two and drops a word at six. So:

=============================  ============================  ==============================
``adc_clk``                    ``T`` (core cycles)           ``(T - 14) / 2`` (half chips)
=============================  ============================  ==============================
at the start of the FIFO       13 to 15, set by the phase    -0.5 to +0.5
exactly half the core clock    stays at its start value      as at the start
slow                           falls to 11, then 11 to 13,   down to -1.5, then -1.5 to -0.5
                               rising by 2 at each
                               inserted zero sample
fast                           rises to 17, then 15 to 17,   up to +1.5, then +0.5 to +1.5
                               falling by 2 at each
                               dropped word
=============================  ============================  ==============================

``ALTITUDE - 8`` therefore lies within 1.5 half chips of the pin delay, and
within a half chip of it while ``adc_clk`` runs at exactly half the core clock.
An ``adc_clk`` off its rate by a fraction ``f`` moves ``T`` by ``f`` cycles a
core cycle, down for a slow one and up for a fast one, 0.08 cycle or 0.041 half
chip a code period at 20 ppm, and each slip steps it back by one sample (at 20
ppm about every 25 code periods), a step that the loop follows with its step
response (section Track loop and altitude). The core has no time reference for
``adc_clk``, so no calibration removes this error, and the requirements give no
accuracy figure for ``ALTITUDE``. The window edges above come from the FIFO's
thresholds.
