==============================================================================
r18 Surviving mutants of 1.1, the boundary note check, two clean builds
==============================================================================

Run r18 prepares release 1.1.1. It gives the four surviving mutants of the
1.1 draws each a test that kills it, makes the view check hold the boundary
note's port windows to the build that it describes, and builds the ECO twice
from clean checkouts of commit ba1c21a to see whether the build repeats. The
RTL did not change.

Surviving mutants
=================

The sign-off of run r17 named four survivors in the draws of
``signoff/pifo_eco1.toml``. Yosys unrolls the loops of the held-word mask, so
the first two hit one word each. The sign-off's mutated netlist shows which.

======  =======  ==================================================  ==============================================
Number  Draw     Change                                              Effect
======  =======  ==================================================  ==============================================
24      all      bit 1 of ``ahead_word[0]`` stuck at 1 in the        word 20 in the first ahead slot is not held,
                 compare of ``held_words[20]``                       so with the second slot held it shows as a
                                                                     list below the held words, and the engine
                                                                     drops both ahead slots and loads again
25      all      ``active_valid & (active_word == 45)`` stuck at 0   the same for word 45 as the active word, with
                 in ``held_words[45]``                               an ahead slot held
106     control  ``stage_commit`` stuck at 1 in ``multi_set``        a live bucket left in the idle pointer stage
                                                                     gets the second occupancy bit, so its head
                                                                     read is not settled and its word is left only
                                                                     when the read returns
107     control  ``quick_dirty`` stuck at 1                          a quick list that is given up is always
                                                                     written back, unchanged, into ``u_heads``
======  =======  ==================================================  ==============================================

The first three only cost cycles, so the specification now states the cycles
that the design gives. Section 18.15 adds the run ``+test=switch``: one
element in each table word from 8 to 127, each appended with the pointer stage
idle around it, and five bursts of 23 refills from a front array of one entry.
In every burst the read of ``FRONT_COUNT`` sent 26 cycles after the
``THRESHOLD`` write is the first to return 24, one refill a cycle with no
cycle lost at a word switch, and the run fails a burst that takes longer. The
run joins ``+test=refill+burst`` as ``+test=refill+burst+switch``, so the
bench keeps twelve runs. The model of the bench now keeps every reply in
order, so that a run can read a register in every cycle.

The fourth changes what the ports see. The unchanged write-back rewrites a
head lane whose parity was inverted by ``PARITY_INJECT``, so the check that the
word's load makes no longer counts it. Specification section 8.6 now states
that the engine writes back only lanes that it has followed, and the run
``+test=config+parity`` injects into the head of a quick list and expects
``PARITY_ERRORS`` to read exactly 1. The two injections of a pointer lane that
read exactly 1 share one task of the bench.

=======  ===========  ======================================================
Mutant   Caught by    Seen in the run
=======  ===========  ======================================================
24       ``switch``   burst 0 (words 8 to 30): 24 in the read sent 28 cycles
                      after the write
25       ``switch``   burst 1 (words 31 to 53): 28 cycles
106      ``switch``   every burst: 48 cycles, one refill every two cycles
107      ``parity``   ``register 0x04 reads 0, expected 1``, after the reload
                      and again after the drain
=======  ===========  ======================================================

The draws did not move, because the RTL did not change. Before is the
sign-off of run r17, after is ``signoff run signoff/pifo_eco1.toml --only
bench,gatesim,mutants -j 8`` on the patch of commit 963163f, with the bench
passing all 12 runs and every run passing on the synthesized and the final
netlist of the working build (24 of 24 gate-level items):

===========================  ============  ============
Draw                         Before (r17)  After (r18)
===========================  ============  ============
all units, caught            28 of 30      30 of 30
control logic, caught        18 of 20      20 of 20
replaced as equivalent       1 and 3       1 and 3
===========================  ============  ============

An earlier ``--only gatesim,coverage`` on the tests before the two parity
sequences shared a task also passed coverage, 3 of 3. The 1.0 testbench and the draws of
``signoff/pifo.toml`` are unchanged, so the two survivors of the held-word mask
in release 1.0 stay.

The bound of 26 cycles is the design's own figure, with no slack. A change
that moves the count of ``FRONT_COUNT`` by one cycle fails the run, which is
intended.

Boundary note
=============

The views carry section 3 of the integration notes as ``pifo_boundary.txt``.
The view check did not read it, so the views of release 1.1 could carry the
windows of run r15 on any build. The check now computes each row of the
window table from its own flat-block slacks (``ports_flat_SS.txt`` for the
latest times, ``ports_flat_FF.txt`` for hold and change) and the budgets,
periods and uncertainties of the constraints as the timer wrote them back,
and compares them with the columns of the build's release in the note. The
note gives 0.1 ps, so the bound is 0.06 ps. ``--release-name`` names the
release, 1.0 for ``build/pifo`` and ``ECO_RELEASE`` (1.1.1) for the ECO. The
same code prints the rows for the notes (``check_views.py windows``).

On the views of run r17 with the note of release 1.1, the check failed::

    FAIL  boundary windows             19 faults, such as ``adv_*`` early 193.8 ps in the note,
          193.57 ps in the build, ``adv_*`` latest 483.2 ps in the note, 482.56 ps in the build,
          ``desc_*`` early 209.2 ps in the note, 208.49 ps in the build and 16 more

With the new note it passed for 1.1.1 on those views and for 1.0 on the views
of ``build/pifo``, and the 1.1.1 columns failed on the views of ``build/pifo``
with 19 faults. A missing note, no release name, an unknown release and an
unparsed cell each failed it.

Two clean builds
================

Two clean checkouts of commit ba1c21a ran ``make finish`` and then ``make
eco`` side by side, each at four threads with an empty ``HOME`` (about 5 and
16 minutes). A first try of ``make eco`` alone stopped at once, because the
ECO never started a build of the base: ``make eco`` now builds it first when
it is missing.

=======================  ==================  ==================  ==================
File                     Build a             Build b             Working build, r17
=======================  ==================  ==================  ==================
1.0 ``final.def``        ``54924d24``        ``54924d24``        ``54924d24``
1.0 ``final.v``          ``05c02ccb``        ``05c02ccb``        ``05c02ccb``
1.0 ``8_final.odb``      ``fd74243b``        ``fd74243b``        ``fd74243b``
1.0 ``final.gds``        ``df1f7647``        ``5c172bb9``        ``246b8956``
ECO ``final.def``        ``4a762be6``        ``4a762be6``        ``4a762be6``
ECO ``final.v``          ``37a9299c``        ``37a9299c``        ``37a9299c``
ECO ``8_final.odb``      ``4675f710``        ``4675f710``        ``4675f710``
ECO ``final.gds``        ``52ee5421``        ``c509bc8e``        ``f68211a8``
ECO GDS, dates zeroed    ``21214aaf``        ``21214aaf``        ``21214aaf``
=======================  ==================  ==================  ==================

The fixed seed of commit c1c19a0 holds: both builds give the DEF, netlist and
database of the working build of run r17, so the views and windows of r17 are
those of any build. The GDS files differ only in the dates that the merge
writes into the library and structure headers (301 in the ECO's GDS), as run
r07 found for 1.0. The finish step now sets them to zero
(``scripts/gds_dates.py``). That script stopped with an error, and left the
file unchanged, on a GDS cut short and on a text file. The release run r19
builds the GDS with it.
