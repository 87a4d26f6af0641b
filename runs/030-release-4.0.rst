Runs 030 and 031: release 4.0, the mended function
====================================================

Release 4.0 mends five faults of release 3.1's function and takes a new
layout in release 3.1's outline. The worst fault was the track loop's: a lane
samples the replica only in I cycles, one sample a half chip, so every replica
delay between ``n - 1`` and ``n`` half chips gave the correlations of ``n``. The
early-late difference could not see the NCO phase, the loop rested anywhere
within a half chip, and ``ALTITUDE`` read up to 1.3 half chips off the echo.
The four small faults were in the sequencer, offset and profile units, and
three comments gave crossing and ECO reasons that the RTL does not meet. Run
030 built the mended RTL and failed the sign-off's clock slew limit on one
spare flop, our own clk skew check (0.824 ns) and the starting utilization
(52.03%). Run 031, with the settings' staging copy dropped, a 17-bit dither
LFSR and Brent-Kung trees for the replica, is release 4.0: SIGNOFF OPEN, 28 passed, only the
``top_layer`` item open, at 37.56 mW, with setup +0.073 ns and hold +0.030 ns.
Our own checks pass on it but the final layout's floorplan check, on which one
spare tie cell lies 0.7 um beyond its island's radius.

The mends
---------

**Replica dither.** Each I cycle now sees the replica one half chip early with
a probability equal to the NCO phase (specification, section Correlator bank,
paragraph Dither). A 17-bit LFSR (23 bits in run 030) gives 12 bits that are
compared with the top 12 bits of the phase of the cycle, and a *lead* flag,
registered once for each group of eight lanes, makes every lane latch the tap
one half chip ahead. Over a window the sums are those of the replica's mean
delay, so the loop analysis of the specification holds at every phase and
``ALTITUDE``'s formula is unchanged. The lead is never set in search, where
the phase of every I cycle is zero, so search profiles did not change (every
search case regenerated identically). The new rate still reaches the NCO 12
cycles after the late dump, and the workload still takes 4,094 cycles a
period.

**FREEZE after the plan.** A swap that was already due ignored a later
``FREEZE``. Now no swap happens in a cycle in which ``FREEZE`` is set: a
finished sweep waits with ``MODE`` = 3 and the sweep that started after it is
given up, and a track block is dropped. The swap also waits one more cycle
after the last write (``B + 61`` with ``LAGS`` = 24), so a ``FREEZE`` write
taken in ``B + 60``, the last cycle of the faulty range, still stops it.

**Settings at the plan.** ``POSITIONS``, ``PERIODS_MINUS_1`` and
``POWER_SHIFT`` were read at frame 4,091 while ``START_BIN`` and ``FREEZE`` were
read at frame 4,074. Every field is now read at frame 4,074. Run 030 kept a
staging copy of them; run 031 loads the current registers at the plan, since
only the plan and the commit's range read them.

**DC_LEAK = 0.** The offset unit kept subtracting a settled estimate. Now
nothing is removed and each word clears the estimate, and one ``DC_LEAK``
value serves a word's correction and its update.

**Status at a swap.** ``STATUS.SEQ`` changed a cycle before ``COMPLETED`` and
``PROFILE_RANGE``. The register unit now reads ``COMPLETED`` and
``PROFILE_RANGE`` from the sequencer, which changes them with ``SEQ``, and the
profile's own copies, a cycle later, serve the readout that starts a cycle
after its request, so ``PROFILE_DATA`` changes in the same request cycle.

**Crossing and ECO reasons.** The ``held_command`` and ``g_data`` exception in
``constraints/func.sdc`` and the ``qualified`` crossing in
``signoff/freesia_ralt.common.toml`` now rest on the stated request spacing
(8.5 SCLK periods after the toggle, six core cycles); the reset crossing into
the SPI flops covers a frame that runs through a reset; the ECO settings'
comment no longer says that the ECO only sizes, swaps and clones.

The design review of the change found one moderate fault, a detector run under
way at an ``ABORT`` that still entered track after a new ``START``, and three
minor ones in the documents (design review, section Release 4.0 review). The
first is mended in the RTL and the model; the others in the specification.

Tests
-----

Each mend has a check in the bench's existing runs that fails on the RTL
without it. The bench still has twelve runs; together they took 31 to 34 s of
simulation on a quiet machine and 40.0 s while two layouts shared the cores.

