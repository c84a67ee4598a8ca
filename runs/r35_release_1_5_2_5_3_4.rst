==============================================================================
r35 Release run of 1.5, 2.5 and 3.4
==============================================================================

Run r35 is one ``make signoff`` from a clean checkout of commit 235318b, with
an empty build folder and an empty ``HOME``. It rebuilt release 1.0 and
releases 1.5, 2.5 and 3.4 from synthesis, ran the whole sign-off command on
each, the project's own checks on the four final netlists and the hand-off
views with their checks. It took 5,976 s (1 hour 40 minutes) with nothing
else running beside it, and ended:

::

    SIGNOFF PASS pifo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pifo_15: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS pifo_25: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pifo_34: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``record`` item passed 22 of 22, 82 of 82, 83 of 83 and 83 of 83 figures
against ``runs/signoff.csv``, whose rows of 1.5, 2.5 and 3.4 run r34
recorded, so its slacks equal those of run r34, and the run table gives the
worst setup and hold slack of 1.5, 2.5 and 3.4. The ``lock`` item reads not
applicable in a checkout outside the working folder. Every own check passed: scan shift, the reset simulation on
the RTL and three netlists, the cell audit, the layout measurement, the
refill-rate bench and the spare reach of 2.5 and 3.4.

The view checks passed 44 of 44 for 1.0 and 48 of 48 for 1.5. Those of 2.5
and 3.4 failed the same checks as on the working builds (run r34), so
``make`` ended with exit code 2:

::

    FAIL  timing SS, model             2 faults, such as scan_in[20] hold +3.21 ps, scan_in[2] hold +3.20 ps
    FAIL  2 of 48 checks failed
    FAIL  timing SS, model             1 faults, such as scan_in[16] hold +3.74 ps
    FAIL  4 of 47 checks failed

The DEF, netlist, database and GDS of all four builds equal those of the
working builds of runs r33 (1.0) and r34 byte for byte. The hold check at a
top and the routed harnesses were not run again.
