# freesia-ralt

freesia-ralt is the baseband processor of a pseudo-noise radar altimeter in IHP SG13G2 at 137.5 MHz. It drives the transmitter with a 1,023-chip code at 34.375 Mchip/s, reads a dual 10-bit ADC at two complex samples per chip, correlates the echo in a bank of lag lanes at half-chip spacing, accumulates a 1,024-bin delay profile in eight 256x32 SRAMs, finds the earliest ground return and tracks it with a second-order code-delay loop. The chip is one flat level, `freesia_ralt`, with a 64-pad ring for a 64-lead QFN.

Status: **not signed off**. The RTL, the reference model and the testbench agree bit for bit, the chip is routed to a GDS with seal ring and fill, and the whole sign-off has run on it (run 004: RTL of commit 2b46878, flow of commit 0758379). The verdict is SIGNOFF FAIL on four checks: slow-corner setup by 0.30 ns with small shift-mode hold misses, 19 antenna nets, a few slew and capacitance limits, and a top-layer item that counts the bond pads. DRC, LVS, IR drop, equivalence and gate-level simulation pass. Every open item is listed in `signoff/pending` and below.

![final layout](runs/004-final.png)

## Targets and results

Figures are from the whole sign-off run of run 004 (`signoff run signoff/freesia_ralt.toml --record`) and from our own scripts on that layout, unless another run is named.

| target | limit | result | source |
|---|---|---|---|
| core clock, func | 137.5 MHz, no negative slack at any corner | setup -0.302 ns at slow (76 endpoints), +2.47 ns at typical, +3.98 ns at fast; hold passes at all corners (+0.027 ns at fast) | run 004 |
| scan shift, 25 MHz | no negative slack | setup +12.4 ns; hold -0.121 ns at fast (8 endpoints), -0.046 ns at typical (2) | run 004 |
| lag count and cells | about 32,000 cells | `LAGS` = 24; 33,997 logic cells (ceiling 48,000) | run 001, run 004 |
| sustained workload | at most 4,101 cycles a period | 4,094 | run 004 |
| testbench, coverage, gate-level | every run passes; 90% lines and branches | 12 of 12 runs on the RTL and on both netlists from random starts; 99.7% lines, 97.1% branches | run 004 |
| mutants | 26 of 30, 14 of 20 | 25 of 30, 17 of 20 (pending) | run 004 |
| clock insertion, clk | at most 3.5 ns | 3.43 ns at slow, 1.62 ns at fast, in func and shift | run 004, own script |
| clock skew, clk | at most 0.6 ns | 0.730 ns at slow (fail; 0.505 ns before the ECO rounds), 0.462 ns at fast | run 004, own script |
| clock skew, spi_sclk | at most 0.6 ns | 0.919 ns at slow, across rising- and falling-edge flops (fail) | run 004, own script |
| static IR drop | 3% per rail | 0.39% on VDD, power 54.3 mW on the workload | run 004 |
| starting utilization | 52% | 51.9% (die 2,105 um, core 1,429.4 x 1,425.1 um) | run 002 |
| DRC, LVS | clean, with seal ring and fill | 0 DRC markers (main, density and extra rules), LVS clean | run 004 |
| TopMetal2 wide-line spacing | 5 um | no violation | run 004, own script |
| scan chains, four-state simulation | both chains shift; no control output unknown | 2 x 3,236 flops shift; no X after reset | run 004, own scripts |

## What is open

- Setup at the slow corner (-0.302 ns) on the SRAM pair channels' adder and readout paths, whose logic the placer pulls out of the channels. A placement region per channel, or a register after the SRAM read data on the readout path, is the next step; either needs a new placement.
- Shift-mode hold on a few scan-data paths, 19 antenna nets, 5 slew and 13 capacitance pins over their limits: the second ECO round re-routed every wire, which moved nets; the next round must keep the routing.
- Clock skew at slow: `clk` 0.730 ns after the two ECO rounds (0.505 ns before them), and `spi_sclk` 0.919 ns between its rising-edge flops and the MISO flops behind the clock inverter.
- Mutants: 25 of 30 caught; the five survivors change nothing seen at the pins (reasons in `signoff/pending`).
- The routing check's `top_layer` counts the 44 chip ports, which the kit's pad cells put on TopMetal2 bond pads; no signal wire is drawn above Metal5. Listed as a `tool:` item; our own `scripts/check_signal_layers.py` (run by `make own-checks`) stands in and finds every signal and clock wire of run 004 on Metal1 to Metal5.
- `make signoff` now runs both ECO rounds with the sign-off's extraction in between, but has not yet been run end to end from a clean checkout; run 004's layout was made stage by stage.
- RTL freeze: commit 2b46878, `LAGS` = 24, 33,997 logic cells, die 2,105 x 2,105 um, core 1,429.44 x 1,425.06 um (the specification, section Sizes and margins). A register after the SRAM read data on the readout path, if the next placement needs it, would be the first change under the freeze, with run 004 as its reason.

## Using the repository

Tools on the machine: OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

    bash .ci/run          # the test command: function checks, flow through global placement, early sign-off
    make signoff          # the whole flow to GDS and every sign-off check (hours)

`build/` holds every result and may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `freesia_ralt` is the chip top |
| tb/ | top-level testbench |
| model/ | bit-exact reference model |
| tests/cases/ | generated test inputs and expected results, with their generator |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow library and settings |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |
