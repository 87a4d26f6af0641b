Runs 017 and 018: release 2.0, a full-layer respin with spare cells
===================================================================

Release 2.0 rebuilds the chip from its RTL. Release 1.2's overrange count and
interrupt are now in ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/``, the
SRAMs' constant pins share tie cells, 372 spare cells in 18 islands wait for
metal-only ECOs, and the flow repairs any clock net over the fanout limit after
the tree and stops before global routing if one is left. The outline, pads,
pin order, clocks, modes and limits are release 1.2's. The ECO stages of
release 1.2, their sign-off configuration and CI's check of the patched copy
are gone from the head, since no patch is left to apply.

Sources
-------

The fold-in applies ``eco/overrange.patch`` as it stood in release 1.2. The
testbench changed only by that patch. Applying the patch to release 1.2's
commit (eb4deb1) and comparing gives::

   $ diff -r <eb4deb1 with eco/overrange.patch applied>/tb tb && echo identical
   identical

and the same for ``rtl/`` and ``tests/cases/``. The model differs by the two
fixes from the release 1.2 review (a new gain shown in ``LOCK_STATUS`` from
frame cycle 0, and ``CAPTURE_RESTART``). The generator then gave cases
identical to the committed ones, and the bench passed on them unchanged
(``signoff run`` with ``--only lock,design,bench``, 17 of 17 bench items).

Budget and spares
-----------------

The folded RTL was synthesized and placed first without spares, with the SRAM
ties shared (880 tie cells down to 120): the floorplan check counted 656,787
um² of cells, 51.68%, so 6,565 um² were left under 52%. The spares were then
sized from that room (specification, sections Spare cells and Sizes and
margins). The plan was read by an engineer who did not write it, who took a
copy of the trial through the clock tree stage and drove an SRAM input from
each spare of the pair 0 island in static timing. That found the drive-1 gates
too weak for an SRAM input across a pair channel (0.79 to 0.93 ns of slew
against 0.595 ns), so the spare buffers became ``sg13g2_buf_4`` before the
first run with spares (design review, section Release 2.0 review).

Run 017
-------

Run 017 is ``make signoff`` from an empty ``build/`` in a fresh clone at commit
ce445d3. It was judged at each stage before detailed routing:

