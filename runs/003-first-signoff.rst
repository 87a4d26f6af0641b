Run 003: first routed layout and the first whole sign-off run
=============================================================

The netlist of run 002 went through the clock trees, global route with repair,
detailed route, antenna repair, fill cells, and a GDS with seal ring and fill
(``make signoff`` stages at commit 9241441). ``signoff run
signoff/freesia_ralt.toml --out build/signoff/full`` then ran every check on it,
in both modes and at all three corners. The verdict was SIGNOFF FAIL.

.. image:: 003-routed.png
   :width: 400

What passed: lock, design, bench (12 runs), coverage (99.7% of lines, 97.1% of
branches), gatesim (every run on the synthesized and the final netlist, from
three random starts and from all ones), size (33,997 logic cells), equivalence
and RTL match (6,892 registers proved), structure, crossings (7,096 crossings,
none unlisted), placement, macros, grid, power (54.1 mW on the workload), IR drop
(0.39% on VDD, 0.32% on VSS), LVS, corners, parasitics, the constraints checks
and the throughput goal (4,094 cycles a period). The router's own checker found
no violation.

What failed, from ``report.json``::

   slack       setup/func/slow_1p08V_125C  -2.6147 ns, u_core.u_profile.g_pair[3].u_pair.readout_returning[0]$_DFF_PN0_/Q
                                           to u_core.u_profile.readout_data[7]$_DFFE_PN0P_/D; 253 of 13311 endpoints miss
   slack       hold/shift/slow_1p08V_125C  -2.4634 ns, adc_q[6] to u_core.u_capture.word[16]$_DFF_PN0_/D; 28 endpoints
   electrical  slew/func/slow_1p08V_125C   13 pins over; worst _44927_/A2 5.078 ns (at most 2.507)
   electrical  fanout                      clkbuf_0_u_core.u_detector.detector_clk/X 16 (at most 8)
   clocks      slew/func/typ_1p20V_25C     217.97 ps (at most 150), u_core.u_capture.word[11]$_DFF_PN0_/CLK; 18 pins over
   antenna     nets                        51 nets, worst _02465_ on Metal3 at u_core.u_regs.alt_irq$_DFF_PN0_/D (ratio 276.33)
   drc         rule/M2Fil.h, M3Fil.h, M4Fil.h, GFil.g, AFil.c1   14 markers, all of fill density or fill spacing
   routing     top_layer                   44 nets above Metal5: the chip ports on the pads' TopMetal2 bond pads
   mutants     all                         25 of 30 (pending)
   record      run                         no row in runs/signoff.csv yet

The worst setup path and most of the 253 failing endpoints share one cause: a
few nets in the profile's readout return were left with 260 to 360 fF on a small
driver (5 ns slew), which the flow's own timing did not see. The flow reported
+0.809 ns on the same database, because its estimate of wire capacitance
after routing was lower than the extraction that sign-off makes; our own flat
timing script, extracting independently, agrees with sign-off (-2.615 ns). The
repair therefore has to be made against the sign-off's parasitics.

The shift-mode hold misses are on the ADC and SPI input ports, whose minimum
input delay is 0 ns against ``clk`` in shift, into capture flops that sit behind
2.7 to 3.2 ns of ``clk`` tree. Hold was repaired in ``func`` only.

The clock-slew misses are the capture flops behind their leaf test muxes: the
``sg13g2_mux2_2`` drives up to eight flops that the placer spread out. The
detector's gated clock root drives 16 sinks.

The fill reaches neither 25% on Metal2 to Metal4 in the 800 um windows at the
core's centre nor 15% of gate poly, and four active-fill shapes at the die
corners sit too close to the seal ring.

The top-layer item counts the 44 signal ports, which the kit's pad cells put on
their TopMetal2 bond pads. The sign-off's own wire-length figures show no signal
wire on TopMetal1 or TopMetal2 (0 um each), so no signal is routed above Metal5.

Our own checks on this layout (``make own-checks``), excerpt in
``excerpts/003-flat-timing.txt``:

==============================  ============================================================
check                           result
==============================  ============================================================
clock insertion and skew        ``clk`` 3.210 ns and 0.505 ns at slow (func and shift),
                                ``adc_clk`` 1.297 / 0.243 ns; ``spi_sclk`` skew 0.935 ns at
                                slow, between its rising-edge flops and the MISO flops
                                behind the clock inverter (fail)
TopMetal2 spacing (TM2.bR)      no violation in 198 polygons
scan shift                      both chains of 3,236 flops shift the pattern
four-state simulation           no control output unknown after reset
==============================  ============================================================

Not run on this layout: the ECO stage (started after this run), the hand-off
views.
