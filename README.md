# freesia-ralt

freesia-ralt is the baseband processor of a pseudo-noise radar altimeter in IHP SG13G2 at 137.5 MHz. It drives the transmitter with a 1,023-chip code at 34.375 Mchip/s, reads a dual 10-bit ADC at two complex samples per chip, correlates the echo in a bank of lag lanes at half-chip spacing, accumulates a 1,024-bin delay profile in eight 256x32 SRAMs, finds the earliest ground return and tracks it with a second-order code-delay loop. The chip is one flat level, `freesia_ralt`, with a 64-pad ring for a 64-lead QFN.

Status: **not signed off. SIGNOFF OPEN, whose one open item is a `tool:` row. Release 2.0 is the current release.** Release 2.0 rebuilds the chip from RTL with release 1.2's overrange count and interrupt in the sources, the SRAMs' tie cells shared, 372 spare cells in 18 islands for metal-only ECOs, and a guard in the flow against clock nets over the fanout limit (runs/017-release-2.0.rst). Run 018, `make signoff` from an empty `build/` in a fresh clone at commit 59968e7, built it and ran the whole sign-off on it in one run: 28 checks pass, among them setup and hold in both modes at all three corners (setup +0.131 ns at slow, hold +0.057 ns at fast), electrical limits, antenna, DRC with seal ring and fill, LVS, IR drop, equivalence, the RTL check, gate-level simulation, coverage and mutants (26 of 30, 18 of 20). The open item is the routing check's `top_layer`, which counts the chip's ports on the kit's TopMetal2 bond pads, with our own signal-layer check standing in. Our own checks and their planted faults pass on that layout. **Release 2.0** is commit 59968e7. Its release run (`signoff run signoff/freesia_ralt.toml --release`, on run 018's layout in the same clone) passes 29 checks, `lock` and `record` among them, and fails only the routing `top_layer` item, because the release bars fail every open item, as for the earlier releases. Later commits add only the picture target, the hand-off tables, `runs/signoff.csv` as run 018's `--record` wrote it, and the records.

![Layout of release 2.0, the spare cells in red](runs/018-spares.png)

## Releases

| release | commit | layout | starting utilization | release run |
|---|---|---|---|---|
| 2.0 | 59968e7 | run 018 (`make signoff` at 59968e7) | 51.92% with the spares | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/017-release-2.0.rst) |
| 1.2 | eb4deb1 | run 015's ECO on release 1.1's database, rebuilt identically by run 016 | release 1.1's floorplan, 51.95% | SIGNOFF FAIL, 30 passed, failed only the `top_layer` item (runs/014-release-1.2.rst) |
| 1.1 | ded2ac4 | run 012 (`make signoff` at ce25150) | 51.95% | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/012-release-1.1.rst) |
| 1.0 | 6e16f1f | run 008 (`make signoff` at 62def9d) | 52.2% (missed) | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/008-signoff.rst) |

Each release rebuilds from its own commit with an empty `build/`: `git checkout 59968e7` (2.0), `eb4deb1` (1.2), `ded2ac4` (1.1) or `6e16f1f` (1.0), then `make signoff`. At release 1.2's commit, `make signoff` builds release 1.1's database first, signs it off, then builds the ECO of `eco/` on it and signs that off, and `make eco-handoff` builds its views. Run 016 did exactly that at commit cdf8e29, whose build inputs are release 1.2's, in one uninterrupted run: both DEFs were identical to run 015's, both sign-offs SIGNOFF OPEN with only `top_layer`, and every own check, planted fault and hand-off check passed (runs/016-release-1.2-rebuild.rst). Release 2.0's bench is exactly release 1.2's, and the bench is not locked, so the earlier releases still pass the `lock` check at their own commits.

## Targets and results

