==============================================================================
r30 Release run of 1.2, 2.2 and 3.1, CI's floorplan check, top checks
==============================================================================

Run r30 mended the one step that failed in CI on commit f6a6a86, ran
``.ci/run`` on a clean clone, made the release run of releases 1.2, 2.2 and
3.1 from a clean checkout, ran the hold check at a top and the routed harness
on the views of 3.1 and 1.2, and ran three hot lists below the refill engine
as a probe.

CI on f6a6a86
=============

CI failed one step of 21, ``full-floorplan``::

    FAIL  starting utilization     55.2 % of the core (target 52 %)
    PASS  placed utilization       59.0 % of the core (limit 70 %)

Release 1.2 is laid out in the outline of 1.0, which was fixed at RTL freeze
from the netlist of 1.0 at the starting utilization of 52%
(``flow/settings.tcl``). The netlist of 1.2 holds the window and fills 55.2%
of that core. The floorplan check judged it against the 52% of a new outline,
and the step had not been run on the working build before landing. Commit
4a87645 names the frozen outline in ``flow/settings_full.tcl``
(``frozen_outline``). Where a build names one, the check holds the die to
that outline and states the starting utilization as an open figure::

    PASS  outline                  die 192.24 x 120.15 um, aspect 1.6000 (target 1.6)
    PASS  frozen outline           die 192.24 x 120.15 um, the outline of release 1.0 is 192.24 x 120.15 um
    OPEN  starting utilization     55.2 % of the core; the outline was fixed at 52 % from the netlist of release 1.0
    PASS  placed utilization       59.0 % of the core (limit 70 %)

On a bad input, settings that put the frozen die at 192.51 um wide, the
check fails (exit 1)::

    FAIL  frozen outline           die 192.24 x 120.15 um, the outline of release 1.0 is 192.51 x 120.15 um
    FAIL  1 of the checks failed

The builds of 1.0, 2.2 and 3.1 name no frozen outline and are judged as
before (1.0: 53.9% against 52%).

``.ci/run`` on a clean clone of commit 4a87645, with only ``PATH`` in the
environment, passed 21 of 21 steps in 542 s, with the release run beside it::

    PASS full-floorplan (5 s)
    ...
    ci: 21 passed, 0 failed

Release run
===========

Run r30 cloned the repository into an empty folder at commit 4a87645 and ran
``make signoff SIGNOFF_JOBS=8`` once, with an empty ``HOME``, only ``PATH``
in the environment and an empty build folder. The layout stages ran at four
threads. Beside it ran ``.ci/run`` (above) and, later, the top checks below.

The run took 9,996 s (2 hours 47 minutes). It rebuilt release 1.0 and, from
the patched sources, releases 1.2, 2.2 and 3.1 from synthesis, signed off the
four configurations, ran the own checks of the four final netlists and built
and checked the views of all four::

    SIGNOFF PASS pifo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  274 masters, 54144 standard cells, SLVT 3.17% (limit 32%), 0 faults
    PASS  0 of 44 checks failed
    SIGNOFF PASS pifo_12: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  287 masters, 56127 standard cells, SLVT 8.63% (limit 32%), 0 faults
    FAIL  2 of 48 checks failed
    SIGNOFF PASS pifo_22: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  290 masters, 57781 standard cells, SLVT 5.90% (limit 32%), 0 faults
    PASS  spare reach: 13 of 13 kinds within their limits
    FAIL  4 of 48 checks failed
    SIGNOFF PASS pifo_31: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  286 masters, 58993 standard cells, SLVT 6.97% (limit 32%), 0 faults
    PASS  spare reach: 13 of 13 kinds within their limits
    FAIL  4 of 47 checks failed
    make: *** [Makefile:173: signoff] Error 1

``make signoff`` ended with exit status 2, because the view checks of 1.2,
2.2 and 3.1 failed the same model checks as in run r29 and no others: the SS
models of 1.2 read the setup of ``enq_cfg`` and ``enq_valid`` up to 34.8 ps
more pessimistic than the flat block, against 25.0 ps, and the SS and TT
models of 2.2 and 3.1 read the hold of ``scan_in[8]`` (2.2, 3.4 ps) and of
``scan_in[12]`` and ``[19]`` (3.1, 4.1 and 3.6 ps) more optimistic, against
3.0 ps. The refill rates and the checks of the sign-off's parasitics passed
for all four.

The ``lock`` item reads not applicable in a checkout outside the working
folder, as in the earlier release runs. In the working repository,
``signoff run --only lock`` passed for ``pifo`` (3 of 3), ``pifo_12``,
``pifo_22`` and ``pifo_31`` (2 of 2 each). The record items held the figures
of ``runs/signoff.csv``.

The mutant draws of 1.2, 2.2 and 3.1 caught 30 of 30 and 20 of 20. In the
draw of 2.2 the sign-off's proof found mutant 18, the survivor of run r29,
equivalent, and replaced it; in run r29 the proof had not decided it in its
time (see below).

The DEF, netlist, database and GDS of all four releases, and the LEF and the
SS and FF models of 1.2, 2.2 and 3.1, equal those of the working builds of
runs r25 (1.0) and r29:

