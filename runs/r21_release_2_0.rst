==============================================================================
r21 Release run of release 2.0, a second clean build, and the routed harness
==============================================================================

Run r21 cloned the repository into an empty folder at commit 6788d62 and ran
``make signoff`` once with an empty ``HOME`` and an empty build folder. Beside
it, a second clean checkout of the same commit ran ``make compact`` alone. The
layout stages of both were pinned to four threads, and the sign-off ran at
eight jobs. The routed harness of integration notes section 8.1 then ran on
the 2.0 views of the working build of run r20, which equal those of the
release run.

Release run
===========

The run took 8,696 s (2 hours 25 minutes) and ended with exit status 0. It
rebuilt release 1.0, the ECO of release 1.1.1 and the derivative of release
2.0 from synthesis, signed off the three configurations, ran the own checks of
the three final netlists and built and checked the views of all three::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pifo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  0 of 44 checks failed

    PASS  frozen       4 of 4 items passed, 389 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS pifo_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  0 of 48 checks failed

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pifo_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    scan shift: all 24 chains passed
    PASS  300 masters, 55003 standard cells, SLVT 6.86% (limit 32%), 0 faults
    RATE sparse 0.977
    PASS  edge order                   west 55, north 44, east 54, south 70 pins along their edges
          in the order of build/pifo/handoff/pifo.pins
    PASS  boundary windows             10 rows of release 2.0 in build/compact/handoff/pifo_boundary.txt
          equal to the flat block within 0.06 ps
    PASS  0 of 45 checks failed
    EXIT=0

The ``lock`` item reads not applicable in a checkout outside the working
folder, which has no locked limits beside it, as in run r19. In the
working repository at the same commit, ``signoff run --only lock`` passed for
``pifo`` (3 of 3), ``pifo_eco1`` (2 of 2) and ``pifo_compact`` (3 of 3).

The own checks of 2.0 passed: scan shift through all 24 chains (18 to 298
flops), the four-state reset check on the RTL and on the synthesized, placed
and final netlists, the cell audit, the layout measurement (68.61%
utilization, 6,613.9 um2 of cells) and the refill rates (0.977 for
one-element buckets in separate words). The own checks of 1.0 and 1.1.1 passed
as in run r19. Each ``record`` item compares the run's figures with those that
``runs/signoff.csv`` holds, so the figures of 2.0 are those of the working
build of run r20, and those of 1.0 and 1.1.1 those of run r19:

=================================  ==================  ==================
Figure (sign-off)                  2.0, r21            1.1.1, r19
=================================  ==================  ==================
die area                           19,991.6 um2        23,097.6 um2
setup, func / shift, SS            +46.9 / +881 ps     +18.3 / +830 ps
hold, func / shift, FF             +10.4 / +6.2 ps     +15.0 / +6.7 ps
clock slew, TT                     25.8 ps             35.0 ps
port skew, func, SS                13.9 ps             12.6 ps
standard cells                     55,003              55,703
standard-cell area                 6,613.9 um2         6,642.9 um2
SLVT share                         6.86%               7.11%
power, TT, workload (estimate)     67.3 mW             67.5 mW
static drop, VDD / VSS             1.35% / 0.71%       1.66% / 0.73%
mutants, all / control             30 of 30, 20 of 20  30 of 30, 20 of 20
=================================  ==================  ==================

The sign-off's RTL comparison of 2.0 rests on 20,000 random cycles for 12 of
21,542 compare points and proves the rest. The project's equivalence run
proved the final netlist of 2.0 equal to the patched RTL. The sign-off's DRC
ran its deck on 44 of the die's 216 windows, its default draw.

Same files from three builds
============================

The second build took 396 s. Its files, those of the release run and those of
the working build of run r20 (``build/compact_a7``, commit 05ae02d, and the
clean build of commit 1239f41 in run r20) are equal byte for byte:

=======================  ==================  ==================  ==================
File                     Release run         Second build        Working build
=======================  ==================  ==================  ==================
2.0 ``final.def``        ``642a9c1c``        ``642a9c1c``        ``642a9c1c``
2.0 ``final.v``          ``54eb4771``        ``54eb4771``        ``54eb4771``
2.0 ``8_final.odb``      ``ab4a7b3d``        ``ab4a7b3d``        ``ab4a7b3d``
2.0 ``final.gds``        ``7b7e6240``        ``7b7e6240``        ``7b7e6240``
=======================  ==================  ==================  ==================

The full hashes are in the release notes, section 7.6. The release run also
gave the r19 hashes of 1.0 (``final.def`` ``54924d24``, ``final.v``
``05c02ccb``, ``final.gds`` ``e4bd428a``, ``8_final.odb`` ``fd74243b``) and of
1.1.1 (``final.def`` ``4a762be6``, ``final.v`` ``37a9299c``, ``final.gds``
``21214aaf``, ``8_final.odb`` ``4675f710``).

The 2.0 views of the release run (LEF, both netlists, pin order, the six
models, both SDC files, scan chains, boundary note and GDS) equal those of the
working build byte for byte. Its three SPEF views differ from the working
build's in their ``*DATE`` line alone.

Routed harness of the 2.0 views
===============================

``make BUILD=build/compact_a7 handoff-harness HARNESS_GAP=13.152`` placed two
abstracts of 2.0 13.152 um apart, the gap of a 192 um pitch (integration
notes, section 13), in a top of 400.800 x 141.732 um with 434 harness flops,
and took 785 s::

    flops: 434, pin shapes closer than their spacing across the gap: 0
    ideal clocks at the top          setup WNS, SS   538.0 ps   hold WNS, SS    50.7 ps
    the top's clock tree built       setup WNS, SS   359.9 ps   hold WNS, SS   -47.8 ps
    global routes                    setup WNS, SS   187.0 ps   hold WNS, SS  -175.6 ps
    router markers after detailed routing: 0

The router connected the pair's 505 nets through the gap with no marker. The
top's tree is the tree builder's default, not repaired: its worst hold path is
the harness flop of the east block's ``adv_valid``, and the clock pins of the
west block's input flops are over their slew limit, as in section 8.1 of the
integration notes for 1.0 (-31.4 ps, run r10). The repaired tree of the hold
check (section 8.2, +16.3 ps at FF on the 2.0 views, run r20) is what a top
uses.

Not run
=======

The routed harness, the hold check and the pictures were made from the working
build, not from the release checkout. The release run did not time ``make
ci``; the CI run of commit 6788d62 passed in 1,050 s. The SPEF views of the
second build were not made, since it ran ``make compact`` alone.
