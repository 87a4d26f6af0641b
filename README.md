# freesia-ralt

freesia-ralt is the baseband processor of a pseudo-noise radar altimeter in IHP SG13G2 at 137.5 MHz. It drives the transmitter with a 1,023-chip code at 34.375 Mchip/s, reads a dual 10-bit ADC at two complex samples per chip, correlates the echo in a bank of lag lanes at half-chip spacing, accumulates a 1,024-bin delay profile in eight 256x32 SRAMs, finds the earliest ground return and tracks it with a second-order code-delay loop. The chip is one flat level, `freesia_ralt`, with a 64-pad ring for a 64-lead QFN.

Status: **not signed off. SIGNOFF OPEN, whose one open item is a `tool:` row, and one of our own checks fails by 0.7 um (a spare tie cell). Release 4.1 is the current release.** Release 4.1 is release 4.0's RTL in a layout with antenna diodes at the SRAM pins (runs/032-sram-diodes.rst). The sign-off's antenna check and the router's passed release 4.0, but neither sees the metal and gates inside an SRAM, and our GDS antenna check, which does, found three gates inside pair 1's SRAM b over the ratio of 200 (up to 239.4 on Metal4). Every SRAM input that logic drives and every flop input on an SRAM output now has its own diode beside the pin, placed before the nets are routed again at global route, and each ECO round gives a diode to every gate pin within 10% of its antenna limit. Run 034 built that layout, and the whole sign-off on it gave SIGNOFF OPEN: 28 checks pass, the power goals among them (`power_mw` at most 44.0 and `clock_power_mw` at most 16.0), and only the routing check's `top_layer` item is open, which counts the chip's ports on the kit's TopMetal2 bond pads, with our own signal-layer check standing in. Our GDS antenna check finds no gate over the limit on it. Our other own checks, the scan capture run among them, the power split and their planted faults pass on the release 4.1 layout, all but the floorplan check of the final layout, on which one spare tie cell lies 40.7 um from its island's point against the 40 um radius, as in release 4.0 (What is open). The testbench's `lock_loss` run now reads `NCO_RATE` in every period, which catches a sequencer that keeps the loop's rate when it leaves track. **Release 4.1** is commit 1b0892c. Its release run (`signoff run signoff/freesia_ralt.toml --release -j 4`, on run 034's layout in the same clone) passes 29 checks, `lock`, `goals` and `record` among them, and fails only the routing `top_layer` item, because the release bars fail every open item, as for the earlier releases; its DRC leaves out the kit's extra rules deck above 10,000 cells, which the whole run 034 ran and passed. Later commits add the release run's record and a rewrap of the specification's antenna paragraphs.

![Layout of release 4.1, its 615 SRAM pin diodes in red](runs/034-diodes.png)

## Releases

| release | commit | layout | starting utilization | release run |
|---|---|---|---|---|
| 4.1 | 1b0892c | run 034 (the stages of `make signoff`, see below) | 51.90% with the spares | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/032-sram-diodes.rst) |
| 4.0 | c355308 | run 031 (the steps of `make signoff` at c355308) | 51.90% with the spares | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/030-release-4.0.rst) |
| 3.1 | b5445bf | run 029 (`make signoff` at b5445bf) | 51.76% with the spares | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/022-release-3.0.rst) |
| 3.0 | 2522809 | run 024 (`make signoff` at 2522809) | 51.90% with the spares | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/022-release-3.0.rst) |
| 2.1 | fa1b4ba | run 021 (`make signoff` at fa1b4ba): release 2.0 rebuilt, then the metal-only ECO | release 2.0's, 51.92% | SIGNOFF FAIL, 30 passed, failed only the `top_layer` item (runs/020-release-2.1.rst) |
| 2.0 | 59968e7 | run 018 (`make signoff` at 59968e7), rebuilt identically by runs 019 and 021 | 51.92% with the spares | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/017-release-2.0.rst) |
| 1.2 | eb4deb1 | run 015's ECO on release 1.1's database, rebuilt identically by run 016 | release 1.1's floorplan, 51.95% | SIGNOFF FAIL, 30 passed, failed only the `top_layer` item (runs/014-release-1.2.rst) |
| 1.1 | ded2ac4 | run 012 (`make signoff` at ce25150) | 51.95% | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/012-release-1.1.rst) |
| 1.0 | 6e16f1f | run 008 (`make signoff` at 62def9d) | 52.2% (missed) | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/008-signoff.rst) |

