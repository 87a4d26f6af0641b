Runs 013 to 015: the overrange report as a functional ECO on release 1.1
========================================================================

Release 1.2 brings the gain unit's overrange count to the host
(``LOCK_STATUS[26:16]``) and raises ``IRQ_STATUS[6]`` when a period ends over
``OVR_LIMIT`` (interface specification, section Overrange count). Release 1.1's
RTL, flow and scripts stay as they are. The change is a patch in ``eco/``,
which make applies to a copy of the sources, and ``flow/patch.tcl`` makes it on
a copy of release 1.1's final database (``flow/eco_patch.mk``).

What the patch changes
----------------------

In the RTL, the gain unit gives out its ``last_overranges`` and an event when
the period that ends has more overranged samples than the limit, and the
register block widens ``IRQ_STATUS`` and ``IRQ_ENABLE`` to seven bits and reads
the count in ``LOCK_STATUS``. That changes the next state of 15 registers
(``eco/registers.txt``): two new ones (``irq_status[6]`` and
``irq_enable[6]``), ``alt_irq``, and 12 bits of the SPI read word (bit 6 and
bits 16 to 26), whose D inputs are the read multiplexer.

The patched RTL is synthesized with the base settings (42,274 cells against
42,242). ``scripts/eco_cones.py`` takes the fan-in cones of the 15 registers
from that netlist, up to the outputs of registers, clock gates, pads and
SRAMs, and leaves out the synthesis buffers that the base flow removes at the
floorplan. The cones have 409 cells and read 250 outputs of the start
database. ``flow/patch.tcl`` then works on a copy of release 1.1's database
without wires:

- Every start cell and net is dont_touch, and the start cells are locked for
  legalization.
- Each output that a cone reads gets a tap buffer at its driver, on a net of
  its buffer tree with room for one more load (248 taps, the two new registers
  read their own nets). The start database's nets take one load more and stay
  dont_touch, and the new loads hang on new nets that the resizer may repair.
  One output, ``noise_log2[0]``, had no net with room, so its tap took over one
  of the root net's loads (``run_base[7]/SCD``).
- The cone cells start at the mean place of the cells that they connect,
  repeated 20 times. The changed registers' D pins take the new cones, and the
  old cones' gates that are left without loads are removed (226 cells).
- The new registers are scan flops with the reset and scan enable of their
  group, each on the nearest clock leaf of its group's tree with room for a
  sink: ``irq_status[6]`` on ``clknet_leaf_412_clk_trunk_net_4_regs`` and
  ``irq_enable[6]`` behind the ``IRQ_ENABLE`` clock gate. Both go into chain 0,
  after their nearest chain neighbour: ``irq_status[6]`` between
  ``irq_status[0]`` and ``mag_low[17]``, ``irq_enable[6]`` between
  ``irq_enable[0]`` and ``irq_enable[3]``. Chain 0 has 3,238 flops and chain 1
  keeps 3,236.
- ``repair_design`` and setup and hold repair act on the new nets alone and
  added 24 buffers. Legalization, with two free sites on each side of every
  new cell, moved the 683 new cells 14.3 um on average and 59.8 um at most.

The shift-mode hold session found nothing to repair. ``eco.tcl``'s route step
replays the change list on the routed database, destroys the wires of the
1,069 nets whose pins changed, and routes them. Detailed routing ended with 0
violations and no antenna fault. ``scripts/eco_frozen_except.py`` writes the
226 removed cells into the sign-off configuration's ``[frozen]`` exceptions
and checks the list in every ECO build. Fed a list with one extra name, the
check failed as it should.

First attempts
--------------

Four faults of the first ECO sessions were found in their logs and pictures
before any sign-off ran:

- The cones' cells at first connected straight to the start database's nets.
  The resizer cannot buffer such a net past its dont_touch loads (RSZ-3006),
  and a cone that sat far from its sources left a 0.35 pF net that nothing
  could repair (setup -6.2 ns by the flow's timer). The tap buffers cure both.
- Taps on the two new registers' outputs were placed before the registers had
  a place, at the die's origin. The registers' own nets now feed the cones
  directly.
- The resizer's new cells were renamed with the new registers among them. The
  renaming now leaves registers alone.
- Unpadded, the read multiplexer's cells of all twelve bits were legalized side
  by side into one 50 um square, under the start database's wires. Detailed
  routing still had 1,091 violations after five iterations of five minutes,
  mostly on one thread. With two sites of padding it routed clean in 21
  minutes.

Run 013, ``make signoff`` from an empty ``build/`` in a fresh clone at commit
c1a808f, stopped in the base flow's second
ECO round: the ECO rules' ``ECO_DB`` had replaced the base's variable of the
same name, so the round read the patch's layout, which did not exist yet. The
ECO rules' variables now carry a ``PATCH_`` prefix (commit 8901fba).

Run 014
-------

Run 014 is the ECO on release 1.1's database from run 012: ``make eco-layout``
with the ECO scripts of commit d575d21 (unchanged up to 8901fba) on run 012's
``build/flow/eco2/6_final.odb`` and its sign-off parasitics, then
``signoff run signoff/freesia_ralt_eco.toml --record`` at commit dbd847a. The
stages took 52 s (patch), 24 s (shift hold), 21 minutes (detailed routing),
7 s (antenna), 32 s (final database) and 166 s (GDS). The sign-off's
``report.json`` gives the verdict FAIL: 28 checks pass, ``goals`` fails,
``routing`` is open, and ``rebuilt``, ``levels``, ``faults`` and ``record`` have
nothing to judge. The goal's miss was not yet in the pending list, which is
why the verdict is FAIL and not OPEN.

Every check passes but the routing check's ``top_layer`` item, the ``tool:``
row, and one of the goals::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   FAIL  goals        5 of 6 items passed
           fail nets_rerouted: 1737 (at most 1500)

Setup at slow is +0.1705 ns, on release 1.1's worst path, and the worst hold is
+0.054 ns in ``shift`` at fast, as in release 1.1. The electrical check finds no
pin over its limits, the antenna, DRC (with the extra rules), LVS and IR checks
pass, and the bench, gate-level runs from random starts, coverage and mutants
pass on the patched RTL and netlist. Our own checks pass on the ECO layout:
clk insertion 3.048 ns and skew 0.472 ns at slow, both chains shift (3,238 and
3,236 flops), no control output unknown after reset in the four-state run, and
every signal wire on Metal1 to Metal5. ``make own-checks-faults`` on this
layout caught all nine planted faults, once its clock fault was fixed: it
looked for a tree net named "leaf", which run 009's tree no longer has, and
found none on run 012's layout either. ``make handoff`` and
``make handoff-check`` ran on this layout (``SIGNED_DB=build/eco/6_final.odb``,
``HANDOFF_SPEF_DIR`` the ECO sign-off's parasitics) and passed. Their tables
are not committed, since release 1.2 is not cut.

The release run, ``signoff run signoff/freesia_ralt_eco.toml --release`` at
commit dde285c on the same layout::

   FAIL  routing      4 of 5 items passed
           fail top_layer: 44 nets above Metal5 ...
   FAIL  goals        5 of 6 items passed
           fail nets_rerouted: 1737 (at most 1500)
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL freesia_ralt_eco (not signed off): 29 passed; failed: routing, goals; not applicable: rebuilt, levels, faults

Under the release bars every open item fails. Release 1.1's release run
failed on ``top_layer`` alone. This one also fails on the goal, so release 1.2
is not cut.

Run 015 is ``make signoff`` from an empty ``build/`` in a fresh clone at commit
8901fba, with every stage of the base and the ECO.

At this commit run 015 has not finished. Its base stages are the same
commands on the same inputs as run 012's, and its ECO stages those of run 014.

Goals
-----

The ECO's goals were set in its sign-off configuration at commit c1a808f,
before any ECO sign-off ran, from the size of the patch: at most 730 cells
added (409 cone cells, 2 registers and 250 taps, and a tenth more for repair),
at most 409 removed (no more than the new cones hold), none moved, and at most
1,500 nets rerouted (every new cell's net, each tapped net, the removed cells'
inputs and the new registers' clock, reset and chain nets).

======================  =========  ==========
figure                  goal       result
======================  =========  ==========
``cells_added``         730        683
``cells_removed``       409        226
``cells_resized``       none       0
``cells_moved``         0          0
``nets_rerouted``       1,500      1,737
======================  =========  ==========

The rerouted nets miss their goal. Of the 1,737, 683 are new, 226 belong to
removed cells, 159 are start nets whose pins changed, and 673 are start nets
whose pins did not change, which the detailed router ripped up and rerouted
to make room around the new cells. The estimate had no share for the router's
own moves.

Three legalizations were tried on the same cones. Unpadded, routing did not
converge (above). With two sites of padding it routed in 21 minutes and
rerouted 1,737 nets. With four it routed in five iterations but rerouted
1,787, with 723 start nets moved, because the spread cells touched more
neighbours. Of the 673 start nets that moved with two sites, 594 pass within
8 um of a cone or repair cell and 75 only near a tap. The goal stays in the
pending list at 1,737. The next attempt is a smaller patch: the twelve read
word bits copy the read multiplexer's address decode, which the start
database already has, and reusing those nets would take about a third of the
cone cells out of the crowded spot.

Before and after
----------------

Run 012 is release 1.1. The ECO's figures are the sign-off's on run 014's
layout, and our own checks' for the clock tree.

=======================================  =====================  =======================
item                                     run 012 (release 1.1)  run 014 (ECO layout)
=======================================  =====================  =======================
setup WNS / TNS, func, slow              +0.170 / 0.000 ns      +0.170 / 0.000 ns
setup WNS, func, typical / fast          +2.864 / +4.341 ns     +2.866 / +4.342 ns
worst hold, fast (func / shift)          +0.063 / +0.054 ns     +0.063 / +0.054 ns
clk insertion / skew, slow               3.048 / 0.474 ns       3.048 / 0.472 ns
clk insertion / skew, fast               1.405 / 0.301 ns       1.405 / 0.300 ns
power on the workload (typical)          55.62 mW               55.63 mW
wire length                              1,999,015 um           2,032,179 um
logic cells (sign-off's count)           33,698                 33,714
cell area on the final layout            801,747 um²            805,096 um²
mutants, all / control                   26 of 30, 17 of 20     26 of 30, 18 of 20
DRC markers, IR drop                     0, 0.43%               0, 0.43%
scan chains                              3,236 and 3,236        3,238 and 3,236
=======================================  =====================  =======================

Run 012's mutant figures are those of its own bench; with the bench of commit
760320d its layout gives 18 of 20 as well. Both clock columns are our clock
script's. The worst setup path is the same pair channel write path in both
(``g_pair[0].u_pair.write_stored[1]`` to ``A_DIN[30]`` of pair 0's SRAM a). The
patch's own paths have slack to spare: the new compare feeds
``irq_status[6]``, and no path of the patch is among the ten worst at slow.

.. image:: 014-eco.png
   :width: 400

The patch's cells are marked in red. They gather south of the core's centre,
between the register block, the SPI unit and the gain unit that the cones
read.

Not checked or open
-------------------

- Release 1.2 is not cut, since the goal for rerouted nets is missed.
- Counted as our floorplan check counts it, the patch adds 1,428 um² of cells
  without buffers (691,491 against 690,063 um² on the final databases). A
  fresh floorplan of the patched netlist would start at 52.02%, 468 um² over
  the 52% target. The ECO keeps release 1.1's floorplan, whose check passes.
- The tap buffers (248) and repair buffers (24) are buffers, and count in the
  cell area (805,096 um²) but not in the utilization.
- The ECO's sign-off read the base sign-off's parasitics for the start nets,
  and estimates for the new ones, during repair. Its own timing was then
  extracted from the routed layout by the sign-off.
- The review's remarks on the model and the bench that were not fixed are in
  the design review (section Release 1.2 review).
- ``flow/picture_eco.py`` and ``flow/picture_eco.sh`` repeat the base picture
  scripts with a marking step (the duplicates tool lists both pairs), because
  the base flow's files stay as release 1.1 has them.
- ``make handoff-check-faults`` was not run on the ECO layout.
