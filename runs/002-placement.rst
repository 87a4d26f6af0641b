Run 002: first placement on the designed floorplan
==================================================

The netlist of ``LAGS`` = 24, with the 16-word FIFO, the adder map applied and the
per-pair registers kept apart, went through ``make global_route`` (commit de35ed8
flow, RTL of commit 2b46878 less the FIFO underflow counter). The die is
2,105 um square and the core 1,429.4 × 1,425.1 um.

.. image:: 002-placement.png
   :width: 400

``scripts/check_floorplan.tcl`` on ``3_2_place.odb``::

   utilization 51.9% at the start, 53.6% with 34893 um2 of buffers: 661762 um2 of cells and 395908 um2 of SRAM in a 1429.4 x 1425.1 um core
   chain 0: 3240 flops
   chain 1: 3240 flops
   check_floorplan: passed on build/flow/3_2_place.odb

Timing at the slow corner in ``func``, ideal clocks, 220 ps uncertainty and 5%
derates, scan flops and clock gates in:

===================  =========  ==========  ===================  ============
stage                WNS (ns)   TNS (ns)    hold, fast (ns)      overflow
===================  =========  ==========  ===================  ============
global placement     -0.843     -113.96     -0.065
detailed placement   +0.133     0.000       -0.007
global route         -1.528     -104.19     -0.084               188
===================  =========  ==========  ===================  ============

The first two rows of the earlier netlist (``LAGS`` = 32, ripple adders, merged
per-pair registers) read -0.843 and -0.641 ns. The read-modify-write path from
the SRAM output flops through the 32-bit saturating add into ``A_DIN`` was the
worst: the adder map had been handed to a synthesis step that never used it, and
flat synthesis had merged the four pairs' pipeline registers into one copy that
drove all four channels. With both fixed the placed design meets the target of
-0.36 ns with 0.13 ns to spare.

At global route the same path is 1.5 ns short, for a reason of placement and
repair rather than logic: the SRAM output flop of pair 0 drives an ``inv_1``
with 0.34 pF (a 1.7 ns slew), because the adder that it feeds was placed away
from the channel, and no repair runs after global route yet::

   u_core.u_profile.g_pair[0].u_pair.word[37]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     2    0.341    1.749    1.124    1.447 v _44985_/Y (sg13g2_inv_1)
     2    0.077    1.397    1.711    3.169 ^ _44988_/Y (sg13g2_o21ai_1)
   ...
                                    -1.528   slack (VIOLATED)

Global-route overflow, ``global_route.log``::

   Metal2          220905         74677           33.81%             0 /  2 / 32
   Metal3          394140        113446           28.78%             2 /  0 / 54
   Metal4          540930         55936           10.34%             1 /  5 / 45
   Metal5        32259038         27460            0.09%             2 /  0 / 57
   Total         33415013        271519            0.81%             5 /  7 / 188

The overflow is scattered, one or two tracks at a time, with hot spots at the east
mouth of pair 1's channel and at the core's west edge next to the gap between
pairs 0 and 1, where the nets from the west pads enter (DR-8). It is not the
wholesale overflow that would call for 70 um channels.

The picture shows what the placer made of the plan's regions without guidance:
the logic fills the north and centre and leaves the south-east corner empty.
Nothing here was detail-routed; clock trees are the next stage.
