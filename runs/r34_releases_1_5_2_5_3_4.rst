==============================================================================
r34 The window of releases 1.5, 2.5 and 3.4
==============================================================================

Run r34 mended two faults of the window of release 1.4 in a patch of its own
(``fix/pifo_1.5.patch``, applied after ``fix/pifo_1.4.patch``), added a bench
part for each that fails on the RTL of 1.4, laid the patched RTL out as
releases 1.5 (``make full``), 2.5 (``make compact``) and 3.4 (``make grade``),
and signed off each working build with ``--record``. Bench runs were made in
the simulator at ``FRONT_BANKS`` = 4 and 8 and at 893 MHz and 1 GHz, and the
design description's runs also in Verilator through the sign-off. Layout
stages ran at four threads and the sign-off at eight jobs. The RTL is that of
commit 1c9b461 with the bench of 8b70949.

Causes and fixes
================

An unlink of a granted marked element chose its mark again in every cycle
(``unlink_mark = ~(mark_used[0] & mark_dead[0])``). A grant of the other
marked element while the first unlink's read was out switched it to the
other mark, so it freed a cell still in the list and later linked the
element ahead to a free cell. The mark is now registered when the unlink
starts and used until its link and tail are written (one flop).

The front array's eviction guard took the window's reading from
``window_reading``, which rises in the cycle after a window read is issued
and does not cover a walk. An insert could therefore evict an entry of the
read element's rank in the issue cycle, and an eligible entry while a walk
went on after the window was no longer wanted. Three guards were tried:

* Barring every eviction from the issue of a check, read or walk until the
  window held its element, through the eviction candidate. Synthesis took the
  path from the bucket unit to ``evict_bucket`` as its worst and the netlist
  grew from 54,326 to 55,449 cells at 893 MHz, and the 1 GHz grade placed at
  72.1% of its core, over the floorplan check's limit of 72%.
* The same bar through the insert decision (``lands_on_top``), which placed
  the grade at 71.8%. A review (design review, section 11, Y1) then showed
  that it diverted an eligible enqueue of the lowest rank into a full array
  to its bucket for the whole of a walk, 640 cycles for 200 elements, so the
  element reached slot 0 after 18 cycles instead of 4 and the model's
  counters disagreed.
* The guard that stands. In the issue cycle of a window read
  (``window_issuing``) nothing is evicted, and during a walk
  (``window_walking``) only an entry that is not yet eligible may leave. An
  entry evicted while not yet eligible can then become eligible before its
  push commits, after the walk marked an element of its rank behind it
  (``evict_race`` walk sweep at (5, 2) to (6, 1)), so the window also gives
  way when an eligible element is pushed onto a bucket head while a mark
  stands.

A second review of that version (Z1 to Z3) found that an enqueue meeting the
read's issue cycle is diverted as one meeting the two cycles while the read
is out already was in 1.4 (23 cycles to slot 0), and that a floor reset
clears the soonest time while marks stand, which a timer reset shows and
which is present since 1.4. Both stand as limitations (specification,
section 19), and the interface document counts the window read as
contention for such an enqueue.

The sign-off's mutant draw left mutant 101 (``window_start_quiet`` stuck at
1) alive on the first sign-off of the standing guard. ``evict_race`` gained
a sweep of an enqueue after a head check that the window no longer wants,
which fails with the stuck-at written into a copy of the RTL.

Results
=======

Each fault's bench part fails on the RTL of 1.4 at ``FRONT_BANKS`` = 4 and 8
and at both clocks, and passes now.

==================  ========================================================================
Part                On the RTL of 1.4
==================  ========================================================================
``mark_switch``     "mark_switch_gap1: ranks 100 and 100 eligible but not both advertised
                    within 264 cycles" (E4 and E5 lost behind the corrupted list)
``evict_race``      read sweep at offset 8: "slot 0 handle 0x7a872 (rank 100 ...) is not
                    ahead of slot 1 handle 0x7a871"; walk sweep at (4, 5) to (4, 7): "left
                    out of order"
