# freesia-ralt

freesia-ralt is the baseband processor of a pseudo-noise radar altimeter in IHP SG13G2 at 137.5 MHz. It drives the transmitter with a 1,023-chip code at 34.375 Mchip/s, reads a dual 10-bit ADC at two complex samples per chip, correlates the echo in a bank of lag lanes at half-chip spacing, accumulates a 1,024-bin delay profile in eight 256x32 SRAMs, finds the earliest ground return and tracks it with a second-order code-delay loop. The chip is one flat level, `freesia_ralt`, with a 64-pad ring for a 64-lead QFN.

Status: **not signed off. SIGNOFF OPEN, whose one open item is a `tool:` row.** Run 008, `make signoff` from a clean checkout at commit 62def9d, built the layout with no hand step and ran the whole sign-off: 27 checks pass, among them setup and hold in both modes at all three corners, electrical limits, antenna, DRC with seal ring and fill, LVS, IR drop, equivalence, gate-level simulation and mutants. The open item is the routing check's `top_layer`, which counts the chip's ports on the kit's TopMetal2 bond pads, with our own signal-layer check standing in. Our own checks pass except the starting utilization, 52.2% against the 52% target (listed in `signoff/pending`). **Release 1.0** is this layout at commit 6e16f1f. Its release run (`signoff run signoff/freesia_ralt.toml --release`) passes 29 checks and fails only the routing `top_layer` item, because the release bars fail every open item (runs/008-signoff.rst).

![final layout](runs/008-final.png)

## Targets and results

Every figure below comes from run 008: `make signoff` from a clean checkout with an empty `build/` at commit 62def9d, which built the layout from synthesis to the filled GDS and ran the whole sign-off (`signoff run signoff/freesia_ralt.toml --record`) and our own checks on it. Commits after 62def9d change only our own checks, the pending list's own rows, documents and records, so the layout and every sign-off input are those of 62def9d. Our own checks (all pass, the utilization reported as open) and their planted faults (9 of 9 caught) were run on this layout at commit ba345cb, and `make handoff` and `make handoff-check` (4 of 4 damaged views caught) at commit 36d1799.

| target | limit | result, run 008 |
|---|---|---|
| core clock, func | 137.5 MHz, no negative slack at any corner | setup +0.124 ns at slow, +2.800 ns at typical, +4.311 ns at fast; hold +0.042 ns at fast, +0.121 ns at typical, +0.200 ns at slow |
| scan shift, 25 MHz | no negative slack | setup +11.858 ns at slow; hold +0.042 ns at fast, +0.116 ns at typical |
| electrical, antenna | no violation | slew, capacitance, fanout and antenna pass (four SRAM outputs buffered in the ECO) |
| lag count and cells | about 32,000 cells | `LAGS` = 24; 34,343 logic cells (33,997 at RTL freeze; 346 more after the delay-mapped channel adder and the new loop reset values) |
| sustained workload | at most 4,101 cycles a period | 4,094 |
| testbench, coverage, gate-level | every run passes; 90% lines and branches | 12 of 12 runs on the RTL and on both netlists from random starts; 99.7% lines, 97.3% branches |
| mutants | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 17 of 20 (85%) |
| clock insertion, clk | at most 3.5 ns | 2.922 ns at slow, 1.316 ns at fast, in func and shift (0.58 ns of margin at slow) |
| clock skew | at most 0.6 ns | clk 0.389 ns at slow and 0.234 ns at fast (func and shift); adc_clk 0.083 / 0.041 ns; spi_sclk 0.150 / 0.046 ns |
| SRAM clocks | within 0.2 ns of their channel registers | every SRAM inside its registers' range at slow and fast |
| static IR drop | 3% per rail | 0.43%; power 55.9 mW on the workload |
| starting utilization | 52% | 52.2% (open: pending), die 2,105 um, core 1,429.44 x 1,425.06 um, die area goal met |
| DRC, LVS | clean, with seal ring and fill | 0 DRC markers (main, density and extra rules), LVS clean |
| signal layers | Metal1 to Metal5 | all 690,803 signal and clock wire segments on Metal1 to Metal5 (own check); the sign-off's `top_layer` item is open, see below |
| TopMetal2 wide-line spacing | 5 um | no violation |
| scan chains, four-state simulation | both chains shift; no control output unknown | 2 x 3,236 flops shift; no X after reset |

