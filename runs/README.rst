Runs
====

One row for each run that decided something. Timing is at the slow corner in
``func`` with 220 ps uncertainty and 5% derates; hold is at the fast corner.
Clocks are ideal until the clock tree is built. Area is standard cells without
SRAMs and pads.

=====  ============================  ==============  ========  ========  ========  =========  =====  ===========
run    what                          stage reached   WNS (ns)  TNS (ns)  hold (ns) overflow   DRC    area (um²)
=====  ============================  ==============  ========  ========  ========  =========  =====  ===========
001    first synthesis, lag count    synthesis       n/a       n/a       n/a       n/a        n/a    n/a
002    first placement, ``LAGS`` 24  global route    +0.133    0.000     -0.007    188        n/a    696,655
=====  ============================  ==============  ========  ========  ========  =========  =====  ===========

Run 002's WNS and hold are of the detailed placement; at its global route the
WNS was -1.528 ns (see its record).
