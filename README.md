# freesia-ralt

freesia-ralt is the baseband processor of a pseudo-noise radar altimeter in IHP SG13G2 at 137.5 MHz. It drives the transmitter with a 1,023-chip code at 34.375 Mchip/s, reads a dual 10-bit ADC at two complex samples per chip, correlates the echo in a bank of lag lanes at half-chip spacing, accumulates a 1,024-bin delay profile in eight 256x32 SRAMs, finds the earliest ground return and tracks it with a second-order code-delay loop. The chip is one flat level, `freesia_ralt`, with a 64-pad ring for a 64-lead QFN.

Status: not signed off. The design is being brought up; see the table below for what is measured.

## Targets and results

| target | limit | result | run | commit |
|---|---|---|---|---|
| core clock | 137.5 MHz (7.2727 ns) | not yet placed | | |
| cells | about 32,000 (ceiling 64,000) | not yet synthesized | | |
| sustained workload | at most 4,101 cycles a period | not yet run | | |
| clock insertion / skew | 3.5 ns / 0.6 ns | not yet built | | |
| static IR drop | 3% per rail | not yet built | | |
| utilization at start | 52% | not yet placed | | |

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