Each release rebuilds from its own commit with an empty `build/`: `git checkout 1b0892c` (4.1), `c355308` (4.0), `b5445bf` (3.1), `2522809` (3.0), `fa1b4ba` (2.1), `59968e7` (2.0), `eb4deb1` (1.2), `ded2ac4` (1.1) or `6e16f1f` (1.0), then `make signoff`. `signoff lock` compares the specification's limits alone, which are the same at every release commit, so the lock should pass at each of them; `signoff lock` was run at 59968e7 and fa1b4ba and passed there. The earlier releases' benches are their own. No earlier release has been rebuilt this time. At release 2.1's commit, `make signoff` builds release 2.0's database from the sources of that commit, signs it off, applies `eco/rearm.patch` to a copy of the sources, builds the ECO from `eco/map.txt` on the database and signs that off, and `make eco-handoff` then builds its views. At release 1.2's commit, `make signoff` builds release 1.1's database and then release 1.2's ECO on it in the same way (run 016). Release 4.0 is a full layout from the RTL and needs none of those ECO scripts, which stay at those commits.

Run 034 is the layout of release 4.1, built by the stages of the `signoff` target in three fresh clones. Run 032 ran `make signoff` at f0ba240 from an empty `build/` up to the third ECO round's GDS (its whole sign-off was stopped). Run 033 took run 032's stages up to the clock tree and built global and detailed routing with the flow files of eedb8c7, and run 034 took those and ran the three ECO rounds, the two parasitics runs between them and the whole sign-off at 6452623. `flow/stage.sh` found every stage taken over up to date, since its inputs had the same content, so `make signoff` at the release commit should build the same layout, but it was not run end to end. The whole sign-off ran at 6452623 and the release run at 1b0892c, whose layout inputs are the same. Our own checks ran once the sign-off's parasitics were written; the GDS antenna check ran again after its report path was mended at 9808605.

## Targets and results

