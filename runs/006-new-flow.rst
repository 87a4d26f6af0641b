Runs 006 and 007: pair channel adder, repair on global routes, ECO that keeps the routing
=========================================================================================

Both runs are ``make signoff`` from a clean clone with an empty ``build/``: run
006 at commit 318d91f and run 007 at commit 0ac2b09, which adds the
``spi_sclk`` balancing by edge and the held-request test. They took 46 and 41
minutes from synthesis to the start of the sign-off on 8 threads. Both carry
the one RTL change since the freeze (commit ae3f3f8): the loop gains reset to
19 and 21 instead of 12 and 18, because the model lost lock on the nominal echo
with the old values (bench case ``defaults_nominal``, now in the ``lock`` run).

Placement trials
----------------

The first fix tried for the pair channels' setup misses was the one that run
004's record proposed: a placement region per channel. Two trials on the
floorplan of run 005 with the channel widened from 50 to 70 um each put the
pair's logic in an exclusive region over its channel and 30 um east of it,
with the registers fixed next to their SRAM pins through global placement
(the global placer of this OpenROAD counted no rows inside a region and
diverged, GPL-0305, so the groups were only made for detailed placement).
Neither trial was committed.

=====================================  =============  =============  ===================
trial                                  WNS, placed    GR overflow    WNS at global route
=====================================  =============  =============  ===================
run 005's flow, no regions             -0.025 ns      18             -1.620 ns
A: every pair register and its logic   -0.023 ns      1,643          -10.747 ns
B: read data and write registers only  -0.293 ns      2,366          -11.100 ns
delay-mapped pair logic, no regions    +0.319 ns      0              -1.145 ns
=====================================  =============  =============  ===================

With the logic packed into the channels the router ran most of their nets
round the column and through the pad ring, where it has no capacity, and the
global-route parasitics of the adder nets grew to 0.2 to 0.3 pF. Reading the
placed paths of trial B showed the real cause of the misses: the adder was a
ripple chain of about 30 gates, because ABC's area script had flattened the
prefix tree that synthesis maps. Synthesis now maps the pair channels' logic
with ABC's delay script (commit 55e9c52). This adds 346 cells (1%), and the
timing-driven placer places the channel logic itself. The last row of the table
is this flow, whose setup then also passes at the global route after repair.

Flow changes
------------

* Setup and hold are repaired on the global routes before detailed routing
  (``flow/global_route.tcl``): WNS -1.145 ns before, -0.038 ns after, hold
  +0.048 ns, no overflow.
* The test mux clock buffers, which the ECO used to add, are put in when the
  tree is built, and the balancing step measures every ``spi_sclk`` sink from the
  edge that clocks it (run 007).
* Each ECO round (``flow/eco.tcl``) edits a copy of the routed database without
  wires, on fresh global routes, and writes a change list. The resizer stopped
  with RSZ-0074 on routes that the global router derived from the detailed
  wires, and crashed (signal 11 in ``addDirtyNet``) when no incremental window
  was open. The routed database then takes the change lists, and only the nets
  that changed are routed again. Clock nets and clock cells are dont_touch,
  and cells that were placed before the round are locked.

Results
-------

==================================  ====================  =====================  =====================
item                                run 005               run 006                run 007
==================================  ====================  =====================  =====================
first round, func edits             every wire re-routed  5 cells, 10 nets       7 cells, 14 nets
first round, shift hold buffers     every wire re-routed  474 cells, 870 nets    455 cells, 832 nets
second round, func + shift edits    every wire re-routed  17 cells, 37 nets      12 cells, 29 nets
setup, func, slow (sign-off)        -0.208 ns             passes                 passes
hold, shift (sign-off)              -0.056 ns at fast     passes                 passes
antenna                             0                     0                      0
capacitance                         12 pins               1 pin (SRAM output)    1 pin (SRAM output)
==================================  ====================  =====================  =====================

The one capacitance miss in runs 006 and 007 is pair 1's SRAM A output
``A_DOUT[13]`` at 68.4 and 69.6 fF against its Liberty limit of 64 fF::

   capacitance/func/slow_1p08V_125C: 1 pins over; worst
     u_core.u_profile.g_pair[1].u_sram_a.u_macro/A_DOUT[13] 69.55 fF (at most 64)

Its net runs 240 um to the read-data flop, and 66 fF of it is wire. The
Liberty file states the limit on the ``A_DOUT`` bus, which the flow's timer did
not apply to the bits, and the resizer leaves macro outputs alone. The ECO's
func session now buffers every SRAM output loaded over 90% of the limit and
keeps that buffer (commit 62def9d, run 008).
