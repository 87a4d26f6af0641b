# freesia-ralt

freesia-ralt is the baseband processor of a pseudo-noise radar altimeter in IHP SG13G2 at 137.5 MHz. It drives the transmitter with a 1,023-chip code at 34.375 Mchip/s, reads a dual 10-bit ADC at two complex samples per chip, correlates the echo in a bank of lag lanes at half-chip spacing, accumulates a 1,024-bin delay profile in eight 256x32 SRAMs, finds the earliest ground return and tracks it with a second-order code-delay loop. The chip is one flat level, `freesia_ralt`, with a 64-pad ring for a 64-lead QFN.

Status: **not signed off. SIGNOFF OPEN, whose one open item is a `tool:` row. Release 2.1 is the current release.** Release 2.1 holds `alt_irq` low for 8 core cycles after every write to `IRQ_STATUS`, so an edge-triggered host sees a new edge for an event that is still pending, and reads 0x02 in `ID[7:0]` (interface specification, section Interrupt re-arm). It is a metal-only ECO on release 2.0's layout, made from 17 of its spare cells with no cell added, removed, moved or resized (specification, section Release 2.1 ECO; runs/020-release-2.1.rst). Run 021, `make signoff` from an empty `build/` in a fresh clone at commit fa1b4ba, built release 2.0 again, signed it off, built the ECO on it and signed that off, in one run. Both sign-offs give SIGNOFF OPEN with only the routing check's `top_layer` item open, which counts the chip's ports on the kit's TopMetal2 bond pads, with our own signal-layer check standing in. The ECO's sign-off passes 29 checks, among them `frozen` (ports, base layers, pins, pin order, outline and clock tree as in release 2.0), its goals (0 cells added, removed, moved or resized; 37 nets rerouted against 58), setup and hold in both modes at all three corners (setup +0.131 ns at slow, hold +0.057 ns at fast), electrical limits, antenna, DRC with seal ring and fill, LVS, IR drop, equivalence with the resynthesized patched RTL, gate-level simulation, coverage and mutants (26 of 30, 18 of 20). Our own checks and their planted faults pass on both layouts. **Release 2.1** is commit fa1b4ba. Its release run (`signoff run signoff/freesia_ralt_eco.toml --release`, on run 021's ECO layout in the same clone) passes 30 checks, `lock` and `record` among them, and fails only the routing `top_layer` item, because the release bars fail every open item, as for the earlier releases. Later commits add the corrected ECO report scripts, the spare table's use column, the hand-off tables of the ECO layout, `runs/signoff.csv` as run 021's `--record` wrote it, the pending rows' retry text and the records.

![Layout of release 2.1, the claimed spare cells in red and the ECO's nets in amber](runs/021-eco.png)

## Releases

| release | commit | layout | starting utilization | release run |
|---|---|---|---|---|
| 2.1 | fa1b4ba | run 021 (`make signoff` at fa1b4ba): release 2.0 rebuilt, then the metal-only ECO | release 2.0's, 51.92% | SIGNOFF FAIL, 30 passed, failed only the `top_layer` item (runs/020-release-2.1.rst) |
| 2.0 | 59968e7 | run 018 (`make signoff` at 59968e7), rebuilt identically by runs 019 and 021 | 51.92% with the spares | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/017-release-2.0.rst) |
| 1.2 | eb4deb1 | run 015's ECO on release 1.1's database, rebuilt identically by run 016 | release 1.1's floorplan, 51.95% | SIGNOFF FAIL, 30 passed, failed only the `top_layer` item (runs/014-release-1.2.rst) |
| 1.1 | ded2ac4 | run 012 (`make signoff` at ce25150) | 51.95% | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/012-release-1.1.rst) |
| 1.0 | 6e16f1f | run 008 (`make signoff` at 62def9d) | 52.2% (missed) | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/008-signoff.rst) |

