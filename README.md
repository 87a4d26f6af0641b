# freesia-ralt

freesia-ralt is the baseband processor of a pseudo-noise radar altimeter in IHP SG13G2 at 137.5 MHz. It drives the transmitter with a 1,023-chip code at 34.375 Mchip/s, reads a dual 10-bit ADC at two complex samples per chip, correlates the echo in a bank of lag lanes at half-chip spacing, accumulates a 1,024-bin delay profile in eight 256x32 SRAMs, finds the earliest ground return and tracks it with a second-order code-delay loop. The chip is one flat level, `freesia_ralt`, with a 64-pad ring for a 64-lead QFN.

Status: **not signed off. SIGNOFF OPEN, whose one open item is a `tool:` row. Release 3.0 is the current release.** Release 3.0 is a full-layer respin in release 2.1's outline with release 2.1's function, and it takes 41.15 mW on the sustained workload against release 2.1's 54.86 mW, 10.85 mW of it in the clock network against 24.36 mW (specification, section Power consumption; runs/022-release-3.0.rst). The clock tree builder's buffers, all `buf_16` before, are sized to their loads. Run 024, `make signoff` from an empty `build/` in a fresh clone at commit 2522809, built it from synthesis to the filled GDS in one run and gave SIGNOFF OPEN: 28 checks pass, both power goals among them (`power_mw` at most 44.0 and `clock_power_mw` at most 16.0, set in `signoff/freesia_ralt.toml` before the first run that changed power), and only the routing check's `top_layer` item is open, which counts the chip's ports on the kit's TopMetal2 bond pads, with our own signal-layer check standing in. Our own checks, the new scan capture run among them, the power split and their planted faults pass on the release 3.0 layout. **Release 3.0** is commit 2522809. Its release run (`signoff run signoff/freesia_ralt.toml --release`, on run 024's layout in the same clone) passes 29 checks, `lock`, `goals` and `record` among them, and fails only the routing `top_layer` item, because the release bars fail every open item, as for the earlier releases. The head adds clock gates for 883 rarely loaded flops: run 027 built them at 36.68 mW and fails the sign-off's clock slew limit on one net (What is open), so they are not in release 3.0. Later commits add the layout picture generator, the hand-off tables of the release 3.0 layout, the pending row's retry text and the records.

![Layout of release 3.0, its 18 clock gates in red](runs/024-gates.png)

## Releases

| release | commit | layout | starting utilization | release run |
|---|---|---|---|---|
| 3.0 | 2522809 | run 024 (`make signoff` at 2522809) | 51.90% with the spares | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/022-release-3.0.rst) |
| 2.1 | fa1b4ba | run 021 (`make signoff` at fa1b4ba): release 2.0 rebuilt, then the metal-only ECO | release 2.0's, 51.92% | SIGNOFF FAIL, 30 passed, failed only the `top_layer` item (runs/020-release-2.1.rst) |
| 2.0 | 59968e7 | run 018 (`make signoff` at 59968e7), rebuilt identically by runs 019 and 021 | 51.92% with the spares | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/017-release-2.0.rst) |
| 1.2 | eb4deb1 | run 015's ECO on release 1.1's database, rebuilt identically by run 016 | release 1.1's floorplan, 51.95% | SIGNOFF FAIL, 30 passed, failed only the `top_layer` item (runs/014-release-1.2.rst) |
| 1.1 | ded2ac4 | run 012 (`make signoff` at ce25150) | 51.95% | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/012-release-1.1.rst) |
| 1.0 | 6e16f1f | run 008 (`make signoff` at 62def9d) | 52.2% (missed) | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/008-signoff.rst) |

Each release rebuilds from its own commit with an empty `build/`: `git checkout 2522809` (3.0), `fa1b4ba` (2.1), `59968e7` (2.0), `eb4deb1` (1.2), `ded2ac4` (1.1) or `6e16f1f` (1.0), then `make signoff`. Since release 3.0 the testbench and its cases, with their generator, are locked with the specification's limits, so `signoff lock` and the `lock` check fail at the commits of releases 2.1 to 1.0, whose benches are the earlier ones. Such a rebuild is judged without the lock: its `make signoff` ends in SIGNOFF FAIL on `lock`, and the rest of its verdict is read from the other checks, or `signoff run` is given `--only` with every group but `lock`. No earlier release has been rebuilt since the lock. At release 2.1's commit, `make signoff` builds release 2.0's database from the sources of that commit, signs it off, applies `eco/rearm.patch` to a copy of the sources, builds the ECO from `eco/map.txt` on the database and signs that off, and `make eco-handoff` then builds its views. At release 1.2's commit, `make signoff` builds release 1.1's database and then release 1.2's ECO on it in the same way (run 016).

