# freesia-ralt

freesia-ralt is the baseband processor of a pseudo-noise radar altimeter in IHP SG13G2 at 137.5 MHz. It drives the transmitter with a 1,023-chip code at 34.375 Mchip/s, reads a dual 10-bit ADC at two complex samples per chip, correlates the echo in a bank of lag lanes at half-chip spacing, accumulates a 1,024-bin delay profile in eight 256x32 SRAMs, finds the earliest ground return and tracks it with a second-order code-delay loop. The chip is one flat level, `freesia_ralt`, with a 64-pad ring for a 64-lead QFN.

Status: **not signed off. SIGNOFF OPEN on both layouts, whose one open item is a `tool:` row. Release 1.2 is the current release.** Release 1.2 adds the overrange count (`LOCK_STATUS[26:16]`) and the `OVERRANGE` interrupt (`IRQ_STATUS[6]`) to release 1.1, as a functional ECO on release 1.1's database (runs/014-release-1.2.rst). Run 015, `make signoff` from an empty `build/` in a fresh clone, rebuilt release 1.1's database (its DEF identical to run 012's) and signed it off again, then built the ECO on it and signed that off. On the ECO layout 29 checks pass, among them frozen (pins, pin order, outline, placement and clock trees, with every start cell locked), the ECO's goals (438 cells added, 226 removed, none moved, 1,398 nets rerouted), setup and hold in both modes at all three corners (setup +0.170 ns at slow, hold +0.054 ns at fast), electrical limits, antenna, DRC with seal ring and fill, LVS, IR drop, equivalence with the patched netlist, the RTL check, gate-level simulation and mutants. The open item is the routing check's `top_layer`, which counts the chip's ports on the kit's TopMetal2 bond pads, with our own signal-layer check standing in. Our own checks pass on both layouts, `make own-checks-faults` among them on the ECO layout. **Release 1.2** is run 015's ECO layout at commit eb4deb1. Its release run (`signoff run signoff/freesia_ralt_eco.toml --release`) passes 30 checks and fails only the routing `top_layer` item, because the release bars fail every open item, as release 1.1's did. Later commits change only this README and the run record.

![ECO layout of release 1.2, the patch's cells in red](runs/015-eco.png)

## Releases

| release | commit | layout | starting utilization | release run |
|---|---|---|---|---|
| 1.2 | eb4deb1 | run 015's ECO on release 1.1's database | release 1.1's floorplan, 51.95% | SIGNOFF FAIL, 30 passed, failed only the `top_layer` item (runs/014-release-1.2.rst) |
| 1.1 | ded2ac4 | run 012 (`make signoff` at ce25150) | 51.95% | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/012-release-1.1.rst) |
| 1.0 | 6e16f1f | run 008 (`make signoff` at 62def9d) | 52.2% (missed) | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/008-signoff.rst) |

`make signoff` at the release 1.2 commit builds release 1.1's database first, signs it off, then builds the ECO of `eco/` on it (`flow/eco_patch.mk`) and signs that off. Release 1.1 rebuilds alone from its own commit (`git checkout ded2ac4`, then `make signoff` with an empty `build/`), and so does release 1.0 (`git checkout 6e16f1f`). The base design's RTL, flow and scripts have not changed since release 1.1, and run 015's base stages gave a DEF identical to run 012's. Release 1.1 won back 4,900 um² of cells by giving Kogge-Stone carry trees only to the adders that bind timing (runs/009-area-recovery.rst, runs/012-release-1.1.rst).

## Targets and results

