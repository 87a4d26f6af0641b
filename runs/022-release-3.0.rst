Runs 022 to 029: releases 3.0 and 3.1, power recovery
======================================================

Releases 3.0 and 3.1 are full-layer respins in release 2.1's outline with
release 2.1's function. Release 3.0 cuts the sustained workload's power from
54.86 mW to 41.15 mW, 10.85 mW of it in the clock network (specification,
section Power consumption). It is commit 2522809, built by run 024 with the
clock tree sizing. The clock gating of lever 2 followed: run 027 built it at
36.68 mW and failed the sign-off's clock slew limit on one net, run 028 failed
three small items, and release 3.1 (commit b5445bf, run 029) has both levers
at 36.82 mW, 10.09 mW of it in the clock network. The goals were set in
``signoff/freesia_ralt.toml`` at 7bf0428, with the fold-in and before any run:
``power_mw`` at most 44.0 and ``clock_power_mw`` at most 16.0.

Fold-in and the locked bench
----------------------------

At 7bf0428 ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` took
``eco/rearm.patch``, and ``signoff lock`` passes (58 locked files, bench and
cases with their generator). The release 2.1 ECO stages, map and
configuration left ``make signoff`` and CI. The bench's entry in
``design.json`` is release 2.1's, and the sign-off configuration has no
``[power]`` table in either release, so the power check runs with its
defaults in both (before-and-after table below).

Run 022: the baseline
---------------------

``make signoff`` at 7bf0428 from an empty ``build/`` in a fresh clone, the
folded design with the release 2.1 flow. It gave SIGNOFF FAIL, 27 passed, with
only the two power goals failing and the ``top_layer`` item open::

   FAIL  goals        2 of 4 items passed, 0 s
           fail power_mw: 55.784 (at most 44)
           fail clock_power_mw: 24.459 (at most 16)

The total is 0.93 mW (1.7%) above run 021's 54.86 mW, more than the 1% the
plan allows, and the split explains it: combinational logic rose by 0.87 mW,
0.83 mW of it in hold buffers (1,248 against 664 in run 021, on the busy lane
paths of the new placement), and the tree builder's dummy loads by 0.13 mW.
Clock network and registers are within 0.5% of run 021's. Our own checks and
their 9 faults passed. ``make power-split`` (committed at a155b76, after this
run started) was run on its output afterwards and is the measurement table in
the specification.

Lever 1: clock tree sizing
--------------------------

The split put 20.62 of the 24.46 mW clock power in 1,421 builder buffers, all
``buf_16``, and 1.61 mW in 703 dummy loads. Trials at the clock tree stage,
on release 2.0's placement with release 2.1's activity
(``scripts/power_estimate.tcl``), sized the builder's buffers after the
builder. The first ones sized every level by slew alone and took the insertion
delay to 5.4 ns: each upper ``buf_2`` stage was slow, and a resized cell left
its input net without wire parasitics, so an upper buffer was judged against
pin loads only. The fix renews the estimate before each level, holds the upper
levels to 0.07 ns and to 20 ps more one stage below, and checks the slews
again from the root down. The estimate before the first run (commit 37eeb60)
was 11.14 mW of clock power (24.75 before, on the same estimate) and 41.40 mW
in all, with the clk skew and insertion on placement estimates better than
before (0.65 and 3.41 ns against 0.69 and 3.48 ns).

Run 023 (37eeb60) failed in the global route stage: the setup repair's first
buffer removal made the incremental router fail::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (229, 88) usage=65535 limit=3400

Three repeats on its tree database failed the same way, one of them with the
incremental session closed and opened again after ``repair_design``. Without
buffer removal the stage passed (wns -0.399 ns, hold +0.051 ns), so the route
stage's setup repair lost that move (2522809).

Run 024 (2522809) gave SIGNOFF OPEN, 28 passed, both goals among them, with
only ``top_layer`` open: 41.15 mW in all and 10.85 mW in the clock network,
against the estimate of about 11 mW. Most of the rest is in hold buffers:
680 of them take 0.41 mW, against 1,248 and 1.26 mW in run 022. The cause of
the difference in hold repair between the two layouts was not traced. Setup +0.120 ns at slow, hold +0.046 ns at fast in shift,
clk skew 0.559 ns and insertion 3.190 ns at slow. Our own checks, the scan
capture run, 10 of 10 faults and the power split with 6 of 6 faults passed.

Lever 2: clock gating
---------------------

Run 022's split listed 1,008 free-running flops with a hold enable. 23 gates
took 883 of them (0651f2a). The estimate before the run was 4.8 mW of register
power, the groups' clock pin power times one less their duty. The function
stayed: the locked bench passes, coverage is 99.7% lines and 97.0% branches,
the mutants 26 of 30 and 18 of 20, and the registers of the new RTL ran in
lockstep with the previous RTL's over 3.1 million cycles of the bench.

Run 025 (0651f2a) was stopped in the global route stage after 31 minutes in
``repair_design``, where runs 022 and 024 took 5 to 7 minutes for the whole
stage. A stack sample showed it rerouting incrementally for each new repeater
(``RepairDesign::makeRepeater`` to ``GlobalRouter::updateDirtyRoutes`` to
``FastRouteCore::mazeRouteMSMD``). The stage now repairs on the global routes
outside the incremental mode and routes the design again afterwards
(6f550f4). On run 025's tree database it then took a few minutes and ended at
wns -0.177 ns and hold -0.000 ns on the new routes, with hold left to the
routed ECO rounds as before.

Run 026 (6f550f4) then passed the global route stage as on that database and
stopped in the first ECO round, whose shift hold repair failed on a driver
whose only load was a dont_touch SRAM input buffer::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_68785_/X'.

The ECO rounds now release those buffers before hold repair, which only adds
buffers (3cbfb89). The shift step on run 026's database then repaired hold
from -2.337 to +0.050 ns.

Run 027 (3cbfb89) built the design with both levers and gave SIGNOFF FAIL:
the power goals pass at 36.68 mW in all, 4.47 mW below run 024 against the
estimate of 4.8 mW, and slack passes, but the clocks check fails::

   FAIL  clocks       14 of 16 items passed, 142 s
           fail slew/func/typ_1p20V_25C: 302.39 ps (at most 150), u_core.u_regs.alt_irq$_DFF_PN0_/CLK; 9 of 6511 pins over

The nine pins share one net of the free register tree,
``clknet_6_0__leaf_clk_trunk_net_4_regs``, whose ``buf_16`` drives the spare
flops of four pair channels and the south island, ``alt_irq``'s flop and a
leaf buffer, about 800 um apart along the SRAM column. With the register
unit's rarely loaded flops behind gates, the tree builder clustered the few
that stayed free with the column's spare flops. The parasitics check failed
too, on one spare tie net that the router left partly unrouted::

   fail slow_1p08V_125C: 1 of 42075 loaded nets have no or partial parasitics (unrouted or open?): spare_main_1_0_low_4

Our own clock check then read 0.754 ns of clk skew at slow: the latest sinks
are those of the sequencer's commit gate, whose 16-sink root net the clock
fanout guard split with two ``buf_2`` after the balancing step. The second
ECO round also ended with an estimate of -0.059 ns on
``u_core.u_fifo.fifo_q[5]``, which the sign-off's extraction passed (setup
+0.090 ns). Release 3.0 was therefore cut from run 024, and these three
faults were the next fixes for the gates.

Read on run 027's databases after the run: the slow net already missed the
leaf target at the tree stage (0.34 ns at slow on placement estimates with its
``buf_16``), so the sizing had no size left; the guard ran after the
balancing step; the tie net's eight pins span four rows and none of its cells
moved after placement. The tree stage now splits the farther half of a clock
net that misses the leaf target even from a ``buf_16`` behind a buffer of its
own, runs the fanout guard ahead of the balancing step too, and balances the
groups to 0.1 ns instead of 0.2 ns (3c31599). On run 027's placement that gave
the slow net 0.061 ns and clk skew 0.530 ns on the tree stage's estimate
(0.720 before), for 0.4 mW more clock power on the stage's estimate.

Run 028 (3c31599) fixed the slow net and routed the tie net (the parasitics
check passed, with no change aimed at it), and took 36.77 mW (the sum of the
power check's instances; the goals check had not reported when it was read).
It failed three small items::

   electrical: _67273_/Y at 340.6 fF at slow, against 300 fF
   slack: setup -0.012 ns at slow, pair 2 write_stored[1] into A_DIN[22], 2 endpoints
   clocks: u_core.u_sequencer.seq[5]/CLK at 150.27 ps at typical, against 150 ps

Its build folder was lost with the machine before its databases and own checks
were read, so the three were judged from the sign-off's report alone. The
capacitance and the setup miss sat on nets that the second ECO round had
routed again, after its repair against the first round's sign-off
parasitics; the clock pin sat on a leaf sized to 0.25 ns at slow, and the
kit's buffers slew 1.54 times slower at slow than at typical (their Liberty
output transition tables), so the 150 ps limit at typical is 0.231 ns at slow.
The fix (b5445bf) adds a third ECO round against the sign-off's parasitics of
the second round's layout, which is the layout signed off, and sets the leaf
target to 0.21 ns.

Run 029 (b5445bf) gave SIGNOFF OPEN, 28 passed, with only ``top_layer`` open.
The tree stage split one net (``clkbuf_6_0__f_clk_trunk_net_4_regs``, 3 of
its loads) and the fanout guard split the three gated roots of 16 sinks ahead
of the balancing step, and the stage's own estimate read clk skew 0.569 ns and
insertion 3.450 ns at slow. The ECO rounds ran so, each against the parasitics
of the round before::

   round 1 (flow's extraction):   func setup -0.027 to +0.193 ns, 10 cells; shift hold -2.521 to +0.050 ns, 518 cells
   round 2 (sign-off's, round 1): func setup -0.284 to +0.037 ns, 27 cells, 11 SRAM pins buffered; shift 14 cells
   round 3 (sign-off's, round 2): func setup +0.046 to +0.119 ns, 1 cell, 4 nets; shift nothing to do

The sign-off then read setup +0.029 ns at slow on pair 1's ``word[0]`` into
its second SRAM's ``A_DIN[31]``, hold +0.053 ns at fast in both modes, the
worst clock pin at 146.6 ps at typical and no electrical violation. The
second round's ``repair_design`` took its timer's setup from -0.284 to
-0.739 ns before the setup repair; that step was not looked into. Our own
checks passed (clk skew 0.588 ns and insertion 3.254 ns at slow), as did the
scan capture run (19 patterns, 6,507 flops, 0 mismatches), 10 of 10 planted faults of our own checks and
the power split with 6 of 6 faults.

Release 3.0
-----------

Run 024 is release 3.0: ``make signoff`` from an empty ``build/`` in a fresh
clone at 2522809, one uninterrupted run, not moved. Its release run in the
same clone::

   $ signoff run signoff/freesia_ralt.toml --release -j 4 --out build/signoff/release
   PASS  lock         3 of 3 items passed, 0 s
   FAIL  routing      4 of 5 items passed, 232 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL freesia_ralt (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars fail the open ``top_layer`` item, as for every earlier
release. ``make handoff``, ``make handoff-check`` and ``make
handoff-check-faults`` (5 of 5 damaged views caught) ran on run 024's layout
with its sign-off parasitics (``HANDOFF_RUN=024``). The spare table lists all
372 spares free, and the chain files are new (3,254 and 3,253 flops). Our own
checks on the layout passed, the scan capture run among them (16 patterns,
6,507 flops compared, the four synchronizer flops left out, 0 mismatches),
and ``make own-checks-faults`` caught 10 of 10 planted faults, the capture
run's ``test_mode`` fault among them (1,078 mismatches). The power split
passed, with 6 of 6 faults caught. CI passed at 3cbfb89 in 530 s.

Release 3.1
-----------

Run 029 is release 3.1: ``make signoff`` from an empty ``build/`` in a fresh
clone at b5445bf, one uninterrupted run, not moved. Its release run in the
same clone::

   $ signoff run signoff/freesia_ralt.toml --release -j 4 --out build/signoff/release
   PASS  lock         3 of 3 items passed, 2 s
   FAIL  routing      4 of 5 items passed, 1084 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL freesia_ralt (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars fail the open ``top_layer`` item, as for every earlier
release. In this release run the DRC check left out the kit's extra rules
deck, with the note that the release has over 10,000 cells; the whole run
(run 029) ran it and passed.

``make handoff``, ``make handoff-check`` and ``make handoff-check-faults``
(5 of 5 damaged views caught) ran on run 029's layout with its sign-off
parasitics (``HANDOFF_RUN=029``), from a second clone at the same commit with
the layout and parasitics named on the command line. The spare table lists all
372 spares free, and the chain files are new (3,254 and 3,253 flops, the
lengths of release 3.0 in another order). The layout picture is
runs/029-gates.png, with release 3.1's 41 clock gates in red (``make
picture-gates``).

Goals
-----

========  ==========  ==============  =======================================
run       power_mw    clock_power_mw  verdict of the goals
========  ==========  ==============  =======================================
022       55.78       24.46           both missed (the baseline)
024       41.15       10.85           both met (release 3.0)
027       36.68       9.60            both met, the clocks check failed
028       36.77       n/a             not read; three other items failed
029       36.82       10.09           both met (release 3.1)
========  ==========  ==============  =======================================

Before and after
----------------

Run 021 is release 2.1, run 024 release 3.0, run 027 adds the clock gates, and run 029 is release 3.1.
Figures are the sign-off's unless marked as our own checks.

.. list-table::
   :header-rows: 1
   :widths: 28 18 20 17 17

   * - figure
     - run 021
     - run 024
     - run 027
     - run 029
   * - power, total
     - 54.86 mW
     - 41.15 mW
     - 36.68 mW
     - 36.82 mW
   * - clock network
     - 24.36 mW
     - 10.85 mW
     - 9.60 mW
     - 10.09 mW
   * - registers
     - 20.28 mW
     - 20.07 mW
     - 15.42 mW
     - 15.47 mW
   * - combinational logic
     - 4.85 mW
     - 4.86 mW
     - 6.29 mW
     - 5.90 mW
   * - pads
     - 5.37 mW
     - 5.36 mW
     - 5.36 mW
     - 5.36 mW
   * - SRAMs
     - 0.006 mW
     - 0.006 mW
     - 0.006 mW
     - 0.006 mW
   * - clock: scripted trunk
     - 0.17 mW
     - 0.16 mW
     - 0.16 mW
     - 0.16 mW
   * - clock: builder's buffers
     - 20.68 mW, 1,371 ``buf_16``
     - 8.69 mW, 1,085 ``buf_2``, 10 ``buf_4``, 163 ``buf_8``, 163 ``buf_16``
     - 7.13 mW, 1,125 ``buf_2``, 27 ``buf_4``, 152 ``buf_8``, 166 ``buf_16``
     - 7.15 mW, 1,119 ``buf_2``, 30 ``buf_4``, 155 ``buf_8``, 166 ``buf_16``
   * - clock: builder's dummy loads
     - 1.48 mW, 614 cells
     - none
     - none
     - none
   * - clock: balancing buffers and delay cells
     - 1.46 mW, 314 cells
     - 1.46 mW, 304 cells
     - 1.66 mW, 361 cells
     - 2.10 mW, 483 cells
   * - clock: test muxes and their buffers
     - 0.53 mW
     - 0.51 mW
     - 0.51 mW
     - 0.51 mW
   * - clock: gates
     - 0.04 mW, 18 gates
     - 0.04 mW, 18 gates
     - 0.14 mW, 41 gates
     - 0.14 mW, 41 gates
   * - registers behind a gate
     - 3,491
     - 3,491
     - 4,374
     - 4,374
   * - WNS and TNS at slow, func
     - +0.131 ns, 0
     - +0.120 ns, 0
     - +0.090 ns, 0
     - +0.029 ns, 0
   * - worst hold at fast, func and shift
     - +0.080, +0.057 ns
     - +0.053, +0.046 ns
     - +0.052, +0.051 ns
     - +0.053, +0.053 ns
   * - clk insertion and skew at slow (own check)
     - 3.026, 0.490 ns
     - 3.190, 0.559 ns
     - 3.324, 0.754 ns (over 0.6)
     - 3.254, 0.588 ns
   * - clk insertion and skew at fast (own check)
     - 1.397, 0.303 ns
     - 1.390, 0.290 ns
     - 1.364, 0.267 ns
     - 1.446, 0.305 ns
   * - adc_clk insertion and skew at slow (own check)
     - 1.456, 0.094 ns
     - 1.359, 0.148 ns
     - 1.512, 0.158 ns
     - 1.495, 0.178 ns
   * - spi_sclk insertion and skew at slow (own check)
     - 2.158, 0.153 ns
     - 2.192, 0.308 ns
     - 2.135, 0.271 ns
     - 2.161, 0.181 ns
   * - worst clock pin slew at typical
     - within 150 ps
     - 131 ps
     - 302 ps (9 pins over 150)
     - 146.6 ps
   * - starting utilization (own check)
     - 51.92%
     - 51.90%
     - 51.76% (CI's placement)
     - 51.76%
   * - logic cells (sign-off count)
     - 33,707
     - 33,707
     - 33,233
     - 33,233
   * - cell area
     - 787,226 um²
     - 738,147 um²
     - 751,579 um²
     - 750,086 um²
   * - wire length, vias
     - 2,007,480 um, 308,542
     - 1,995,110 um, 306,149
     - 2,027,581 um, 309,690
     - 2,031,126 um, 309,835
   * - mutants, whole and control draw
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``[power]`` settings
     - none, the check's defaults
     - unchanged
     - unchanged
     - unchanged
   * - bench entry in ``design.json``
     - runs of the bench, ``workload`` among them
     - unchanged
     - unchanged
     - unchanged

Release 2.1's worst setup path, pair 1's ``write_stored[1]`` into ``A_DIN[16]``
at +0.131 ns, moved with the respin: run 024's worst is pair 2's
``write_power[0]`` into its second SRAM's data pins at +0.120 ns, the same
read-modify-write path in another pair, captured by the SRAM clock. Release 3.1's worst
(run 029) is the same path again, pair 1's ``word[0]`` into its second SRAM's
``A_DIN[31]``, at +0.029 ns. The clk
skew at slow rose to 0.559 ns against the limit of 0.6 ns, and spi_sclk's to
0.308 ns. The hold buffers fell from 1,248 in the baseline to 680.

What failed or went unchecked
-----------------------------

- The baseline is 1.7% above run 021, beyond the 1% the plan allows, with
  the difference in hold buffers. Why the baseline's placement needed 1,248
  hold buffers was not traced.
- The incremental router's two failures (runs 023 and 025) were worked
  around, not explained: the global route stage now repairs outside the
  incremental mode and without buffer removal.
- The stage-level power estimate cannot see clock gating, so lever 2 was
  judged by the sign-off's figure alone.
- Run 027 failed the clocks check on one net, the parasitics check on one
  spare tie net and our own clk skew check; the fixes (3c31599) ran in runs
  028 and 029. The tie net routed in both without a change aimed at it, so
  the cause of run 027's open is still not found.
- Run 028's build folder was lost with the machine before its databases and
  own checks were read.
- Release 3.1's margins are thin: setup +0.029 ns at slow, clk skew 0.588 ns
  against 0.6 and the worst clock pin slew 146.6 ps against 150. That pin
  hangs with one other flop on a ``buf_16`` of the profile unit's data gate
  tree that also drives three leaf buffers over about 400 um; the sizing has
  no larger buffer and the split handles leaf nets only. The 90 ps between
  the third ECO round's timer and the sign-off on the final layout was not
  traced to its nets, and the second round's ``repair_design`` step, which
  took its timer's setup from -0.284 to -0.739 ns, was not looked into.
- The sign-off's DRC took 3,873 s in run 029 against about 1,700 s in run
  024, mostly one KLayout process on the extra rules deck; not looked into.
- The combinational power of run 027 is 1.43 mW above run 024's and run
  029's 1.04 mW; in run 029, 1,576 hold cells (``dlygate4sd3_1``) take 1.59 mW, against 680 hold buffers and 0.41 mW in run 024, which is more than the whole difference. The repair logs report 728 hold insertions (``RSZ-0032``: 626 at the tree stage, 14 at global route, 88 in the ECO rounds) against the 1,576 cells named ``hold*`` in the power table, which was not reconciled; why the hold repair needed so many more cells than in run 024 was not traced, and run 027's split by instance name was not read.
- Run 022's own checks ran at 7bf0428, before the scan capture run and the
  power split existed. The split was run on its output afterwards.
- The layout picture is runs/024-gates.png, with release 3.0's 18 clock gates
  in red (``make picture-gates``, committed after the release).

