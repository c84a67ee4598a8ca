==============================================================================
r31 The window of releases 1.3, 2.3 and 3.2
==============================================================================

Run r31 mended four faults of the window of release 1.2 in a patch of its own
(``fix/pifo_1.3.patch``, applied after ``fix/pifo_1.2.patch``), added a bench
part for each that fails on the RTL of 1.2, laid the patched RTL out as
releases 1.3 (``make full``), 2.3 (``make compact``) and 3.2 (``make grade``),
and signed off each working build with ``--record``. Bench runs were made in
the simulator at ``FRONT_BANKS`` = 4 and 8, and the design description's runs
also in Verilator through the sign-off. Layout stages ran at four threads and
the sign-off at eight jobs.

Causes and fixes
================

The window of 1.2 read the next bucket elements in departure order and held
them, so one element that was not yet eligible stopped it. Three designs were
tried before the one that stands:

* Reading a head that was not yet eligible and appending it to the tail of
  its own bucket, so the window went on through the bucket. It broke the
  arrival order of equal ranks. An older element so moved came back into the
  front array above a younger one of its rank, and the reference model's
  advertisement check failed in ``order``, ``config``, ``aging`` and
  ``random``: "slot 0 ... is not ahead of slot 1 ... (rank 100)".
* Pushing such a head back onto its bucket and passing the whole bucket. An
  eligible element behind it in the same bucket was then passed as well, and
  the model's grant check failed in ``grants+sparse``: "handle 0xb9882
  (bucket 28) served ahead of older eligible handle 0xb9871 (bucket 26)".