Every figure in the first table comes from run 012: `make signoff` from an empty `build/` at commit ce25150, which built release 1.1's layout from synthesis to the filled GDS and ran the whole sign-off (`signoff run signoff/freesia_ralt.toml --record`) and our own checks on it. The base design's RTL, flow and scripts have not changed since. Run 015 rebuilt that layout (its DEF identical to run 012's), and its base sign-off, with the bench that gained two checks for control mutant 92, gave the same figures but the control draw of the mutant check, now 18 of 20. CI (`.ci/run`, empty HOME, fresh clone) ran at commit d029eff and passed in 11 minutes: the function checks of the base and of the patched design, the flow through placement, the early sign-off and the floorplan targets. `make handoff` and `make handoff-check` ran on run 015's ECO layout with its database, GDS and sign-off parasitics (what `make eco-handoff` and `make eco-handoff-check` run) and passed, and `doc/handoff_*.rst` are its tables. `make handoff-check-faults` (5 of 5 damaged views caught) last ran on run 012's layout at commit e22bec8.

| target | limit | result, run 012 |
|---|---|---|
| core clock, func | 137.5 MHz, no negative slack at any corner | setup +0.170 ns at slow, +2.864 ns at typical, +4.341 ns at fast; hold +0.063 ns at fast, +0.134 ns at typical, +0.200 ns at slow |
| scan shift, 25 MHz | no negative slack | setup +13.905 ns at slow; hold +0.054 ns at fast, +0.117 ns at typical, +0.200 ns at slow |
| electrical, antenna | no violation | slew, capacitance, fanout and antenna pass (four SRAM outputs and two SRAM inputs buffered in the ECO) |
| lag count and cells | about 32,000 cells | `LAGS` = 24; 33,698 logic cells (33,997 at RTL freeze; 34,343 in release 1.0) |
| sustained workload | at most 4,101 cycles a period | 4,094 |
| testbench, coverage, gate-level | every run passes; 90% lines and branches | 12 of 12 runs on the RTL and on both netlists from random starts; 99.7% lines, 97.3% branches |
| mutants | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 18 of 20 (90%) with the bench of commit 760320d (17 of 20 in run 012) |
| clock insertion, clk | at most 3.5 ns | 3.048 ns at slow, 1.405 ns at fast, in func and shift |
| clock skew | at most 0.6 ns | clk 0.474 ns at slow and 0.301 ns at fast (func and shift); adc_clk 0.132 / 0.066 ns; spi_sclk 0.232 / 0.084 ns |
| SRAM clocks | within 0.2 ns of their channel registers | every SRAM inside its registers' range at slow and fast |
| static IR drop | 3% per rail | 0.43%; power 55.6 mW on the workload |
| starting utilization | 52% | 51.95% (662,390 um² of cells and 395,908 um² of SRAM at placement), die 2,105 um, core 1,429.44 x 1,425.06 um, die area goal met |
| DRC, LVS | clean, with seal ring and fill | 0 DRC markers (main, density and extra rules), LVS clean |
| signal layers | Metal1 to Metal5 | all 680,915 signal and clock wire segments on Metal1 to Metal5 (own check); the sign-off's `top_layer` item is open, see below |
| TopMetal2 wide-line spacing | 5 um | no violation |
| scan chains, four-state simulation | both chains shift; no control output unknown | 2 x 3,236 flops shift; no X after reset |

The ECO layout of release 1.2 keeps release 1.1's floorplan, pins and clock trees. Its figures are run 015's: the sign-off's (`signoff run signoff/freesia_ralt_eco.toml --record`) and our own checks' on it.

| item | limit or goal | run 015, ECO layout |
|---|---|---|
| frozen: pins, pin order, outline, placement, clock trees | unchanged, start cells locked | pass; the exceptions are the 226 removed cells and the 2 new clock sinks |
| cells added, removed, moved; nets rerouted | at most 730, 409, 0; at most 1,500 | 438, 226, 0; 1,398 |
| core clock, func | no negative slack | setup +0.170 ns at slow; hold +0.063 ns at fast |
| scan shift | no negative slack | hold +0.054 ns at fast |
| equivalence, RTL, gate-level, bench, coverage, mutants | pass | pass on the patched netlist and RTL; mutants 26 of 30 and 18 of 20 |
| electrical, antenna, DRC, LVS, IR | pass | pass; IR 0.43%, power 55.6 mW |
| clock insertion and skew, clk | 3.5 ns, 0.6 ns | 3.047 / 0.471 ns at slow, 1.405 / 0.299 ns at fast (own check) |
| scan chains | both shift | 3,238 and 3,236 flops shift (own check) |

## What is open

- Routing `top_layer` (`tool:` rows in `signoff/pending`, for both configurations): the locked limit is Metal5 and the check counts the 44 chip ports, which the kit's pad cells put on their TopMetal2 bond pads, so no padded chip can pass it. It was tried again with signoff 1.6d in runs 005 to 015 with the same result. No signal wire is drawn above Metal5 (runs 012 and 015), and `scripts/check_signal_layers.py`, run by `make own-checks` and seen to fail on a moved segment, stands in.
- The ECO's goals were set before its first run from the size of the patch. Run 014, which tapped every output that the cones read, rerouted 1,737 nets against the goal of 1,500: the router moved 673 start nets beside the new cells, which the estimate left out. Two other legalizations of that ECO missed as well. The ECO now taps only the outputs whose buffer tree has no net with room for the new loads (4 of 250), and run 015 rerouted 1,398 nets (runs/014-release-1.2.rst, section Goals).
- Counted as the floorplan check counts it, the patch adds 1,428 um² of cells without buffers, so a fresh floorplan of release 1.2's netlist would start at 52.02%, 468 um² over the 52% target. The ECO keeps release 1.1's floorplan, whose check passes at 51.95%.
- The release 1.2 review found faults in the model, not in the RTL, and they are fixed (design review, section Release 1.2 review). Still open there: the model shows a new gain one cycle late, has no `CAPTURE_RESTART`, and the bench does not check `alt_irq` cycle by cycle or a limit write near frame cycle 4,090 with `GAIN_AUTO` set.
- The pair channels' logic is placed by the timing-driven placer, mostly at the mouths of the channels east of the SRAM column, not inside them. Placement regions per channel were tried (runs/006-new-flow.rst) and overflowed the global route by 1,600 to 2,400; the misses they were meant to fix came from the ripple-mapped adder instead.
- The SRAMs could not share a clock leaf with their gated channel flops; the balancing step keeps each SRAM clock inside its channel registers' latency range instead (checked by `scripts/sram_clock.tcl`). Metal5 carries signals over the SRAMs.
- Four surviving mutants are equivalent at the pins, and the bench cannot reach them without probing inside the design, which the bench rules forbid: the scan_out AND's test_mode input (its other input is tied low until the chains are stitched), the dump-chain gate held open (it only shifts invalid stages), the tracking lanes' sample register reset (its first use falls in windows the loop ignores), and an abandoned track block's writes (overwritten or outside the next sweep's range).
- The control draw of the mutant check kills 18 of 20 with the bench of commit 760320d. Mutant 92 is now killed (a noise-invalid detection must clear the last floor). Mutant 105 drops the squaring unit's reservation for the early tracking lane; a trace of all twelve runs found no lag value ever waiting in that cycle, because the lanes' dumps are timed from the frame counter, so the reservation is redundant and the mutant equivalent in every reachable state. Mutant 112 is equivalent as before (design review, section Testbench weaknesses).
- The tracking lanes compute what lag lanes m-1 to m+1 compute (about 1,200 cells); the plan requires them. The skid buffer never holds more than two entries.
- The Liberty models of the hand-off cover the functional mode only (see the integration notes).
- The starting utilization passes with 960 um² to spare (51.95% against 52%). Run 010 showed that sharing the SRAMs' tie cells, eight pins to a cell, frees another 5,500 um², but its layout failed the sign-off's electrical check on two faults that another placement can expose: six SRAM address inputs over the macro's 0.595 ns slew limit, which the ECO now buffers at the pin, and a clock root buffer with 16 loads against the fanout limit of 8, for which the flow has no guard yet. The tie sharing was not merged.
- `make own-checks-faults` had not been run since release 1.0's layout, and its clock fault found no net to damage on later layouts, whose trees name no net "leaf". It now takes any net of the `adc_clk` tree, and catches 9 of 9 on the ECO layout. It was not run again on release 1.1's layout.
- RTL freeze: commit 2b46878, `LAGS` = 24. One change since, with its reason in the specification (section Sizes and margins): the loop gains' reset values, 19 and 21, after the nominal echo lost lock with 12 and 18 (bench case `defaults_nominal`).

