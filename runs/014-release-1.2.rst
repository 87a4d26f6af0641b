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
- A cone reads a start database output on the net of that signal's buffer
  tree that has room for all its new loads under the fanout limit of 8. Such
  nets take the new loads and stay dont_touch. Four of the 250 outputs had no
  such net and get a tap buffer at their driver, whose new net the resizer may
  repair. One of them, ``noise_log2[0]``, had no net with room even for the
  tap, so its tap took over one of the root net's loads
  (``run_base[7]/SCD``). The two new registers' outputs are new nets.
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
  added 23 buffers. Legalization, with two free sites on each side of every
  new cell, moved the 438 new cells 17.1 um on average and 54.7 um at most.

The shift-mode hold session found nothing to repair. ``eco.tcl``'s route step
replays the change list on the routed database, destroys the wires of the 824
nets whose pins changed, and routes them. Detailed routing ended with 0
violations after six iterations and no antenna fault. ``scripts/eco_frozen_except.py`` writes the
226 removed cells into the sign-off configuration's ``[frozen]`` exceptions
and checks the list in every ECO build. Fed a list with one extra name, the
check failed as it should.

First attempts
--------------

Four faults of the first ECO sessions were found in their logs and pictures
before any sign-off ran:

- The cones' cells at first connected straight to the start database's nets,
  which the session marked as repairable. The resizer cannot buffer such a net
  past its dont_touch loads (RSZ-3006). A cone that sat far from its sources
  left a 0.35 pF net (setup -6.2 ns by the flow's timer), but that came from
  the next fault.
- Cells whose neighbours had no place yet were averaged with the die's origin,
  and taps on the two new registers' outputs were placed before the registers
  had a place. Starts are now set as they are computed, and the registers' own
  nets feed the cones.
- The resizer's new cells were renamed with the new registers among them. The
  renaming now leaves registers alone.
- Unpadded, the read multiplexer's cells of all twelve bits were legalized side
  by side into one 50 um square, under the start database's wires. Detailed
  routing still had 1,091 violations after five iterations of five minutes,
  mostly on one thread. With two sites of padding it routed clean in 21
  minutes.

Run 013, ``make signoff`` from an empty ``build/`` in a fresh clone at commit
c1a808f, stopped in the base flow's second ECO round: the ECO rules' ``ECO_DB`` had replaced the base's variable of the
same name, so the round read the patch's layout, which did not exist yet. The
ECO rules' variables now carry a ``PATCH_`` prefix (commit 8901fba).

Run 014
-------

Run 014 is the ECO on release 1.1's database from run 012: ``make eco-layout``
with the ECO scripts of commit d575d21 (unchanged up to 8901fba) on run 012's
``build/flow/eco2/6_final.odb`` and its sign-off parasitics, then
``signoff run signoff/freesia_ralt_eco.toml --record`` at commit dbd847a.
Those scripts gave every one of the 250 outputs that the cones read a tap
buffer (248 taps, as the new registers feed the cones from their own nets), so
the patch added 683 cells (with 24 repair buffers) and changed the pins of
1,069 nets, and it was legalized 14.3 um on average and 59.8 um at most from
its starts. The stages took 52 s (patch), 24 s (shift hold), 21 minutes
(detailed routing), 7 s (antenna), 32 s (final database) and 166 s (GDS). The sign-off's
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
were not committed, since run 014's layout was not released.

The release run, ``signoff run signoff/freesia_ralt_eco.toml --release`` at
commit dde285c on the same layout::

   FAIL  routing      4 of 5 items passed
           fail top_layer: 44 nets above Metal5 ...
   FAIL  goals        5 of 6 items passed
           fail nets_rerouted: 1737 (at most 1500)
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL freesia_ralt_eco (not signed off): 29 passed; failed: routing, goals; not applicable: rebuilt, levels, faults

Under the release bars every open item fails. Release 1.1's release run
failed on ``top_layer`` alone. This one also failed on the goal, so run 014's
layout was not released.

Run 015
-------

Run 015 is ``make signoff`` from an empty ``build/`` in a fresh clone, started
at commit 8901fba. While its base stages ran, the clone was moved on, so that
its ECO stages ran at commit 26abdbf, whose ECO taps only the four outputs
without room (see Goals), and its ECO sign-off at d029eff. The commits after
8901fba change the ECO scripts, documents, records, the pending list and the
own-check fault script, and none of the base flow's inputs. The base
stages rebuilt release 1.1's database: its DEF is identical to run 012's, and
the base sign-off gave run 012's figures::

   SIGNOFF OPEN freesia_ralt (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Our own checks passed on it. The ECO then stopped at its first stage, because
the ``PATCH_`` rename had also caught the environment variable that names the
cones (commit 26abdbf mends it). The rest of ``make signoff``'s recipe was run
by hand in the same clone, unchanged: ``make eco-picture``, the ECO sign-off
with ``--record``, and ``make eco-own-checks eco-own-checks-faults``.

The ECO stages took 25 s (synthesis), 48 s (patch), 26 s (shift hold), 14
minutes (detailed routing, 0 violations after six iterations), 5 s (antenna),
33 s (final database) and 167 s (GDS), and the layout's DEF is identical to the
one that the fourth attempt built by hand. The ECO sign-off::

   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  goals        6 of 6 items passed
   OPEN  routing      4 of 5 items passed
   SIGNOFF OPEN freesia_ralt_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Setup at slow is +0.170 ns on release 1.1's worst path, +2.866 ns at typical
and +4.342 ns at fast, and the worst hold is +0.063 ns in ``func`` and
+0.054 ns in ``shift``, both at fast. ``equiv`` proves the layout's netlist
equal to the patched synthesis, register by register, and ``rtl`` to the
patched RTL. Our own checks passed on the ECO layout: clk
insertion 3.047 ns and skew 0.471 ns at slow (1.405 and 0.299 ns at fast),
every SRAM clock within 0.2 ns of its channel registers, both chains shift
(3,238 and 3,236 flops), no control output unknown after reset in the
four-state run, and all 688,976 signal and clock wire segments on Metal1 to
Metal5. ``make eco-own-checks-faults`` caught all nine planted faults on it.
``make handoff`` and ``make handoff-check`` ran on it with its database, GDS
and sign-off parasitics (what ``make eco-handoff`` and ``eco-handoff-check``
now run) and passed, and the hand-off tables in ``doc/`` are its.

The release run, ``signoff run signoff/freesia_ralt_eco.toml --release`` at
commit eb4deb1 on run 015's layout::

   FAIL  routing      4 of 5 items passed
           fail top_layer: 44 nets above Metal5 ...
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL freesia_ralt_eco (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

It fails on ``top_layer`` alone, as release 1.1's did, so release 1.2 is cut
at commit eb4deb1 on run 015's layout.


Goals
-----

The ECO's goals were set in its sign-off configuration at commit c1a808f,
before any ECO sign-off ran, from the size of the patch: at most 730 cells
added (409 cone cells, 2 registers and 250 taps, and a tenth more for repair),
at most 409 removed (no more than the new cones hold), none moved, and at most
1,500 nets rerouted (every new cell's net, each tapped net, the removed cells'
inputs and the new registers' clock, reset and chain nets).

==================  =====  ===========================  ============================
figure              goal   run 014, every output tapped  run 015, 4 outputs tapped
==================  =====  ===========================  ============================
``cells_added``     730    683                          438
``cells_removed``   409    226                          226
``cells_resized``   none   0                            0
``cells_moved``     0      0                            0
``nets_rerouted``   1,500  1,737 (missed)               1,398
==================  =====  ===========================  ============================

Run 014 missed the goal for rerouted nets. Of its 1,737, 683 are new, 226
belong to removed cells, 159 are start nets whose pins changed, and 673 are
start nets whose pins did not change, which the detailed router ripped up and
rerouted to make room around the new cells. The estimate had no share for the
router's own moves. Of those 673, 594 pass within 8 um of a cone or repair
cell and 75 only near a tap.

Four ways of placing and connecting the same cones were tried, each routed
and counted from the DEF routes before a sign-off:

- unpadded, every output tapped: did not route (1,091 violations after five
  iterations, above);
- two sites of padding, every output tapped (run 014): 1,737;
- four sites of padding, every output tapped: 1,787, with 723 start nets
  moved, because the spread cells touched more neighbours;
- two sites of padding, a tap only where no net of the signal's buffer tree
  has room for all the new loads (4 of 250 outputs): about 1,404 by the same
  count (438 new nets, 226 removed, 740 start nets, 581 of them without a pin
  change). The start nets that take the new loads stay dont_touch, and the
  flow's electrical report after repair showed no cell pin over its limits.

The fourth is the ECO of commit ad4a73c, and run 015 built it. A sign-off of
the same layout, built by hand from the same scripts on run 012's database,
passed every check but ``top_layer`` before run 015 reached its ECO.

Before and after
----------------

Run 012 is release 1.1. The ECO's figures are the sign-off's on run 015's
ECO layout, and our own checks' for the clock tree.

=======================================  =====================  =======================
item                                     run 012 (release 1.1)  run 015 (release 1.2)
=======================================  =====================  =======================
setup WNS / TNS, func, slow              +0.170 / 0.000 ns      +0.170 / 0.000 ns
worst hold, fast (func / shift)          +0.063 / +0.054 ns     +0.063 / +0.054 ns
clk insertion / skew, slow               3.048 / 0.474 ns       3.047 / 0.471 ns
clk insertion / skew, fast               1.405 / 0.301 ns       1.405 / 0.299 ns
power on the workload (typical)          55.62 mW               55.63 mW
wire length                              1,999,015 um           2,023,610 um
logic cells (sign-off's count)           33,698                 33,714
cell area on the final layout            801,747 um²            803,318 um²
mutants, all / control                   26 of 30, 17 of 20     26 of 30, 18 of 20
DRC markers, IR drop                     0, 0.43%               0, 0.43%
scan chains                              3,236 and 3,236        3,238 and 3,236
=======================================  =====================  =======================

Run 012's mutant figures are those of its own bench; with the bench of commit
760320d its layout gives 18 of 20 as well (run 015's base sign-off). Both clock
rows are our clock script's. The worst setup path is release 1.1's pair
channel write path in both (``g_pair[0].u_pair.write_stored[1]`` to
``A_DIN[30]`` of pair 0's SRAM a). None of the ten worst paths at slow in our
worst-path report starts or ends at a register of the patch, and their cells'
bounding boxes lie away from the patch's cells.

.. image:: 015-eco.png
   :width: 400

Run 015's ECO layout, with the patch's cells marked in red. They gather south
of the core's centre, between the register block, the SPI unit and the gain
unit that the cones read. Run 014's layout, with its 248 taps beside their
drivers, is in ``014-eco.png``.

Not checked or open
-------------------

- The routing check's ``top_layer`` item stays open on both layouts, as a
  ``tool:`` row of the pending list.
- Counted as our floorplan check counts it, the patch adds 1,428 um² of cells
  without buffers (691,491 against 690,063 um² on the final databases). A
  fresh floorplan of the patched netlist would start at 52.02%, 468 um² over
  the 52% target. The ECO keeps release 1.1's floorplan, whose check passes.
- The start nets that take the cones' loads directly stay dont_touch, so no
  repair reached them. The sign-off's electrical and slack checks on the
  routed layout are what show them within limits.
- The ECO's sessions read the base sign-off's parasitics for the start nets
  and estimates for the new ones. The sign-off then extracted the routed
  layout.
- The review's remarks on the model and the bench that were not fixed are in
  the design review (section Release 1.2 review).
- ``flow/picture_eco.py`` and ``flow/picture_eco.sh`` repeat the base picture
  scripts with a marking step (the duplicates tool lists both pairs), because
  the base flow's files stay as release 1.1 has them.
- ``make handoff-check-faults`` was not run on the ECO layout, and
  ``make own-checks-faults`` not on release 1.1's.
- The rest of run 015's recipe after the ECO stopped was run by hand, not by
  one ``make signoff``.
