Runs 019 to 021: release 2.1, a metal-only ECO on release 2.0's spare cells
============================================================================

Release 2.1 holds ``alt_irq`` low for 8 core cycles after every write to
``IRQ_STATUS`` and reads 0x02 in ``ID[7:0]`` (interface specification,
section Interrupt re-arm). The change is made in the metal layers of release
2.0's routed database from 17 of its 372 spare cells (specification, section
Release 2.1 ECO). The sources at the head stay those of release 2.0, and
``eco/rearm.patch`` carries the RTL, model, testbench and case changes, which
make applies to a copy.

Run 019: release 2.0 rebuilt at the head
----------------------------------------

Before the ECO, release 2.0's database was built again with ``make signoff``
from an empty ``build/`` in a fresh clone at commit 5b6369d, the head after
release 2.0. Its final DEF is identical to run 018's::

   $ cmp build020/flow/eco2/6_final.def build019/flow/eco2/6_final.def && echo DEF identical
   DEF identical

The GDS files differ only in their time stamps. The sign-off gave SIGNOFF OPEN,
28 passed, with only the ``top_layer`` item open, and the same figures as run
018 (setup +0.131 ns at slow, hold +0.057 ns at fast in shift). The run was
stopped during our own checks, when the stop of the first release attempt
(below) matched both runs' ``make``. Clock insertion and skew and flat timing
had passed in func and shift by then. The own checks were not run again on
run 019, since run 021 runs them on the same base layout.

The map
-------

The change was mapped onto named spares of this database before any ECO ran
(``eco/map.txt``, committed at 9ae19ee with the ECO's sign-off configuration
and its goals). The map, its island, net, pin, antenna, reserve and timing
tables are in the document Release 2.1 spare-cell map (``make eco-map``), and
an engineer who did not write it read it against the limits (design review,
section Release 2.1 review, M1 to M4). In short:

========  ==================================================  =========================================
island    used                                                left
========  ==================================================  =========================================
main_1_0  flop 2, mux2, nand2 3, nor2 3, xor2, a21oi 2,       nand2, nor2, inv 2, buf_4
          o21ai 2, buf_4
main_2_0  flop, buf_4                                         flop, mux2, nand2 4, nor2 4, inv 2,
                                                              buf_4, a21oi 2, o21ai 2, xor2
others    none                                                all, 254 gates and flops
========  ==================================================  =========================================

Run 020: the first ECO
----------------------

Run 020 is the first ECO, ``make eco-synth eco-layout eco-picture`` on a copy
of run 019's build at commit 9ae19ee, then the ECO's whole sign-off
(``signoff run signoff/freesia_ralt_eco.toml``). The first attempt stopped
in the script's map check, with nothing changed::

   eco/map.txt:107: _08015_ is not a new net declared above
   eco/map.txt:108: _25958_ is not a new net declared above
   Error: eco_spares.tcl, 373 eco_spares: 2 problems in eco/map.txt, nothing changed

The map's two revision lines move a read-multiplexer pin onto a tapped net,
which the map's format allows and the script refused. The script now takes a
tapped or a new net for a move (commit 74fede7), and the run went through:

::

   eco_spares: 17 claimed, 14 new nets, 29 nets touched, 15 of them lost their wires, global route 2 s
   eco_spares: detailed route 185 s, 0 touched nets without wires
   eco_spares: 123023 cells, each with the start's master, place and orientation
   eco_spares: 17 claimed, 14 new nets, 29 touched nets, 0 antenna nets, 0 DRC violations

The incremental global route routes only the 29 touched nets and took 2 s,
and the whole route step 3 minutes at eight threads, so the run was judged on
its routed and extracted result rather than at the global route. Before the
run, the map report had timed every changed path on release 2.0's extracted
parasitics with the new wire estimated, which is what a global-route judgement
would have given. On the sign-off's slow extraction (``scripts/eco_report.tcl``
and ``scripts/eco_lengths.py``), the taps came out as follows:

===============  ===============  ==============  =========================
tapped net       length (um)      slow slew (ns)  estimate before the run
===============  ===============  ==============  =========================
``_10269_``      231.3 to 323.3   0.820           0.86
``_02467_``      146.4 to 179.4   0.687           0.69
``_25958_``      242.0 to 313.0   0.881           1.06
``_08015_``      455.3 to 469.3   0.671           0.75
===============  ===============  ==============  =========================

Every new net is at most 0.255 ns, and the two legs to ``main_2_0`` are 366.3
and 334.5 um long behind their ``buf_4``. The paths through the new nets have
+2.824 ns of setup at slow and +0.280 ns of hold at fast, in func and in
shift. Release 2.0's worst setup path, pair 1's write data into ``A_DIN[16]``,
is untouched and stays at +0.131 ns.