Each release rebuilds from its own commit with an empty `build/`: `git checkout fa1b4ba` (2.1), `59968e7` (2.0), `eb4deb1` (1.2), `ded2ac4` (1.1) or `6e16f1f` (1.0), then `make signoff`. At release 2.1's commit, `make signoff` builds release 2.0's database from the sources at the head, signs it off, applies `eco/rearm.patch` to a copy of the sources for the equivalence and function checks, builds the ECO from `eco/map.txt` on the database, and signs that off; `make eco-handoff` then builds its views. Release 2.0's database comes out the same at both commits (runs 019 and 021 against run 018). At release 1.2's commit, `make signoff` builds release 1.1's database and then release 1.2's ECO on it in the same way (run 016). The bench is not locked, so the earlier releases still pass the `lock` check at their own commits.

## Targets and results

Every figure in this table comes from run 021: `make signoff` from an empty `build/` in a fresh clone at commit fa1b4ba. It built release 2.0 from synthesis to the filled GDS (DEF identical to run 018's), signed it off (SIGNOFF OPEN, 28 passed, only `top_layer`) and ran our own checks and their planted faults on it, then built the ECO and ran the ECO's whole sign-off (`signoff run signoff/freesia_ralt_eco.toml --record`), our own checks and their planted faults on the ECO layout. The figures are those of the release 2.1 layout; release 2.0's are the same where the ECO does not change them (runs/020-release-2.1.rst has both). CI (`.ci/run`, empty HOME, fresh clone) passed at commits a984353 and 8e83b3e in 735 and 678 s, with the function checks of the patched copy added. `make eco-handoff`, `make eco-handoff-check` and `make eco-handoff-check-faults` (5 of 5 damaged views caught) ran on run 021's ECO layout with its sign-off parasitics and passed, and `doc/handoff_*.rst` are its tables.

| target | limit | result, run 021 (release 2.1 layout) |
|---|---|---|
| metal-only change | no cell added, removed, moved or resized; ports, base layers, pins, pin order, outline and clock tree frozen | `frozen` 6 of 6; 0 cells added, removed, moved and resized; 37 nets rerouted against the bound of 58 set from the map before the first ECO run |
| core clock, func | 137.5 MHz, no negative slack at any corner | setup +0.131 ns at slow (unchanged by the ECO), +2.808 ns at typical, +4.304 ns at fast; hold +0.080 ns at fast, +0.162 ns at typical and at slow |
| scan shift, 25 MHz | no negative slack | setup +12.560 ns at slow; hold +0.057 ns at fast, +0.114 ns at typical, +0.162 ns at slow |
| ECO's new paths | no negative slack | setup +2.824 ns at slow, hold +0.280 ns at fast in func and shift; tapped nets at most 0.881 ns of slew at slow |
| electrical, antenna | no violation | slew, capacitance, fanout and antenna pass; every clock net at most 8 sinks |
| lag count and cells | about 32,000 cells | `LAGS` = 24; 33,707 logic cells (the sign-off's count; 33,997 at RTL freeze) |
| sustained workload | at most 4,101 cycles a period | 4,094 |
| testbench, coverage, gate-level | every run passes; 90% lines and branches | 12 of 12 runs on the patched RTL and on both netlists, `alt_irq` against the model in every cycle of the model cases; 99.7% lines, 97.3% branches |
| equivalence | the layout against the resynthesized patched RTL | passes, the three spare flops matched to the hold counter under their own names |
| mutants | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 18 of 20 (90%) on the patched RTL |
| clock insertion, clk | at most 3.5 ns | 3.026 ns at slow (release 2.0: 3.027), 1.397 ns at fast, in func and shift |
| clock skew | at most 0.6 ns | clk 0.490 ns at slow and 0.303 ns at fast (func and shift); adc_clk 0.094 / 0.045 ns; spi_sclk 0.153 / 0.048 ns |
| SRAM clocks | within 0.2 ns of their channel registers | every SRAM inside its registers' range at slow and fast |
| static IR drop | 3% per rail | 0.36%; power 54.9 mW on the workload |
| starting utilization | 52% | release 2.0's 51.92% (661,665 um² of cells, 4,877 um² of them spares, and 395,908 um² of SRAM at placement), die 2,105 um, core 1,429.44 x 1,425.06 um |
| DRC, LVS | clean, with seal ring and fill | 0 DRC markers (main, density and extra rules), LVS clean |
| signal layers | Metal1 to Metal5 | all 676,694 signal and clock wire segments on Metal1 to Metal5 (own check); the sign-off's `top_layer` item is open, see below |
| TopMetal2 wide-line spacing | 5 um | no violation |
| scan chains, four-state simulation | both chains shift; no control output unknown | 2 x 3,252 flops shift, the three claimed flops among them; no X after reset |
| spare cells | islands within reach of every logic cell | 18 islands, 372 cells, 17 claimed by release 2.1 (15 in `main_1_0`, 2 in `main_2_0`); farthest logic cell 346.5 um from an island (bound 350 um) |

Power by group on the sustained workload at typical, from the same run: clock network 24.36 mW, registers 20.28 mW, combinational logic 4.85 mW, SRAMs 0.006 mW (the kit's views carry almost no access energy), pads 5.37 mW (specification, section Power consumption).

## What is open

- Routing `top_layer` (`tool:` rows in `signoff/pending`, one for release 2.0's configuration and one for the ECO's): the locked limit is Metal5 and the check counts the 44 chip ports, which the kit's pad cells put on their TopMetal2 bond pads, so no padded chip can pass it. It was tried again with signoff 1.6d in runs 005 to 021, the latest at commit fa1b4ba (run 021, both configurations), with the same 44 ports. No signal wire is drawn above Metal5, and `scripts/check_signal_layers.py`, run by `make own-checks` and `make eco-own-checks` and seen to fail on a moved segment, stands in.
- The worst setup path is still pair 1's read-modify-write path from `write_stored[1]` into its SRAM's `A_DIN[16]`, +0.131 ns at slow, which the ECO does not touch. Pair 0's worst `A_DIN` path has +0.195 ns (runs/017-release-2.0.rst).
- Release 2.1's sources are release 2.0's plus `eco/rearm.patch`: the bench, model and cases at the head are release 2.0's, and `make ci-eco` (in CI) runs the function checks on the patched copy. The bench compares `alt_irq` with the model in every cycle of the model cases, but leaves open the cycles in which the specification bounds an event without fixing it, and the SPI latency of the case variants. The directed runs have no model; a pin monitor and the `spi_regs` run check the hold there (design review, section Release 2.1 review).
- The hold counter's reset value is not visible at the pins (a count reset to 7 passed the bench), since no bit can be set and enabled within 7 cycles of reset. Only the equivalence check covers it. At the nominal clocks two SPI writes are about 280 core cycles apart, so the bench stops `clk` to put a second write inside a hold.
- Mutant 105 of release 2.0 (106 in the patched draw) stays a survivor: an assertion in the patched square unit checks in every run that no lag value waits in the early lane's slot, and fails when the lanes dump two cycles early, but it cannot fire on the mutant, which differs from the design only where the assertion would fire. Mutant 112 is equivalent as before. Control draw 18 of 20, whole design 26 of 30, on release 2.0 and on the patched design.
- Four surviving mutants of the whole-design draw are equivalent at the pins, and the bench cannot reach them without probing inside the design, which the bench rules forbid: the scan_out AND's test_mode input, the dump-chain gate held open, the tracking lanes' sample register reset, and an abandoned track block's writes.
- Release 2.0 has 18 nets over the flow's 1.0 ns data transition target on its sign-off parasitics (the worst 2.42 ns); the sign-off checks the kit's limit of 2.5 ns. The ECO touches none of them, and its tapped nets are at most 0.881 ns.
- Spare cells: 277 gates and flops stay free after release 2.1. Every spare flop is on `clk`, so a fix in the `adc_clk` or `spi_sclk` domain that needs a flop still needs all layers. The spare flops are free of dont_touch, which the tree builder needs. The island nearest the register logic, `main_1_0`, keeps only an inverter pair, a `buf_4`, a `nand2` and a `nor2`; the next fix there reaches to `main_0_0` or `main_2_0`, 300 um or more away.
- The ECO was judged on its routed and extracted result, not at its global route, because the incremental global route covers only the 29 touched nets and the whole route step takes 3 minutes (runs/020-release-2.1.rst).
- The clock fanout guard repairs after the tree's hold repair, so a split net's new buffer delay is left to the global-route repair. No run has needed a repair yet; the guard was seen to catch and repair a planted 15-sink net (`make clock-fanout-fault`).
- The tree builder's tap buffer `clk_trunk_4` ends about 207 um west of its scripted point in every build since release 1.1, moved by a legalization after the builder. Insertion and skew meet their limits with it.
- The interface specification says that `FIFO_SLIP` is set whenever a slip counter counts; the RTL also sets it for a slip at a saturated count, and the specification now says so (section Slip counters). Two FIFO overflows between the same two `clk` edges count as one, which takes an `adc_clk` at more than twice its nominal rate.
- The pair channels' logic is placed by the timing-driven placer, mostly at the mouths of the channels east of the SRAM column, not inside them. Placement regions per channel were tried (runs/006-new-flow.rst) and overflowed the global route.
- The SRAMs could not share a clock leaf with their gated channel flops; the balancing step keeps each SRAM clock inside its channel registers' latency range instead (checked by `scripts/sram_clock.tcl`). Metal5 carries signals over the SRAMs.
- The tracking lanes compute what lag lanes m-1 to m+1 compute (about 1,200 cells); the plan requires them. The skid buffer never holds more than two entries.
- The Liberty models of the hand-off cover the functional mode only, and no scan capture cycle has been simulated (see the integration notes).
- `make own-checks-faults` was not run again on release 1.1's layout; it ran on release 1.2's ECO layout (runs 015 and 016), on release 2.0's (runs 018 and 021) and on release 2.1's (run 021).
- RTL freeze: commit 2b46878, `LAGS` = 24. Changes since, each with its reason in the specification (section Sizes and margins): the loop gains' reset values, release 1.2's overrange count and interrupt (in the RTL since release 2.0), and release 2.1's interrupt re-arm and `ID` revision (in `eco/rearm.patch`).

## Using the repository

Tools on the machine: OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.

    bash .ci/run              # the test command: function checks on the head and on the release 2.1 copy, flow through placement, early sign-off, floorplan targets with the spares
    make signoff              # release 2.0's layout from a clean build/ and the release 2.1 ECO on it, each with its sign-off, our own checks and their planted faults
    make eco-map              # the ECO map's tables (doc/eco_map.rst) and its logic check, on release 2.0's layout
    make eco-layout           # the metal-only ECO of eco/map.txt on release 2.0's layout (build/eco)
    make eco-own-checks       # our own checks on the ECO layout; eco-own-checks-faults sees each fail once
    make eco-handoff          # hand-off views of the ECO layout; eco-handoff-check and eco-handoff-check-faults read them back
    make own-checks           # clock insertion and skew, flat timing, SRAM clocks, worst paths, floorplan and spares, signal layers, TopMetal2, scan shift, four-state
    make own-checks-faults    # each own check once on a planted fault
    make check-faults         # the flow's gates and the floorplan check, each once on a planted fault in the placed database
    make clock-fanout-fault   # the clock fanout guard on a planted 15-sink clock net
    make handoff              # hand-off views of release 2.0's layout; handoff-check and handoff-check-faults as above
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
