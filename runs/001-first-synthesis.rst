Run 001: first synthesis and the lag count
==========================================

The first full synthesis (Yosys with read_slang, flat, the kit's area script for
ABC, slow-corner Liberty, ``flow/synth.tcl``) was made of the complete RTL at three
values of ``LAGS``. Cells are counted from ``synth_stat.txt`` without buffers,
tie cells, pads and SRAMs, because ABC's buffers are removed and rebuilt by the
placer's repair.

========  ============  ========  ============
``LAGS``  all cells     buffers   logic cells
========  ============  ========  ============
24        41,040        8,774     32,192
32        44,499        9,329     35,096
40        48,088        9,858     38,156
========  ============  ========  ============

Each group of eight lanes costs about 3,000 cells (lane, dump-chain stage, chip
latch, strobe copy and the tracking lanes' share). The specification asks for
the value nearest 32,000 cells, so ``LAGS`` is 24: ``m`` = 12 and a sweep of the
whole profile has ceil(1024/24) = 43 positions. At 16 periods that is
43 × 16 × 4,092 = 2,815,296 cycles, against 2,095,104 at 32 lanes, because the
sweep time is inversely proportional to the lag count. The throughput figure per
period is not affected.

The count is taken before scan replacement. The synthesized netlist at
``LAGS`` = 32 also went through floorplan and placement (run 002), whose figures
are therefore of the larger design.