## Using the repository

Tools on the machine: OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.

    bash .ci/run            # the test command: function checks of the base and the patched design, flow through placement, early sign-off, floorplan targets
    make signoff            # release 1.1's layout from a clean build/, its sign-off and our own checks, then the ECO of eco/ on it, its sign-off and our own checks
    make eco-layout         # the ECO alone, on build/flow/eco2/6_final.odb and the base sign-off's parasitics (build/eco/6_final.{odb,gds})
    make own-checks         # clock insertion and skew, flat timing, SRAM clocks, worst paths, floorplan, signal layers, TopMetal2, scan shift, four-state
    make own-checks-faults  # each own check once on a planted fault
    make eco-handoff        # hand-off views and acceptance tables from release 1.2's layout (make handoff does release 1.1's)
    make eco-handoff-check  # reads the views back as a user would; handoff-check-faults sees it fail

`make signoff` removes `build/flow` and `build/eco` and rebuilds them; each stage reruns only when the content of its inputs changed (`flow/stage.sh`). Every view in `build/handoff` is made from committed files by `make signoff` followed by `make handoff`. `build/` holds every result and may be a link to a cache folder.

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
| signoff/ | sign-off configurations of the base and the ECO layout, the specification's limits, pending items |
| eco/ | the release 1.2 patch (RTL, model, bench, cases) and the registers whose next state it changes |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures and report excerpts |
