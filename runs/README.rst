Runs
====

One row for each run that decided something. Timing is at the slow corner in
``func`` with 220 ps uncertainty and 5% derates; hold is at the fast corner.
Clocks are ideal until the clock tree is built. Area is standard cells without
SRAMs and pads.

===  ============================  =============  ========  ========  =========  ========  ===  ==========
run  what                          stage reached  WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area (um²)
===  ============================  =============  ========  ========  =========  ========  ===  ==========
001  first synthesis, lag count    synthesis      n/a       n/a       n/a        n/a       n/a  n/a
002  first placement, ``LAGS`` 24  global route   +0.133    0.000     -0.007     188       n/a  696,655
003  first route and sign-off      sign-off       -2.615    -145.6    -2.463     18        14   776,587
004  second ECO round              sign-off       -0.302    -9.174    -0.121     n/a       0    781,712
005  ``make signoff``, old flow     sign-off       -0.208    -1.845    -0.056     18        0    781,947
006  delay-mapped adder, new ECO   sign-off       +0.063    0.000     +0.052     0         0    802,368
007  ``spi_sclk`` by edge           sign-off       +0.095    0.000     +0.042     0         0    802,037
008  SRAM outputs buffered         sign-off       +0.124    0.000     +0.042     0         0    802,110
009  adder trees by slack          sign-off       +0.109    0.000     +0.038     0         0    802,496
010  shared SRAM tie cells         sign-off       +0.123    0.000     +0.051     0         0    798,690
011  root buffers beside gates     sign-off       +0.030    0.000     +0.050     0         n/a  n/a
012  release 1.1                   sign-off       +0.170    0.000     +0.054     0         0    801,747
013  base and ECO, stopped         second ECO     n/a       n/a       n/a        n/a       n/a  n/a
014  ECO, every output tapped      sign-off       +0.170    0.000     +0.054     n/a       0    805,096
015  release 1.2, base and ECO     sign-off       +0.170    0.000     +0.054     n/a       0    803,318
016  release 1.2 rebuilt           sign-off       +0.170    0.000     +0.054     n/a       0    803,318
017  release 2.0, spares           sign-off       +0.131    0.000     +0.057     0         0    787,226
018  release 2.0                   sign-off       +0.131    0.000     +0.057     0         0    787,226
019  release 2.0 rebuilt at head   sign-off       +0.131    0.000     +0.057     0         0    787,226
020  first ECO, release 2.1        sign-off       +0.131    0.000     +0.057     n/a       0    787,226
021  release 2.1, base and ECO     sign-off       +0.131    0.000     +0.057     n/a       0    787,226
022  release 3.0 baseline          sign-off       +0.084    0.000     +0.052     0         0    801,870
023  clock tree sizing             global route   n/a       n/a       n/a        n/a       n/a  n/a
024  release 3.0, tree sizing      sign-off       +0.120    0.000     +0.046     0         0    738,147
025  clock gates                   global route   n/a       n/a       n/a        0         n/a  n/a
026  clock gates, full reroute     first ECO      n/a       n/a       n/a        0         n/a  n/a
027  clock gates, both levers      sign-off       +0.090    0.000     +0.051     0         0    751,579
028  split, balance window 0.1     sign-off       -0.012    n/a       n/a        n/a       n/a  n/a
029  release 3.1, 3 ECO rounds     sign-off       +0.029    0.000     +0.053     0         0    750,086
030  mended function               sign-off       +0.145    0.000     +0.050     0         0    759,940
031  release 4.0, area trimmed     sign-off       +0.073    0.000     +0.030     0         0    754,738
032  release 4.0 rebuilt           third ECO      n/a       n/a       n/a        0         n/a  n/a
033  SRAM pin diodes               sign-off       +0.063    0.000     +0.050     0         0    757,213
034  release 4.1, margin diodes    sign-off       +0.049    0.000     +0.037     0         0    757,151
===  ============================  =============  ========  ========  =========  ========  ===  ==========

Run 002's WNS and hold are of the detailed placement; at its global route the
WNS was -1.528 ns (see its record). Runs 003 and 004 are the sign-off's figures
on extracted parasitics, with propagated clocks; their hold column is the worst
of both modes (shift in both), and run 003's overflow is that of its last global
route. Runs 005 to 012 are each ``make signoff`` from a clean checkout, so
every figure in their rows is the sign-off's on the layout that the committed
scripts built; their overflow is that of the global route before detailed
routing. Run 010 was built from a branch that was not merged,
and run 011's sign-off was stopped after its electrical check failed, before
DRC had finished. ``signoff.csv`` holds the figures that the last ``--record`` wrote
(run 034's, release 4.1; run 021's ``freesia_ralt_eco`` rows stay from release 2.1). Run 013 stopped in the base flow's second ECO round, run 014's ECO was
built by ``make eco-layout`` on run 012's database, and runs 014 to 016 give
the ECO layout's figures, whose global route is incremental, so they have no
overflow figure of their own (runs/014-release-1.2.rst). Run 016 rebuilt
release 1.2 in one ``make signoff`` with both DEFs identical to run 015's
(runs/016-release-1.2-rebuild.rst). Runs 017 and 018 build release 2.0 from its
RTL with spare cells (runs/017-release-2.0.rst); run 017's ``make signoff``
stopped at a planted-fault script after its sign-off and own checks had
passed.

Runs 022 to 027 belong to release 3.0 (runs/022-release-3.0.rst). Run 022
is the folded design through the release 2.1 flow, whose sign-off failed only
the new power goals. Runs 023 and 025 stopped in the global route stage (the
incremental router's failure and its 40-minute repair) and run 026 in the
first ECO round's shift hold repair, each with a fix in the flow before the
next run. Run 024 is the tree sizing alone and release 3.0. Run 027 has both
levers and fails the sign-off's clocks and parasitics checks (one clock net's
slew, one open spare tie net). Overflow is that of the global route after
repair. Runs 028 and 029 belong to release 3.1 (same record). Run 028 failed
three small items (one net's capacitance, 12 ps of setup, one clock pin at
150.27 ps); its build folder was lost with the machine, so its row holds only
the sign-off's setup figure read at the time. Run 029 is release 3.1, with a
third ECO round and a 0.21 ns leaf slew target.

Runs 032 to 034 belong to release 4.1 (runs/032-sram-diodes.rst). Run 032
rebuilt release 4.0 up to its third ECO round's GDS, on which our GDS
antenna check found three SRAM gates over the limit. Run 033 added the SRAM
pin diodes from the global route stage on, and run 034 the diodes at pins
near the limit in the ECO rounds. Each took the stages before its change
from the run before, and ran the rest of the ``signoff`` target's steps.

Runs 030 and 031 belong to release 4.0 (runs/030-release-4.0.rst). Run 030
is the mended RTL, whose sign-off failed the clock slew limit on one spare
flop and whose starting utilization (52.03%) and clk skew (0.824 ns, own
check) missed their targets. Run 031 is release 4.0, with the new logic
trimmed and the replica's carry trees on Brent-Kung, at 51.90%. Both ran the
steps of ``make signoff`` one by one, their sign-offs at a later commit whose
layout inputs were the layout's own.

Runs 019 to 021 belong to release 2.1 (runs/020-release-2.1.rst). Run 019
rebuilt release 2.0 at the head with a DEF identical to run 018's, run 020 is
the first metal-only ECO on that database, and run 021 built release 2.0 and
the ECO in one ``make signoff``. The ECO rows give the ECO layout's figures;
its global route is incremental, so it has no overflow figure.