==================  ==============================  ==============================
stage               run 016 (release 1.1's flow)    run 017
==================  ==============================  ==============================
placement           WNS -0.011 ns                   WNS +0.169 ns, 51.92%
clock tree          WNS -0.045 ns                   WNS +0.103 ns
global route, in    WNS -1.081 ns, TNS -48.70 ns    WNS -0.560 ns, TNS -14.43 ns
global route, out   WNS -0.063 ns, TNS -0.150 ns    WNS -0.203 ns, TNS -1.669 ns
overflow            0                               0
==================  ==============================  ==============================

The global route's worst paths were all the squaring unit's
``track_valid[1]`` to ``products`` family that release 1.1 also had at this
stage, where the launching register's clock arrived 0.4 ns after the gated
capture clock. Release 1.1's flow read -0.063 ns at the same stage and +0.191
ns once routed (run 016), so detailed routing went ahead. After it the first ECO round
read +0.313 ns on the flow's extraction, and the second +0.087 ns on the
sign-off's, which it repaired to +0.152 ns.

The sign-off gave SIGNOFF OPEN, 28 passed, with only the ``top_layer`` item
open. Equivalence, the structure check, the RTL check, gate-level simulation,
LVS and the clock check all passed with the spares in. Our own checks
passed. ``make own-checks-faults`` then
caught 8 of 9: the scan shift fault could not be planted, because its script
moved a flop's scan enable to the first tie-low net it found, and that was now
a spare island's, which is dont_touch::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_main_0_0_low_4
   scan_shift: missed (status 1, 'the pattern never came out' not found)

The fault script now takes a tie net that is not dont_touch (commit 59968e7),
and caught 9 of 9 on run 017's layout. Since ``make signoff`` had stopped with
an error, the release was built again from an empty ``build/`` (run 018).

On run 017's layout, ``make check-faults`` caught 11 of 11 planted faults, the
missing spare island among them (``FAIL: spare island main_1_2 has no cells``),
``make clock-fanout-fault`` saw the guard stop on a 15-sink leaf net and repair
it, and ``make handoff``, ``handoff-check`` and ``handoff-check-faults`` (5 of
5) passed.

Run 018
-------

Run 018 is ``make signoff`` from an empty ``build/`` in a fresh clone at commit
59968e7, started at 11:09 and left at that commit until it ended at 12:49 with
exit status 0. Its only change from run 017's commit is the fault script, which
is no input of the layout, and its final DEF is identical to run 017's
(``cmp``). So are its sign-off figures, but for the RTL simulation's time::

   SIGNOFF OPEN freesia_ralt (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   clock_tree_func_slow     clock_tree func slow: PASS (adc_clk 1.456 ns insertion, 0.094 ns skew; clk 3.027 ns insertion, 0.490 ns skew; spi_sclk 2.158 ns insertion, 0.153 ns skew, 6516 sinks)
   floorplan                check_floorplan: passed on build/flow/3_2_place.odb
     utilization 51.92% at the start, 53.65% with 35346 um2 of buffers: 661665 um2 of cells and 395908 um2 of SRAM in a 1429.4 x 1425.1 um core
   scan_shift               scan_shift: PASS (both chains shift, 3252 and 3252 flops, over 3764 cycles)
   own checks on faults: 9 caught, 0 missed

``--record`` wrote its figures into ``runs/signoff.csv``. The release run on
the same layout, in the same clone (``signoff run signoff/freesia_ralt.toml --release``), gave
SIGNOFF FAIL with 29 passed, ``lock`` and ``record`` among them, and failed only
the routing check's ``top_layer`` item, because the release bars fail every
open item, as in releases 1.0 to 1.2::

   PASS  record       17 of 17 items passed, 0 s
   FAIL  routing      4 of 5 items passed, 294 s
   SIGNOFF FAIL freesia_ralt (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

``make handoff``,
``make handoff-check`` and ``make handoff-check-faults`` (5 of 5 damaged views
caught) passed on this layout in the same clone, with ``HANDOFF_RUN=018``. The
excerpts ``runs/excerpts/018-flat-timing.txt``, ``018-worst-paths.txt`` and
``018-handoff-timing.txt`` come from this run, and ``runs/018-spares.png``
from ``make picture-spares`` on its database (a target added after the
release commit, which draws the spare cells in red).

.. image:: 018-spares.png


Before and after
----------------

Release 1.2 is run 015's ECO layout (rebuilt identically by run 016). Timing is
the sign-off's at slow in ``func`` unless noted.

==================================  ========================  ========================
figure                              run 015, release 1.2      run 018, release 2.0
==================================  ========================  ========================
setup WNS / TNS, slow               +0.170 ns / 0             +0.131 ns / 0
worst hold, fast, func / shift      +0.063 / +0.054 ns        +0.080 / +0.057 ns
clk insertion / skew, slow          3.047 / 0.471 ns          3.027 / 0.490 ns
clk insertion / skew, fast          1.405 / 0.299 ns          1.397 / 0.303 ns
power, typical, workload            55.63 mW                  54.86 mW
  clock network                     24.23 mW                  24.35 mW
  registers                         20.03 mW                  20.28 mW
  combinational logic               6.00 mW                   4.85 mW
  SRAMs                             0.006 mW                  0.006 mW
  pads                              5.37 mW                   5.37 mW
IR drop                             0.43%                     0.36%
wire length                         2,023,610 um              2,006,312 um
placed cells / cell area            43,487 / 803,318 um²      42,043 / 787,226 um²
starting utilization                51.95% (1.1's floorplan)  51.92% (spares included)
scan chains                         3,238 and 3,236           3,252 and 3,252
mutants, all / control              26 of 30 / 18 of 20       26 of 30 / 18 of 20
==================================  ========================  ========================

Release 1.2's utilization is release 1.1's floorplan, which its ECO kept. A
fresh floorplan of release 1.2's netlist would have started at 52.02%. The
sign-off's logic cell count is 33,714 in both, taken from the synthesized
netlist, so the spares and the shared ties do not show in it. Release 2.0 has
1,444 fewer placed cells: 760 fewer tie cells, 372 spare cells more, and the
rest from a new synthesis, placement and repair.

The worst setup path
--------------------

Release 1.1's worst setup path was pair 0's write data to its SRAM's
``A_DIN[30]``, +0.170 ns, from ``write_stored[1]`` through the
read-modify-write adder. The same family is still the worst, but on pair 1:
``write_stored[1]`` to ``A_DIN[16]`` of SRAM a, +0.131 ns. Its register sits
at the mouth of pair 1's channel, 73 um east of the column, and the path has a
0.88 ns slew on an ``o21ai_1`` driving five loads, which repair left at drive 1.
Pair 0's worst ``A_DIN`` path is now +0.195 ns, 25 ps better than in release
1.1. Its register moved from the channel mouth (50 um east of the column, core
y 208 um) to 4 um east of the column beside SRAM b (core y 337 um). The pair 0
spare island sits in the middle of the channel, 213 um west of that register.
Nothing in the flow places these registers: both positions are the
timing-driven placer's, on a netlist that differs from release 1.1's by the
overrange logic, the shared ties and the spares.

Not run
-------

The scan capture simulation, the Liberty views of ``shift`` and the ``adc_clk``
and ``spi_sclk`` domains' use of spare flops (there are none). No metal-only
ECO has been tried on the spares yet.
