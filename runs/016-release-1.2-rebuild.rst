Run 016: release 1.2 rebuilt by one ``make signoff``
====================================================

Run 015 built release 1.2, but not in one piece: its clone moved from commit
8901fba to d029eff while the base stages ran, and the ECO stage stopped on a
make variable that a rename had caught, so the rest of its recipe was run by
hand after the fix in 26abdbf (runs/014-release-1.2.rst). Run 016 repeats it
cleanly. It is ``make signoff`` in a fresh clone of commit cdf8e29 with an
empty ``build/``, started at 08:48 and left at that commit until it ended at
11:07, with exit status 0.

Result
------

The run reproduces run 015 exactly:

===========================================  ====================================================================
item                                         run 016
===========================================  ====================================================================
base DEF (``build/flow/eco2``)               identical to run 012's and run 015's (``cmp``)
ECO DEF (``build/eco``)                      identical to run 015's (``cmp``)
base sign-off                                SIGNOFF OPEN, 28 passed, open: routing (``top_layer``)
ECO sign-off                                 SIGNOFF OPEN, 29 passed, open: routing (``top_layer``)
``runs/signoff.csv`` after ``--record``      unchanged, since every recorded figure equals run 015's
own checks, base and ECO layout              PASS on both
``make eco-own-checks-faults``               9 of 9 caught
``make eco-handoff``, ``eco-handoff-check``  pass; the regenerated ``doc/handoff_*.rst`` equal the committed ones
``make handoff-check-faults``, ECO layout    5 of 5 damaged views caught
===========================================  ====================================================================

The last row had not run on the ECO layout before. It was run in the same
clone after ``make eco-handoff``, with the ECO's database, GDS and parasitics
(``SIGNED_DB=build/eco/6_final.odb``, ``SIGNED_GDS=build/eco/6_final.gds``,
``HANDOFF_SPEF_DIR=build/signoff/eco/parasitics``), as ``make
eco-handoff-check`` passes them.

The routing check's ``top_layer`` item was tried again with signoff 1.6d on
both layouts and counts the same 44 ports on their TopMetal2 bond pads::

   OPEN  routing      4 of 5 items passed
   fail top_layer: 44 nets above Metal5: adc_clk on TopMetal2 at 1739.000 2000.000 um, ...

Release 1.2 therefore stays at commit eb4deb1, and run 016 is the run that
rebuilds it: ``git checkout cdf8e29`` (or eb4deb1, whose build inputs are the
same) and ``make signoff`` with an empty ``build/``. No fix was needed, so
there is no release 1.2.1.
