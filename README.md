# freesia-ralt

freesia-ralt is the baseband processor of a pseudo-noise radar altimeter in IHP SG13G2 at 137.5 MHz. It drives the transmitter with a 1,023-chip code at 34.375 Mchip/s, reads a dual 10-bit ADC at two complex samples per chip, correlates the echo in a bank of lag lanes at half-chip spacing, accumulates a 1,024-bin delay profile in eight 256x32 SRAMs, finds the earliest ground return and tracks it with a second-order code-delay loop. The chip is one flat level, `freesia_ralt`, with a 64-pad ring for a 64-lead QFN.

Status: **not signed off. SIGNOFF OPEN, whose one open item is a `tool:` row. Release 3.1 is the current release.** Releases 3.0 and 3.1 are full-layer respins in release 2.1's outline with release 2.1's function, made to cut the power on the sustained workload (specification, section Power consumption; runs/022-release-3.0.rst). Release 3.0 sizes the clock tree builder's buffers to their loads (all `buf_16` before) and takes 41.15 mW against release 2.1's 54.86 mW. Release 3.1 adds 23 clock gates for 883 rarely loaded flops and takes 36.82 mW, 10.09 mW of it in the clock network. Run 029, `make signoff` from an empty `build/` in a fresh clone at commit b5445bf, built release 3.1 from synthesis to the filled GDS in one run and gave SIGNOFF OPEN: 28 checks pass, both power goals among them (`power_mw` at most 44.0 and `clock_power_mw` at most 16.0, set in `signoff/freesia_ralt.toml` before the first run that changed power), and only the routing check's `top_layer` item is open, which counts the chip's ports on the kit's TopMetal2 bond pads, with our own signal-layer check standing in. Our own checks, the scan capture run among them, the power split and their planted faults pass on the release 3.1 layout. **Release 3.1** is commit b5445bf. Its release run (`signoff run signoff/freesia_ralt.toml --release`, on run 029's layout in the same clone) passes 29 checks, `lock`, `goals` and `record` among them, and fails only the routing `top_layer` item, because the release bars fail every open item, as for the earlier releases. Later commits add the hand-off tables of the release 3.1 layout, the pending row's retry text and the records.

![Layout of release 3.1, its 41 clock gates in red](runs/029-gates.png)

## Releases

| release | commit | layout | starting utilization | release run |
|---|---|---|---|---|
| 3.1 | b5445bf | run 029 (`make signoff` at b5445bf) | 51.76% with the spares | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/022-release-3.0.rst) |
| 3.0 | 2522809 | run 024 (`make signoff` at 2522809) | 51.90% with the spares | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/022-release-3.0.rst) |
| 2.1 | fa1b4ba | run 021 (`make signoff` at fa1b4ba): release 2.0 rebuilt, then the metal-only ECO | release 2.0's, 51.92% | SIGNOFF FAIL, 30 passed, failed only the `top_layer` item (runs/020-release-2.1.rst) |
| 2.0 | 59968e7 | run 018 (`make signoff` at 59968e7), rebuilt identically by runs 019 and 021 | 51.92% with the spares | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/017-release-2.0.rst) |
| 1.2 | eb4deb1 | run 015's ECO on release 1.1's database, rebuilt identically by run 016 | release 1.1's floorplan, 51.95% | SIGNOFF FAIL, 30 passed, failed only the `top_layer` item (runs/014-release-1.2.rst) |
| 1.1 | ded2ac4 | run 012 (`make signoff` at ce25150) | 51.95% | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/012-release-1.1.rst) |
| 1.0 | 6e16f1f | run 008 (`make signoff` at 62def9d) | 52.2% (missed) | SIGNOFF FAIL, 29 passed, failed only the `top_layer` item (runs/008-signoff.rst) |

