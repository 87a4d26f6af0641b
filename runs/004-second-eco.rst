Run 004: second ECO round against the sign-off's parasitics
===========================================================

Run 003 showed that the flow's own timing after routing was far from the
sign-off's: the flow read +0.809 ns where the sign-off read -2.615 ns, because
its final report had read one parasitics file into a two-corner session. A
first ECO round (``flow/eco.tcl``: a buffer behind every test mux, resizing,
shift-mode hold buffers, antenna diodes, every signal wire re-routed) brought the
slow-corner setup to -1.307 ns. The second round (``flow/eco2.tcl``, ``make
eco2``) reads the slow and fast parasitics that the sign-off extracted from that
layout, one corner a session, and repairs against them: slew and capacitance on
16 long nets, the detector's gated clock root split in two (it drove 16 sinks),
33 setup buffers, hold in ``func``, and hold in ``shift`` in a session with the
shift constraints alone, so that the functional false path on the scan data
pins no longer hides shift paths. ``flow/fill.py`` replaced the first active
fill, adding GatPoly and topping up Metal2 to Metal4.

The layout is of the RTL at commit 2b46878 and the flow at commit 0758379. The
whole sign-off run on it (``signoff run signoff/freesia_ralt.toml --record``)
gave SIGNOFF FAIL with 24 checks passed, four failed (routing, antenna, slack,
electrical) and mutants open; ``runs/signoff.csv`` holds its figures.

.. image:: 004-final.png
   :width: 400

============================  ===========================  ==============================
item                          run 003                      run 004
============================  ===========================  ==============================
setup, func, slow             -2.615 ns, 253 endpoints     -0.302 ns, 76 endpoints
hold, shift                   -2.463 ns (slow), 28         -0.121 ns (fast), 8;
                                                           -0.046 ns (typ), 2
hold, func                    passes                       passes
clock-pin slew at typical     218 ps on 18 flops           passes
fanout                        16 on the detector's root    passes
slew, slow                    13 pins, worst 5.08 ns       5 pins, worst 3.65 ns
capacitance, slow             13 pins, worst 358 fF        13 pins, worst 367 fF
antenna                       51 nets                      19 nets
fill density (DRC)            GFil.g, M2/M3/M4Fil.h        no density marker
routing ``top_layer``         44 pad ports                 44 pad ports
============================  ===========================  ==============================

The setup misses left are the SRAM pair 3 channel adder into ``A_DIN`` and SRAM
reads into the readout register::

   setup/func/slow_1p08V_125C: -0.3019 ns, u_core.u_profile.g_pair[3].u_pair.word[33]$_DFF_PN0_/Q
     to u_core.u_profile.g_pair[3].u_sram_b.u_macro/A_DIN[29]; 76 of 13320 endpoints miss, by 9.174 ns in all

Why some misses came back: the round's routing step ripped up every wire and
ran a fresh global route, so many nets took new paths that the old parasitics
never showed (new long nets ``_44916_``, ``place14304``, ``place14124``, new
shift hold paths), and inside that session the router refused the repaired
antenna guides (DRT-0352), so 19 antenna nets went out. The same antenna repair
in a session of its own took 19 nets to 1, but that database has not been through
the final stage or a sign-off run. The next round must repair against this run's
parasitics and keep the routing, touching only the repaired nets.

The remaining setup misses have a structural cause: the pair channels' logic is
placed by the timing-driven placer, which pulls the adders and readout flops out
of the channels and away from the SRAM pins, and the routes then detour around
the column. Keeping each pair's logic inside its channel by a placement region,
or a register after the SRAM read data on the readout path, are the fixes that
follow; both need a new placement, which this run did not have time for.

What this run did not do: ``make eco2`` as committed (split into func, shift,
route and antenna steps) has not been run end to end; this layout came from an
earlier single-session version of its route step. The layout was copied to
``build/flow/6_final.*`` by hand for this sign-off run.
