Runs 009 and 010: winning back the starting utilization
========================================================

Run 008 started placement at 52.2% of the frozen core, against the 52% target:
666,899 um² of cells (as ``scripts/check_floorplan.tcl`` counts them at the
floorplan) and 395,908 um² of SRAM in 2,037,038 um². The target needs at most
663,350 um² of cells, so at least 3,549 um² had to go, with the outline, the
function and the bench unchanged.

Where the area is
-----------------

Two reports decided the attempts. ``scripts/area_by_unit.py`` splits the cell
area by unit, registers by their names and gates by the registers they feed.
On run 008's floorplan the profile unit holds 90,595 um², of which 6,400 um²
are 880 tie cells: ``repair_tie_fanout`` gives every constant SRAM pin (BIST
port, bit mask, ``A_DLY``) a tie cell of its own. The second report compared
synthesis runs that differ only in which adders get Kogge-Stone carry trees.
The flow had mapped every adder of the design with them since its first run
(``-extra-map`` in the fine step). With Yosys's Brent-Kung trees everywhere but
the pair channels, the netlist came out 10,700 um² smaller, and taking
Kogge-Stone trees away from one unit at a time showed where they cost most: the
lag lanes, the offset unit's correction and the control units. ABC's results
move by 1,000 to 2,000 um² between such runs, so each choice was judged on the
floorplan's own count.

Attempts at global route
------------------------

Each attempt ran from synthesis to global route in a scratch folder, with the
flow's thread count. Area is the floorplan's cell count, utilization includes
the SRAMs, and WNS is at the slow corner on the global routes after repair.

=====  ==========================================  ==========  ======  =========  ========  ==============================
trial  change against run 008                      cells um²   util.   place WNS  GR WNS    worst at global route
=====  ==========================================  ==========  ======  =========  ========  ==============================
A      Kogge-Stone in the pair channels only       656,176     51.65%  -0.214     -1.075    offset ``leak`` to ``dc``
B      A, and in the offset and lane units         658,342     51.76%  -0.012     -0.615    square ``power`` to track error
C      Kogge-Stone on the adders that failed in    659,522     51.81%  +0.068     -0.247    ``track_valid`` to square
       A and B, by source line                                                              ``products``
D      C, and the whole squaring unit and the      659,240     51.80%  -0.027     -0.339    ``track_valid`` to square
       detector's low half                                                                  ``products``
E      Brent-Kung only in the lag lanes, the       662,002     51.93%  -0.033     -0.407    pair 3 ``word`` to ``A_DIN``
       offset correction and the control units
F      E without the control units                 661,527     51.91%  -0.004     stopped   GRT-0228 inside setup repair
G      E, and repair to a 1.0 ns data transition   662,002     51.93%  -0.011     -0.048    pair 0 ``write_stored`` to
                                                                                            ``A_DIN``
H      D, and the 1.0 ns data transition           659,240     51.80%  -0.010     -0.340    ``track_valid`` to square
                                                                                            ``products``
K      run 008's netlist, SRAM tie cells shared    661,383     51.90%  +0.201     -0.025    ``track_valid`` to square
                                                                                            ``products``
=====  ==========================================  ==========  ======  =========  ========  ==============================

Run 008 itself read +0.319 ns after placement and -0.038 ns at global route.
Two more trials were stopped before global route finished: H with buffering
allowed in the global-route setup repair, and G with the shared ties. In E, the
AND-OR gate that selects the stored word of pair 3 (``a22oi_1``) drove 0.15 pF
across the channel at a 1.95 ns slew and took 1.5 ns. The kit's Liberty allows
2.5 ns, so repair left it. A flow limit of 1.0 ns for data nets buffered 142
such nets at placement and cleared it (G). The squaring unit's product stage
(the tracking select and the 7 x 7 partial products) missed by 0.25 to 0.34 ns
in C, D and H, however its adders were mapped, because its cells spread
further than in run 008. So the adders there keep Kogge-Stone trees.

Run 009
-------

Run 009 is ``make signoff`` from an empty ``build/`` at commit dac5ce5 (trial
G), 85 minutes on 8 threads beside run 010. The sign-off's verdict::

   SIGNOFF OPEN freesia_ralt (not signed off): 28 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record

Setup at slow was +0.109 ns and hold at fast +0.038 ns, and the starting
utilization 51.95% (``check_floorplan.tcl`` prints 52.0%, and passes). Our own
clock check failed: clk insertion 3.908 ns against 3.5 and skew 1.087 ns
against 0.6, in both modes at slow. The late sinks were the 256 SRAM output
flops behind the ``data_clk`` gate. The placer had put that gate in pair 1's
channel and the tree builder its root buffer in pair 2's, 270 um away across an
SRAM. The gate's output then carried 0.181 pF at a 1.14 ns slew, and gate and
root buffer took 1.32 ns together::

   0.181  1.141  0.876   9.904 ^ u_core.u_profile.u_gate_data.u_cell/GCLK (sg13g2_slgcp_1)
   0.134  0.110  0.441  10.345 ^ clkbuf_0_u_core.u_profile.data_clk/X (sg13g2_buf_16)

The clock tree stage now places each gated tree's root buffer beside its
legalized gate, so the gate drives a short net and the buffer the long one
(commits 57b3141 and ce25150, runs 011 and 012).

Run 010
-------

Run 010 is ``make signoff`` from an empty ``build/`` on trial K: run 008's
netlist, with the constant pins of each SRAM sharing tie cells, eight
neighbouring pins to a cell (880 tie cells down to 120). It ran beside run 009,
in a clone without the locked limits, so the lock comparison was not
applicable. Its starting utilization was 51.9%, setup +0.123 ns, hold +0.051
ns, and our own checks all passed (clk insertion 3.064 ns, skew 0.444 ns). The
sign-off failed its electrical check::

   FAIL  electrical   11 of 19 items passed
   fail slew/func/slow_1p08V_125C: 6 pins over; worst
     u_core.u_profile.g_pair[1].u_sram_a.u_macro/A_ADDR[0] 0.6499 ns (at most 0.5952)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst
     clkbuf_0_u_core.u_detector.detector_clk/X 16 (at most 8)

The ECO's repair left six SRAM address pins over their own slew limit
(0.595 ns), and the tree builder left a root buffer with 16 loads. Runs 008 and
009 met both limits, so these are weaknesses of the flow that another placement
can expose, and they are listed in the README. Run 010's branch was not merged,
since its layout failed the sign-off where run 009's had passed it.

Not run: the hand-off, the release run and the planted faults on the layouts of
runs 009 and 010.