=======  ================  ==================
Release  File              sha256 (first 16)
=======  ================  ==================
1.0      ``final.def``     54924d24bbc3390c
1.0      ``final.v``       05c02ccb5b8b579c
1.0      ``8_final.odb``   fd74243bc0edcf57
1.0      ``final.gds``     e4bd428ad04dc25a
1.2      ``final.def``     73f8e2a2e3c25533
1.2      ``final.v``       656fd17e6d697dac
1.2      ``8_final.odb``   b354855dfaabece3
1.2      ``final.gds``     161a36cfc567e3fd
2.2      ``final.def``     cf93bcdbb289148f
2.2      ``final.v``       3e88258c360d36c9
2.2      ``8_final.odb``   e34cdec8f740488d
2.2      ``final.gds``     5aeeaabc057d25d5
3.1      ``final.def``     e92844dc65559329
3.1      ``final.v``       4aef3f9808841ee4
3.1      ``8_final.odb``   c8177a72e6d45c0b
3.1      ``final.gds``     4cb8359005017b4c
=======  ================  ==================

Hold at a top and routed harness
================================

``make grade-handoff-hold HOLD_GAP=13.152`` and ``make full-handoff-hold
HOLD_GAP=11.76`` placed two copies of the views of 3.1 and of 1.2 at the
pitches of the integration notes (192 um and 204 um), built the top's tree at
SS, repaired hold at FF with the top's own buffers and timed each corner in a
session of its own, on the working builds of run r29::

    3.1  harness repair   98 cells added at FF, hold WNS after repair +15.4 ps
    3.1  PASS  harness hold FF    hold WNS +15.4 ps, into the blocks +48.4 ps, out of them +20.9 ps
    3.1  PASS  harness setup SS   setup WNS +360.6 ps, hold WNS +33.7 ps, SS alone
    1.2  harness repair   22 cells added at FF, hold WNS after repair +16.1 ps
    1.2  PASS  harness hold FF    hold WNS +16.1 ps, into the blocks +44.4 ps, out of them +37.5 ps
    1.2  PASS  harness setup SS   setup WNS +419.4 ps, hold WNS +49.6 ps, SS alone

``make grade-handoff-harness HARNESS_GAP=13.152`` and ``make
full-handoff-harness HARNESS_GAP=11.76`` routed the same pairs (9 minutes
each):

=====================================  ==============  ==============
Figure, SS                             3.1, 13.152 um  1.2, 11.76 um
=====================================  ==============  ==============
pin shapes closer than their spacing   0               0
setup / hold, ideal clocks             +432.9 / +55.2  +487.0 / +50.6
setup / hold, default tree, placed     +241.3 / -42.5  +321.2 / -35.2
setup / hold, default tree, routes     +74.8 / -107.3  +119.4 / -171.6
router markers after detailed routing  0               0
=====================================  ==============  ==============

As for 2.2, the tree builder's default tree, not repaired, misses hold; the
repaired tree of the hold check holds.

Three hot lists
===============

The probe ``r30_three_hot_lists.patch`` turns the ``pairs`` part of the bench
into three hot buckets taken in turn, in one table word (241, 242, 243), in
three words (241, 301, 361), in two (241, 242, 301) and four buckets apart
(241, 245, 249), with the rest of the workload of section 18.16 of the
specification. It ran in the simulator on the patched sources of commit
4a87645, outside the bench of the sign-off. Cycles a grant over the 4,000-cycle
window:

==========  ===============  ===============  ===============  ===============
Run         241, 242, 243    241, 301, 361    241, 242, 301    241, 245, 249
==========  ===============  ===============  ===============  ===============
seeds 1, 2  1.3615           1.3569           1.3559           1.3514
seeds 3, 4  1.3615           1.3559           1.3680           1.3518
1 GHz       1.3601           1.3509           1.3578           1.3573
==========  ===============  ===============  ===============  ===============

Every run ended with BENCH PASS and stayed below the 1.5 cycles of
requirement 2. The probe is not a part of the bench, and was run at four
front banks alone.

The mutant survivor of 2.2
==========================

The survivor of the sign-off draw of 2.2 (``mutants.csv`` number 18) drops
the reset of ``link_sent``, the sent flag of the two old-tail links of the
bucket unit. Read from ``pifo_bucket.sv``: the flag is set by the grant of
its link's old-tail read and cleared in the next cycle by that read's return
(``tail_back`` follows ``tail_grant`` by one cycle), by a returning head
read of the link's cell, or by the commit that fills the link. Without its
reset it stays set only when the reset falls in the cycle of a grant, since
``tail_back`` is reset. The link is then invalid (``link_valid`` is reset),
its request (``link_valid & ~link_ready & ~link_sent``) is low either way,
its return (``tail_back & link_sent``) and the parity use of it cannot occur
before a new grant, which needs the flag clear, and the commit that next
fills the link clears the flag. No output changes, so no bench part can
catch the mutant. The sign-off's proof of run r29 did not decide it in its
time; that of the release run above found it equivalent and replaced it.

Not done
========

* The view checks of 2.2 and 3.1 still fail four checks each, and that of
  1.2 two. The failing scan inputs (``scan_in[8]`` of 2.2, 11.0 fF in its SS
  model; ``scan_in[12]`` and ``[19]`` of 3.1, 12.0 and 12.5 fF) carry long
  input nets, but ``scan_in[19]`` of 2.2 carries 11.2 fF and passes, so the
  load alone does not explain them. Their cause was not found, and no layout
  change was tried.
* The probe of three hot lists is not a part of the bench.