Every figure in this table comes from run 034 (release 4.1, layout inputs of 6452623): the whole sign-off (`signoff run signoff/freesia_ralt.toml --record`), our own checks and their planted faults, and the power split. CI (`.ci/run`, empty HOME, fresh clone) passed on the build machine at 1b0892c (release 4.1) in 10 min 41 s, while the release run shared the cores, and at 70f1c76 (release 4.0's sources with the documents of the offset between `ALTITUDE` and the pin delay) in 8 min 43 s. `make handoff`, `make handoff-check` and `make handoff-check-faults` ran on run 034's layout with its sign-off parasitics (both pass, 5 of 5 damaged views caught), and `doc/handoff_*.rst` are its tables.

| target | limit | result, run 034 (release 4.1) |
|---|---|---|
| power on the sustained workload | at most 44.0 mW, of it at most 16.0 mW in the clock network (goals since release 3.0) | 37.48 mW (release 4.0: 37.56), clock network 10.27 mW (10.28), registers 15.67 mW (15.66), combinational logic 6.17 mW (6.25), pads 5.36 mW, SRAMs 0.006 mW |
| core clock, func | 137.5 MHz, no negative slack at any corner | setup +0.049 ns at slow, +2.758 ns at typical, +4.238 ns at fast; hold +0.037 ns at fast, +0.113 ns at typical, +0.186 ns at slow |
| scan shift, 25 MHz | no negative slack | setup +12.092 ns at slow; hold +0.037 ns at fast, +0.084 ns at typical, +0.108 ns at slow |
| electrical, antenna | no violation | slew, capacitance, fanout and antenna pass; every clock net at most 8 sinks; our GDS antenna check, with the SRAMs' own metal and gates, finds no gate over the ratio of 200 (release 4.0: three, up to 239.4) |
| lag count and cells | about 32,000 cells | `LAGS` = 24; 33,231 logic cells (the sign-off's count; 33,997 at RTL freeze) |
| sustained workload | at most 4,101 cycles a period | 4,094 |
| track update | within 12 cycles of the late dump | 12, in the RTL and the model (specification, section Track loop and altitude) |
| testbench, coverage, gate-level | every run passes; 90% lines and branches | 12 of 12 runs on the RTL and on both netlists; 99.7% lines, 97.1% branches |
| equivalence | the layout against the RTL | passes |
| mutants | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 18 of 20 (90%) |
| clock insertion, clk | at most 3.5 ns | 3.353 ns at slow (release 4.0: 3.344), 1.489 ns at fast, in func and shift (own check) |
| clock skew | at most 0.6 ns | clk 0.589 ns at slow and 0.319 ns at fast (func and shift); adc_clk 0.148 / 0.052 ns; spi_sclk 0.182 / 0.062 ns (own check); clock pin slew at most 143.3 ps at typical (sign-off, limit 150) |
| SRAM clocks | within 0.2 ns of their channel registers | every SRAM inside its registers' range at slow and fast |
| static IR drop | 3% per rail | 0.27%; power 37.48 mW on the workload |
| starting utilization | 52% | 51.90% with all 18 spare islands (661,253 um² of cells and 395,908 um² of SRAM at placement), die 2,105 um, core 1,429.44 x 1,425.06 um; the 662 antenna diodes (3,603 um²) come after placement |
| DRC, LVS | clean, with seal ring and fill | 0 DRC markers (main, density and extra rules), LVS clean |
| signal layers | Metal1 to Metal5 | all 684,165 signal and clock wire segments on Metal1 to Metal5 (own check); the sign-off's `top_layer` item is open, see below |
| TopMetal2 wide-line spacing | 5 um | no violation |
| scan chains, capture, four-state simulation | both chains shift; capture matches the netlist; no control output unknown | 3,267 and 3,266 flops shift; 19 capture patterns match the netlist on all 6,533 chain flops; no X after reset |
| spare cells | islands within reach of every logic cell | 18 islands, 372 cells, all free; farthest logic cell 343.8 um from an island (bound 350 um); one tie cell 40.7 um from its island's point (radius 40 um) |

Worst setup path: pair 1's `write_stored[1]` into its SRAM b's `A_DIN[16]`, +0.049 ns at slow (release 4.0's worst, the tracking lanes' `track_valid[2]` into the squarer's `products[63]`, was +0.073 ns). The three ECO rounds took the timer from -0.290 ns, where the second round started on the sign-off's parasitics, to +0.101 ns after the third; the sign-off's extraction read +0.049 ns on the final layout. The worst hold is +0.037 ns at fast in func and shift (release 4.0: +0.030 ns); its path was not traced.

## What is open

- Routing `top_layer` (`tool:` row in `signoff/pending`): the locked limit is Metal5 and the check counts the 44 chip ports, which the kit's pad cells put on their TopMetal2 bond pads, so no padded chip can pass it. It was tried again with signoff 1.6d in runs 005 to 031 (run 031's release run too), once more at commit a695e32 on run 031's layout, and in runs 033 and 034, with the same 44 ports. No signal wire is drawn above Metal5, and `scripts/check_signal_layers.py`, run by `make own-checks` and seen to fail on a moved segment, stands in.
- Our own floorplan check fails on the final layout: the spare tie cell `spare_main_0_3_tie_0` lies 40.7 um from its island's point, 0.7 um beyond the 40 um radius. The legalization of the global route stage moved it; the check passes on the placed database, which CI checks. It still ties its island's spare gates. The spare cells are not locked in that stage, which is the cause to mend.
- Thin margins, each passing: hold +0.037 ns at fast (release 4.0: +0.030), setup +0.049 ns at slow (release 4.0: +0.073), clk skew 0.589 ns at slow against 0.6 (release 4.0: 0.584), and the worst clock pin slew 143.3 ps at typical against 150. The latest clk sinks are the profile pairs' word registers behind the profile's data gate, whose subtree is four levels deep; the balancing step places delay ahead of that gate on placement estimates.
- Run 030, the first layout of the mended RTL (commit 2bf0be3), failed the sign-off's clock slew limit on one spare flop (243.9 ps at typical), our own clk skew check (0.824 ns, the same data gate subtree 0.34 ns later behind two balancing buffers) and the starting utilization (52.03%). Release 4.0 (run 031) differs from it by the trims of the new logic and the replica's Brent-Kung trees, not by a fix aimed at the skew, so the skew margin rests on that placement (runs/030-release-4.0.rst).
- The testbench's twelve runs took 31 to 34 s of simulation together on a quiet machine and 40.0 s while two layouts shared the cores in release 4.0's runs, against the 40 s that the sign-off's guidance asks for. The bench was not timed alone for release 4.1; the `NCO_RATE` reads added to `lock_loss` keep its length of 118,668 cycles.
- The case generator's own check of `defaults_nominal` fails: from an entry a half chip off, the prompt still moves by ±0.31 half chip in periods 9 to 24 against the check's quarter half chip, since the nominal loop rings with a period of 28 periods (specification, section Track loop and altitude). The case is written before the check and its bench run passes; the check is kept as it was.
- `ALTITUDE - 8` is the round-trip delay plus an offset that the chip can't know: `(T - 14) / 2` half chips, where `T` is the time from the `adc_clk` edge that captures a word to its sample's cycle. The offset takes a new value from -0.5 to +0.5 half chip at each start of the capture FIFO, and with a slow or fast `adc_clk` it slides between slips, down to -1.5 or up to +1.5 half chips (about 3.3 m of altitude), so no calibration removes it (specification, section Sizes and margins, Echo latency). The requirements give no accuracy figure for `ALTITUDE`. The bounds come from the FIFO's thresholds and are not measured on the RTL: the bench's `fifo_slip` run checks only that the detector's bin stays within one of its bin at the nominal rate with `adc_clk` 400 ppm slow and fast, and the other runs use one phase of `adc_clk`, whose offset is -0.25 half chip.
- Antenna: the sign-off's antenna check and the router's both pass a layout whose SRAM gates are over the limit, because neither sees the metal and gates inside an SRAM, and the kit's deck counts a driver that only a higher metal joins. Our GDS antenna check (`scripts/check_antenna_gds.sh`, in `make own-checks`) counts them, and it is the only guard. It takes about 15 to 20 minutes at 4 threads. The flow's margin for pins near the limit (10% by the router's count) rests on one net, which the router read at 198.1 and the GDS at 201.9. The tie nets of the SRAMs' constant pins have no diodes, and nothing in the flow but the GDS check holds them under the limit.
- Each ECO round looks for pins near the antenna limit before the router's own repair, so a repair in the last round could leave a pin near the limit unchecked by the flow. In run 034 the last round's repair had nothing to do, and the GDS check is the guard.
- Pair 2's SRAM b `A_DIN[30]` gets a new diode in every ECO round, since the sites within 20 um of the pin are full and each new diode lands about 23 um away. Run 034 has 615 SRAM pin diodes, 7 of them from the rounds.
- `flow/sram_diodes.tcl` and the ECO rounds' diodes at pins near the limit (`flow/eco.tcl`) each create and place their diodes with the same dozen lines, and `missing_sram_diodes` repeats the pin loop of `insert_sram_diodes`. One shared procedure would change the global route stage's inputs and so needs a new layout run, which release 4.1 did not take.
- The sequencer's loop clear at a boundary that enters track cannot be seen at any output: reset, `ABORT` and a return to search all clear the loop first, and no loop register loads in search, so at an entry it rewrites the values that it holds. This is reasoning and a probe over the twelve runs (28 entries, each with the loop already clear), not a proof. The clear at a return to search is tested (the `lock_loss` run reads `NCO_RATE` in every period), but no case enters track again after a loss.
- The reference model refuses a case in which a track entry meets the end of a one-period sweep, which the RTL abandons as the specification says, so no case covers it.
- The directed checks of `FREEZE` after the plan take it in three cycles in search and two in track, not in every cycle of the range; the profile registers around a swap are read in the cycle before the change and the cycle of it.
- The weakest echo's offset in track (specification, loop table) was measured in the model only, over periods 301 to 400 of track with three seeds, at 0.02 to 0.17 half chip beyond the echo with a standard deviation of 0.23 to 0.28, so the 0.24 of the analysis is not confirmed. The prompt loses 27% of its power midway between two half chips, so the lock test's margin on the weakest echo depends on the echo's fraction.
- `ID` reads 0x5241_1802 in releases 2.1, 3.0, 3.1, 4.0 and 4.1, since `ID[7:0]` is the register map's revision. A host can't tell them apart by any register; a test program tells releases 4.0 and 4.1 by their chain lengths (3,267 and 3,266 flops) and releases 3.0 and 3.1 by the captured response of a pattern (integration notes, sections Changes from release 3.1 and Changes from release 3.0). Nothing but the layout tells release 4.1 from 4.0.
- Combinational power is 6.17 mW (release 4.0: 6.25, release 3.1: 5.90, release 3.0: 4.86); release 3.1's hold cells (1,576 cells named `hold*` against 728 insertions in its repair logs) were not reconciled, and those of releases 4.0 and 4.1 were not counted.
- The sign-off's DRC took 2,120 s in run 034 and 1,629 s in run 031, with the extra rules deck in parts (run 029: 3,873 s, run 024: about 1,700 s); a release run leaves the extra rules out above 10,000 cells, as before.
- The global route stage repairs outside the router's incremental mode and routes the design again, and its setup repair removes no buffer. The incremental router failed with GRT-0228 after a buffer removal (run 023) and took over 40 minutes in `repair_design` with the added gates (run 025); neither cause inside the router was found. The stage's hold margin is then about 0 on the new routes, and the routed ECO rounds repair hold as before.
- The ECO rounds release the SRAM input buffers' dont_touch before hold repair, after a hold repair stopped on one (RSZ-3009, run 026).
- The clock fanout guard runs ahead of the balancing step, after the tree's hold repair and after the balancing step. It was seen to catch a planted 15-sink net (`make clock-fanout-fault`).
- Six of the gates (the offset unit's two estimates and its sample register, the replica's half-chip counter and its three tap groups) load in half the cycles, at the edge of the rule for a gate. The capture FIFO's 336 words on `adc_clk` stay on a free clock, since a gate there would need the scan enable synchronized into `adc_clk`. The dither LFSR (17 flops) and the lead flags run on the free clock.
- The stage-level power estimate (`scripts/power_estimate.tcl`) can't see clock gating: it takes the clock pins' activity from the earlier sign-off's simulation.
- The scan capture run is a zero-delay simulation. The bench's cell models and the reference both come from the kit's typical Liberty functions, so a wrong function there would fool both. It never reads a gate's test pin at the capture edge, the SRAMs' read data come from the simulation, output pins are not compared, and the four synchronizer flops off the chains are left out.
- The offset unit's two subtractions keep their Brent-Kung trees by their line numbers in `rtl/ralt_offset.sv` (`flow/settings/synthesis.tcl`, lines 81 and 82); an edit above them must keep the lines, as a comment in the RTL says. Synthesis moves area among units by several hundred um² with any edit (runs/030-release-4.0.rst), so the starting utilization's margin of 0.10% is small against it.
- Mutants: release 4.0's draw gives 26 of 30 and 18 of 20. Whole-design survivors: 1, the tracking lanes' sample register without its reset; 19, the synchronized scan enable inverted at the test pin of the lock monitor's gate, which the registers' own enables hide at the pins; 22, the scan_out AND's `test_mode` input, which only scan mode shows; 24, a track block abandoned at a return to search counted as closed (`close_valid`), whose records go into the accumulating buffer, where the next sweep's first period writes over every bin of its range and bins outside it read as zero, so it is equivalent by that reading, not proved. Control survivors: 103, the square unit's early slot never reserved, which differs only where an assertion would fire; 112, the detector's floor state no longer clearing the multiplier's step count, which is equivalent, since the count is 0 whenever the floor state is entered (read in `rtl/ralt_detector.sv`). No test was added for them.
- The Liberty models of the hand-off cover the functional mode only.
- Spare cells: all 372 are free. Every spare flop is on `clk`, so a fix in the `adc_clk` or `spi_sclk` domain that needs a flop still needs all layers.
- The tree builder's tap buffer `clk_trunk_4` ends about 207 um west of its scripted point in every build since release 1.1, moved by a legalization after the builder.
- Two FIFO overflows between the same two `clk` edges leave the overflow flag as it was and are not counted, which takes an `adc_clk` at more than twice its nominal rate.
- The pair channels' logic is placed by the timing-driven placer, mostly at the mouths of the channels east of the SRAM column, not inside them. Placement regions per channel were tried (runs/006-new-flow.rst) and overflowed the global route.
- The SRAMs could not share a clock leaf with their gated channel flops; the balancing step keeps each SRAM clock inside its channel registers' latency range instead (checked by `scripts/sram_clock.tcl`). Metal5 carries signals over the SRAMs.
- The tracking lanes compute what lag lanes m-1 to m+1 compute (about 1,200 cells); the plan requires them. The skid buffer never holds more than two entries.
- RTL freeze: commit 2b46878, `LAGS` = 24. Changes since, each with its reason in the specification: the loop gains' reset values, release 1.2's overrange count and interrupt, release 2.1's interrupt re-arm and `ID` revision, release 3.1's clock gates, and release 4.0's mends (replica dither, FREEZE and swap timing, settings at the plan, `DC_LEAK` = 0, status at a swap, no entry after an `ABORT`).

## Using the repository

Tools on the machine: OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.

    bash .ci/run              # the test command: function checks (lock, design, bench, coverage, mutants), flow through placement, early sign-off, floorplan targets with the spares
    make signoff              # the layout from a clean build/, its sign-off, our own checks and their planted faults, and the power split
    make own-checks           # clock insertion and skew, flat timing, SRAM clocks, worst paths, floorplan and spares, signal layers, TopMetal2, scan shift, scan capture, four-state, and the GDS antenna check with the SRAMs' own metal (about 20 min)
    make own-checks-faults    # each own check once on a planted fault
    make power-split          # a sign-off run's power in the power check's groups, by clock network part, unit and gate; power-split-faults sees it fail
    make scan-capture         # the scan capture run alone; scan-capture-fault plants its three faults
    make check-faults         # the flow's gates and the floorplan check, each once on a planted fault in the placed database
    make clock-fanout-fault   # the clock fanout guard on a planted 15-sink clock net
    make handoff              # hand-off views of the signed-off layout; handoff-check reads them back and handoff-check-faults sees it fail
    make picture-gates        # picture of the signed-off layout with the clock gates in red
    make picture-spares       # picture of the signed-off layout with the spare cells in red
    scripts/altitude_study.py # mean ALTITUDE of the reference model in track against the echo's bin (--help)

`make signoff` removes `build/flow` and rebuilds it; each stage reruns only when the content of its inputs changed (`flow/stage.sh`). Every view in `build/handoff` is made from committed files by `make signoff` followed by `make handoff`. `build/` holds every result and may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `freesia_ralt` is the chip top |
| tb/ | top-level testbench, scan shift, scan capture and four-state benches |
| model/ | bit-exact reference model |
| tests/cases/ | generated test inputs and expected results, with their generator |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow library, settings and the hand-off rules |
| scripts/ | our own checks and the hand-off table generators |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures and report excerpts |
