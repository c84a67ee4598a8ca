==============================================================================
r33 The window of releases 1.4, 2.4 and 3.3
==============================================================================

Run r33 mended three faults of the window of release 1.3 in a patch of its
own (``fix/pifo_1.4.patch``, applied after ``fix/pifo_1.3.patch``), added a
bench part for each that fails on the RTL of 1.3, laid the patched RTL out as
releases 1.4 (``make full``), 2.4 (``make compact``) and 3.3 (``make grade``),
and signed off each working build with ``--record``. Bench runs were made in
the simulator at ``FRONT_BANKS`` = 4 and 8, and the design description's runs
also in Verilator through the sign-off. Layout stages ran at four threads and
the sign-off at eight jobs. The RTL is that of commit e140638 with the bench
of 970c015.

Causes and fixes
================

The window of 1.3 passed a bucket only when none of its elements was
eligible, so an eligible element behind an older one of its bucket that was
not yet eligible waited, and nothing above it was taken (``pass_same`` input
A: ``adv_valid`` 00 for 2,000 cycles). Two designs were tried:

* Unlinking the eligible element from its list when the walk found it. The
  window then held an element that had left its list, so when the older
  element became eligible the window showed the younger one in slot 0 and the
  older one of the same rank in slot 1, and the model's advertisement check
  failed in ``pass_busy``: "slot 0 handle 0x4b8c5 (rank 200, ... accepted at
  51247) is not ahead of slot 1 handle 0x4b84c (rank 200, ... accepted at
  51122)". Moving such an element into the array or back to its bucket head
  would show the same inversion later.
* Marking the cell instead, which stands. The element keeps its place, goes
  back by losing the mark, and is unlinked only when granted; an eligible
  element found ahead of a mark makes the window give way. Its first version
  kept, for each mark, the word of the element ahead, the next cell and the
  bucket, about 300 flops in all, and placement stopped: "7413 clk flops do
  not fit 24 chains of at most 300". The marks now keep the marked cell and the cell ahead only; the
  unlink reads the marked cell again for its next cell, the old-tail link slot
  reads the element ahead, and the tails write of a last element takes the
  bucket from the element's rank a cycle later. The compact footprint still
  held 7,202 flops on ``clk`` against 7,182, with its 35 spare flops, so each
  tails table write now keeps one lane in flops (85 fewer).

The engine's choice for the read of a checked head first compared the
engine's chosen cell with the checked one through the floor's lane test, and
the finished block of 1.4 missed setup by 19.6 ps from ``floor[5]`` to bank
0's address. The test now checks the checked lane alone, from flops, and the
block met setup.

The simulator then found two more causes of the faults of the issue's second
and third kind in the random runs ``capacity`` and ``walk``: a walk under way
when the floor was set back still passed its bucket, which hid an eligible
element that the window had just given back below the new floor ("handle
0xd8729 (bucket 303) served ahead of older eligible handle 0xd86dd (bucket
302)"); and a walk that started in the cycle of a floor set back used the
engine's old choice. Both walks are now void.

The design review of the change (design review, section 10) found eight
faults of the plan's text and none of the RTL. ``mark_pair`` and
``mark_tail`` cover its two cases of the unlink, and each fails on a copy of
the RTL with the handling removed: "slot 0 advertises unknown handle
0x00000".

Results
=======

Each fault's bench part failed on the RTL of 1.3 and passes now, at
``FRONT_BANKS`` = 4 and 8 in the simulator (``pass_same`` input A:
"ranks 32 and 1000 eligible but not both advertised within 264 cycles,
adv_valid 00"; ``pass_below_stop``: "D ... not advertised within 264
cycles"; ``walk``: "handle 0x7721f ... (bucket 42) served ahead of older
eligible handle 0x7721d ... (bucket 24)"). Every run of the sign-off's list,
``pass_same``, ``pass_below_stop`` and ``walk`` with three seeds pass at both
sizes, except ``burst`` at 8, which fails the same way on the RTL of 1.3.
``walk``, ``capacity`` and ``random`` passed ten more seeds at both sizes.
A probe in a scratch copy of the RTL, outside the project, counted the
cycles that each unlink holds the engine: 6.2 to 6.5 on average and at most
7 or 8 in ``pass_busy``, ``capacity`` and ``walk``, and 12 in ``pass_same``,
where two grants follow each other (specification, section 19).

The sign-offs, each with ``--record`` at commit 970c015, ended:

::

    SIGNOFF PASS pifo_33: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pifo_24: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pifo_14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    note: survivor 106 (control): pifo_bucket.sv:1080: 'floor_end > floor' stuck at 1,
          in the logic of u_bucket.floor_leave

The first run of ``pifo_14``, without ``--record``, passed every check but
``record`` ("runs/signoff.csv has no row for pifo_14"), so each release was
signed off again with ``--record``. The figures before and after are listed
below.

==============================  ======================  ======================  ======================
Figure                          3.2, 2.3, 1.3 (r31)     3.3, 2.4, 1.4 (r33)     Specification
==============================  ======================  ======================  ======================
Setup slack, func, SS           +35.6, +48.3, +33.4 ps  +39.7, +39.8, +36.3 ps  >= 0
Hold slack, FF (worst mode)     +9.4, +10.8, +12.8 ps   +11.9, +4.2, +9.7 ps    >= 0
Standard cells                  62,683, 62,435, 60,609  63,502, 62,315, 59,227  about 49,000
Scan flops on ``clk``           7,152, 7,152, 7,117     7,121, 7,121, 7,086     24 chains of 300
SLVT share                      12.00, 9.26, 9.31%      15.47, 7.67, 9.30%      <= 32%
Static drop, worst rail         1.52, 1.36, 1.66%       1.52, 1.36, 1.66%       <= 3%
View checks passed              41/47, 44/48, 48/48     43/47, 48/48, 48/48     all
``pass_same`` input A           not advertised          66 cycles, 68 at 1 GHz  <= 264
``pass_below_stop`` (D)         not advertised          25 cycles               <= 264
==============================  ======================  ======================  ======================

The own checks of each build passed: scan shift through every chain, the
four-state reset simulation on the RTL and three netlists, the cell audit,
the layout measurement, the refill-rate bench (0.977 refills a cycle in the
sparse case) and the spare reach of 2.4 (10.3 um, 20.5 um) and 3.3 (10.2 um,
20.5 um). The view checks passed 48 of 48 for 1.4 and 2.4 and 43 of 47 for
3.3, whose models read the hold of ``scan_in[17]``, ``[19]`` and ``[7]`` at
SS up to 3.91 ps more optimistic than the flat block, against 3.0 ps. The
hold check at a top read +16.3 ps (1.4, 73 buffers), +15.4 ps (2.4, 24) and
+15.5 ps (3.3, 107) at FF, and the routed harnesses had no router marker.
A second clean build of each at commit 3a4fa16 gave the same DEF, netlist,
database and GDS. ``.ci/run`` on a clean clone of commit 135eea6 passed 21
of 21 steps in 1,049 s with the sign-offs beside it.

What was not run
================

No release run from a clean checkout was made. The cause of the models'
optimistic hold at the three scan inputs of 3.3 was not traced, and no change
of the models or the layout was tried. Four or more hot lists below the
engine, and ``burst`` at ``FRONT_BANKS`` = 8, were not mended or probed
further.

