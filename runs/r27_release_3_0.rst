==============================================================================
r27 Release run of release 3.0, and a second clean build
==============================================================================

Run r27 cloned the repository into an empty folder at commit a71ccb0, the
layout and records of release 3.0 (run r26), and ran ``make signoff`` once
with an empty ``HOME`` and an empty build folder. Beside it, a second clean
checkout of the same commit ran ``make grade`` alone, and a third, of commit
8f84b49, ran ``.ci/run``. The layout stages were pinned to four threads, and
the sign-off ran at eight jobs.

Release run
===========

The run took 9,937 s (2 hours 46 minutes) and ended with exit status 0. It
rebuilt release 1.0, the ECO of release 1.1.1, release 2.1 and release 3.0
from synthesis, signed off the four configurations, ran the own checks of
the four final netlists and built and checked the views of all four::

    SIGNOFF PASS pifo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  0 of 44 checks failed

    SIGNOFF PASS pifo_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  0 of 48 checks failed

    SIGNOFF PASS pifo_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  spare reach: 13 of 13 kinds within their limits
    PASS  0 of 48 checks failed

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pifo_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  280 masters, 58550 standard cells, SLVT 18.13% (limit 32%), 0 faults
    PASS  spare reach: 13 of 13 kinds within their limits
    refill rates passed
    PASS  0 of 47 checks failed
    EXIT 0

The ``lock`` item reads not applicable in a checkout outside the working
folder, as in runs r19, r21 and r25. In the working repository,
``signoff run --only lock`` passed for ``pifo`` (3 of 3), ``pifo_eco1`` (2 of
2), ``pifo_compact`` (3 of 3) and ``pifo_1g`` (3 of 3). The record items of
``pifo_compact`` and ``pifo_1g`` held the figures of runs r24 and r26.

Two clean builds
================

The table gives the sha256 of the four files of each release in the release
run. Those of 1.0, 1.1.1 and 2.1 equal those of run r25, and those of 3.0
equal those of the second clean build (434 s) and of the working build of
run r26.

=======  ================  ==================  ==================
Release  File              sha256 (first 16)   Same as
=======  ================  ==================  ==================
1.0      ``final.def``     54924d24bbc3390c    r25
1.0      ``final.gds``     e4bd428ad04dc25a    r25
1.1.1    ``final.def``     4a762be67e149dcf    r25
1.1.1    ``final.gds``     21214aaf3ec0effa    r25
2.1      ``final.def``     78dd0deb9a87c262    r25
2.1      ``final.v``       37fc4fb60467be4e    r25
2.1      ``8_final.odb``   cd82d029a31a940f    r25
2.1      ``final.gds``     ae1b3dd72245a89e    r25
3.0      ``final.def``     c3854416deb5db57    second build, r26
3.0      ``final.v``       34de302d07f8a780    second build, r26
3.0      ``8_final.odb``   64372fb94001d937    second build, r26
3.0      ``final.gds``     4982d141bd3df7e7    second build, r26
=======  ================  ==================  ==================

The netlist and database of 1.0 and 1.1.1 also equal those of run r25.

CI
==

``.ci/run`` on a clean clone of commit 8f84b49 passed 17 of 17 steps in
685 s, with the release run beside it. A first try on commit 59ff2e8 failed
its compact placement: the placements of the derivative and of the grade,
started side by side, wrote the key of the patched sources through one
temporary file. Commit 8f84b49 gives each shell its own, with no change to
any key or stage.