Every figure in this table comes from run 018: `make signoff` from an empty `build/` in a fresh clone at commit 59968e7, which built release 2.0 from synthesis to the filled GDS, ran the whole sign-off (`signoff run signoff/freesia_ralt.toml --record`), our own checks and their planted faults on it. CI (`.ci/run`, empty HOME, fresh clone) ran at commits 59968e7 and 48f1089 and passed in 8 and 9 minutes: the function checks, the flow through placement with the spares, the early sign-off and the floorplan targets, which read the islands and their reach. `make handoff`, `make handoff-check` and `make handoff-check-faults` (5 of 5 damaged views caught) ran on run 018's layout with its sign-off parasitics and passed, and `doc/handoff_*.rst` are its tables, the spare cell table among them.

| target | limit | result, run 018 |
|---|---|---|
| core clock, func | 137.5 MHz, no negative slack at any corner | setup +0.131 ns at slow, +2.808 ns at typical, +4.304 ns at fast; hold +0.080 ns at fast, +0.162 ns at typical and at slow |
| scan shift, 25 MHz | no negative slack | setup +12.566 ns at slow; hold +0.057 ns at fast, +0.114 ns at typical, +0.162 ns at slow |
| electrical, antenna | no violation | slew, capacitance, fanout and antenna pass (five SRAM outputs and two SRAM inputs buffered in the ECO rounds); every clock net at most 8 sinks (flow guard) |
| lag count and cells | about 32,000 cells | `LAGS` = 24; 33,714 logic cells (the sign-off's count; 33,997 at RTL freeze) |
| sustained workload | at most 4,101 cycles a period | 4,094 |
| testbench, coverage, gate-level | every run passes; 90% lines and branches | 12 of 12 runs on the RTL and on both netlists; 99.7% lines, 97.3% branches |
| mutants | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 18 of 20 (90%) |
| clock insertion, clk | at most 3.5 ns | 3.027 ns at slow, 1.397 ns at fast, in func and shift |
| clock skew | at most 0.6 ns | clk 0.490 ns at slow and 0.303 ns at fast (func and shift); adc_clk 0.094 / 0.045 ns; spi_sclk 0.153 / 0.048 ns |
| SRAM clocks | within 0.2 ns of their channel registers | every SRAM inside its registers' range at slow and fast |
| static IR drop | 3% per rail | 0.36%; power 54.9 mW on the workload |
| starting utilization | 52% | 51.92% (661,665 um² of cells, 4,877 um² of them spares, and 395,908 um² of SRAM at placement), die 2,105 um, core 1,429.44 x 1,425.06 um |
| DRC, LVS | clean, with seal ring and fill | 0 DRC markers (main, density and extra rules), LVS clean |
| signal layers | Metal1 to Metal5 | all 676,511 signal and clock wire segments on Metal1 to Metal5 (own check); the sign-off's `top_layer` item is open, see below |
| TopMetal2 wide-line spacing | 5 um | no violation |
| scan chains, four-state simulation | both chains shift; no control output unknown | 2 x 3,252 flops shift; no X after reset |
| spare cells | islands within reach of every logic cell | 18 islands, 372 cells; farthest logic cell 346.5 um from an island (bound 350 um) |

Power by group on the sustained workload at typical, from the same run: clock network 24.35 mW, registers 20.28 mW, combinational logic 4.85 mW, SRAMs 0.006 mW (the kit's views carry almost no access energy), pads 5.37 mW (specification, section Power consumption).

## What is open

- Routing `top_layer` (`tool:` row in `signoff/pending`): the locked limit is Metal5 and the check counts the 44 chip ports, which the kit's pad cells put on their TopMetal2 bond pads, so no padded chip can pass it. It was tried again with signoff 1.6d in runs 005 to 018 with the same result. No signal wire is drawn above Metal5 (run 018), and `scripts/check_signal_layers.py`, run by `make own-checks` and seen to fail on a moved segment, stands in.
- Release 2.0's worst setup path is pair 1's read-modify-write path from `write_stored[1]` into its SRAM's `A_DIN[16]`, +0.131 ns at slow, against release 1.1's +0.170 ns on pair 0's. Pair 0's worst `A_DIN` path now has +0.195 ns (runs/017-release-2.0.rst).
- Every spare flop is on `clk`, so a fix in the `adc_clk` or `spi_sclk` domain that needs a flop still needs all layers. The spare flops are free of dont_touch, which the tree builder needs, so a later repair could resize or move them, and the floorplan check accepts any scan master for them. The spare gates' tie nets are dont_touch, so an ECO clears that on the net too. A drive-1 spare reaches 0.595 ns of slew, the SRAM inputs' limit, after 180 to 330 um of wire, so long ECO nets go through the island's `buf_4` (design review, section Release 2.0 review).
- The clock fanout guard repairs after the tree's hold repair, so a split net's new buffer delay is left to the global-route repair. No run has needed a repair yet; the guard was seen to catch and repair a planted 15-sink net (`make clock-fanout-fault`).
- The tree builder's tap buffer `clk_trunk_4` ends about 207 um west of its scripted point in every build since release 1.1, moved by a legalization after the builder. Insertion and skew meet their limits with it.
- The model never sets `IRQ_STATUS.FIFO_SLIP`, its `FIFO_SLIPS` has an underflow field that the RTL and the interface lack, and it counts FIFO overflows without the two-flop crossing. No generated case reaches these. The bench does not check `alt_irq` cycle by cycle or a limit write near frame cycle 4,090 with `GAIN_AUTO` set (design review, sections Release 1.2 review and Release 2.0 review).
- The pair channels' logic is placed by the timing-driven placer, mostly at the mouths of the channels east of the SRAM column, not inside them. Placement regions per channel were tried (runs/006-new-flow.rst) and overflowed the global route by 1,600 to 2,400; the misses they were meant to fix came from the ripple-mapped adder instead.
- The SRAMs could not share a clock leaf with their gated channel flops; the balancing step keeps each SRAM clock inside its channel registers' latency range instead (checked by `scripts/sram_clock.tcl`). Metal5 carries signals over the SRAMs.
- Four surviving mutants are equivalent at the pins, and the bench cannot reach them without probing inside the design, which the bench rules forbid: the scan_out AND's test_mode input (its other input is tied low until the chains are stitched), the dump-chain gate held open (it only shifts invalid stages), the tracking lanes' sample register reset (its first use falls in windows the loop ignores), and an abandoned track block's writes (overwritten or outside the next sweep's range).
- The control draw of the mutant check kills 18 of 20. Mutant 105 drops the squaring unit's reservation for the early tracking lane; a trace of all twelve runs found no lag value ever waiting in that cycle, because the lanes' dumps are timed from the frame counter, so the reservation is redundant and the mutant equivalent in every reachable state. Mutant 112 is equivalent as before (design review, section Testbench weaknesses).
- The tracking lanes compute what lag lanes m-1 to m+1 compute (about 1,200 cells); the plan requires them. The skid buffer never holds more than two entries.
- The Liberty models of the hand-off cover the functional mode only (see the integration notes).
- `make own-checks-faults` was not run again on release 1.1's layout; it ran on release 1.2's ECO layout (runs 015 and 016) and on release 2.0's (run 018).
- RTL freeze: commit 2b46878, `LAGS` = 24. Changes since, each with its reason in the specification (section Sizes and margins): the loop gains' reset values, 19 and 21, after the nominal echo lost lock with 12 and 18 (bench case `defaults_nominal`), and release 1.2's overrange count and interrupt, in the RTL since release 2.0 (interface specification, section Overrange count).

## Using the repository

Tools on the machine: OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.

    bash .ci/run              # the test command: function checks, flow through placement, early sign-off, floorplan targets with the spares
    make signoff              # the layout from a clean build/, its sign-off, our own checks and their planted faults
    make own-checks           # clock insertion and skew, flat timing, SRAM clocks, worst paths, floorplan and spares, signal layers, TopMetal2, scan shift, four-state
    make own-checks-faults    # each own check once on a planted fault
    make check-faults         # the flow's gates and the floorplan check, each once on a planted fault in the placed database
    make clock-fanout-fault   # the clock fanout guard on a planted 15-sink clock net
    make handoff              # hand-off views and acceptance tables, the spare cell table among them
    make handoff-check        # reads the views back as a user would; handoff-check-faults sees it fail
    make picture-spares       # picture of the signed-off layout with the spare cells in red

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
