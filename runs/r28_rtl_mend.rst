==============================================================================
r28 Settled reads, the window and two hot lists in the RTL of 1.2
==============================================================================

Run r28 took three faults of the RTL of releases 1.0 to 3.0 to their causes,
mended them in a patch of their own (``fix/pifo_1.2.patch``, applied after
``eco/pifo_1.1.patch``) and added a bench part for each, which fails on the
RTL of 1.1.1 and passes on the patched RTL. Every bench run was made in the
simulator at ``FRONT_BANKS`` = 4 unless a line says 8, and the design
description's runs also in Verilator through ``signoff run --only
lock,design,bench``.

Causes and fixes
================

A head read of a one-element list settles the list when it is issued. When
the read then waited for its bank, an append or push could commit to the same
bucket and start the list again, and the returning read still cleared the
bucket's occupancy bit, because ``still_wanted`` looked only at operations
still pending. Later enqueues of that rank then passed the element in the
bucket. A flop (``read_restarted``) now marks a commit that starts the list of
a waiting settled read again, and keeps the bit. The other paths that settle
or clear a list (followed reads, the quick list, the active word) hold their
commits while a read of the list is in flight, and had no such race.

The engine could not take a new quick list in the cycle in which the last
element of its quick list was read and settled, because the old list still
counted as held and as occupied in its word. With two hot lists taking turns,
each turn cost a reload of about eight cycles, 125 to 155 times in 4,000
cycles. The capture now also happens in that cycle, with the outgoing list
left out of the word test, and the word of the settled read stays masked for
one more cycle. No flop is added.

While the front array holds only entries that are not yet eligible, nothing
brought a bucket element forward. The window of specification section 4.5
now reads the next bucket elements in departure order beside the array and
advertises them as far as they are eligible. A first design, which skipped
buckets whose head was not yet eligible, failed four of the twelve locked
bench runs, because the reference model and the quick-list test of
``+test=quick`` hold bucket elements to their departure order, so the window
keeps that order.

The window adds 150 registers on ``clk``, which with the 35 spare flops do
not fit 23 chains of 300. Chain 23 now takes the overflow ahead of its
``tclk`` flops (specification, sections 13 and 18.9). The functional
constraints of the releases drop the two scan steps into and out of those
flops with a written reason, and release 1.0 keeps its constraints in
``constraints/1.0``.

Bench parts
===========

The new parts join the run ``+test=refill+burst+switch+pairs+relist+reach``,
because sign-off takes at most twelve runs. Their results on the RTL of 1.1.1
and on the patched RTL are listed below.

=====================================  ====================  ==================
Figure                                 RTL of 1.1.1          Patched RTL
=====================================  ====================  ==================
``relist``, races out of order         5 of 32 (4 and 8      0 of 32
                                       banks)
``reach``, ranks 1000 and 1001         not advertised in     18 cycles after
advertised                             2,000 cycles          their handshakes
``reach_below``, eight elements        not advertised        9 cycles after
eligible 200 ticks later                                     their eligible time
``pairs`` 241 and 242, grant / enq.    1.5267 / 1.1451       1.3486 / 1.0147
``pairs`` 241 and 301, grant / enq.    1.5349 / 1.1312       1.3559 / 1.0137
=====================================  ====================  ==================

The grant intervals of ``pairs`` over four seeds with a random start delay of
0 to 15 cycles went from 1.516 to 1.594 to 1.347 to 1.364 at both
``FRONT_BANKS`` values, and ``FRONT_COUNT`` at the end of the window from 2 to
9 to between 15 and 29. The figures of specification section 18 are
unchanged: workload 1.0306 / 1.3345, appends 1.5000 / 1.5000, sparse 1.2295 /
1.5000, hot 1.0909 / 1.3986, refill 1.5025 / 1.5000, advertisement latency 4
cycles, and the refill-rate bench gives 1.000, 0.917, 1.000, 0.977, 0.683 and
0.864 as before.

The sign-off's mutant draw on the patched RTL caught 29 of 30 and 20 of 20.
Its survivor inverted bit 7 of the bucket in the eviction set of the lowest
bitmap group, so an eviction into buckets 0 to 63 set no occupancy bit. The
part ``evictions``, added to the run ``+test=latency+appends+evictions``,
evicts eight ranks into buckets 56 to 63 and then enqueues rank 100, which
must wait behind them. It passes on the patched RTL and fails on that mutant,
put in by hand into a scratch copy: rank 100 was served ahead of the older
ranks 62 and 63.

Other runs
==========

* 300 seeds of ``+test=random`` at both ``FRONT_BANKS`` values, and random
  runs with hot ranks of about 2.6 million cycles, found no bucket whose list
  was occupied while its bitmap bit was clear. The RTL of 1.1.1 failed that
  test in 5 of the runs at 4 banks and 6 at 8.
* 200 seeded runs of the locked bench passed on the patched RTL, with 9,359
  window reads and 7,445 grants from the window.
* Synthesis at 893 MHz: 50,310 cells and 6,851 registers before, 52,122
  cells and 7,002 registers after.

Not done or still open
======================

* The ``relist`` part catches the race in its directed sweep. Its random
  phase did not meet the race at the default seed.
* ``refill+burst+switch`` fails at 8 banks on the RTL of 1.1.1 and on the
  patched RTL alike, because the burst part is sized for 32 entries.
* A second list that becomes occupied while the quick list still holds an
  element not read in that cycle still costs a reload, 6 to 17 times in 4,000
  cycles with two hot lists, and three hot lists below the engine were not
  run.
