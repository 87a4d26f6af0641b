Runs 032 to 034: antenna diodes at the SRAM pins
================================================

The sign-off's antenna check and the router's both passed release 4.0, but
neither sees the metal inside an SRAM or its gates, and the kit's deck counts
a driver as protection even where only a higher metal joins it to the gate.
A copy of the kit's deck that counts each layer's metal only where no diode or
driver is joined to the gate by the metals up to that layer
(``scripts/check_antenna_gds.sh``, now in ``make own-checks``) found three
SRAM address gates over the ratio of 200 in release 4.0's layout. We now put
a diode beside every SRAM input that logic drives and every gate input on an
SRAM output net before the nets are routed again at global route, and each
ECO round gives a diode to every pin that comes within 10% of its limit by the
router's own count. Run 034 is the result and release 4.1: SIGNOFF OPEN, 28
passed, only the ``top_layer`` item open, and no marker from the GDS antenna
check.

Run 032: release 4.0 rebuilt
----------------------------

Run 032 is ``make signoff`` at f0ba240 (release 4.0's layout inputs) from an
empty ``build/`` in a fresh clone. It was stopped in its whole sign-off once
the third round's GDS was written, since only that GDS was wanted. The GDS
antenna check took 14 min at 4 threads on it and failed with 30 markers, one
for each of two gate polygons of three nets and each layer from Metal3 or
Metal4 up, all inside pair 1's SRAM b::

   Ant.b_Metal4: 6 markers
     gate at (528.33, 915.43), cumulative ratio up to 239.4
     gate at (528.33, 917.03), cumulative ratio up to 239.4
     gate at (528.33, 919.66), cumulative ratio up to 215.0
     gate at (551.27, 919.66), cumulative ratio up to 233.6
     gate at (528.33, 921.69), cumulative ratio up to 215.0
     gate at (551.27, 921.69), cumulative ratio up to 233.6
   antenna_gds: FAIL (30 markers)

The two worst are that SRAM's ``A_ADDR[6]`` and ``A_ADDR[5]``, whose own pin
wire already gives a ratio of about 70 on Metal2. The third gate, at 215.0,
lies beside them in the same SRAM; we did not trace its pin. This is also the
check's one run on a bad input.

Run 033: a diode at every SRAM pin
----------------------------------

``flow/sram_diodes.tcl`` lists every SRAM input whose net a logic cell drives
(tie nets are left out) and every input pin on an SRAM output net, and gives
each a ``sg13g2_antennanp`` placed on the pin and legalized alone, with every
other cell locked. The global route stage places them after its repair and
before it routes the nets again, and each ECO round's antenna step places one
for any such pin that has no diode within 20 um. Run 033 took the stages up
to the clock tree from run 032 (same inputs, found up to date by
``flow/stage.sh``) and built the rest in another clone, first at 7aca5ce.

The first ECO round stopped at once: hold repair buffers ahead of an SRAM pin
and its diode together, and the diode was dont_touch (RSZ-3006). The diodes
are no longer dont_touch (eedb8c7), and the layout was built again from the
global route stage with those flow files.

=====================================  ===================  ===================
figure                                 run 032 (release     run 033
                                       4.0's layout)
=====================================  ===================  ===================
diodes at SRAM pins, global route      0                    608 (farthest
                                                            21.8 um from its
                                                            pin)
diodes added by the ECO rounds'        n/a                  2, 4 and 1 (one pin,
SRAM audit                                                  pair 2's SRAM b
                                                            ``A_DIN[30]``, each
                                                            time 23 um away)
global route                           0 overflow,          0 overflow,
                                       -0.330 ns            -0.330 ns
detailed route                         0 violations         0 violations
GDS antenna check                      30 markers, 3 nets   12 markers, 1 net
sign-off                               not run              SIGNOFF OPEN, 28
                                                            passed, only
                                                            ``top_layer``
setup, slow / hold, fast               (run 031: +0.073 /   +0.063 / +0.050 ns
                                       +0.030 ns)
power                                  (run 031: 37.56 mW)  37.48 mW
=====================================  ===================  ===================

The 608 diodes are on 256 ``A_DIN``, 64 ``A_ADDR``, 8 each of ``A_CLK``,
``A_MEN``, ``A_WEN`` and ``A_REN``, and the 256 scan flops that the
``A_DOUT`` pins drive. No pin was left out at the fanout limit. The GDS check
of run 033's final layout found the SRAM nets clean and one other net over
the limit, a hold cell's input on pair 0's ``write_power[27]``::

   Ant.b_Metal2: 2 markers
     gate at (832.94, 630.03), cumulative ratio up to 201.9
     gate at (832.94, 628.07), cumulative ratio up to 201.9

The router reads that pin at 198.08 on Metal2 against 200. The net has two
diodes from an earlier repair, but they join it only on a higher metal, so
the check counts neither. ``repair_antennas`` with its ratio margin of 25%
found no violation on this database, so the margin does not make it repair
a net below the limit.

Run 034: diodes at pins near the limit
--------------------------------------

Each ECO round's antenna step now reads the router's verbose antenna report
and gives a diode to every gate pin whose cumulative ratio on some layer is
within 10% of its limit, whatever diodes its net already has. On run 033's
final database that picks 11 pins, from 182.8 to 198.9. Run 034 took the
stages up to detailed routing from run 033 and ran the three ECO rounds again
at 6452623.

In the first round the step gave 44 pins a diode (among them the pins of
the 33 nets that the router counted over the limit), and the router's repair added 2 more. The
second round gave one to ``hold17067/A`` at 198.1, the pin that failed in run
033, after the round's edits had left it near the limit again, and the third
round found no pin near the limit and nothing to repair. The final layout has
662 diodes: 615 at SRAM pins, 45 at pins near the limit and 2 from the
router's repair, 3,603 um² in all.

=====================================  ===================  ===================
figure                                 run 033              run 034
=====================================  ===================  ===================
GDS antenna check                      12 markers, 1 net    0 markers (20 min
                                       (201.9)              at 4 threads)
ECO rounds, setup by the round's       +0.134, -0.189 to    +0.134, -0.290 to
own timer (round 1 after; round 2      +0.100, +0.101       +0.101, +0.101
before and after; round 3 after)
sign-off                               SIGNOFF OPEN, 28     SIGNOFF OPEN, 28
                                       passed               passed
setup, slow                            +0.063 ns            +0.049 ns
hold, fast                             +0.050 ns            +0.037 ns
clk skew, slow (own check)             n/a                  0.589 ns
clock pin slew, typical                n/a                  143.3 ps
power / clock network                  37.48 mW             37.48 / 10.27 mW
DRC, LVS                               clean                clean
=====================================  ===================  ===================

The sign-off of run 034::

   OPEN  routing      4 of 5 items passed, 296 s
           fail top_layer: 44 nets above Metal5: adc_clk on TopMetal2 at 1739.000 2000.000 um, ...
   PASS  drc          3 of 3 items passed, 2120 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN freesia_ralt (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is pair 1's ``write_stored[1]`` into its SRAM b's
``A_DIN[16]`` at +0.049 ns (release 4.0: +0.073 ns on another path). Our own
checks pass on run 034's layout but the final layout's floorplan check, whose
one failure is the spare tie cell of release 4.0, 40.7 um from its island's
point. The GDS antenna check failed at first in ``make own-checks`` with no
report, since KLayout wrote the report relative to the GDS's folder; with
absolute paths (9808605) it ran again on the same GDS and passed::

   antenna_gds: 31 rules run
   antenna_gds: PASS (0 markers)

The release run (``signoff run signoff/freesia_ralt.toml --release -j 4``, at
1b0892c on run 034's layout in the same clone, 46 min) gave SIGNOFF FAIL, 29
passed, failing only the routing ``top_layer`` item, with ``lock``, ``goals``
and ``record`` passing; its DRC left out the kit's extra rules deck, which the
whole sign-off of run 034 ran and passed. CI (``.ci/run``, empty HOME, fresh
clone) passed at 1b0892c in 10 min 41 s.

The own checks' planted faults were caught 10 of 10, the power split matched
the power check in every group and caught 6 of 6 faults
(``excerpts/034-power-split.rst``), and ``make handoff``, ``make
handoff-check`` and ``make handoff-check-faults`` (5 of 5) passed with the
sign-off's parasitics. ``excerpts/034-flat-timing.txt`` holds the flat timing
tables and ``034-diodes.png`` marks the SRAM pin diodes in red.

.. image:: 034-diodes.png
   :width: 400

What was not checked
--------------------

- The tie nets of the SRAMs' constant pins have no diodes. Each tie cell sits
  among the eight pins that it ties, and the GDS check found none of them over
  the limit, but no rule in the flow holds them there.
- The pins near the limit are judged by the router's count, which read 198.08
  where the GDS read 201.9. A pin with more than 10% between the two would
  still pass the flow and fail the GDS check, which is the guard.
- The GDS check is our own copy of the kit's deck, changed in three places by
  ``sed`` at run time. It was seen to fail on run 032's layout, but its
  counting of a driver at each layer was not compared with another tool.
