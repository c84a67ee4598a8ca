==============================================================================
r25 Release run of release 2.1, and a second clean build
==============================================================================

Run r25 cloned the repository into an empty folder at commit f49bb57, the
layout and records of release 2.1 (run r24), and ran ``make signoff`` once
with an empty ``HOME`` and an empty build folder. Beside it, a second clean
checkout of the same commit ran ``make compact`` alone, and a third ran
``.ci/run``. The layout stages were pinned to four threads, and the sign-off
ran at eight jobs.

Release run
===========

The run took 8,851 s (2 hours 28 minutes) and ended with exit status 0. It rebuilt release 1.0,
the ECO of release 1.1.1 and release 2.1 of the derivative from synthesis,
signed off the three configurations, ran the own checks of the three final
netlists and built and checked the views of all three::

    SIGNOFF PASS pifo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  0 of 44 checks failed

    SIGNOFF PASS pifo_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  0 of 48 checks failed

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS pifo_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  289 masters, 57171 standard cells, SLVT 4.41% (limit 32%), 0 faults
    PASS  spare reach: 13 of 13 kinds within their limits
    PASS  release 2.0 LEF              build/compact/handoff/pifo.lef has the sha256 of release 2.0
    PASS  release 2.0 pin order        build/compact/handoff/pifo.pins has the sha256 of release 2.0
    PASS  windows against 2.0          20 windows of 10 rows, 10 tighter than release 2.0, each
          listed with its amount and reason
    PASS  0 of 48 checks failed
    EXIT 0

The ``lock`` item reads not applicable in a checkout outside the working
folder, as in runs r19 and r21. In the working repository at the same commit,
``signoff run --only lock`` passed for ``pifo`` (3 of 3), ``pifo_eco1`` (2 of
2) and ``pifo_compact`` (3 of 3). The record item of ``pifo_compact`` held the
run's figures to those that run r24 recorded for 2.1, and those of ``pifo``
and ``pifo_eco1`` to the rows of 1.0 and 1.1.1.

The own checks of 2.1 passed: scan shift through all 24 chains (298 or 299
flops on ``clk``, 18 on ``tclk``), the four-state reset check on the RTL and
the synthesized, placed and final netlists, the cell audit, the layout
measurement, the reach of the spares and the refill rates.

Same files from three builds
============================

The second build took 580 s. Its files, those of the release run and those of
the working build of run r24 are equal byte for byte:

=======================  ==================  ==================  ==================
File                     Release run         Second build        Working build
=======================  ==================  ==================  ==================
2.1 ``final.def``        ``78dd0deb``        ``78dd0deb``        ``78dd0deb``
2.1 ``final.v``          ``37fc4fb6``        ``37fc4fb6``        ``37fc4fb6``
2.1 ``8_final.odb``      ``cd82d029``        ``cd82d029``        ``cd82d029``
2.1 ``final.gds``        ``ae1b3dd7``        ``ae1b3dd7``        ``ae1b3dd7``
=======================  ==================  ==================  ==================

The full hashes are in the release notes, section 8.7. The release run also
gave the hashes of 1.0 (``final.def`` ``54924d24``, ``final.v`` ``05c02ccb``,
``final.gds`` ``e4bd428a``, ``8_final.odb`` ``fd74243b``) and of 1.1.1
(``final.def`` ``4a762be6``, ``final.v`` ``37a9299c``, ``final.gds``
``21214aaf``, ``8_final.odb`` ``4675f710``) of runs r19 and r21, so the
spares and the new ECO steps leave both releases byte for byte as released.

The 2.1 views of the release run (LEF, both netlists, pin order, the six
models, both SDC files, scan chains, boundary note and GDS) equal those of the
working build byte for byte. Its three SPEF views differ from the working
build's in their ``*DATE`` line alone.

CI
==

``.ci/run`` on a clean clone of commit aed19df, the records of run r24 on top
of the release commit, passed 12 of 12 steps in 1,399 s, with the release run
beside it. Its new step measured the reach of the placed spares of 2.1.

Not run
=======

The routed harness, the hold check, the pictures and the metal-only trial
(run r23) were made from the working build, whose DEF, netlist, database and
GDS equal those of the release run. The SPEF views of the second build were
not made, since it ran ``make compact`` alone.
