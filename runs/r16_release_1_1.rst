==============================================================================
r16 Release run of release 1.1 from a clean checkout, and r17
==============================================================================

Run r16 cloned the repository into an empty folder, checked out commit
1ba2729, linked an empty build folder and ran ``make signoff`` once with an
empty ``HOME``. The run rebuilt release 1.0 and the ECO of release 1.1 from
the committed files. It ran the whole sign-off command on both
configurations at eight jobs, the project's own checks on both final
netlists and the hand-off views of both with their checks. The layout stages
were pinned to four threads. The run took 1 hour 45 minutes 37 seconds
of wall time and ended with exit status 0.

Release 1.0
===========

The final DEF and netlist of 1.0 were byte-identical to those of the working
build (sha256), and so to the layout of release 1.0. The sign-off compared
all 22 recorded figures and passed::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pifo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks of 1.0 passed, and its views passed 43 of 43 checks.

Release 1.1
===========

The synthesized netlist of 1.1 was byte-identical to that of run r15, but the
netlist patch was not. It held the same cells and nets, and the same rounds
of proof (12,096 cells added, 0 reused nets unproved after round 8). Its new
flops started at slightly different points (``u_bucket.quick_bucket[0]``
at x = 135.723 um, against 135.705 um in r15). Its scan chains therefore took
another order, and the layout differs from that of r15. The cause is in the
patch script, which walks sets of names in the order of Python's string hash,
and each process draws that hash afresh. Commit c1c19a0 fixes it (below).

The layout of r16 met every check. The record check compared all 24
recorded figures within its bands, which for slack are 2% of the period::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS pifo_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

=================================  ==================  ==================
Figure (sign-off)                  r16 (release)       r15 (recorded)
=================================  ==================  ==================
setup, func, SS                    +24.8 ps            +20.9 ps
hold, func, FF                     +15.0 ps            +15.0 ps
hold, shift, FF                    +2.6 ps             +4.9 ps
clock slew, TT                     36.1 ps             32.9 ps
setup after the routed repair      +8.7 ps             +6.4 ps
(flow timer)
standard cells                     55,688              55,701
SLVT share                         7.04%               7.11%
power, TT, workload (estimate)     67.5 mW             67.5 mW
static drop, VDD                   1.66%               1.66%
=================================  ==================  ==================

The rate figures, the coverage and the mutants are those of the RTL and are
equal in both. The own checks of 1.1 passed: scan shift through all 24 chains, the four-state
reset simulation on the RTL and on the synthesized and final netlists, the
cell audit (55,688 standard cells, SLVT 7.04%, 0 faults), the layout
measurement and the refill-rate bench (0.977 with one-element buckets in
separate words). The views of 1.1
passed 47 of 47 checks, with the LEF pins, the pin order, the DEF
pins and the abstract identical to those of 1.0. Their models read from
-8.33 ps to +2.36 ps against the flat block. Their port windows differ from
those of run r15, which section 3 of the integration notes gives and which
the views carry as their boundary note, by up to 8.1 ps (``desc_*`` valid
earlier). On the tighter side they differ by 3.9 ps (``scan_out[0]`` to
``[22]`` valid later), 3.0 ps (``scan_in[0]`` to ``[22]`` due earlier) and
at most 1.0 ps elsewhere.

Release 1.1 is commit 1ba2729, signed off by this run.

r17: the patch under a fixed hash seed
======================================

Commit c1c19a0 makes the patch script run itself again under
``PYTHONHASHSEED=0``. Before the fix, two runs of one patch round at seed 0
gave the same change list, and a run at seed 7 gave another. After it, runs
called at seed 0 and at seed 5 gave the same list as those at seed 0. The ECO
was then rebuilt in the working build from the patch onwards. The patched and
the final netlist were both EQUIVALENT to the patched RTL, and the routed
repair left +7.3 ps of setup and +15.0 ps of hold (flow timer). The whole
sign-off with ``--record`` gave SIGNOFF PASS pifo_eco1 (29 passed) at
+18.3 ps of setup at SS, +15.0 ps of hold (func, FF) and +6.7 ps (shift, FF),
with a clock slew of 35.0 ps at TT, and its figures replaced the rows of
``pifo_eco1`` in ``runs/signoff.csv``. No clean-checkout run of commit
c1c19a0 or later was made. Its layout differs from that of release 1.1 in the
same way that r16 differs from r15.
The project's scan, reset and cell-audit checks passed on its final netlist
(55,703 standard cells, SLVT 7.11%), and its hand-off views passed 47 of 47
checks. Its layout measurement was not run.
