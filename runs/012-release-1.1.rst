Runs 011 and 012: release 1.1 at 51.95% starting utilization
=============================================================

Runs 011 and 012 build the area recovery of run 009 (runs/009-area-recovery.rst)
with the clock and SRAM input fixes that runs 009 and 011 showed were needed.
Both are ``make signoff`` from an empty ``build/`` in the checkout with the
locked limits.

Run 011
-------

Run 011, at commit 57b3141, placed each gated tree's root buffer beside its
gate. The sign-off failed its electrical check, and was stopped once that was
clear, before DRC, LVS, IR drop, equivalence, the gate-level runs and the
mutants had finished::

   FAIL  electrical   17 of 19 items passed
   fail slew/func/slow_1p08V_125C: 3 pins over; worst
     u_core.u_profile.g_pair[1].u_sram_a.u_macro/A_ADDR[4] 0.6546 ns (at most 0.5952),
     u_core.u_profile.g_pair[1].u_sram_a.u_macro/A_DIN[22] 0.6117 ns (at most 0.5952)

The second ECO round's own report listed the same three pins before and after
its ``repair_design``, which left them. The ECO now buffers every SRAM input
over 90% of the macro's 0.595 ns limit at the pin (commit fd1d097). On run
011's database that session buffered seven inputs and kept setup at +0.157 ns.

Our clock script, run by hand on run 011's layout, still failed at slow: clk
insertion 3.786 ns and skew 0.922 ns. The gate of ``data_clk`` had ended 270 um
from its root buffer again. After the tree builder the gate stood between two
SRAM pairs, off the rows, and legalizing it together with the moved buffer put
them in different channels. The stage now legalizes the gates first and then
moves each root buffer beside its gate (commit ce25150). In run 012 the
farthest root buffer stands 10 um from its gate.

Run 012
-------

Run 012 is ``make signoff`` at commit ce25150, 92 minutes on 8 threads.
The sign-off's verdict::

   SIGNOFF OPEN freesia_ralt (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check passes but the routing check's ``top_layer`` item, the ``tool:``
row of the pending list. Setup at slow is +0.170 ns, on the pair channels'
write data as in release 1.0::

   setup/func/slow_1p08V_125C 0.17038 ns, u_core.u_profile.g_pair[0].u_pair.write_stored[1]$_DFF_PN0_/Q
     to u_core.u_profile.g_pair[0].u_sram_a.u_macro/A_DIN[30]

The area recovery cost those paths no margin, so no placement script was
added for their registers. The floorplan check reads 51.95% at the start
(662,390 um² of cells at placement, 960 um² under the target's 663,350). The
clock tree stage put every root buffer within 10 um of its gate, and our clock
script reads clk at 3.048 ns of insertion and 0.474 ns of skew at slow.

The first ECO round, against the flow's own extraction, buffered one SRAM input
(``A_DIN[22]`` of pair 1's SRAM a, at 0.561 ns) and added hold buffers on the
scan paths in ``shift`` (399 cells, 740 nets). The second, against the
sign-off's parasitics of the first, started at -0.269 ns, buffered four SRAM
outputs and one input, and repaired setup to +0.215 ns by its own timer, with
15 cells changed. Detailed routing left no antenna fault after one round of
diodes.

.. image:: 012-final.png
   :width: 400

Before and after
----------------

Run 008 is release 1.0. Cell areas by unit come from
``scripts/area_by_unit.py`` on the netlists written from each floorplan (scan
flops and tie cells included, buffers left out). The other figures are the
sign-off's and our own checks' on the final layouts.

Areas are in um².

======================  ==========  ============  ==========  ============  ========
unit                     cells 008      area 008   cells 012      area 012    change
======================  ==========  ============  ==========  ============  ========
``u_bank``                  10,730       232,660      10,391       230,561    -2,099
``u_square``                 5,992        92,654       5,825        90,408    -2,246
``u_profile``                4,222        90,595       4,298        91,507      +912
``u_fifo``                   2,165        43,329       2,177        43,378       +49
``u_sequencer``              2,381        41,351       2,315        41,041      -310
``u_track``                  2,757        40,388       2,720        40,209      -180
``u_detector``               2,254        38,056       2,208        37,731      -325
``u_offset``                 1,531        23,576       1,417        22,718      -858
``u_spi``                      973        18,146       1,011        18,314      +168
``u_regs``                     445        16,059         448        16,046       -13
``u_replica``                  914        15,010         929        15,026       +16
``u_gain``                     746        11,348         726        11,325       -23
``u_code_tx``                   73         1,675          72         1,680        +5
``u_capture``                   28         1,479          28         1,479        +0
``u_reset_sync_adc``             5           163           5           163        +0
``u_reset_sync_clk``             3           134           3           134        +0
``u_sync_scan_en``               2           127           2           127        +0
``u_sync_test_mode``             2           127           2           127        +0
top                              5            38           6            44        +5
total                       35,228       666,915      34,583       662,019    -4,896
======================  ==========  ============  ==========  ============  ========

========================================  =======================  =======================
item                                      run 008 (release 1.0)    run 012 (release 1.1)
========================================  =======================  =======================
starting utilization, cells at placement  52.2%, 666,885 um²       51.95%, 662,390 um²
logic cells (sign-off's count)            34,343                   33,698
cell area on the final layout             802,110 um²              801,747 um²
setup WNS / TNS, func, slow               +0.124 / 0.000 ns        +0.170 / 0.000 ns
worst hold, fast                          +0.042 ns                +0.054 ns
clk insertion / skew, slow                2.922 / 0.389 ns         3.048 / 0.474 ns
clk insertion / skew, fast                1.316 / 0.234 ns         1.405 / 0.301 ns
power on the workload (typical)           55.9 mW                  55.6 mW
wire length                               2,022,810 um             1,999,020 um
IR drop                                   0.43%                    0.43%
========================================  =======================  =======================

The squaring unit keeps its Kogge-Stone trees, and its 2,246 um² come from
ABC mapping the flattened netlist differently and from the script's rule that
puts a gate in the unit of the first registers it feeds. The profile unit
gains 912 um² the same way.

Release run
-----------

The first release run, at commit e22bec8 while run 012's own sign-off was still
running, compared the figures with ``runs/signoff.csv`` before run 012's
``--record`` had written them, so it met run 009's figures::

   FAIL  record       16 of 17 items passed
   fail excepted_endpoints: 26982, recorded as 26806 (within 0.02)
   SIGNOFF FAIL freesia_ralt (not signed off): 28 passed; failed: routing, record;
   not applicable: frozen, rebuilt, levels, faults

It ran again at commit ded2ac4, which holds run 012's figures, on the same
layout::

   SIGNOFF FAIL freesia_ralt (not signed off): 29 passed; failed: routing;
   not applicable: frozen, rebuilt, levels, faults

The release bars turn the one open item, the routing check's ``top_layer``
(the 44 chip ports on their TopMetal2 bond pads), into a failure, as in release
1.0. Every other check passed, the locked limits' comparison and the recorded
figures among them. Release 1.1 is this layout at commit ded2ac4.

Not run on this layout: the planted faults of our own checks (``make own-checks-faults``, last run on run 008), the kit's extra DRC rules in the release runs (the sign-off leaves them out of a release run above 10,000 cells; run 012's own sign-off ran them), and a simulation of a scan capture cycle.
