==============================================================================
r19 Release run of release 1.1.1, and a second clean build
==============================================================================

Run r19 cloned the repository into an empty folder, checked out commit
a454ab1 and ran ``make signoff`` once with an empty ``HOME`` and an empty
build folder. Beside it, a second clean checkout of the same commit ran
``make eco`` alone. The layout stages of both were pinned to four threads,
and the sign-off ran at eight jobs.

Release run
===========

The run took 5,904 s (1 hour 38 minutes) and ended with exit status 0. It
rebuilt release 1.0 and the ECO, signed off both configurations, ran the own
checks of both final netlists and built and checked the views of both::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pifo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  boundary windows             10 rows of release 1.0 in build/pifo/handoff/pifo_boundary.txt
          equal to the flat block within 0.06 ps
    PASS  0 of 44 checks failed

    PASS  mutants      2 of 2 items passed, 1516 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS pifo_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  284 masters, 55703 standard cells, SLVT 7.11% (limit 32%), 0 faults
    scan shift: all 24 chains passed
    PASS  boundary windows             10 rows of release 1.1.1 in build/eco1/handoff/pifo_boundary.txt
          equal to the flat block within 0.06 ps
    PASS  0 of 48 checks failed
    EXIT 0 after 5904 s

The own checks of 1.1.1 passed: scan shift through all 24 chains, the
four-state reset check on the RTL, the synthesized and the final netlist, the
cell audit, the layout measurement (59.32% utilization) and the refill rates
(0.977 for one-element buckets in separate words). The figures of the sign-off
are those of run r17, which ``runs/signoff.csv`` holds:

=================================  ==================  ==================
Figure (sign-off)                  r19 (release)       r16 (release 1.1)
=================================  ==================  ==================
setup, func, SS                    +18.3 ps            +24.8 ps
hold, func, FF                     +15.0 ps            +15.0 ps
hold, shift, FF                    +6.7 ps             +2.6 ps
clock slew, TT                     35.0 ps             36.1 ps
port skew, func, SS                12.6 ps             11.9 ps
standard cells                     55,703              55,688
SLVT share                         7.11%               7.04%
power, TT, workload (estimate)     67.5 mW             67.5 mW
static drop, VDD                   1.66%               1.66%
mutants, all / control             30 of 30, 20 of 20  28 of 30, 18 of 20
=================================  ==================  ==================

The sign-off's RTL comparison of 1.1.1 rests on 20,000 random cycles for 14 of
21,542 compare points and proves the rest.

Same files from two builds
==========================

The second build took 1,350 s. It found no routed database of 1.0 and built
it first, then the ECO. The files of both builds are equal byte for byte:

=======================  ==================  ==================
File                     Release run         Second build
=======================  ==================  ==================
ECO ``final.def``        ``4a762be6``        ``4a762be6``
ECO ``final.v``          ``37a9299c``        ``37a9299c``
ECO ``final.gds``        ``21214aaf``        ``21214aaf``
ECO ``8_final.odb``      ``4675f710``        ``4675f710``
1.0 ``final.def``        ``54924d24``        ``54924d24``
1.0 ``final.v``          ``05c02ccb``        ``05c02ccb``
1.0 ``final.gds``        ``e4bd428a``        ``e4bd428a``
=======================  ==================  ==================

The full hashes are in the release notes, section 6.4. The DEF, netlist and
database are those of run r18's builds of ba1c21a and of the working build of
run r17. The GDS of the ECO is the one that r18 found in all three of those
builds once their dates were zeroed. The views of 1.1.1 (LEF, both netlists,
pin order, the six models, both SDC files and the scan chains) equal those of
the working build of run r17 byte for byte. Its GDS differs by the dates, its
boundary note by the new columns, and its three SPEF files by their ``*DATE``
line alone, which the sign-off's extraction writes with the time of its run.
The SPEF views are therefore not the same bytes from two builds. They are
copied unchanged, because the view check holds them equal to the sign-off's
files.

Integration figures
===================

The windows of integration notes section 3.2 are those that the release run's
check compared. The model checks of section 3.3 and the insertion delays of
section 4 come from its views (``checks/views.txt`` and the clock tree paths
of the models at an ideal edge). The final netlist of 1.1.1 holds 240 cells
``NAND5xp2`` and ``NOR5xp2`` (65 in SLVT), and that of 1.0 holds 210 (63 in
SLVT). The hold harness of section 12 ran on the views of run r17.

Pictures
========

``eco111_layout.png`` and ``eco111_cells.png`` are made by ``make
eco-pictures`` from the working build, whose DEF and database equal those of
the release run. ``eco1_layout.png`` and ``eco1_cells.png`` stay as the
pictures of release 1.1 (run r15).

Not run
=======

The hold harness, the pictures and the CI run were not made from the release
checkout itself. The release run did not time ``make ci``. The SPEF views of
the second build were not made, since it ran ``make eco`` alone, and those of
the release run were compared only with the working build's.
