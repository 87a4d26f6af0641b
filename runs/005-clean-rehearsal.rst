Run 005: make signoff from a clean checkout, flow of run 004
===========================================================

Run 005 is the first ``make signoff`` from a clean clone with an empty
``build/``, at commit eb49463 (the flow of run 004 and the locked die area
goal). It made every stage, the first round's sign-off parasitics, the second
ECO round and the whole sign-off with no hand step, in 91 minutes on 8 threads.
Its point was to prove the chain, so the flow is still the one that re-routes
every wire in its ECO rounds.

The verdict was SIGNOFF FAIL, 23 checks passed::

   SIGNOFF FAIL freesia_ralt (not signed off): 23 passed; failed: antenna, record;
   open: mutants, routing, slack, electrical

``antenna`` failed only because its pending row now covered nothing (the layout
had no antenna violation), and ``record`` because ``runs/signoff.csv`` still held
run 004's figures. The rest:

================================  ===================================  ===================================
item                              run 004                              run 005
================================  ===================================  ===================================
setup, func, slow                 -0.302 ns, 76 endpoints              -0.208 ns, 36 endpoints
hold, shift, fast                 -0.121 ns, 8 endpoints               -0.056 ns, 2 endpoints
slew / capacitance, slow          5 / 13 pins                          9 / 12 pins
antenna                           19 nets                              0
clk skew, slow (own script)       0.730 ns                             0.549 ns
spi_sclk skew, slow               0.919 ns                             0.908 ns
================================  ===================================  ===================================

The worst setup path moved from the pair channels' adder to the readout OR
across the pairs::

   setup/func/slow_1p08V_125C: -0.20777 ns, u_core.u_profile.g_pair[2].u_pair.readout_returning[1]$_DFF_PN0_/Q
     to u_core.u_profile.readout_data[8]$_DFFE_PN0P_/D; 36 of 13324 endpoints miss

Reading the ``spi_sclk`` skew path on this layout showed its cause. The MISO
flops take the falling edge, and the input pad passes a falling edge in
0.854 ns against about 0.3 ns for a rising one, so the falling branch is late
by the pad alone. The flow's balancing step measured both branches from
whichever transition came first, which hid the difference. It now measures
each sink from the edge that clocks it (commit 0ac2b09).

Reading the placed netlist of the pair channels showed the cause of the adder
misses of runs 003 and 004: the area script of ABC had turned the adder's
prefix tree into a ripple chain of about 30 gates, 5.9 ns of logic before any
wire. Synthesis now maps the pair channels' logic with the delay script
(commit 55e9c52).