``walk_enqueue``    passes (it fails on the first two guards: "advertised in slot 0 18
                    cycles after its handshake, the limit is 6")
==================  ========================================================================

The sign-off's twelve runs give the same figures as on the RTL of 1.4 at
both sizes, except ``burst`` and ``switch`` at 8, which fail as on 1.4.
``walk``, ``capacity`` and ``random`` passed 80 more seeds at both sizes,
odd seeds at 893 MHz and even ones at 1 GHz (480 runs). Probes in scratch
copies of the bench, outside the project, measured:

* the unlink hold: 6 to 8 cycles a grant and 12 for two grants in a row in
  ``pass_same``, ``pass_busy``, ``capacity``, ``walk``, ``mark_pair`` and
  ``mark_switch``, as in run r33;
* the refill burst of specification 18.15 with 80 reads a burst after 37 x
  n idle cycles: with ``FRONT_BANKS`` = 4, 26 cycles in all 1,000 bursts of
  200 starts; with ``FRONT_BANKS`` = 8, 58 cycles in 593 of 600 bursts of
  300 starts and 60 in 7, in each of which a sweep write took the bank of a
  refill read, which a probe of the waiting reads showed in the six starts
  concerned.

The sign-offs, each with ``--record`` at commit 8b70949, ended:

::

    SIGNOFF PASS pifo_34: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pifo_25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pifo_15: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    note: survivor 108 (control): pifo_bucket.sv:1098: 'floor_end > floor' stuck at 1,
          in the logic of u_bucket.floor_leave

The first sign-off of each release, on the guard through ``lands_on_top``
before the review, also passed; it was run again after the narrowing and
after ``evict_race`` gained its third sweep, and each run replaced the
release's rows in ``runs/signoff.csv``. The figures before and after are
listed below.

==============================  ======================  ======================  ======================
Figure                          3.3, 2.4, 1.4 (r33)     3.4, 2.5, 1.5 (r34)     Specification
==============================  ======================  ======================  ======================
Setup slack, func, SS           +39.7, +39.8, +36.3 ps  +40.6, +57.4, +52.7 ps  >= 0
Hold slack, FF (worst mode)     +11.9, +4.2, +9.7 ps    +11.9, +12.0, +11.6 ps  >= 0
Standard cells                  63,502, 62,315, 59,227  64,300, 62,935, 61,370  about 49,000
Cells after synthesis           54,379, 54,326, 54,326  55,693, 55,878, 55,878  (reported)
Scan flops on ``clk``           7,121, 7,121, 7,086     7,122, 7,122, 7,087     24 chains of 300
Placed utilization              72.0, 71.0, 60.4%       71.9, 71.6, 60.8%       <= 72% (2.x, 3.x)
SLVT share                      15.47, 7.67, 9.30%      13.68, 11.19, 11.74%    <= 32%
Static drop, worst rail         1.52, 1.36, 1.66%       1.52, 1.36, 1.66%       <= 3%
View checks passed              43/47, 48/48, 48/48     43/47, 46/48, 48/48     all
Hold at a top, FF               +15.5, +15.4, +16.3 ps  +15.4, +15.4, +16.1 ps  >= 0
``mark_switch`` next two        lost                    25 to 28 cycles         <= 264
``walk_enqueue``                4 cycles                4 cycles                <= 6
==============================  ======================  ======================  ======================

The own checks of each build passed: scan shift through every chain, the
four-state reset simulation on the RTL and three netlists, the cell audit,
the layout measurement, the refill-rate bench (0.977 refills a cycle in the
sparse case) and the spare reach of 2.5 (10.2 um, 20.6 um) and 3.4 (10.4 um,
20.6 um). The view check of 1.5 first failed its SS model check: with the
layout timer's delay for gate inputs that switch together, the model read
35.3 ps less setup slack on ``enq_cfg`` than the flat block, over 25 ps. Its
models now leave that term out, as the compact releases' do, and it passes
all 48 checks. That of 2.5 fails two of 48 (``scan_in[20]`` and
``scan_in[2]``, hold at SS, 3.21 and 3.20 ps against 3.0 ps) and that of
3.4 four of 47 (``scan_in[16]``, hold at SS and TT, 3.74 and 3.71 ps). The
hold check at a top read +16.1 ps (1.5, 72 buffers), +15.4 ps (2.5, 39) and
+15.4 ps (3.4, 28) at FF, and the routed harnesses had no router marker. A
second clean build of each at commit 30a1772 gave the same DEF, netlist,
database and GDS. ``.ci/run`` on a clean clone of commit 235318b passed 21
of 21 steps in 496 s with the view checks beside it.

What was not run
================

The release run from a clean checkout is run r35. The hold errors of the models
at the scan inputs of 2.5 and 3.4 were not traced. The two faults that the
second review found and that stand (an enqueue diverted beside a window
read, and the soonest time that a floor reset clears while marks stand) were
not mended, and ``SHIFT`` above 0 was reviewed by reading alone. ``burst``
and ``switch`` at ``FRONT_BANKS`` = 8 were not changed.
