# freesia-ralt

freesia-ralt is the baseband processor of a pseudo-noise radar altimeter in IHP SG13G2 at 137.5 MHz. It drives the transmitter with a 1,023-chip code at 34.375 Mchip/s, reads a dual 10-bit ADC at two complex samples per chip, correlates the echo in a bank of lag lanes at half-chip spacing, accumulates a 1,024-bin delay profile in eight 256x32 SRAMs, finds the earliest ground return and tracks it with a second-order code-delay loop. The chip is one flat level, `freesia_ralt`, with a 64-pad ring for a 64-lead QFN.

Status: **not signed off. SIGNOFF OPEN, whose one open item is a `tool:` row.** Run 012, `make signoff` from an empty `build/` at commit ce25150, built the layout with no hand step and ran the whole sign-off: 28 checks pass, among them setup and hold in both modes at all three corners, electrical limits, antenna, DRC with seal ring and fill, LVS, IR drop, equivalence, gate-level simulation and mutants. The open item is the routing check's `top_layer`, which counts the chip's ports on the kit's TopMetal2 bond pads, with our own signal-layer check standing in. Our own checks all pass, the starting utilization among them (51.95% against 52%). **Release 1.1** is this layout at commit ded2ac4. Its release run (`signoff run signoff/freesia_ralt.toml --release`) passes 29 checks and fails only the routing `top_layer` item, because the release bars fail every open item (runs/012-release-1.1.rst).

![final layout](runs/012-final.png)

## Releases

| release | commit | layout | starting utilization | release run |
|---|---|---|---|---|
| 1.1 | ded2ac4 | run 012 (`make signoff` at ce25150) | 51.95% | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/012-release-1.1.rst) |
| 1.0 | 6e16f1f | run 008 (`make signoff` at 62def9d) | 52.2% (missed) | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/008-signoff.rst) |

Release 1.0 rebuilds from its own commit: `git checkout 6e16f1f`, then `make signoff` with an empty `build/`. Release 1.1 won back 4,900 um² of cells by giving Kogge-Stone carry trees only to the adders that bind timing (runs/009-area-recovery.rst, runs/012-release-1.1.rst).

## Targets and results

Every figure below comes from run 012: `make signoff` from an empty `build/` at commit ce25150, which built the layout from synthesis to the filled GDS and ran the whole sign-off (`signoff run signoff/freesia_ralt.toml --record`) and our own checks on it. Commits after ce25150 change only documents, records, a report script, the hand-off's run number and the pending list's wording, so the layout and every sign-off input are those of ce25150. CI (`.ci/run`, empty HOME, fresh clone) last ran at commit 57b3141 and passed; the later flow commits touch only the clock tree and ECO stages, which CI does not run. Our own checks passed on this layout in the same run, and `make handoff`, `make handoff-check` (all views read back, the scan chain files among them) and `make handoff-check-faults` (5 of 5 damaged views caught) ran on it at commit e22bec8.

