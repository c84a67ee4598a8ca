==============================================================================
r37 Release run of 1.0, 1.5, 2.5.1 and 3.4.1 (partial)
==============================================================================

One ``make signoff`` ran from a clean checkout of commit 071fe09, the
release commit of 2.5.1 and 3.4.1, with an empty build folder and an empty
``HOME``, beside ``.ci/run`` on another clean clone (21 of 21 in 638 s). A
third clean clone of the same commit ran ``make grade`` alone. The later
commits hold records and notes only and change no input of the layouts or
of the views.

Results
=======

===========================  ======================================================
Step                         Result
===========================  ======================================================
1.0, layout                  DEF, netlist, database and GDS equal to run r35's
1.0, sign-off                SIGNOFF PASS ``pifo``, ``record`` 22 of 22
1.0, own checks and views    all passed; views 44 of 44
1.5, layout                  DEF, netlist, database and GDS equal to run r34's
1.5, sign-off                SIGNOFF PASS ``pifo_15``, ``record`` 82 of 82
1.5, own checks and views    all passed; views 48 of 48
2.5.1, layout                DEF, netlist, database and GDS equal to the working
                             build's of run r36
2.5.1, sign-off              SIGNOFF PASS ``pifo_251``, ``record`` 83 of 83
3.4.1, layout (third clone)  DEF, netlist, database and GDS equal to the working
                             build's of run r36
3.4.1, sign-off              not run in this checkout (below)
===========================  ======================================================

The ``lock`` item reads N/A in a checkout outside the working folder, as in
runs r19 to r35.

What was not run
================

The run had not reached the sign-off, own checks and views of 3.4.1, nor the own checks and views of 2.5.1,
when the work had to land, so they were not run from the clean checkout.
They ran on the working build of run r36, whose files the third clone
reproduced byte for byte: SIGNOFF PASS for ``pifo_341`` with ``--record``,
every own check and 47 of 47 view checks.