## Targets and results

Every figure in this table comes from run 024: `make signoff` from an empty `build/` in a fresh clone at commit 2522809, which built release 3.0 from synthesis to the filled GDS, ran the whole sign-off (`signoff run signoff/freesia_ralt.toml --record`), our own checks and their planted faults, and the power split. CI (`.ci/run`, empty HOME, fresh clone) passed at commit 3cbfb89 in 530 s and at f9f74a1 in 510 s, both with the clock gates of the head. `make handoff`, `make handoff-check` and `make handoff-check-faults` (5 of 5 damaged views caught) ran on run 024's layout with its sign-off parasitics and passed, and `doc/handoff_*.rst` are its tables. Run 021 is release 2.1, and runs/022-release-3.0.rst compares the two.

| target | limit | result, run 024 (release 3.0) |
|---|---|---|
| power on the sustained workload | at most 44.0 mW, of it at most 16.0 mW in the clock network (goals of release 3.0) | 41.15 mW (release 2.1: 54.86), clock network 10.85 mW (24.36), registers 20.07 mW (20.28), combinational logic 4.86 mW (4.85), pads 5.36 mW (5.37), SRAMs 0.006 mW |
| core clock, func | 137.5 MHz, no negative slack at any corner | setup +0.120 ns at slow, +2.749 ns at typical, +4.260 ns at fast; hold +0.053 ns at fast, +0.123 ns at typical, +0.204 ns at slow |
| scan shift, 25 MHz | no negative slack | setup +12.318 ns at slow; hold +0.046 ns at fast, +0.083 ns at typical, +0.121 ns at slow |
| electrical, antenna | no violation | slew, capacitance, fanout and antenna pass; every clock net at most 8 sinks |
| lag count and cells | about 32,000 cells | `LAGS` = 24; 33,707 logic cells (the sign-off's count; 33,997 at RTL freeze) |
| sustained workload | at most 4,101 cycles a period | 4,094 |
| testbench, coverage, gate-level | every run passes; 90% lines and branches | 12 of 12 runs of the locked bench on the RTL and on both netlists; 99.7% lines, 97.3% branches |
| equivalence | the layout against the RTL | passes |
| mutants | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 18 of 20 (90%) |
| clock insertion, clk | at most 3.5 ns | 3.190 ns at slow (release 2.1: 3.026), 1.390 ns at fast, in func and shift (own check) |
| clock skew | at most 0.6 ns | clk 0.559 ns at slow and 0.290 ns at fast (func and shift); adc_clk 0.148 / 0.052 ns; spi_sclk 0.308 / 0.131 ns (own check); clock pin slew at most 131 ps at typical (sign-off, limit 150) |
| SRAM clocks | within 0.2 ns of their channel registers | every SRAM inside its registers' range at slow and fast |
| static IR drop | 3% per rail | 0.30%; power 41.15 mW on the workload |
| starting utilization | 52% | 51.90% with all 18 spare islands (661,258 um² of cells, 4,877 um² of them spares, and 395,908 um² of SRAM at placement), die 2,105 um, core 1,429.44 x 1,425.06 um |
| DRC, LVS | clean, with seal ring and fill | 0 DRC markers (main, density and extra rules), LVS clean |
| signal layers | Metal1 to Metal5 | all 673,148 signal and clock wire segments on Metal1 to Metal5 (own check); the sign-off's `top_layer` item is open, see below |
| TopMetal2 wide-line spacing | 5 um | no violation |
| scan chains, capture, four-state simulation | both chains shift; capture matches the netlist; no control output unknown | 3,254 and 3,253 flops shift; 16 capture patterns match the netlist on all 6,507 chain flops; no X after reset |
| spare cells | islands within reach of every logic cell | 18 islands, 372 cells, all free; farthest logic cell 346.3 um from an island (bound 350 um) |

Worst setup path: pair 2's `write_power[0]` into its second SRAM's data pins, +0.120 ns at slow, captured by the SRAM clock. Release 2.1's worst path, pair 1's write data into `A_DIN[16]` at +0.131 ns, is not among the five worst here, since the respin places the pair logic anew.

## What is open

- Routing `top_layer` (`tool:` row in `signoff/pending`): the locked limit is Metal5 and the check counts the 44 chip ports, which the kit's pad cells put on their TopMetal2 bond pads, so no padded chip can pass it. It was tried again with signoff 1.6d in runs 005 to 027, the latest at commits 2522809 (run 024 and its release run) and 3cbfb89 (run 027), with the same 44 ports. No signal wire is drawn above Metal5, and `scripts/check_signal_layers.py`, run by `make own-checks` and seen to fail on a moved segment, stands in.
- `ID` reads 0x5241_1802 in releases 2.1 and 3.0, since `ID[7:0]` is the register map's revision and the locked bench fixes it. A host can't tell the two apart by any register; a test program tells them apart by the scan chains (integration notes, section Changes from release 2.1).
- The testbench and its cases are locked since release 3.0, so `make signoff` at the commits of releases 2.1 to 1.0 fails `lock` (Releases above). No earlier release has been rebuilt since.
- The baseline (run 022, the folded design with release 2.1's flow) took 55.78 mW, 1.7% above release 2.1's 54.86 mW, more than the 1% the plan allows. The split puts 0.83 mW of the difference in hold buffers (1,248 against 664) and 0.13 mW in the tree builder's dummy loads. Why the new placement needed so many more hold buffers was not traced; run 024, with the sized tree, needed 680.
- The global route stage of the head repairs outside the router's incremental mode and routes the design again, and its setup repair removes no buffer (release 3.0's stage removes no buffer but still repairs incrementally). The incremental router failed with GRT-0228 after a buffer removal (run 023) and took over 40 minutes in `repair_design` with the added gates (run 025); neither cause inside the router was found. The stage's hold margin is then about 0 on the new routes, and the routed ECO rounds repair hold as before.
- The ECO rounds release the SRAM input buffers' dont_touch before hold repair, after a hold repair stopped on one (RSZ-3009, run 026). Release 3.0 was built before that change.
- The head's clock gates (23 of them, 883 flops, commit 0651f2a) are not in release 3.0. Run 027 built them at 36.68 mW, 4.47 mW below run 024, and failed three checks: the sign-off's clocks check (9 clock pins at 302 ps of slew at typical against 150 ps, all on `clknet_6_0__leaf_clk_trunk_net_4_regs`, one `buf_16` driving the column's spare flops, `alt_irq`'s flop and a leaf buffer about 800 um apart), its parasitics check (the spare tie net `spare_main_1_0_low_4` left partly unrouted) and our own clk skew check (0.754 ns at slow, from the clock fanout guard's buffers on the sequencer's commit gate after the balancing step). Each needs a fix in the flow and a new run before a release with the gates. The head's tree stage now splits a clock net that misses the leaf slew target even from a `buf_16`, runs the fanout guard ahead of the balancing step as well, and balances the groups to 0.1 ns instead of 0.2 ns; on run 027's placement that gives the slow net 0.061 ns and clk skew 0.530 ns at the tree stage (0.720 before), for 0.4 mW more clock power on the stage's estimate. Run 028 builds the head with these changes; it has not finished, and the tie net's open is not addressed.
- The clock fanout guard repairs after the tree's hold repair and after the balancing step. In release 3.0's tree it found nothing to split; in run 027 it split three gated roots of 16 sinks and so broke the skew (above). It was seen to catch a planted 15-sink net (`make clock-fanout-fault`).
- In the head, six of the new gates (the offset unit's two estimates and its sample register, the replica's half-chip counter and its three tap groups) load in half the cycles, at the edge of the rule for a gate; the estimate gave them about 0.3 mW together. The capture FIFO's 336 words on `adc_clk` stay on a free clock, since a gate there would need the scan enable synchronized into `adc_clk`.
- The stage-level power estimate (`scripts/power_estimate.tcl`) can't see clock gating: it takes the clock pins' activity from the earlier sign-off's simulation, so the gates were judged by the sign-off's figure alone.
- The scan capture run is a zero-delay simulation. The bench's cell models and the reference both come from the kit's typical Liberty functions, so a wrong function there would fool both. It never reads a gate's test pin at the capture edge, the SRAMs' read data come from the simulation, output pins are not compared, and the four synchronizer flops off the chains are left out. Each register-group gate is open in at least one pattern and closed in another.
- The offset unit's two subtractions keep their Brent-Kung trees by their line numbers in `rtl/ralt_offset.sv` (`flow/settings/synthesis.tcl`); an edit above them must keep the lines, as a comment in the RTL says.
- Mutants: release 3.0's RTL is release 2.1's patched RTL, and its draw gives 26 of 30 and 18 of 20 as before. Mutant 106 (105 in release 2.0's draw) stays a survivor: an assertion in the square unit fails when the lanes dump two cycles early, but cannot fire on the mutant, which differs only where the assertion would fire. Mutant 112 and four whole-design survivors (the scan_out AND's test_mode input, the dump-chain gate held open, the tracking lanes' sample register reset, an abandoned track block's writes) are equivalent at the pins, and the bench may not probe inside the design. With the head's clock gates the draw changes: it gives 26 of 30 and 18 of 20 too, and a new survivor inverts the test enable of the lock monitor's gate, which the registers' own enables hide at the pins.
- The Liberty models of the hand-off cover the functional mode only.
- Spare cells: all 372 are free. Every spare flop is on `clk`, so a fix in the `adc_clk` or `spi_sclk` domain that needs a flop still needs all layers.
- The tree builder's tap buffer `clk_trunk_4` ends about 207 um west of its scripted point in every build since release 1.1, moved by a legalization after the builder. Insertion and skew meet their limits with it.
- Two FIFO overflows between the same two `clk` edges count as one, which takes an `adc_clk` at more than twice its nominal rate.
- The pair channels' logic is placed by the timing-driven placer, mostly at the mouths of the channels east of the SRAM column, not inside them. Placement regions per channel were tried (runs/006-new-flow.rst) and overflowed the global route.
- The SRAMs could not share a clock leaf with their gated channel flops; the balancing step keeps each SRAM clock inside its channel registers' latency range instead (checked by `scripts/sram_clock.tcl`). Metal5 carries signals over the SRAMs.
- The tracking lanes compute what lag lanes m-1 to m+1 compute (about 1,200 cells); the plan requires them. The skid buffer never holds more than two entries.
- RTL freeze: commit 2b46878, `LAGS` = 24. Changes since, each with its reason in the specification (section Sizes and margins): the loop gains' reset values, release 1.2's overrange count and interrupt, release 2.1's interrupt re-arm and `ID` revision, and the head's clock gates (not in release 3.0).

## Using the repository

Tools on the machine: OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.

    bash .ci/run              # the test command: function checks (lock, design, bench, coverage, mutants), flow through placement, early sign-off, floorplan targets with the spares
    make signoff              # the layout from a clean build/, its sign-off, our own checks and their planted faults, and the power split
    make own-checks           # clock insertion and skew, flat timing, SRAM clocks, worst paths, floorplan and spares, signal layers, TopMetal2, scan shift, scan capture, four-state
    make own-checks-faults    # each own check once on a planted fault
    make power-split          # a sign-off run's power in the power check's groups, by clock network part, unit and gate; power-split-faults sees it fail
    make scan-capture         # the scan capture run alone; scan-capture-fault plants its three faults
    make check-faults         # the flow's gates and the floorplan check, each once on a planted fault in the placed database
    make clock-fanout-fault   # the clock fanout guard on a planted 15-sink clock net
    make handoff              # hand-off views of the signed-off layout; handoff-check reads them back and handoff-check-faults sees it fail
    make picture-gates        # picture of the signed-off layout with the clock gates in red
    make picture-spares       # picture of the signed-off layout with the spare cells in red

`make signoff` removes `build/flow` and rebuilds it; each stage reruns only when the content of its inputs changed (`flow/stage.sh`). Every view in `build/handoff` is made from committed files by `make signoff` followed by `make handoff`. `build/` holds every result and may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `freesia_ralt` is the chip top |
| tb/ | top-level testbench (locked with the limits), scan shift, scan capture and four-state benches |
| model/ | bit-exact reference model |
| tests/cases/ | generated test inputs and expected results, with their generator |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow library, settings and the hand-off rules |
| scripts/ | our own checks and the hand-off table generators |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures and report excerpts |