## What is open

- Routing `top_layer` (`tool:` row in `signoff/pending`): the locked limit is Metal5 and the check counts the 44 chip ports, which the kit's pad cells put on their TopMetal2 bond pads, so no padded chip can pass it. It was tried again with signoff 1.6d in runs 005 to 008 with the same result. No signal wire is drawn above Metal5 (0 um on TopMetal1 and TopMetal2 in run 008), and `scripts/check_signal_layers.py`, run by `make own-checks` and seen to fail on a moved segment, stands in.
- Starting utilization 52.2% against 52% (`signoff/pending`, reported as open by `scripts/check_floorplan.tcl`). The outline was frozen at 51.9%, and mapping the pair channels' adder with ABC's delay script, which closed setup at the slow corner, added 6,600 um² of cells. Three attempts to win the area back missed: the delay script on the adder lines alone (52.1%), a delay-bounded area mapping (larger), and a larger die, which the frozen outline and its die-area goal rule out.
- The pair channels' logic is placed by the timing-driven placer, mostly at the mouths of the channels east of the SRAM column, not inside them. Placement regions per channel were tried (runs/006-new-flow.rst) and overflowed the global route by 1,600 to 2,400; the misses they were meant to fix came from the ripple-mapped adder instead.
- The SRAMs could not share a clock leaf with their gated channel flops; the balancing step keeps each SRAM clock inside its channel registers' latency range instead (checked by `scripts/sram_clock.tcl`). Metal5 carries signals over the SRAMs.
- Four surviving mutants are equivalent at the pins, and the bench cannot reach them without probing inside the design, which the bench rules forbid: the scan_out AND's test_mode input (its other input is tied low until the chains are stitched), the dump-chain gate held open (it only shifts invalid stages), the tracking lanes' sample register reset (its first use falls in windows the loop ignores), and an abandoned track block's writes (overwritten or outside the next sweep's range).
- The tracking lanes compute what lag lanes m-1 to m+1 compute (about 1,200 cells); the plan requires them. The skid buffer never holds more than two entries.
- The Liberty models of the hand-off cover the functional mode only, and the scan flop order is not delivered as a file of its own (see the integration notes).
- RTL freeze: commit 2b46878, `LAGS` = 24. One change since, with its reason in the specification (section Sizes and margins): the loop gains' reset values, 19 and 21, after the nominal echo lost lock with 12 and 18 (bench case `defaults_nominal`).

## Using the repository

Tools on the machine: OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.

    bash .ci/run            # the test command: function checks, flow through placement, early sign-off, floorplan targets
    make signoff            # every stage from a clean build/ to the filled GDS, the whole sign-off and our own checks (about 90 minutes on 8 threads)
    make own-checks         # clock insertion and skew, flat timing, SRAM clocks, worst paths, floorplan, signal layers, TopMetal2, scan shift, four-state
    make own-checks-faults  # each own check once on a planted fault
    make handoff            # hand-off views and acceptance tables from the signed-off layout
    make handoff-check      # reads the views back as a user would; handoff-check-faults sees it fail

`make signoff` removes `build/flow` and rebuilds it; each stage reruns only when the content of its inputs changed (`flow/stage.sh`). Every view in `build/handoff` is made from committed files by `make signoff` followed by `make handoff`. `build/` holds every result and may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `freesia_ralt` is the chip top |
| tb/ | top-level testbench, scan shift and four-state benches |
| model/ | bit-exact reference model |
| tests/cases/ | generated test inputs and expected results, with their generator |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow library, settings and the hand-off rules |
| scripts/ | our own checks and the hand-off table generators |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures and report excerpts |