The sign-off passed every check but two. ``frozen`` passed 6 of 6 (ports,
base layers, pins, pin order, outline, clock tree), ``goals`` passed with 0
cells added, removed, moved and resized and 37 nets rerouted against the bound
of 58 (the map's 29 and 8 neighbours that the router moved), and equivalence
with the resynthesized patched RTL passed with the three spare flops under
their own names. The two failures:

- ``routing``, the ``top_layer`` item: the pending list named it only for
  release 2.0's configuration. A row for the ECO's configuration was added
  (commit fa1b4ba).
- ``record``: the run had no ``--record``, so it was compared with the
  ``freesia_ralt_eco`` rows of ``runs/signoff.csv``, which were still release
  1.2's (cell area 803,318 um² against 787,226). ``make signoff`` records the
  ECO's figures.

The hand-off views of run 020's layout and ``make handoff-check`` passed, and
CI passed at commit a984353 in 735 s with the patched copy's function checks
(``make ci-eco``) added.

Run 021: release 2.1
--------------------

A first release attempt at commit 74fede7 was stopped in its global placement,
once run 020 showed that its ECO sign-off would fail on the missing pending
row. Run 021 is ``make signoff`` from an empty ``build/`` in a fresh clone at
commit fa1b4ba, not moved, in one run.

Run 021's base part gave release 2.0's final DEF identical to run 018's and
the same sign-off, SIGNOFF OPEN with 28 passed and only ``top_layer`` open.
Our own checks and their nine planted faults passed on it. The ECO part built
a final DEF identical to run 020's::

   $ cmp build022/eco/6_final.def i21/eco/6_final.def && echo ECO DEF identical to run 020
   ECO DEF identical to run 020

and its sign-off (``signoff run signoff/freesia_ralt_eco.toml --record``) gave
SIGNOFF OPEN, 29 passed, with only the ``top_layer`` item open. Every figure
equals run 020's but the RTL simulation time. ``frozen`` passed 6 of 6,
``goals`` passed with 0 cells added, removed, moved and resized and 37 nets
rerouted, and equivalence with the resynthesized patched RTL, the RTL check,
gate-level simulation of the patched bench, coverage, mutants (26 of 30, 18 of
20), DRC with seal ring and fill, LVS, IR drop and antenna all passed. Our own
checks passed on the ECO layout, the floorplan check reporting the claimed
spares against the map::

   spare cells: 17 claimed, 17 claimed by the ECO map
   scan_shift: PASS (both chains shift, 3252 and 3252 flops, over 3764 cycles)
   check_signal_layers: PASS (41385 nets, 676694 wire segments, all on Metal1 to Metal5)
   own checks on faults: 9 caught, 0 missed

``make signoff`` ended with status 0 at 17:38, 2 h 20 min after it started.

The release run, ``signoff run signoff/freesia_ralt_eco.toml --release`` on
run 021's ECO layout in the same clone, right after ``make signoff`` had
recorded its figures, gave SIGNOFF FAIL with 30 passed, ``lock`` and
``record`` among them, and failed only the ``top_layer`` item, because the
release bars fail every open item, as for the earlier releases::

   SIGNOFF FAIL freesia_ralt_eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

``make eco-handoff``, ``make eco-handoff-check`` and ``make
eco-handoff-check-faults`` (5 of 5 damaged views caught) then ran on run
021's ECO layout with its sign-off parasitics and passed. The chain files
equal run 018's below their header line, and the spare table marks the 17
claimed cells.

The ECO's goals were written and committed with the map before the first ECO
run (commit 9ae19ee) and have not changed since:

=================  =====  ==========  ==========
goal               bound  run 020     run 021
=================  =====  ==========  ==========
cells added        0      0           0
cells removed      0      0           0
cells moved        0      0           0
cells resized      0      0           0
nets rerouted      58     37          37
=================  =====  ==========  ==========

The bound of 58 is the map's 29 touched nets (14 new, 7 taps, ``net14104``
and 7 spare tie nets) and as many again for neighbours that the detailed
router moves. It moved 8.

Before and after
----------------

Release 2.0 against release 2.1, each on the sign-off's extraction (clock
figures from our own clock script):

==============================  ======================  ======================
figure                          run 018, release 2.0    run 021, release 2.1
==============================  ======================  ======================
setup WNS, func, slow           +0.131 ns               +0.131 ns
setup TNS, func, slow           0.000 ns                0.000 ns
setup WNS, shift, slow          +12.566 ns              +12.560 ns
hold, func, fast                +0.080 ns               +0.080 ns
hold, shift, fast               +0.057 ns               +0.057 ns
clk insertion, slow / fast      3.027 / 1.397 ns        3.026 / 1.397 ns
clk skew, slow / fast           0.490 / 0.303 ns        0.490 / 0.303 ns
spare gates and flops used      0 of 294                17 of 294
nets rerouted                   n/a                     37
wire length                     2,006,312 um            2,007,480 um
vias                            308,466                 308,542
mutants, all / control          26 of 30, 18 of 20      26 of 30, 18 of 20
power on the workload           54.86 mW                54.86 mW
==============================  ======================  ======================

The worst setup path is still pair 1's write data into ``A_DIN[16]``, which
the ECO does not touch. The ECO's own paths and nets are in
``runs/excerpts/021-eco-report.txt``.

.. image:: 021-eco.png

The picture is ``make eco-picture`` of run 021: the 17 claimed spares in red
and the ECO's new and tapped nets in amber, in ``main_1_0`` south-east of the
die's centre and along the leg to ``main_2_0`` east of it.

Not done, and weaknesses
------------------------

- The ECO was judged on its routed result and not at its global route, as
  said above. Its detailed route takes 3 minutes, the same order as a global
  route judgement with extraction.
- ``scripts/eco_report.tcl`` at commit fa1b4ba reported slews and slacks in
  the wrong unit and read wire lengths through a call that returns a pointer
  in Tcl. It is not used by ``make signoff``. The figures above come from its
  corrected form (commit a984353), with lengths from ``scripts/eco_lengths.py``.
- Run 019's own checks were stopped before its planted faults ran. Run 021 ran
  both on the same layout.
- The map's logic check and tables are tied to release 2.0's net names
  (``_10269_`` and the others). A new synthesis of release 2.0 would need a
  new map.
