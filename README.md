# freesia-ralt

freesia-ralt is the baseband processor of a pseudo-noise radar altimeter in IHP SG13G2 at 137.5 MHz. It drives the transmitter with a 1,023-chip code at 34.375 Mchip/s, reads a dual 10-bit ADC at two complex samples per chip, correlates the echo in a bank of lag lanes at half-chip spacing, accumulates a 1,024-bin delay profile in eight 256x32 SRAMs, finds the earliest ground return and tracks it with a second-order code-delay loop. The chip is one flat level, `freesia_ralt`, with a 64-pad ring for a 64-lead QFN.

Status: not signed off. The RTL, the reference model and the testbench are complete and agree bit for bit; the design is placed on its floorplan; clock trees, routing and GDS are in progress. Figures below are from commit 2b46878 unless a run says otherwise.

![placement](runs/002-placement.png)

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| core clock, placed | 137.5 MHz (7.2727 ns), placed WNS at least -0.36 ns | WNS +0.133 ns, TNS 0 (slow corner, ideal clocks) | run 002 |
| lag count and cells | about 32,000 cells | `LAGS` = 24, 32,192 logic cells at synthesis | run 001 |
| sustained workload | at most 4,101 cycles a period | 4,094 | `signoff --only bench` |
| testbench | every run passes | 12 of 12 runs pass on the RTL | `signoff --only bench` |
| coverage | 90% of lines and branches | passes | `signoff --only coverage` |
| starting utilization | 52% | 51.9% (die 2,105 um, core 1,429.4 x 1,425.1 um) | run 002 |
| clock insertion and skew | 3.5 ns and 0.6 ns | not built yet | |
| routed timing, both modes and corners | no negative slack | not routed yet | |
| static IR drop | 3% per rail | not measured yet | |
| DRC and LVS | clean | no GDS yet | |

## What is open

- Clock trees, detailed routing, fill, seal ring and GDS, and with them every layout, timing and deck check of the sign-off.
- Mutation testing is being brought into CI.
- The own scripts for insertion delay and skew, TopMetal2 spacing, scan shift, the four-state simulation and the flat timing report.
- The RTL is not frozen yet.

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