.. list-table::
   :header-rows: 1
   :widths: 22 28 25 25

   * - fault
     - check (run)
     - without the mend
     - with it
   * - ``ALTITUDE`` off the echo
     - mean ``ALTITUDE`` of 20 periods of track on the nominal echo centred on
       bins 300.25, 300.50 and 300.75, within 0.3 half chip (track)
     - -0.292 (passes), -0.494 and -0.316 (fail)
     - run 031's RTL: -0.021, -0.011, +0.103
   * - ``FREEZE`` after the plan
     - ``FREEZE`` taken in ``B - 16``, ``B + LAGS`` and the cycle before the
       swap, in search and in track (freeze_swap)
     - swap, ``SWEEP_DONE`` and ``SEQ`` + 1
     - no swap, ``MODE`` = 3 in search
   * - settings at frame 4,091
     - ``POWER_SHIFT`` taken in frame 4,080 and ``SWEEP`` in frame 4,074
       (reset_sweep)
     - the new shift and shape in the next sweep
     - they wait a sweep
   * - ``DC_LEAK`` = 0
     - every bin 781 after two periods at ``DC_LEAK`` 3 (fifo_slip)
     - every bin 0
     - 781
   * - status at a swap
     - ``COMPLETED`` = 1 - (``SEQ`` mod 2) in every take cycle from
       ``B + 2 LAGS + 7`` to ``B + 2 LAGS + 19``, ``PROFILE_RANGE`` and
       ``PROFILE_DATA`` on either side of the change (freeze_swap)
     - ``COMPLETED`` 0 with ``SEQ`` 8 in ``B + 61``
     - consistent in every cycle
   * - entry after ``ABORT`` (DR-27)
     - ``ABORT`` and ``START`` during a detector run of a full-range sweep
       released in frame 3,400 (freeze_swap)
     - ``MODE`` 2, ``TRACK_ENTERED``
     - search, no entry

The directed checks were also run at ``LAGS`` = 32 and 40 on the core. The
reference model follows every mend, and the track-mode cases were generated
again (the search cases came out identical). The generator's own check of
``defaults_nominal``, that the prompt stays within a quarter half chip of its
mean from period 9, now fails: the loop rings with a period of 28 periods from
an entry a half chip off, so the prompt still moves by ±0.31 half chip in
periods 9 to 24. It stays failing and listed; the case is written before the
check, and its bench run passes.

The model put the mean ``ALTITUDE`` error over periods 33 to 64, three seeds at
each of the fractions 0, 0.25, 0.5, 0.75 and 0.85, within 0.035 half chip with
both LFSRs (``scripts/altitude_study.py --centre 0.5``; without the dither
-0.30 to -0.76). The pin delay of those echoes is ``2(b - 8) + 0.5`` cycles: with
the ADC sampling in the middle of a core cycle, ``ALTITUDE - 8`` reads the pin
delay less a quarter half chip (specification, section Sizes and margins).

Layout
------

Two starts of the layout were stopped before they finished, each because the
RTL changed under it (at 9973dad after the route, for the swap's extra cycle,
and at fe092b9 in the clock tree stage, for the review's ``ABORT`` fault).

Run 030 is the layout of 2bf0be3's RTL, built by the steps of ``make signoff``
in a fresh clone and signed off at 63083d9, whose layout inputs are those of
2bf0be3 (``make eco3`` there found every stage up to date). Global route: 0
overflow, -0.127 ns. The ECO rounds took the timer from +0.186 ns (round 1) and
-0.183 ns (round 2, on the sign-off's parasitics) to +0.144 ns. The sign-off
gave SIGNOFF FAIL, 27 passed, failed only ``clocks``::

   FAIL  clocks       14 of 16 items passed, 140 s
           fail slew/func/typ_1p20V_25C: 243.87 ps (at most 150), spare_pair_1_flop_0/CLK; 1 of 6557 pins over

Setup was +0.145 ns at slow, hold +0.050 ns, power 37.44 mW (10.26 mW in the
clock network). Our own clock check failed on clk: 0.824 ns of skew at slow,
with 262 sinks over 3.2 ns, 220 of them the profile pairs' word registers
behind the profile's data gate. That gate sits behind two balancing buffers
(0.34 ns) that the balancing step added on placement estimates, and its own
subtree is four levels deep (0.98 ns). Starting utilization was 52.03%.

The utilization was then worked on in three attempts, each measured at
placement. Dropping the staging copy (14 flops) and shortening the LFSR to 17
bits gave 52.02%: synthesis moved most of the 1,400 um² saved into units that
did not change (its area per unit moves by several hundred um² with any
edit). Brent-Kung trees for the replica, detector and track units gave 51.59%
but -0.410 ns at placement. The trims with Brent-Kung trees for the replica
alone gave 51.90% and -0.001 ns, and run 031 is that RTL.

Run 031 built 1a9f2fa's RTL with the same steps in another clone and was
signed off at c355308 (its layout inputs are 1a9f2fa's; ``make eco3`` found
every stage up to date). Global route: 0 overflow, -0.330 ns. The rounds took
the timer from +0.119 ns (round 1) and -0.299 ns (round 2, on the sign-off's
parasitics) to +0.100 ns (round 3, from -0.010 ns, 3 cells and 6 nets in
func). The sign-off gave SIGNOFF OPEN::

   PASS  clocks       16 of 16 items passed, 101 s
   OPEN  routing      4 of 5 items passed, 227 s
           fail top_layer: 44 nets above Metal5: adc_clk on TopMetal2 at 1739.000 2000.000 um, ...
   PASS  drc          3 of 3 items passed, 1629 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN freesia_ralt (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.073 ns at slow on a new worst path, the tracking lanes'
``track_valid[2]`` into the squarer's ``products[63]``; hold is +0.030 ns at
fast in both modes, pair 0's ``write_power[24]`` into ``A_DIN[25]``. The
worst clock pin slew is 143.7 ps at typical, and our own clock check reads
0.584 ns of clk skew at slow (3.344 ns insertion), with the same profile data
gate subtree latest but 0.24 ns sooner than in run 030. Our own checks pass
(flat timing, clocks, SRAM clocks, signal layers, TopMetal2, scan shift of
3,267 and 3,266 flops, 19 capture patterns over 6,533 flops with 0
mismatches, four-state) but one::

   floorplan_final          check_floorplan: 1 failures on build/flow/eco3/6_final.odb
   FAIL: spare spare_main_0_3_tie_0 is 40.7 um from its island point, over 40.0

The tie cell was moved by the legalization of the global route stage (the
check passes on the clock tree stage's database and fails from the global
route stage's on), where the spare cells are not locked. The planted faults of
the own checks were caught 10 of 10, the power split matched the report in
every group and caught 6 of 6 faults, and ``make handoff``,
``make handoff-check`` and ``make handoff-check-faults`` (5 of 5) passed on
the layout with the sign-off's parasitics. The release run (``--release -j 4``,
same clone and layout) gave SIGNOFF FAIL, 29 passed, failing only the routing
``top_layer`` item, with ``lock``, ``goals`` and ``record`` passing; its DRC
left out the kit's extra rules deck (over 10,000 cells), which the whole run
ran and passed. CI (``.ci/run``, empty HOME, fresh clone) passed at c355308 in
8 min 52 s and at 2092d5c in 8 min 30 s.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run 029 (release 3.1)
     - run 030
     - run 031 (release 4.0)
   * - sign-off
     - OPEN, 28 passed
     - FAIL, 27 passed (clock slew)
     - OPEN, 28 passed
   * - mean ``ALTITUDE`` error, nominal echo (bench, three fractions)
     - -0.29, -0.49, -0.32 half chip
     - -0.026, -0.006, +0.095
     - -0.021, -0.011, +0.103
   * - power, clock network
     - 36.82 mW, 10.09 mW
     - 37.44 mW, 10.26 mW
     - 37.56 mW, 10.28 mW
   * - registers, combinational logic (split)
     - 15.47 mW, 5.90 mW
     - not split
     - 15.66 mW, 6.25 mW
   * - WNS at slow, func
     - +0.029 ns
     - +0.145 ns
     - +0.073 ns
   * - worst hold at fast
     - +0.053 ns
     - +0.050 ns
     - +0.030 ns
   * - clk insertion and skew at slow (own check)
     - 3.254, 0.588 ns
     - 3.427, 0.824 ns (over 0.6)
     - 3.344, 0.584 ns
   * - worst clock pin slew at typical
     - 146.6 ps
     - 243.9 ps (over 150)
     - 143.7 ps
   * - starting utilization (own check)
     - 51.76%
     - 52.03% (over 52)
     - 51.90%
   * - logic cells (sign-off count), cell area
     - 33,233, 750,086 um²
     - not read, 759,940 um²
     - 33,231, 754,738 um²
   * - wire length
     - 2,031,126 um
     - 2,053,700 um
     - 2,055,000 um
   * - chains
     - 3,254 and 3,253 flops
     - 3,277 and 3,276 flops
     - 3,267 and 3,266 flops
   * - mutants, whole and control draw
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.7%, 97.0%
     - passes
     - 99.7%, 97.1%

What failed or went unchecked
-----------------------------

- Run 031's final layout fails our own floorplan check by 0.7 um (a spare
  tie cell moved by the global route stage's legalization). No ECO moved it
  back; the flow does not lock the spares in that stage.
- Run 031's margins are thin: hold +0.030 ns at fast, clk skew 0.584 ns
  against 0.6 and the clock pin slew 143.7 ps against 150. The skew rests on
  the placement, since nothing in the flow was changed for it after run 030's
  0.824 ns; the balancing step still puts delay ahead of the profile's data
  gate on placement estimates.
- Run 030's power split, hand-off and release run were not made, since its
  layout was not released.
- The bench took 40.0 s under load, at the 40 s guidance.
- The weakest echo's offset was measured in the model alone, not in the
  bench, and not well (0.02 to 0.17 half chip beyond the echo, standard
  deviation 0.23 to 0.28 half chip).
- The case generator's check of ``defaults_nominal`` fails and is kept.
- The model refuses an entry that meets the end of a one-period sweep, and no
  case covers it.
- Mutant 24 (``close_valid`` at a return to search) was judged equivalent by
  reading only; no test was added for any survivor.
- Release 3.1's extra hold cells were not reconciled, and release 4.0's hold
  cells were not counted.