| target | limit | result, run 012 |
|---|---|---|
| core clock, func | 137.5 MHz, no negative slack at any corner | setup +0.170 ns at slow, +2.864 ns at typical, +4.341 ns at fast; hold +0.063 ns at fast, +0.134 ns at typical, +0.200 ns at slow |
| scan shift, 25 MHz | no negative slack | setup +13.905 ns at slow; hold +0.054 ns at fast, +0.117 ns at typical, +0.200 ns at slow |
| electrical, antenna | no violation | slew, capacitance, fanout and antenna pass (four SRAM outputs and two SRAM inputs buffered in the ECO) |
| lag count and cells | about 32,000 cells | `LAGS` = 24; 33,698 logic cells (33,997 at RTL freeze; 34,343 in release 1.0) |
| sustained workload | at most 4,101 cycles a period | 4,094 |
| testbench, coverage, gate-level | every run passes; 90% lines and branches | 12 of 12 runs on the RTL and on both netlists from random starts; 99.7% lines, 97.3% branches |
| mutants | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 17 of 20 (85%) |
| clock insertion, clk | at most 3.5 ns | 3.048 ns at slow, 1.405 ns at fast, in func and shift |
| clock skew | at most 0.6 ns | clk 0.474 ns at slow and 0.301 ns at fast (func and shift); adc_clk 0.132 / 0.066 ns; spi_sclk 0.232 / 0.084 ns |
| SRAM clocks | within 0.2 ns of their channel registers | every SRAM inside its registers' range at slow and fast |
| static IR drop | 3% per rail | 0.43%; power 55.6 mW on the workload |
| starting utilization | 52% | 51.95% (662,390 um² of cells and 395,908 um² of SRAM at placement), die 2,105 um, core 1,429.44 x 1,425.06 um, die area goal met |
| DRC, LVS | clean, with seal ring and fill | 0 DRC markers (main, density and extra rules), LVS clean |
| signal layers | Metal1 to Metal5 | all 680,915 signal and clock wire segments on Metal1 to Metal5 (own check); the sign-off's `top_layer` item is open, see below |
| TopMetal2 wide-line spacing | 5 um | no violation |
| scan chains, four-state simulation | both chains shift; no control output unknown | 2 x 3,236 flops shift; no X after reset |

## What is open

- Routing `top_layer` (`tool:` row in `signoff/pending`): the locked limit is Metal5 and the check counts the 44 chip ports, which the kit's pad cells put on their TopMetal2 bond pads, so no padded chip can pass it. It was tried again with signoff 1.6d in runs 005 to 012 with the same result. No signal wire is drawn above Metal5 (run 012), and `scripts/check_signal_layers.py`, run by `make own-checks` and seen to fail on a moved segment, stands in.
- The pair channels' logic is placed by the timing-driven placer, mostly at the mouths of the channels east of the SRAM column, not inside them. Placement regions per channel were tried (runs/006-new-flow.rst) and overflowed the global route by 1,600 to 2,400; the misses they were meant to fix came from the ripple-mapped adder instead.
- The SRAMs could not share a clock leaf with their gated channel flops; the balancing step keeps each SRAM clock inside its channel registers' latency range instead (checked by `scripts/sram_clock.tcl`). Metal5 carries signals over the SRAMs.
- Four surviving mutants are equivalent at the pins, and the bench cannot reach them without probing inside the design, which the bench rules forbid: the scan_out AND's test_mode input (its other input is tied low until the chains are stitched), the dump-chain gate held open (it only shifts invalid stages), the tracking lanes' sample register reset (its first use falls in windows the loop ignores), and an abandoned track block's writes (overwritten or outside the next sweep's range).
- The control draw of the mutant check kills 17 of 20, and its three survivors are weaknesses of the bench, frozen while the area was recovered (design review, section Testbench weaknesses). Mutant 92 stops the detector from clearing its floor when a detection starts, which only a detection that stops at the noise-window check would show, and no run reads `DET_FLOOR` after one. Mutant 105 drops the arbiter's early tracking slot in the squaring unit, so a lag value waiting in that frame cycle would lose its power to the early lane's sum; no check compares such a power. Mutant 112 stops the floor step from clearing the multiply step counter, which is already 0 there in every reachable state, so it is equivalent. The better tests come with the next bench change.
- The tracking lanes compute what lag lanes m-1 to m+1 compute (about 1,200 cells); the plan requires them. The skid buffer never holds more than two entries.
- The Liberty models of the hand-off cover the functional mode only (see the integration notes).
- The starting utilization passes with 960 um² to spare (51.95% against 52%). Run 010 showed that sharing the SRAMs' tie cells, eight pins to a cell, frees another 5,500 um², but its layout failed the sign-off's electrical check on two faults that another placement can expose: six SRAM address inputs over the macro's 0.595 ns slew limit, which the ECO now buffers at the pin, and a clock root buffer with 16 loads against the fanout limit of 8, for which the flow has no guard yet. The tie sharing was not merged.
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