* Walking the rest of the list after such a push-back, so that only a bucket
  with no eligible element is passed. The push-back went through the
  operation queue and took the cell kept for its element. At capacity it
  stood behind an append that waited for that very cell, while no refill
  could start with a push on its way, and the block stopped ("enqueue channel
  stalled" in ``capacity``).

The engine now reads the head of the list that a refill would take on the
banks' lowest-priority port, with no change to the list. An eligible head is
read for the window. Otherwise the rest of the list is walked the same way,
and a bucket none of whose elements is eligible is passed under a floor that
window reads skip. A bucket with an eligible element behind one that is not
yet eligible stops the window, because its order must hold. The floor ends,
and the window gives its entries back to their bucket heads, when a passed
element may have become eligible. The returns enter an empty queue while the
ingress holds, so no append waiting for a cell stands ahead of them.

The other three faults:

* A relief refill was wanted while an append waited only for a cell that a
  window element had kept, and landed in a full array (``refill_never_evicts``
  in ``capacity``). Such a wait now moves the window's head into the array,
  only while the array has room after the insert on the bus, and starts no
  refill of the engine.
* The window showed its new entry 0 in the cycle after its head moved, while
  the moved head was on the insert bus and not yet seen by the pick, so B was
  shown beside X while the older A of its rank was not (``tie`` at offset
  +3). The window now shows nothing in that cycle.
* While the window held an element, nothing was evicted. Evictions now go
  on, of entries that are not yet eligible, so rank 5 is advertised 4 cycles
  after its transfer (``give_way``).

A review of the window (design review, section 9) then found four more
faults of the RTL, each now with a bench part that failed before its fix:
``evict_tie`` (an entry evicted into the bucket of a window element of its
rank), ``give_way_lower`` (an eligible enqueue below the window's entries
waited behind them), ``grant_insert`` (an insert into a full array in the cycle
of a window grant was diverted and shown after 15 cycles) and ``move_timer``
(a window element entering the array while the time was invalid lost its
eligible bit).

The sign-off's mutant draws on the RTL of the change left survivors in the
new logic, and three more cases were added until they died:
``pass_below``, ``pass_soon`` and the stream of ``pass_busy``. Survivors 5
(the load condition of ``blocked_bucket``) and 107 (``floor_end > floor``
stuck at 1) change nothing, because the walk's bucket cannot change while
the window is stopped and a walk starts only on the engine's own choice.

The first sign-off of 2.3 failed setup by 17.1 ps on bank 1's address: the
routed ECO's shift-mode hold repair had turned a BUFx6f there into an
HB1xp67. The compact settings now hold functional paths within 100 ps of
setup during that repair, as those of 1.3 and 3.2 already did::

      fail setup/func/SS: -0.017057 ns (at least 0),
           u_bucket.u_bank[6].u_bank.u_macro/rd_out[62] to
           u_bucket.u_bank[1].u_bank.u_macro/addr_in[7]; 4 of 15062 endpoints miss

Bench parts
===========

The new parts and their results on the RTL of 1.2 and on the patched RTL are
listed below. The patched figures are the sign-off's, from Verilator.

=====================================  =================================  =====================
Part                                   RTL of 1.2                         Patched RTL
=====================================  =================================  =====================
``pass``, one element of rank 32       ranks 1000 and 1001 not            advertised after 58
ahead                                  advertised in 264 cycles           cycles
``pass_many``, 40 ahead                not advertised in 576 cycles       76 cycles
``reach_below``, eight lower ranks     the 40 not advertised while the    58 cycles
not yet eligible                       eight wait
``capacity``, 2,080 elements held      ``refill_never_evicts`` fails at   no assertion fails
                                       cycle 7,438
``tie``, X at offset +3                B shown while the older A is not   never
``give_way``, rank 5 enqueued          not shown in 40 cycles, no         advertised after 4
                                       eviction                           cycles, one eviction
``evict_tie``                          W shown in slot 0 ahead of the     X leaves first
                                       older X of its rank
``give_way_lower``                     E not shown in 256 cycles          25 cycles
``grant_insert``, offset 2             rank 5 shown after 15 cycles       within 6 cycles
``move_timer``                         W0 not advertised while the time   advertised and granted
                                       is invalid
=====================================  =================================  =====================

The last four failed on the RTL before the review's fixes and were checked on
that RTL, not on the RTL of 1.2. The rates of specification section 18 are
unchanged: workload 1.0306 / 1.3345, appends 1.5000 / 1.5000, sparse 1.2295 /
1.5000, hot 1.0909 / 1.3986, two hot lists 1.0147 / 1.3486 and 1.0137 /
1.3559, refill 1.5025 / 1.5000, advertisement latency 4 cycles.

Besides the sign-off's runs, the simulator ran every run of the list at
``FRONT_BANKS`` = 4 and 8, and random, capacity, relist, the pass parts,
give_way, tie and the four parts of the review with five to twelve seeds at
both sizes, after each change of the RTL. All passed, except ``burst`` and
``switch`` at 8, which fail the same way on the RTL of 1.2, because they are
sized for 32 entries.

Layouts and sign-off
====================

Synthesis gave 54,812 cells and 7,135 registers for 2.3, against 52,112 and
7,002 for 2.2. In the outline of 2.0 the netlist starts at 65.5% of the core.
In the first layout its cells and taps took 66.4% of the placeable area
against the placer's target of 0.66, which the floorplan check failed. The compact settings now
name the frozen outline and a target of 0.68. The figures of the layouts that
were signed off are listed below.

=======  ==================  =================  ============  ===========  ==============
Release  Placed utilization  Global route       Routed ECO    Sign-off     Sign-off hold
                             setup              setup         setup        at FF
=======  ==================  =================  ============  ===========  ==============
3.2      71.9%               +16.5 ps           +26.7 ps      +35.6 ps     +9.4 ps
2.3      71.1%               +27.5 ps           +37.5 ps      +48.3 ps     +10.8 ps
1.3      60.7%               +20.5 ps           +25.8 ps      +33.4 ps     +12.8 ps
=======  ==================  =================  ============  ===========  ==============

The hold column is the worse of the two modes (3.2: +11.0 ps functional,
+9.4 ps shift). The sign-off lines of the three runs:

.. code-block:: text

   SIGNOFF PASS pifo_13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pifo_23: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pifo_32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two clean checkouts built each release again, 2.3 and 3.2 at commit dc57f13
and 1.3 at commit 0991a0d, whose flow and RTL are the same for it. Their DEF,
netlist, database and GDS equal those of the working builds (sha256 in the
release notes, section 12.4).

Own checks and views
====================

``make full-checks``, ``make compact-checks`` and ``make grade-checks`` passed
on the three builds: every scan chain shifted (297 to 298 flops in 1.3, 298
to 299 in 2.3 and 3.2), the reset checks passed at RTL, synthesis,
placement and the final netlist, the cell audit read SLVT shares of 9.31%,
9.26% and 12.00%, the spares of 2.3 and 3.2 reached within 10.3 um (gates)
and 20.9 um and 20.4 um (flops), and the refill-rate bench gave 0.977 a
cycle with one-element buckets in separate words.

The view check of 1.3 passed all 48 checks. That of 2.3 failed 4 of 48 and
that of 3.2 6 of 47, on the hold that the models read at a few inputs:

.. code-block:: text

   2.3  FAIL  timing SS, model  2 faults, such as scan_in[20] hold +3.47 ps, time_gray[15] hold +3.37 ps
   3.2  FAIL  timing SS, model  7 faults, such as scan_in[10] hold +4.19 ps, scan_in[11] hold +3.10 ps, ...
   3.2  port tables: scan_in[17] setup -5.96 ps, hold +5.36 ps; scan_in[15] setup -5.22 ps, hold +4.77 ps

The hold path of ``scan_in[17]`` of 3.2 at SS was then reported in both
views. The model gives the top's driver 7.5 ps less delay into the same
13.9 fF (22.0 against 29.5 ps), and its hold arc asks for 12.8 ps less than
the flat block's requirement from the pin, behind a net whose slew rises from
55 to 71 ps before its first cell. On ``scan_in[3]`` the two terms are 3.4
and 4.2 ps. A first reading of the port tables alone had taken the top's
driver to be timed into too large a load. The reports show the opposite: the
driver is faster in the model, and the low hold arc makes the error. Why the
arc comes out low was not traced, and no change was tried.

The windows of 2.3 and 3.2 were written into the integration notes (sections
14.1 and 15.1), and the fourteen windows of 2.3 that are tighter than those
of 2.0 were listed with their amounts once the hold check and the routed
harness had passed on its views:

=======  =====  ==============================  ==============================
Release  Pitch  Hold check at a top             Routed harness, ideal clocks
=======  =====  ==============================  ==============================
1.3      11.76  +16.2 ps at FF, 107 buffers     +489.5 / +50.7 ps, 0 markers
2.3      13.15  +15.4 ps at FF, 90 buffers      +526.2 / +51.4 ps, 0 markers
3.2      13.15  +15.2 ps at FF, 31 buffers      +423.6 / +53.1 ps, 0 markers
=======  =====  ==============================  ==============================

The own checks of 2.3 and 3.2 were first started with three threads, which
made the layout run again from the floorplan, since the thread count is a
part of each stage's key. The layout of 2.3 so rebuilt with three threads
gave the same ``final.def`` as with four (sha256 ``37bf9fa9...``). The run of
3.2 was stopped during its tree and rebuilt with four, and gave the same
DEF, netlist, database and GDS again.

Not done or still open
======================

* No release run from a clean checkout was made for these releases.
* The view checks of 2.3 and 3.2 fail as above.
* The survivors 5 and 107 of the mutant draws are left, as above.
* Eligible elements behind an older element of their own bucket that is not
  yet eligible still wait (``pass_same`` fails).