Each release rebuilds from its own commit with an empty `build/`: `git checkout b5445bf` (3.1), `2522809` (3.0), `fa1b4ba` (2.1), `59968e7` (2.0), `eb4deb1` (1.2), `ded2ac4` (1.1) or `6e16f1f` (1.0), then `make signoff`. Since release 3.0 the testbench and its cases, with their generator, are locked with the specification's limits, so `signoff lock` and the `lock` check fail at the commits of releases 2.1 to 1.0, whose benches are the earlier ones. Such a rebuild is judged without the lock: its `make signoff` ends in SIGNOFF FAIL on `lock`, and the rest of its verdict is read from the other checks, or `signoff run` is given `--only` with every group but `lock`. No earlier release has been rebuilt since the lock. At release 2.1's commit, `make signoff` builds release 2.0's database from the sources of that commit, signs it off, applies `eco/rearm.patch` to a copy of the sources, builds the ECO from `eco/map.txt` on the database and signs that off, and `make eco-handoff` then builds its views. At release 1.2's commit, `make signoff` builds release 1.1's database and then release 1.2's ECO on it in the same way (run 016).

## Targets and results

Every figure in this table comes from run 029: `make signoff` from an empty `build/` in a fresh clone at commit b5445bf, which built release 3.1 from synthesis to the filled GDS, ran the whole sign-off (`signoff run signoff/freesia_ralt.toml --record`), our own checks and their planted faults, and the power split. CI (`.ci/run`, empty HOME, fresh clone) passed at commit 4fcb6a2 in 512 s, and at 46338b4 (b5445bf's flow with the run 029 records) on the build machine in about 17 minutes while the release run shared its cores. `make handoff`, `make handoff-check` and `make handoff-check-faults` (5 of 5 damaged views caught) ran on run 029's layout with its sign-off parasitics and passed, and `doc/handoff_*.rst` are its tables. Run 021 is release 2.1 and run 024 release 3.0, and runs/022-release-3.0.rst compares the three.

| target | limit | result, run 029 (release 3.1) |
|---|---|---|
| power on the sustained workload | at most 44.0 mW, of it at most 16.0 mW in the clock network (goals since release 3.0) | 36.82 mW (release 2.1: 54.86, release 3.0: 41.15), clock network 10.09 mW (24.36, 10.85), registers 15.47 mW (20.28, 20.07), combinational logic 5.90 mW (4.85, 4.86), pads 5.36 mW, SRAMs 0.006 mW |
| core clock, func | 137.5 MHz, no negative slack at any corner | setup +0.029 ns at slow, +2.750 ns at typical, +4.269 ns at fast; hold +0.053 ns at fast, +0.112 ns at typical, +0.169 ns at slow |
| scan shift, 25 MHz | no negative slack | setup +12.579 ns at slow; hold +0.053 ns at fast, +0.092 ns at typical, +0.169 ns at slow |
| electrical, antenna | no violation | slew, capacitance, fanout and antenna pass; every clock net at most 8 sinks |
| lag count and cells | about 32,000 cells | `LAGS` = 24; 33,233 logic cells (the sign-off's count; 33,997 at RTL freeze) |
| sustained workload | at most 4,101 cycles a period | 4,094 |
| testbench, coverage, gate-level | every run passes; 90% lines and branches | 12 of 12 runs of the locked bench on the RTL and on both netlists; 99.7% lines, 97.0% branches |
| equivalence | the layout against the RTL | passes |
| mutants | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 18 of 20 (90%) |
| clock insertion, clk | at most 3.5 ns | 3.254 ns at slow (release 3.0: 3.190), 1.446 ns at fast, in func and shift (own check) |
| clock skew | at most 0.6 ns | clk 0.588 ns at slow and 0.305 ns at fast (func and shift); adc_clk 0.178 / 0.074 ns; spi_sclk 0.181 / 0.068 ns (own check); clock pin slew at most 146.6 ps at typical (sign-off, limit 150) |
| SRAM clocks | within 0.2 ns of their channel registers | every SRAM inside its registers' range at slow and fast |
| static IR drop | 3% per rail | 0.27%; power 36.82 mW on the workload |
| starting utilization | 52% | 51.76% with all 18 spare islands (658,368 um² of cells and 395,908 um² of SRAM at placement), die 2,105 um, core 1,429.44 x 1,425.06 um |
| DRC, LVS | clean, with seal ring and fill | 0 DRC markers (main, density and extra rules), LVS clean |
| signal layers | Metal1 to Metal5 | all 681,550 signal and clock wire segments on Metal1 to Metal5 (own check); the sign-off's `top_layer` item is open, see below |
| TopMetal2 wide-line spacing | 5 um | no violation |
| scan chains, capture, four-state simulation | both chains shift; capture matches the netlist; no control output unknown | 3,254 and 3,253 flops shift; 19 capture patterns match the netlist on all 6,507 chain flops; no X after reset |
| spare cells | islands within reach of every logic cell | 18 islands, 372 cells, all free; farthest logic cell 345.8 um from an island (bound 350 um) |

Worst setup path: pair 1's `word[0]` into its second SRAM's `A_DIN[31]`, +0.029 ns at slow, captured by the SRAM clock, the same read-modify-write path as release 2.1's worst (pair 1 into `A_DIN[16]`, +0.131 ns) and release 3.0's (pair 2, +0.120 ns). The three ECO rounds took it from -0.284 ns, where the second round started on the sign-off's parasitics, to +0.029 ns; the third round's own timer read +0.119 ns on the second round's parasitics and the sign-off's extraction 90 ps less.

## What is open

- Routing `top_layer` (`tool:` row in `signoff/pending`): the locked limit is Metal5 and the check counts the 44 chip ports, which the kit's pad cells put on their TopMetal2 bond pads, so no padded chip can pass it. It was tried again with signoff 1.6d in runs 005 to 029, the latest at commit b5445bf (run 029 and its release run), with the same 44 ports. No signal wire is drawn above Metal5, and `scripts/check_signal_layers.py`, run by `make own-checks` and seen to fail on a moved segment, stands in.
- Thin margins in release 3.1, each passing: setup +0.029 ns at slow (release 3.0: +0.120), clk skew 0.588 ns at slow against 0.6, and the worst clock pin slew 146.6 ps at typical against 150. That pin, `u_core.u_profile.g_pair[1].u_pair.word[41]`, and one other flop hang on a `buf_16` of the profile unit's data gate tree that also drives three leaf buffers, over about 400 um; the sizing has no larger buffer for it, and the split of slow nets handles leaf nets only. The third ECO round's timer read +0.119 ns of setup on the second round's sign-off parasitics, and the sign-off read +0.029 ns on the final layout; the difference was not traced to its nets.
- Combinational power rose by 1.04 mW from release 3.0 to 3.1: in run 029, 1,576 cells named `hold*` take 1.59 mW, against 680 and 0.41 mW in run 024, while the repair logs report 728 hold insertions. Neither the count nor the reason for the extra hold cells was traced (runs/022-release-3.0.rst).
- The sign-off's DRC took 3,873 s in run 029, against about 1,700 s in run 024; most of it was one KLayout process on the extra rules deck. The cause was not looked into.
- Run 028 (commit 3c31599) failed three items, which the third ECO round and the leaf slew target of release 3.1 address (runs/022-release-3.0.rst); its build folder was lost with the machine before its own checks were read.
- `ID` reads 0x5241_1802 in releases 2.1, 3.0 and 3.1, since `ID[7:0]` is the register map's revision and the locked bench fixes it. A host can't tell them apart by any register. Releases 3.0 and 3.1 also have chains of the same lengths (3,254 and 3,253 flops), so a test program tells them apart by the captured response of a pattern against each release's chain files (integration notes, section Changes from release 3.0).
- The testbench and its cases are locked since release 3.0, so `make signoff` at the commits of releases 2.1 to 1.0 fails `lock` (Releases above). No earlier release has been rebuilt since.
- The baseline (run 022, the folded design with release 2.1's flow) took 55.78 mW, 1.7% above release 2.1's 54.86 mW, more than the 1% the plan allows. The split puts 0.83 mW of the difference in hold buffers (1,248 against 664) and 0.13 mW in the tree builder's dummy loads. Why the new placement needed so many more hold buffers was not traced; run 024, with the sized tree, needed 680.
- The global route stage repairs outside the router's incremental mode and routes the design again, and its setup repair removes no buffer (release 3.0's stage removes no buffer but still repairs incrementally). The incremental router failed with GRT-0228 after a buffer removal (run 023) and took over 40 minutes in `repair_design` with the added gates (run 025); neither cause inside the router was found. The stage's hold margin is then about 0 on the new routes, and the routed ECO rounds repair hold as before.
- The ECO rounds release the SRAM input buffers' dont_touch before hold repair, after a hold repair stopped on one (RSZ-3009, run 026). Release 3.0 was built before that change and with two ECO rounds; release 3.1 has three.
- The clock fanout guard runs ahead of the balancing step, after the tree's hold repair and after the balancing step. In run 029 the first pass split the three gated roots of 16 sinks (the sequencer's commit, lock and scale gates) and the later passes found nothing. It was seen to catch a planted 15-sink net (`make clock-fanout-fault`).
- Six of release 3.1's gates (the offset unit's two estimates and its sample register, the replica's half-chip counter and its three tap groups) load in half the cycles, at the edge of the rule for a gate; the estimate gave them about 0.3 mW together. The capture FIFO's 336 words on `adc_clk` stay on a free clock, since a gate there would need the scan enable synchronized into `adc_clk`.
- The stage-level power estimate (`scripts/power_estimate.tcl`) can't see clock gating: it takes the clock pins' activity from the earlier sign-off's simulation, so the gates were judged by the sign-off's figure alone.
- The scan capture run is a zero-delay simulation. The bench's cell models and the reference both come from the kit's typical Liberty functions, so a wrong function there would fool both. It never reads a gate's test pin at the capture edge, the SRAMs' read data come from the simulation, output pins are not compared, and the four synchronizer flops off the chains are left out. Each register-group gate is open in at least one pattern and closed in another.
- The offset unit's two subtractions keep their Brent-Kung trees by their line numbers in `rtl/ralt_offset.sv` (`flow/settings/synthesis.tcl`); an edit above them must keep the lines, as a comment in the RTL says.
- Mutants: the gates change the draw. Release 3.1's gives 26 of 30 and 18 of 20, as release 3.0's did. Whole-design survivors: 1, the tracking lanes' sample register without its reset, a survivor of release 3.0's draw too; 19, the synchronized scan enable inverted at the test pin of the lock monitor's gate, which the registers' own enables hide at the pins; 22, the scan_out AND's `test_mode` input, which only scan mode shows; 23, a track block abandoned by a new sweep counted as closed (`close_valid` in the sequencer), new in this draw and not analysed further. Control survivors: 103, the square unit's early slot never reserved, where an assertion fails when the lanes dump two cycles early but cannot fire on the mutant, which differs only where the assertion would fire (106 in release 3.0's draw); 111, the detector's floor state no longer clearing the multiplier's step count, which is equivalent, since the 3-bit count is 0 after reset and wraps to 0 at the end of each multiplication, so it is 0 whenever the floor state is entered (read in `rtl/ralt_detector.sv`). The bench is locked, so no test was added for them.
- The Liberty models of the hand-off cover the functional mode only.
- Spare cells: all 372 are free. Every spare flop is on `clk`, so a fix in the `adc_clk` or `spi_sclk` domain that needs a flop still needs all layers.
- The tree builder's tap buffer `clk_trunk_4` ends about 207 um west of its scripted point in every build since release 1.1 (run 029: 206.9 um), moved by a legalization after the builder. Insertion and skew meet their limits with it.
- Two FIFO overflows between the same two `clk` edges leave the overflow flag as it was and are not counted, which takes an `adc_clk` at more than twice its nominal rate.
- The pair channels' logic is placed by the timing-driven placer, mostly at the mouths of the channels east of the SRAM column, not inside them. Placement regions per channel were tried (runs/006-new-flow.rst) and overflowed the global route.
- The SRAMs could not share a clock leaf with their gated channel flops; the balancing step keeps each SRAM clock inside its channel registers' latency range instead (checked by `scripts/sram_clock.tcl`). Metal5 carries signals over the SRAMs.
- The tracking lanes compute what lag lanes m-1 to m+1 compute (about 1,200 cells); the plan requires them. The skid buffer never holds more than two entries.
- RTL freeze: commit 2b46878, `LAGS` = 24. Changes since, each with its reason in the specification (section Sizes and margins): the loop gains' reset values, release 1.2's overrange count and interrupt, release 2.1's interrupt re-arm and `ID` revision, and release 3.1's clock gates.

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
