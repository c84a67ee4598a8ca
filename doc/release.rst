==============================================================================
Kirkjufell-PIFO release notes
==============================================================================

Releases 3.4.1, 2.5.1 and 1.5 of the ``pifo`` block are the releases to
take (sections 14 and 15). They carry the RTL of release 1.1.1 with four
patches, the first of which mends three faults of every earlier release, the
second eight faults of the window that the first added, the third three more
and the fourth two more of the window: 3.4.1 for a chip that clocks the
block at 1 GHz in the compact footprint, 2.5.1 for the compact footprint at
893 MHz, and 1.5 for a chip that keeps the outline and pins of 1.0. Releases
3.4.1 and 2.5.1 hold the RTL of 3.4 and 2.5 and replace their layouts and
views, whose timing models read the hold of some scan inputs more
optimistic than the block beyond the bound of the view check (section 15).
The releases below are no longer offered, because each carries some of
those faults, and their sections stay as the record of their release.
Releases 3.4 and 2.5 are commit 235318b (section 14), releases 3.3, 2.4 and
1.4 commit 72c5c97 (section 13), releases 3.2, 2.3 and 1.3 commit 0205307
(section 12), and releases 3.1, 2.2 and 1.2 commit 4a87645 (section 11).

Release 3.0 of the ``pifo`` block is commit a71ccb0 (section 9). It is the
1 GHz speed grade of the compact derivative, with the function of release
1.1.1 in the footprint of release 2.1. Release 2.1 is
commit f49bb57 (section 8). It is release 2.0 laid out again with spare cells
in its base, so that a fix after tape-out changes only metal and via layers. Release 2.0 is commit
6788d62 (section 7). It holds the RTL and function of release 1.1.1, laid out
anew from synthesis in a die of 19,991.6 um2, and 2.1 replaces it in the same
footprint. Release 1.1.1 of the ``pifo`` block is commit a454ab1, for a chip that
keeps the outline and pins of 1.0 (section 6). It holds the RTL of release 1.1, commit 1ba2729, a functional ECO
on release 1.0 (section 5), and replaces its layout and views.
Release 1.0 is commit b1f9f6e. It holds the RTL with
``FRONT_BANKS`` = 4, the testbench, the constraints by mode, the flow from
synthesis to a routed GDS, the sign-off configuration under the locked limits
and the scripts that build the hand-off views.


------------------------------------------------------------------------------
1. Release run
------------------------------------------------------------------------------

The release was built and signed off by one ``make signoff`` from a clean
checkout of commit b1f9f6e, with an empty build folder (run r11). The run
rebuilt the netlist and the layout, ran the whole sign-off command, the
project's own checks and the hand-off views with their checks. The sign-off
command gave SIGNOFF PASS in both modes at SS, TT and FF, and every own check
and view check passed. The run took 35 minutes 34 seconds of wall time.

The same command on commit 4e3de4a (run r10) had passed in the same way and
built the same layout, byte for byte in its DEF. Its boundary note, which the
views cut from section 3 of the integration notes, still gave the port windows
of run r06, because the notes were brought to the final layout after it. The
release was therefore built again from the commit with the final notes.

The main figures of the run are listed below. Figures on paths through the
memories rest on their typical-only views and are estimates.

==============================  ===================  =========================
Figure                          Specification        Run r11
==============================  ===================  =========================
Setup slack, func / shift, SS   >= 0                 +64.0 ps / +830 ps
Hold slack, func / shift, FF    >= 0                 +11.4 ps / +2.5 ps
Clock skew, port skew           within limit         36.5 ps, 26.9 ps
Clock latency, SS               n/a                  205 ps (clk)
Workload enqueue / grant        <= 1.5 cycles        1.0145 / 1.3375
Sparse enqueue / grant          <= 1.5 cycles        1.4286 / 1.5000
Refill, one-element buckets     >= 0.667 a cycle     0.977
Power, TT, workload             n/a                  67.2 mW (53.3 mW memories)
Static drop                     <= 3% per rail       1.66% (11.6 mV)
Router and DRC markers          0                    0 and 0
Lines / branches covered        >= 90%               99.8% / 99.0%
Mutants caught                  26 of 30, 14 of 20   28 of 30, 20 of 20
Placed cells                    about 49,000         54,144
SLVT share                      <= 32%               3.17%
Scan chain length               <= 300 flops         294
Die                             1.6:1 at 52%         192.24 x 120.15 um
==============================  ===================  =========================

The DRC deck ran on 52 of the die's 260 windows, and the markers in rules that
stock blocks also break were not judged. ASAP7 has no antenna rules and no LVS
deck, so the GDS's metal was traced to the cells' pins.


------------------------------------------------------------------------------
2. Hand-off views
------------------------------------------------------------------------------

``make handoff`` (and ``make signoff``) writes the views below into
``build/pifo/handoff``. The integration notes describe each view, how it was
made and what the chip must provide at the boundary.

==================  ==========================================================
View                Files
==================  ==========================================================
GDS                 ``pifo.gds``
Netlists            ``pifo.v``, ``pifo.pg.v`` (with supply connections)
LEF abstract        ``pifo.lef``
Timing models       ``pifo_SS.lib``, ``pifo_TT.lib``, ``pifo_FF.lib``
Parasitics          ``pifo_SS.spef``, ``pifo_TT.spef``, ``pifo_FF.spef``
Constraints         ``pifo_func.sdc``, ``pifo_shift.sdc``, ``pifo_boundary.txt``
Pin order           ``pifo.pins``
Scan chains         ``pifo_scan_chains.txt``
==================  ==========================================================


------------------------------------------------------------------------------
3. Closed since the first sign-off
------------------------------------------------------------------------------

The items below were closed after the whole sign-off run r04.

* The refill engine reaches 0.977 refills a cycle with one-element buckets in
  separate table words (0.279 before), with two ahead words and an early
  settle of one-element lists (runs r08 and r10, design review section 4).
* Parity is checked on every element word and table lane that is read,
  counted in ``PARITY_ERRORS`` and testable through ``PARITY_INJECT``.
* A fault of the new engine under a hot bucket inside a sparse backlog was
  found and fixed (design review T3, run r09).
* The surviving mutants were named and given tests (run r09).
* Each own check was seen to fail on a bad input, and three were strengthened
  (run r05).
* A clean ``make final`` gives the same routed database each time (run r07).
* The hand-off views are built and checked by make (runs r06 and r10).


------------------------------------------------------------------------------
4. Open items and limitations
------------------------------------------------------------------------------

Nothing stood in ``signoff/pending`` at release 1.0. The first two items below
were entered there as project rows after run r12, and release 1.1 closes them
(section 5). The known limitations are listed below with their figures and
causes, as the specification gives them (section 19).

* Appends that each link behind an old tail outside the pipeline hold one of
  two link slots for about four cycles, so such appends alone are accepted at
  one every 2.0 cycles (a variant of ``+test=sparse`` with round-robin
  appends). The hot-spot workload is not affected.
* With the hot bucket inside a sparse backlog, the refill engine goes back to
  the hot list each time it fills again, which costs about six cycles, and the
  port gives one grant every 1.91 cycles (``+test=hot``, order held).
* The placed block holds 54,144 cells against the estimate of 49,000, because
  the bucket unit and the refill engine hold more than the plan sized, and the
  sizing parameter is already at its lowest accepted value. The starting
  utilization of the frozen outline is 53.9% with the final RTL.
* Parity detects a single flipped bit but corrects nothing.
* Two mutants of the engine's held-word mask survive (28 of 30). Each costs
  three to five cycles at one word switch, which no rule of the specification
  bounds.
* Power, the static drop and the paths through the memories rest on the
  memories' typical-only views and are estimates.


------------------------------------------------------------------------------
5. Release 1.1
------------------------------------------------------------------------------

Release 1.1 of the ``pifo`` block is commit 1ba2729. It is a functional ECO on
the routed database of release 1.0, and it closes the two rate misses of
section 4. Release 1.1.1 keeps its RTL and replaces its layout and views
(section 6), so the integration notes now give the figures of 1.1.1 where this
section names theirs.

5.1 Reason
==========

Release 1.0 misses the required rate of one enqueue and one grant every 1.5
cycles in two patterns. Run r12 measured both again on its RTL with the bench
runs of specification sections 18.13 and 18.14:

* appends behind old tails outside the pipeline are accepted at one every
  2.083 cycles;
* with a hot bucket inside a sparse backlog, the port gets one grant every
  1.929 cycles.

Uniformly spread ranks at minimum frames are the first case, so such a port
ran at 75% of its rate.

The change writes an old-tail link from the returning tail read, and frees the
link slot in the same cycle. A refill read takes a word written to its cell in
that cycle. The refill engine gets a quick list, which reads a list that
becomes occupied below the engine's words without a reload (specification,
sections 4.4 and 8.7). The change adds 89 flops (section 18.9), and the chains
on ``clk`` hold 293 to 300 flops. The design review of the change is section 5
of the design review.

5.2 How it is built
===================

The RTL, testbench and test changes are the patch ``eco/pifo_1.1.patch``. The
sources, scripts and database of 1.0 stay as they were, and ``make final``
still builds the 1.0 database byte for byte. ``make eco`` applies the patch to
a copy and synthesizes it with the script, libraries and cell list of 1.0. It
patches the cones of the changed compare points into the routed netlist of 1.0,
proving every reused net, and places the new cells by timing-driven
incremental placement with the cells of 1.0 locked. It then repairs at
placement on the cells of failing paths alone, hangs the new flops on the
nearest clock leaves, routes the changed nets incrementally and repairs on the
routed wires (``eco/README.rst``). The patched netlist and the final netlist
are both proved equal to the patched RTL. ``signoff/pifo_eco1.toml`` signs
it off under the locked limits, with ports, pins, pin order and outline frozen
to the routed DEF of 1.0, and with the four rate goals of 1.1.

5.3 Release run
===============

One ``make signoff`` from a clean checkout of commit 1ba2729, with an empty
build folder and an empty ``HOME`` (run r16), rebuilt release 1.0 and the ECO.
It ran the whole sign-off command on both configurations, the project's own
checks on both final netlists, and the hand-off views of both with their
checks. It gave SIGNOFF PASS for ``pifo`` and for ``pifo_eco1``.
The run took 1 hour 45 minutes and passed every part: the
sign-off of both configurations, the own checks of both netlists, and the
views of both (43 and 47 view checks). Release 1.0 came out byte for byte as released.

The ECO's layout in r16 is not the one that run r15 recorded. Its netlist
patch placed the new flops' starting points slightly differently, and its
scan chains took another order, because the patch script walked sets of names
in the order of Python's string hash, which each process draws afresh. Each
build of commit 1ba2729 therefore gives its own layout. The layout of r16
passed every check, and its recorded figures lay within the record check's
bands. The script is fixed after the release (section 5.6).

The figures of release 1.1 are listed below, from the sign-off of run r16.
Figures on paths through the memories rest on their typical-only views and
are estimates.

==============================  ===================  =========================
Figure                          Specification        Release 1.1 (run r16)
==============================  ===================  =========================
Appends enqueue / grant         <= 1.5 cycles        1.5000 / 1.5000
Hot bucket enqueue / grant      <= 1.5 cycles        1.0909 / 1.3986
Workload enqueue / grant        <= 1.5 cycles        1.0306 / 1.3345
Sparse enqueue / grant          <= 1.5 cycles        1.2295 / 1.5000
Refill, one-element buckets     >= 0.667 a cycle     0.977
Enqueue to advertisement        <= 6 cycles          4 cycles
Setup slack, func / shift, SS   >= 0                 +24.8 ps / +830 ps
Hold slack, func / shift, FF    >= 0                 +15.0 ps / +2.6 ps
Clock slew, TT                  <= 60 ps             36.1 ps
Port skew, func, SS             <= 56.0 ps           11.9 ps
Power, TT, workload             n/a                  67.5 mW (estimate)
Static drop, VDD / VSS          <= 3% per rail       1.66% / 0.73%
Router and DRC markers          0                    0 and 0
Lines / branches covered        >= 90%               99.8% / 99.1%
Mutants caught                  26 of 30, 14 of 20   28 of 30, 18 of 20
Standard cells                  about 49,000         55,688 (54,144 in 1.0)
SLVT share                      <= 32%               7.04%
Scan chain length               <= 300 flops         300
Die                             1.6:1 at 52%         192.24 x 120.15 um, as 1.0
==============================  ===================  =========================

The workload's enqueue interval is worse than 1.0145 in release 1.0, for the
cause that the specification states in section 19. Its grant interval is
better than 1.3375.

5.4 Frozen figures
==================

From the ECO's own step reports of run r15 (``runs/r15_eco_signoff.rst``), on
the layout that run r15 recorded. The build of r16 differs from it in the
starting points of the new flops and the order of the chains.

=======================================  ==================
Figure                                   Value
=======================================  ==================
compare points changed                   3,085 of 7,866
registers added                          89
cells added by the patch                 12,096
cells removed                            12,286
cells added by repair                    1,582 at placement, 291 hold
                                         buffers on routed wires
cells not in release 1.0                 13,843
cells of 1.0 resized                     24 at placement
cells of 1.0 moved                       0
nets routed by the incremental route     19,142
ports, pins, pin order, outline          unchanged (sign-off ``frozen``)
=======================================  ==================

Setup after the ECO is +20.9 ps (r15) and +24.8 ps (r16) at SS in sign-off,
against +64.0 ps in release 1.0. The new logic sits in the room that the removed bucket logic left, around
the locked cells of 1.0. The critical path is the refill issue path from a
bank output to the bank addresses, which the quick list lengthens.

5.5 Hand-off views
==================

``make eco-signoff`` (part of ``make signoff``) builds the views of section 2
from the ECO database into ``build/eco1/handoff`` and checks them as for 1.0.
The check also holds the pins of the LEF, the pin order, the DEF pins and the
abstract to those of release 1.0, and all four are identical (47 of 47 view
checks in runs r15 and r16). The views carry shift-mode models per corner
(``pifo_shift_SS.lib`` and so on, integration notes section 3.4). The
integration notes give the port windows and model checks of 1.1 beside those
of 1.0 (section 3) and the rest of what changed (section 12). At a top of two
copies with its tree built and hold repaired at FF, the 1.1 views read
+16.2 ps of hold at FF, +53.9 ps into the blocks and +29.6 ps out of them
(``make handoff-hold``, run r15).

5.6 Closed and open
===================

Closed by release 1.1: the append rate and the hot-bucket rate of section 4,
both as goals of the 1.1 sign-off. ``signoff/pending`` is empty.

Fixed after the release: the patch script runs itself under
``PYTHONHASHSEED=0`` (commit c1c19a0), so that each build gives the same
patch and layout. The ECO built with it was signed off in the working build
(run r17, ``runs/r16_release_1_1.rst``), and its figures are the rows of
``pifo_eco1`` in ``runs/signoff.csv``. No clean-checkout run of that commit
was made, and it is not a release.

Open, and unchanged from section 4: parity corrects nothing, the two
surviving mutants of the held-word mask, the cell count above the estimate of
49,000 (higher by the ECO's cells), and the estimates on paths through the
memories. New in 1.1: the limitations of the quick list in specification
section 19. When a second list becomes occupied below the engine's words while
the quick list is held, the engine reloads as 1.0 did. The workload's enqueue
interval rises to 1.0306. The sign-off's RTL comparison proves 6,839 of
6,851 registers' next states and rests on random runs for the other 12. The
project's equivalence run proves the whole final netlist. The views of the
release carry the port windows of run r15 in their boundary note. Those of the
release build (r16) differ by up to 3.9 ps on the tighter side (integration
notes, section 12).


------------------------------------------------------------------------------
6. Release 1.1.1
------------------------------------------------------------------------------

Release 1.1.1 of the ``pifo`` block is commit a454ab1. It holds the RTL of
release 1.1 and replaces the layout and views of 1.1. It is the release to
take.

6.1 Reason
==========

The layout of release 1.1 cannot be rebuilt. Its netlist patch walked sets of
names in the order of Python's string hash, so each build of commit 1ba2729
gave its own layout, and runs r15 and r16 differ (section 5.3). The views of
1.1 carried the port windows of run r15 in their boundary note, which a
rebuild missed by up to 3.9 ps on the tighter side. The sign-off of 1.1 also
named four surviving mutants, two of them new in 1.1, which no test killed.

6.2 What changed
================

* The patch script runs under a fixed string hash (commit c1c19a0), and the
  finish step writes the GDS with zero dates (commit 70f1b56). Two clean
  builds of one commit now give the same DEF, netlist, database and GDS byte
  for byte (section 6.4). ``make eco`` builds the layout of 1.0 first when it
  is missing.
* The view check holds the port windows of the boundary note to the build
  that it describes (commit 34efd0e). The integration notes give the windows
  of 1.1.1 from its release run.
* The 1.1 bench gains the run part ``switch`` and a parity sequence on the
  head of a quick list (commit 963163f), which kill the four survivors. The
  specification states what they check (sections 8.6 and 18.15, run r18).
* The specification states that the approved list keeps ``NAND5xp2`` and
  ``NOR5xp2`` (section 14).

6.3 Release run
===============

One ``make signoff`` from a clean checkout of commit a454ab1, with an empty
build folder and an empty ``HOME`` (run r19), rebuilt release 1.0 and the ECO.
It ran the whole sign-off command on both configurations, the own checks on
both final netlists, and the hand-off views of both with their checks. It gave
SIGNOFF PASS for ``pifo`` (record 22 of 22) and for ``pifo_eco1`` (record 26
of 26), every own check passed, and the views passed 44 and 48 checks. It
took 1 hour 38 minutes of wall time.

The figures of release 1.1.1 are listed below, from the sign-off of run r19.
Figures on paths through the memories rest on their typical-only views and
are estimates.

==============================  ===================  =========================
Figure                          Specification        Release 1.1.1 (run r19)
==============================  ===================  =========================
Appends enqueue / grant         <= 1.5 cycles        1.5000 / 1.5000
Hot bucket enqueue / grant      <= 1.5 cycles        1.0909 / 1.3986
Workload enqueue / grant        <= 1.5 cycles        1.0306 / 1.3345
Sparse enqueue / grant          <= 1.5 cycles        1.2295 / 1.5000
Refill, one-element buckets     >= 0.667 a cycle     0.977
Refill burst across words       <= 26 cycles         26 cycles (section 18.15)
Enqueue to advertisement        <= 6 cycles          4 cycles
Setup slack, func / shift, SS   >= 0                 +18.3 ps / +830 ps
Hold slack, func / shift, FF    >= 0                 +15.0 ps / +6.7 ps
Clock slew, TT                  <= 60 ps             35.0 ps
Port skew, func, SS             <= 56.0 ps           12.6 ps
Power, TT, workload             n/a                  67.5 mW (estimate)
Static drop, VDD / VSS          <= 3% per rail       1.66% / 0.73%
Router and DRC markers          0                    0 and 0
Lines / branches covered        >= 90%               99.8% / 99.1%
Mutants caught                  26 of 30, 14 of 20   30 of 30, 20 of 20
Standard cells                  about 49,000         55,703 (54,144 in 1.0)
SLVT share                      <= 32%               7.11%
Scan chain length               <= 300 flops         300
Die                             1.6:1 at 52%         192.24 x 120.15 um, as 1.0
==============================  ===================  =========================

These equal the figures of run r17, which recorded them for ``pifo_eco1`` in
``runs/signoff.csv``. Against release 1.0 the sign-off counts 13,845 cells
added, 12,286 removed, 23 resized and 4 moved, and the ports, pins, pin order
and outline did not change (sign-off ``frozen``).

6.4 Two clean builds
====================

Beside the release run, a second clean checkout of commit a454ab1 ran ``make
eco`` alone, which built the layout of 1.0 first and then the ECO (22
minutes). Both builds gave the same files byte for byte:

=======================  ====================================================================
File                     sha256, release run and second build
=======================  ====================================================================
ECO ``final.def``        ``4a762be67e149dcfd3e8d2aa0d11ea530bf1f0d9a22fd6bb15130db6be2160e2``
ECO ``final.v``          ``37a9299c54125413bdae724a7152ad3074da46f1d8647faebc77d8655a74e9d5``
ECO ``final.gds``        ``21214aaf3ec0effa373394045e5719d7db53395763f2af2c303a8bb87d01cd67``
ECO ``8_final.odb``      ``4675f7109b2ccc6731b7011194540933983c851073141a47b123e6710c062707``
1.0 ``final.def``        ``54924d24bbc3390c15654e5228bf06fdf0c2f284546ea5a98acd1aa731da0ad1``
1.0 ``final.gds``        ``e4bd428ad04dc25a047777e4534ad813fcff87550d3ca88c86ed460e1cb6bd48``
=======================  ====================================================================

The DEF, netlist and database are also those of the two clean builds of
commit ba1c21a and of the working build of run r17 (run r18).

6.5 Hand-off views
==================

The views of 1.1.1 are built by ``make eco-signoff`` into
``build/eco1/handoff`` and checked as those of 1.1 were, and their boundary
note carries the port windows of the 1.1.1 build, which the check holds to the
flat block (48 of 48 checks in run r19). The LEF pins, pin order, DEF pins and
abstract are identical to those of release 1.0. The integration notes give the
windows and model checks of 1.1.1 beside those of 1.0 (section 3) and the rest
of what changed (section 12). At a top of two copies with its tree built and
hold repaired at FF, the 1.1.1 views read +16.2 ps of hold at FF, +53.8 ps
into the blocks and +29.8 ps out of them (``make handoff-hold``, on the views
of run r17, whose LEF and models equal those of r19 byte for byte).

6.6 Closed and open
===================

Closed by release 1.1.1: the layout that could not be rebuilt, the boundary
note that described another build, and the four surviving mutants of the 1.1
draws, each killed by a test of a figure that the specification states.
``signoff/pending`` is empty.

Open, and unchanged from section 5.6: parity corrects nothing, the two
surviving mutants of the held-word mask in the draw of release 1.0, whose
bench stays as released, the cell count above the estimate of 49,000, the
estimates on paths through the memories, and the reload that a second list
below the engine's words costs. The sign-off's RTL comparison of 1.1.1 proves
all but 14 of 21,542 compare points and rests on random runs for those. The
project's equivalence run proves the whole final netlist. The approved list
keeps ``NAND5xp2`` and ``NOR5xp2`` (240 in the final netlist, 65 of them in
SLVT), which the requirements do not bar (specification, section 14). The
CI run of ``make ci`` has taken 22.9 minutes, over its aim of 20 (section
10.3). The three SPEF views carry the time of the sign-off's extraction in
their ``*DATE`` line, so they differ in that line between two builds. Every
other view file, and the DEF, netlist and GDS, is the same from every build.


------------------------------------------------------------------------------
7. Release 2.0
------------------------------------------------------------------------------

Release 2.0 of the ``pifo`` block is the compact derivative of release 1.1.1
(specification, section 20). It holds the RTL and function of 1.1.1 and is laid
out anew from synthesis in a die of 178.848 x 111.78 um (19,991.6 um2), 13.4%
smaller than that of 1.0 and 1.1.1. Release 2.0 is commit 6788d62, whose
release run from a clean checkout (run r21) gave SIGNOFF PASS for ``pifo``,
``pifo_eco1`` and ``pifo_compact``. It is the release to take for a chip that
places the block in the new outline. Releases 1.0 and 1.1.1 stay as released,
and 1.1.1 remains the release for a chip that keeps the outline and pins of
1.0.

7.1 Reason
==========

The switch carries 128 of these blocks, one a port, so every square micron of
the block counts 128 times on the die. The derivative saves 3,106 um2 a port
and 0.40 mm2 a chip. The outline of 1.0 came from the 52% starting utilization
of the requirements, while that of 2.0 comes from its area goal of at most
20,000 um2.

7.2 How it is built
===================

``make compact`` synthesizes the patched RTL of 1.1.1 into ``build/compact``
and runs the stage scripts of 1.0 with ``flow/settings_compact.tcl`` read after
``flow/settings.tcl``. That file holds the outline, the macro places, the
channels, the pin places of 1.0 with the move of the time base's pins, the
placement ceiling and the placement repair target. The floorplan stage and the
floorplan check read macro places, channels and pin regions from the settings
of each build, and the settings of 1.0 rebuild 1.0 and 1.1.1 byte for byte
(run r20). ``make compact-signoff`` runs the sign-off of
``signoff/pifo_compact.toml``, the own checks of the final netlist and the
hand-off views, and ``make signoff`` runs it after the sign-off of 1.1.1.

7.3 Floorplan trials
====================

Two macro arrangements were laid out (specification, section 20.3) and
judged at placement and global route in run r20. The row arrangement (A) keeps
the data flow of 1.0 with four equal channels and no gap. The stack
arrangement (B) placed well but has a worst bank-to-bank span of 219.3 um,
against 180.8 um in 1.0, and street exits of about 420 nets, and was not
taken (design review, section 6). Trial A7 is the layout of 2.0.

7.4 Sign-off of the working build
=================================

The whole sign-off of trial A7 gave SIGNOFF PASS (run r20). Its figures are
in section 7.5 and in run r20: setup +46.9 ps and hold +10.4 ps in the
functional mode, 55,003 standard cells, 68.6% utilization, SLVT 6.86%, a
static drop of 1.35% and 67.3 mW at TT (an estimate). Two builds of it in
different folders gave the same DEF, netlist, database and GDS.

7.5 Release run
===============

One ``make signoff`` from a clean checkout of commit 6788d62, with an empty
build folder and an empty ``HOME`` (run r21), rebuilt release 1.0, the ECO of
release 1.1.1 and the derivative of release 2.0 from synthesis. It ran the
whole sign-off command on the three configurations, the own checks on the
three final netlists, and the hand-off views of all three with their checks.
It gave SIGNOFF PASS for ``pifo`` (record 22 of 22), ``pifo_eco1`` (record 26
of 26) and ``pifo_compact`` (record 27 of 27, goals 11 of 11), every own check
passed, and the views passed 44, 48 and 45 checks. It took 2 hours 25 minutes
of wall time. The sign-off's ``lock`` item reads not applicable in a checkout
outside the working folder. At the same commit in the working repository it
passed for all three configurations.

The figures of release 2.0 are listed below, from the sign-off of run r21,
whose record item held them equal to those that the working build of run r20
recorded. Figures on paths through the memories rest on their typical-only
views and are estimates.

==============================  ===================  =========================
Figure                          Specification        Release 2.0 (run r21)
==============================  ===================  =========================
Die area                        <= 20,000 um2        19,991.6 um2
Die aspect                      1.595 to 1.605       1.6000 (178.848 x 111.78 um)
Utilization of the core         (reported)           68.61%
Standard-cell area              (reported)           6,613.9 um2
Appends enqueue / grant         <= 1.5 cycles        1.5000 / 1.5000
Hot bucket enqueue / grant      <= 1.5 cycles        1.0909 / 1.3986
Workload enqueue / grant        <= 1.5 cycles        1.0306 / 1.3345
Sparse enqueue / grant          <= 1.5 cycles        1.2295 / 1.5000
Refill, one-element buckets     >= 0.667 a cycle     0.977
Enqueue to advertisement        <= 6 cycles          4 cycles
Setup slack, func / shift, SS   >= 0                 +46.9 ps / +881 ps
Hold slack, func / shift, FF    >= 0                 +10.4 ps / +6.2 ps
Clock slew, TT                  <= 60 ps             25.8 ps
Port skew, func, SS             <= 56.0 ps           13.9 ps
Power, TT, workload             n/a                  67.3 mW, 1.33 mW leakage
                                                     (estimate)
Static drop, VDD / VSS          <= 3% per rail       1.35% / 0.71%
Router and DRC markers          0                    0 and 0
Lines / branches covered        >= 90%               99.8% / 99.1%
Mutants caught                  26 of 30, 14 of 20   30 of 30, 20 of 20
Standard cells                  about 49,000         55,003
SLVT share                      <= 32%               6.86%
Scan chain length               <= 300 flops         298
==============================  ===================  =========================

7.6 Two clean builds
====================

Beside the release run, a second clean checkout of commit 6788d62 ran ``make
compact`` alone (396 s). Both builds gave the same files byte for byte, and
the same as the working build of run r20 and its clean build of commit
1239f41:

=======================  ====================================================================
File                     sha256, release run and second build
=======================  ====================================================================
2.0 ``final.def``        ``642a9c1c9beed2cbd1baa6158abda6d878b56bbf5d5b6fb3710b0cabfd222963``
2.0 ``final.v``          ``54eb47716404ac3bf2d1825a87186206174fbf09cd086f96b105df77dfa956ca``
2.0 ``8_final.odb``      ``ab4a7b3d0963e5cdb89bb0b5231a188f9b59600cd2ffed8d7abf7e05b5f29205``
2.0 ``final.gds``        ``7b7e62409b3ae1a2ecbcc40e2947054b268183abce5d8eed2f3be0385fc58746``
=======================  ====================================================================

The release run also gave the DEF, netlist, database and GDS of 1.0 and 1.1.1
of run r19 (section 6.4), byte for byte.

7.7 Hand-off views
==================

The views of 2.0 are built into ``build/compact/handoff`` and checked as those
of 1.1.1, but held to the pin order of 1.0 along each edge instead of its pins
(integration notes, section 13). Their models are written without the layout
timer's delay for gate inputs that switch together, which the sign-off timer
does not add. With it, the models at SS read 25.49 ps less setup slack on
``enq_valid`` than the flat block, against the bound of 25 ps, and the view
check failed. Without it the models read within 3.09 ps of the block, and the
views of the working build pass all 45 checks. The release run
wrote the same LEF, netlists, pin order, models, SDC, scan chains, boundary
note and GDS as the working build, byte for byte, and SPEF views that differ
in their ``*DATE`` line alone, and its views passed all 45 checks again.

At a top of two copies 13.152 um apart, the gap of a 192 um pitch, the hold
check of integration notes section 8.2 read +16.3 ps of hold at FF after 107
top buffers (run r20). The routed harness of section 8.1 connected the pair's
505 nets through the gap with no router marker and no pin shapes closer than
their spacing, and read +538.0 ps of setup and +50.7 ps of hold at SS with
ideal clocks (run r21). With the tree builder's default tree, not repaired, it
misses hold by 47.8 ps, as that of 1.0 did by 31.4 ps (run r10): a top
repairs its tree as in section 8.2.

7.8 Open
========

* Channel 3 carries 298 nets, 20 more than a pair's 278 in 1.0, and the
  busiest mouth of 2.0 (channel 2) reads 71% global-route usage against 68%
  in 1.0 (run r20, specification section 20). The layout routed with no
  router or DRC marker.
* Open from 1.1.1 and unchanged: parity corrects nothing, the cell count above
  the estimate of 49,000 (55,003 in 2.0), and the estimates on paths through
  the memories. The three SPEF views carry the time of the sign-off's
  extraction in their ``*DATE`` line, so they differ in that line between two
  builds.
* The sign-off's RTL comparison of 2.0 rests on 20,000 random cycles for 12 of
  21,542 compare points and proves the rest. The project's equivalence run
  proves the whole final netlist equal to the patched RTL.
* ``signoff/pending`` is empty: no item of ``pifo``, ``pifo_eco1`` or
  ``pifo_compact`` is listed open.


------------------------------------------------------------------------------
8. Release 2.1
------------------------------------------------------------------------------

Release 2.1 of the ``pifo`` block is release 2.0 laid out again with 1,812
spare cells in its base (specification, section 21). Release 2.1 is commit
f49bb57, whose release run from a clean checkout (run r25) gave SIGNOFF PASS
for ``pifo``, ``pifo_eco1`` and ``pifo_compact``. Its RTL, function,
outline, pins, pin order and LEF abstract are those of 2.0, and it is a
drop-in for 2.0 in its footprint with timing models and port windows of its
own. Releases 1.0, 1.1.1 and 2.0 stay as released.

8.1 Reason
==========

Release 2.0 has no spare cells, so any fix after tape-out would need new base
masks for the 128 blocks of a chip. With spares in the base, a fix rewires
spare gates and flops in metal and via layers alone.

8.2 Spares
==========

The spares stand in 134 islands of gates on a grid of about 9.7 um that fills
the core and in the channels, and 35 islands of one flop on a grid of about
20 um and in the channels. Each island of gates holds two NAND2, two NOR2, two
inverters, two buffers, an AOI22, an OAI22, an XOR2 and a tie-high cell, all
LVT, with a tie-low cell that holds every spare input, so that a fix cuts an
input free without removing a cell. The outputs are open. The spares are
placed and fixed before global placement, and the gates, ties and tie nets
are ``dont_touch``. The spare flops are scan flops on ordinary ``clk`` leaves
in the scan chains, which hold 298 or 299 flops. The reach that a fix near the
worst slack can afford at SS is 11 um for a gate and 24 um for a flop, and the
layout reaches 10.3 and 20.7 um. The spares take 145.2 um2, 2.2% of the cell
area of 2.0, and draw 40.5 uW at TT. The design review of the plan (design
review, section 7) led to the final grids, the budget from the slack of 2.1
and the keep-out of the channel mouths.

8.3 How it is built
===================

``make compact`` builds release 2.1 at the head, with the spares read from the
section Spares of ``flow/settings_compact.tcl`` and placed by
``flow/spares.tcl``. Release 2.0 is built from its release commit 6788d62.
``make compact-checks`` adds the reach of the spares to the own checks, and
the floorplan check holds the spares to the settings. The view check holds
the LEF abstract and the pin order of 2.1 to the sha256 of those of 2.0
(``flow/views_2.0.txt``) and each port window to the 2.0 column of the
boundary note. The routed ECO stage now also clears router markers and
repairs the hold of the reset pins in shift mode, which the functional
constraints do not check.

8.4 Sign-off of the working build
=================================

The whole sign-off of the working build gave SIGNOFF PASS and recorded the
figures of 2.1 in ``runs/signoff.csv`` (run r24). Its own checks and its 48
view checks passed. The figures are in the README's table and below.

==============================  ===================  =========================
Figure                          Specification        Release 2.1 (run r24)
==============================  ===================  =========================
Die area                        <= 20,000 um2        19,991.6 um2
Utilization of the core         (reported)           69.53%
Standard-cell area              (reported)           6,787.2 um2
Setup slack, func / shift, SS   >= 0                 +37.7 ps / +930 ps
Hold slack, func / shift, FF    >= 0                 +11.9 ps / +11.9 ps
Clock slew, TT                  <= 60 ps             25.0 ps
Port skew, func, SS             <= 56.0 ps           13.7 ps
Power, TT, workload             n/a                  67.8 mW (estimate)
Static drop, VDD / VSS          <= 3% per rail       1.35% / 0.71%
Router and DRC markers          0                    0 and 0
Standard cells                  about 49,000         57,171, 1,812 spares
SLVT share                      <= 32%               4.41%
Scan chain length               <= 300 flops         299
Spare reach, gates / flops      <= 11 um / 24 um     10.3 um / 20.7 um
==============================  ===================  =========================

The rate figures, coverage and mutants are those of 2.0, since the RTL and the
bench are unchanged. Ten port windows of 2.1 are tighter than those of 2.0 and
are listed in the integration notes, section 14.1, with the routed harness and
the FF hold check on the 2.1 views.

8.5 Trial of the metal-only ECO stage
=====================================

The metal-only ECO stage (``flow/eco_metal.tcl``, ``make eco-metal``) takes a
change written as connections of spare cells and existing nets, rewires the
routed 2.1 database, routes the changed nets and times the result at SS and
FF. It stops on a negative slack, an open, a short, a router marker, or any
cell added, removed, moved or resized, fill and taps included. It was tried
once on the routed 2.1 layout with a change of the grant logic
(``tests/cases/repeated_grant.patch``): a dropped grant that repeats the slot
served at the edge before is no longer counted. The change used a spare flop,
a buffer, an XOR, two NANDs and an inverter, 0.9 to 12.5 um from the cells
that it rewired, and rerouted 12 nets with no cell changed and no router
marker. Its netlist was proved equal to the patched RTL, and the sign-off of
the trial configuration, frozen to the 2.1 DEF in its base layers, pins, pin
order and outline, passed frozen, routing, DRC, LVS, slack, electrical and
clocks (run r23). The mix, places and ties served the change. The trial is
not released.

8.6 Release run
===============

One ``make signoff`` from a clean checkout of commit f49bb57, with an empty
build folder and an empty ``HOME`` (run r25), rebuilt release 1.0, the ECO of
release 1.1.1 and release 2.1 from synthesis. It gave SIGNOFF PASS for
``pifo``, ``pifo_eco1`` and ``pifo_compact`` (record 27 of 27 against the
figures of run r24), every own check passed, the reach of the spares
included, and the views passed 44, 48 and 48 checks. It took 2 hours 28 minutes of
wall time. Release 2.1 is commit f49bb57. The later commits add
the records, the notes and the metal-only ECO stage with its trial (run r23),
and change no input of the layout.

8.7 Two clean builds
====================

Beside the release run, a second clean checkout of commit f49bb57 ran ``make
compact`` alone (580 s). Both builds gave the same files byte for byte, and
the same as the working build of run r24:

=======================  ====================================================================
File                     sha256, release run and second build
=======================  ====================================================================
2.1 ``final.def``        ``78dd0deb9a87c262fd2d281e9f545cec6b169dad41b556c5a539efd30ea32878``
2.1 ``final.v``          ``37fc4fb60467be4e14435a3b126e5eef6e73cfd97c6c92c67a13be4c30977854``
2.1 ``8_final.odb``      ``cd82d029a31a940fb9b4d43d9f5fb7e75ac6ca6601b78b211d3e60ec5d9e333c``
2.1 ``final.gds``        ``ae1b3dd72245a89e6ce432eaf5dedbc2f157315fdeef8123344648b30218f5ee``
=======================  ====================================================================

The release run also gave the DEF, netlist, database and GDS of 1.0 and
1.1.1 of runs r19 and r21 (section 6.4), byte for byte.

8.8 Open
========

* On the worst paths of 2.1 (bank 7 ``rd_out`` to bank 0 ``addr_in`` at
  +37.7 ps, the bitmap and ingress paths at +45 to +46 ps) a metal-only fix of
  one gate level closes only where the spare drives one input, and one of two
  levels does not close (specification, section 21.2).
* The timer domain has no spare flop.
* The four-state reset check does not observe the spare flops.
* Ten port windows are tighter than those of 2.0, up to 41.4 ps, within the
  budgets of the specification.
* The busiest channel mouth reads 74% global-route usage against 71% in 2.0.
* Open from 2.0 and unchanged: channel 3 carries 298 nets, parity corrects
  nothing, the cell count is above the estimate, the memory paths are
  estimates, the SPEF views differ in their ``*DATE`` line, and the sign-off's
  RTL comparison leaves 12 of 21,567 compare points to random cycles.


------------------------------------------------------------------------------
9. Release 3.0
------------------------------------------------------------------------------

Release 3.0 of the ``pifo`` block is the 1 GHz speed grade of the compact
derivative (specification, section 22). It carries the RTL and function of
release 1.1.1 in the footprint of release 2.1 (outline, macro places, pins,
pin order, LEF abstract and spare islands) and is closed from synthesis at a
``clk`` period of 1.000 ns. Its working build signed off with SIGNOFF PASS on
``signoff/pifo_1g.toml`` and recorded its figures in ``runs/signoff.csv``
(run r26). Release 3.0 is commit a71ccb0, whose release run from a clean
checkout (run r27) gave SIGNOFF PASS for ``pifo``, ``pifo_eco1``,
``pifo_compact`` and ``pifo_1g``. Releases 1.0, 1.1.1 and 2.1 stay as
released and are built at the head byte for byte as in run r25.

9.1 Reason
==========

A switch whose traffic manager runs its core clock at 1 GHz needs the block at
that clock. At 893 MHz release 2.1 left +37.7 ps of setup, and each path loses
119.8 ps at 1 GHz. The grade keeps the footprint of 2.1, so a chip can take
either grade without a floorplan change.

9.2 Plan and trials
===================

The plan judged each trial at placement and global route by path class, with
the cheapest lever first, and routed only from a global-route slack of at
least 0 ps with no overflow. The baseline (T0), the 2.1 settings at 1 GHz,
missed that gate by 2.8 ps on the refill pointer walk, whose 30 levels were
already all in SLVT after repair, so threshold voltage had nothing left to
give it. Trial T1 took every repair from placement on to high effort, which
resized and rebuilt the walk to 25 levels and gave +13.2 ps at global route
(+8.0 ps on the enqueue inputs, the worst class there), for 0.5% more cell
area than 2.1. Trial T2 added an evening of the tree, which gained nothing on
the placed wires and was stopped. No RTL change was needed, so the grade runs
the RTL of 1.1.1 unchanged. The two design reviews of the plan are in the
design review, section 8.

The first routed layout missed setup at sign-off by 25.2 ps, because the
routed ECO's shift-mode hold repair, which times the shift constraints alone,
put a hold buffer on a bank address. That repair now holds the functional
paths within 100 ps of setup, and ``make grade`` times the finished block
again in the functional mode.

9.3 Sign-off of the working build
=================================

The whole sign-off of the working build gave SIGNOFF PASS with ``--record``
(run r26). Its own checks (``make grade-checks``) and its 47 view checks
passed. The figures are listed below against release 2.1.

==============================  ===================  =====================  ===================
Figure                          Specification        Release 3.0 (r26)      Release 2.1 (r24)
==============================  ===================  =====================  ===================
Clock ``clk``                   1 GHz (3.0)          1.000 ns               1.1198 ns
Die area                        <= 20,000 um2        19,991.6 um2           19,991.6 um2
Standard-cell area              (reported)           6,826.3 um2            6,787.2 um2
Setup slack, func / shift, SS   >= 0                 +27.2 ps / +692 ps     +37.7 ps / +930 ps
Hold slack, func / shift, FF    >= 0                 +12.3 ps / +12.3 ps    +11.9 ps / +11.9 ps
Clock slew, TT                  <= 60 ps             24.5 ps                25.0 ps
Port skew, func, SS             <= 50.0 ps (3.0)     8.9 ps                 13.7 ps
Power, TT, workload             (reported)           75.6 mW (estimate)     67.8 mW (estimate)
Leakage, TT                     (reported)           1.395 mW               1.323 mW
Static drop, VDD / VSS          <= 3% per rail       1.52% / 0.80%          1.35% / 0.71%
Router and DRC markers          0                    0 and 0                0 and 0
Standard cells                  about 49,000         58,550, 1,812 spares   57,171, 1,812
                                                                            spares
SLVT share                      <= 32%               18.13%                 4.41%
Scan chain length               <= 300 flops         299                    299
Spare reach, gates / flops      <= 11 um / 24 um     10.2 um / 20.4 um      10.3 um / 20.7 um
Coverage, lines / branches      >= 90%               99.8% / 99.1%          99.8% / 99.1%
Mutants                         (limits)             30 of 30, 20 of 20     30 of 30, 20 of 20
==============================  ===================  =====================  ===================

The rate goals are met in cycles as in 1.1.1. The bench's hot-spot
enqueue interval reads 1.0235 cycles against 1.0306 in 2.1, because the
timer clock stays at 3.2 ns while ``clk`` is faster. The refill-rate bench
gives 0.977 refills a cycle with one-element buckets in separate words, and
the aging tests passed once more with both clocks at 1.0 ns. The leakage
rose by 0.072 mW for 18% of the cells in SLVT, less than the estimate of
0.2 mW, and the power by 7.8 mW, mostly in the memories at the faster clock.

9.4 Views
=========

The grade's LEF abstract and pin order have the sha256 of 2.0, and its
timing models and port windows are its own (integration notes, section 15).
At a pitch of 13.152 um between two blocks the hold check at a top read
+15.3 ps at FF after 50 top buffers and +404.8 ps of setup at SS, at 1 GHz.
The routed harness of section 8.1 of the integration notes at the same pitch connected the pair
through the gap with no router marker and no pin shapes closer than their
spacing, and read +457.0 ps of setup and +51.2 ps of hold at SS with ideal
clocks. With the tree builder's default tree, not repaired, it misses hold by
44.8 ps (2.1: 51.5 ps), so a top repairs its tree as in section 8.2 of those notes.

9.5 Release run
===============

One ``make signoff`` from a clean checkout of commit a71ccb0 with an empty
``HOME`` and an empty build folder took 9,937 s and ended with exit status 0
(run r27). It gave SIGNOFF PASS for the four configurations, and the own
checks and views of all four passed (44, 48, 48 and 47 view checks). The
record of ``pifo_1g`` held the figures of run r26 (27 of 27 items).

9.6 Two clean builds
====================

The DEF, netlist, database and GDS of 1.0, 1.1.1 and 2.1 in the release run
equal those of run r25. Those of 3.0 equal those of a second clean build of
the same commit (``make grade``, 434 s) and of the working build of run r26.

===================  ====================================================================
File                 sha256, release run and second build
===================  ====================================================================
3.0 ``final.def``    ``c3854416deb5db57265dbab1a14f3a874f760e9d1452784d7c3b4d2297d74784``
3.0 ``final.v``      ``34de302d07f8a78013b826c4eefe0ccafda87eebbe35debb1d1656f7f3e73f34``
3.0 ``8_final.odb``  ``64372fb94001d9379cce84e8386ae40839d5937c35be40b57801f58fa27c20e0``
3.0 ``final.gds``    ``4982d141bd3df7e7ed5c4c3f18cb1f4c924d4a02d76c87ee064f421a73405716``
===================  ====================================================================

9.7 Open
========

* The metal-only ECO stage serves 2.1 alone. A fix on the grade needs a
  variant at 1 GHz, and on the pointer walk (+27.2 ps) no metal-only fix closes
  at the reach of the islands (specification, section 22.7).
* The shift-mode hold repair holds only the worst functional path to each
  endpoint. The functional timing of the finished block stands behind it.
* The global-route slack of the grade gained only 14 to 17 ps to sign-off on
  its internal classes, less than the 18 to 32 ps of 2.1.
* The static drop rests on the memories' own power plus the power of the
  limits, as in 2.1, and leaves 1.48% on VDD to the chip's grid.
* Open from 2.1 and unchanged: the timer domain has no spare flop, the reset
  check does not observe the spare flops, the busiest channel mouth (70% in
  the grade), channel 3, parity, the cell count above the estimate, the
  memory estimates, the SPEF ``*DATE`` line and the 12 RTL compare points
  left to random cycles.


------------------------------------------------------------------------------
10. Release history
------------------------------------------------------------------------------

This section holds the facts of releases 1.0 to 2.1 that sections 1 to 8 do
not give.

10.1 Release 1.0
================

Release 1.0 is commit b1f9f6e (section 1). Its RTL was frozen at commit
5af9a11 and changed once after that, for the refill engine and parity (commit
ee6c100), within the frozen outline of 192.24 x 120.15 um (``die_area_um2`` =
23,097.6). Releases 1.1 and 1.1.1 keep that outline.

The figures of release 1.0 against the targets of the specification are listed
below. They come from run r11 on commit b1f9f6e, except where another run is
named. Figures on paths through the memories rest on their typical-only views
and are estimates.

================================  ==================  ========================
Figure                            Specification       Release 1.0 (run r11)
================================  ==================  ========================
Die area                          <= 20,000 um2       23,097.6 um2,
                                  (2.0, 2.1)          192.24 x 120.15 um
Utilization of the core           (reported)          51.9% at freeze, 53.9%
                                                      with the final RTL
Standard-cell area                (reported)          6,468.4 um2 (r10)
Setup slack, func / shift, SS     >= 0                +64.0 ps / +830 ps
Hold slack, func / shift, FF      >= 0                +11.4 ps / +2.5 ps
Appends enqueue / grant           <= 1.5 cycles each  2.0833 / 1.5000 (r12,
                                                      missed)
Hot bucket enqueue / grant        <= 1.5 cycles each  1.5385 / 1.9293 (r12,
                                                      missed)
Workload enqueue / grant          <= 1.5 cycles each  1.0145 / 1.3375
Sparse enqueue / grant            <= 1.5 cycles each  1.4286 / 1.5000
Refill, one-element buckets       >= 0.667 a cycle    0.977
                                                      (``make refill-rates``)
Refill bursts of 23 across words  24 entries read <=  not in the 1.0 bench
                                  26 cycles after
                                  the write
Grant to handle out               <= 3 cycles         2 cycles
Enqueue to advertisement          <= 6 cycles         4 cycles
Clock slew, TT                    <= 60 ps            28.0 ps (r10)
Static drop, VDD / VSS            <= 3% per rail      1.66% (11.6 mV)
Power, TT, workload               (reported)          67.2 mW, 53.3 mW of it
                                                      in memories (estimate)
Cells                             about 49,000        54,144 placed
                                                      (``FRONT_BANKS`` = 4,
                                                      the lowest accepted)
Spare reach, gates / flops        <= 11 um / 24 um    no spares
                                  (2.1)
SLVT share                        <= 32%              3.17%
Excluded cells                    none                none
Scan chains                       <= 300 flops        293 to 294 (clk), 18
                                                      (tclk)
Outline                           1.6:1 at 52%        192.24 x 120.15 um,
                                                      51.9% at freeze, 53.9%
                                                      with the final RTL
Ports, pins, pin order            as 1.0              released
Router and DRC markers            0                   0 and 0
Lines / branches covered          >= 90%              99.8% / 99.0%
Mutants caught                    26 of 30, 14 of 20  28 of 30, 20 of 20
Final netlist against the RTL     equivalent          equivalent
Two clean builds                  the same files      DEF, netlist and
                                                      database identical (r07,
                                                      r19), GDS with zero
                                                      dates identical (r19)
================================  ==================  ========================

The rates of 1.0 in the appends and hot bucket rows were measured on its RTL
by the bench runs of 1.1 (run r12). The sign-off of 1.0 does not run them. The
GDS of 1.0 as released (r11) carries the dates of its build. Built from this
repository it now has zero dates and is the same from every build.

10.2 Rebuilds and records
=========================

A clean rebuild at commit 1d04494, after the floorplan came to read its macro
places from the settings, gave the same DEF, netlist, database and GDS of 1.0
and 1.1.1 again (run r20). The working build of run r24 recorded the figures
of 2.1 in ``runs/signoff.csv`` in place of those of 2.0.

10.3 Time of the CI run
=======================

The times that ``make ci`` took are listed below, against its aim of 20
minutes. The runs on commits 00328b6 and 002417d were made on the development
machine with a sign-off running beside them, and the run on commit aed19df
with the release run r25 beside it. ``make ci`` ends with a count of passed
and failed steps, which the last column gives where it was recorded.

========  ===============================  ======================  ============
Commit    Run                              Time                    Steps passed
========  ===============================  ======================  ============
4b40c3c   CI                               1,197 s (20.0 minutes)
ba1c21a   CI                               1,372 s
6788d62   CI, with the derivative          1,050 s
00328b6   ``.ci/run``, clean clone, with   1,181 s                 11 of 11
          the derivative
002417d   ``.ci/run``, clean clone, with   1,208 s                 11 of 11
          the derivative
aed19df   ``.ci/run``, clean clone, with   1,399 s                 12 of 12
          2.1 and the reach of its spares
8f84b49   ``.ci/run``, clean clone, with   685 s                   17 of 17
          the 1 GHz grade, steps side by
          side
f6a6a86   CI, releases 1.2, 2.2 and 3.1    587 s                   20 of 21
4a87645   ``.ci/run``, clean clone, with   542 s                   21 of 21
          the release run r30 beside it
b5fc503   ``.ci/run``, clean clone, alone  596 s                   21 of 21
dc57f13   ``.ci/run``, clean clone, with   956 s                   21 of 21
          sign-offs beside it
d8d9c4a   ``.ci/run``, clean clone, with   974 s                   21 of 21
          a release run beside it
135eea6   ``.ci/run``, clean clone, with   1,049 s                 21 of 21
          sign-offs beside it
990354c   ``.ci/run``, clean clone, alone  859 s                   21 of 21
235318b   ``.ci/run``, clean clone, with   496 s                   21 of 21
          view checks beside it
071fe09   ``.ci/run``, clean clone, with   638 s                   21 of 21
          the release run r37 beside it
========  ===============================  ======================  ============

Up to commit aed19df the command could run over its aim. From commit 8f84b49
the function checks of 1.0 and 1.1.1 and the three early checks run side by
side, and the run on a clean clone took 685 s with the release run of run r26
beside it. CI on commit f6a6a86 failed its floorplan step of 1.2, which
commit 4a87645 mends (run r30).


------------------------------------------------------------------------------
11. Releases 1.2, 2.2 and 3.1
------------------------------------------------------------------------------

Releases 1.2, 2.2 and 3.1 of the ``pifo`` block carry the RTL of release 1.1.1
with the patch ``fix/pifo_1.2.patch``, which mends three faults of every earlier
release. Release 1.2 is laid out from synthesis in the outline, macro places
and pins of 1.0, and replaces 1.1.1 for a chip that keeps them. Release 2.2
is laid out in the compact footprint with the spares of 2.1 and replaces 2.0
and 2.1, and release 3.1 is its 1 GHz grade and replaces 3.0. The RTL, flow
and constraints are those of commit a703c10, whose working builds gave
SIGNOFF PASS for ``pifo_12``, ``pifo_22`` and ``pifo_31`` with ``--record``
(run r29). The release run from a clean checkout of commit 4a87645, which
adds only the floorplan check of the frozen outline of 1.2, gave SIGNOFF PASS
for ``pifo``, ``pifo_12``, ``pifo_22`` and ``pifo_31`` and the same files
(run r30, section 11.4). Releases 1.0 to 3.0 are no longer offered, because each carries
the three faults. Release 1.0 is still built, unchanged, as the frozen start
of 1.2. Releases 1.2, 2.2 and 3.1 are no longer offered either, because their
window carries the faults of section 12.1, and releases 1.3, 2.3 and 3.2
replace them.

11.1 Faults
===========

The faults and their mends are listed below. Each has a bench part of its own,
which fails on the RTL of 1.1.1 and passes on the patched RTL (run r28).

==========================================  =================================  ============
Fault                                       Mend                               Bench part
==========================================  =================================  ============
A settled head read cleared the occupancy   a commit that starts the list      ``relist``
of a list that an append had started        again keeps the bit
again, so equal ranks left out of order
While the front array held no eligible      the window of two entries beside   ``reach``
entry, eligible bucket elements were        the array (specification, 4.5)
never advertised
Two hot lists below the refill engine       the quick list passes to the       ``pairs``
gave one grant every 1.53 cycles            next list in the cycle of the
                                            settled read
==========================================  =================================  ============

A fourth part, ``evictions``, kills the one mutant that survived the sign-off
draw on the patched RTL. The window adds 150 registers and the restarted read
one, so chain 23 now takes ``clk`` flops ahead of its ``tclk`` flops
(specification, section 13), and ``scan_in[23]`` is timed on ``clk``. The
interface document states the window in sections 3.1, 5.4, 6 and 11.

11.2 Sign-off of the working builds
===================================

Each working build gave SIGNOFF PASS with ``--record`` (run r29), and its own
checks and view checks passed. The figures are listed below.

==============================  ===================  =====================  =====================  =====================
Figure                          Specification        Release 3.1 (r29)      Release 2.2 (r29)      Release 1.2 (r29)
==============================  ===================  =====================  =====================  =====================
Clock ``clk``                   893 MHz, 1 GHz       1.000 ns               1.1198 ns              1.1198 ns
                                (3.1)
Die area                        <= 20,000 um2        19,991.6 um2           19,991.6 um2           23,097.6 um2
                                (2.2, 3.1)
Standard-cell area              (reported)           6,892.7 um2            6,842.2 um2            6,710.8 um2
Setup slack, func / shift, SS   >= 0                 +39.4 ps / +791 ps     +69.0 ps / +879 ps     +49.6 ps / +932 ps
Hold slack, func / shift, FF    >= 0                 +11.9 ps / +11.9 ps    +9.8 ps / +9.8 ps      +11.6 ps / +11.6 ps
Clock slew, TT                  <= 60 ps             25.1 ps                25.5 ps                26.5 ps
Port skew, func, SS             within limit         13.3 ps                9.1 ps                 14.5 ps
Power, TT, workload             (reported)           75.6 mW (estimate)     67.3 mW (estimate)     67.3 mW (estimate)
Leakage, TT                     (reported)           1.341 mW               1.331 mW               1.343 mW
Static drop, VDD / VSS          <= 3% per rail       1.51% / 0.79%          1.36% / 0.71%          1.66% / 0.73%
Router and DRC markers          0                    0 and 0                0 and 0                0 and 0
Standard cells                  about 49,000         58,993, 1,812 spares   57,781, 1,812 spares   56,127
SLVT share                      <= 32%               6.97%                  5.90%                  8.63%
Scan chain length               <= 300 flops         294                    294                    292
Spare reach, gates / flops      <= 11 um / 24 um     10.2 um / 20.5 um      10.3 um / 20.4 um      no spares
Coverage, lines / branches      >= 90%               99.7% / 98.6%          99.7% / 98.6%          99.7% / 98.6%
Mutants                         (limits)             30 of 30, 20 of 20     29 of 30, 20 of 20     30 of 30, 20 of 20
==============================  ===================  =====================  =====================  =====================

The rate goals are met in cycles at both clocks, and the two hot lists of
specification section 18.16 give one grant every 1.3486 and 1.3559 cycles.
The refill-rate bench gives 0.977 refills a cycle with one-element buckets in
separate words. The mutant draw of 2.2 left one survivor, the reset of the
sent flag of the bucket unit's old-tail links (``link_sent``) lost. By
reasoning, not by a tool's proof, it changes no output: the flag stays set
only when the reset falls in the cycle that grants that link's old-tail read,
the link is then invalid with no read in flight, every use of the flag is
gated by the link's valid bit or by its read's return, and the commit that
next fills the link clears it. No bench part can catch it. The sign-off's
proof did not decide it in its time in run r29, and found it equivalent in
the release run, whose draw of 2.2 caught 30 of 30 (run r30). The draws of 3.1
and 1.2 caught all in both runs.

11.3 Views
==========

Release 1.2 keeps the LEF pins, pin order and DEF pins of 1.0, and its windows
stand in the 1.2 columns of section 3.2 of the integration notes. Releases 2.2
and 3.1 keep the LEF and pin order of 2.0 byte for byte. The view checks of
2.2 and 3.1 fail four checks each, because their SS and TT models read the
hold of a few scan inputs up to 3.4 ps and 4.1 ps more optimistic than the
flat block, against the bound of 3.0 ps (integration notes, sections 14.2
and 15.1). That of 1.2 fails two, because its SS models read the setup of
``enq_cfg`` and ``enq_valid`` up to 34.8 ps more pessimistic than the flat
block, against the bound of 25.0 ps (section 12.1). The windows of 2.2
are held to those of 2.0, and eleven are tighter and listed (integration
notes, section 14.1). The windows of 3.1 are its own (section 15.1). At a
pitch of 13.152 um between two 2.2 blocks, the hold check at a top read
+15.6 ps at FF after 37 top buffers and +464.8 ps of setup at SS, and the routed
harness had no router marker and no pin clash, with +523.1 ps of setup and
+51.0 ps of hold with ideal clocks, and missed hold by 106.1 ps on the
top's default tree without repair. The same two checks on the views of 3.1
(13.152 um apart, at 1 GHz) and of 1.2 (11.76 um apart) passed in run r30:
+15.4 ps and +16.1 ps of hold at FF after 98 and 22 top buffers, +360.6 ps
and +419.4 ps of setup at SS, and routed harnesses with no marker and no pin
clash (integration notes, sections 12 and 15.2).

11.4 Two clean builds and the release run
=========================================

One ``make signoff`` from a clean checkout of commit 4a87645, with an empty
``HOME`` and an empty build folder, took 9,996 s (run r30). It rebuilt
release 1.0 and releases 1.2, 2.2 and 3.1 from synthesis, gave SIGNOFF PASS
for ``pifo``, ``pifo_12``, ``pifo_22`` and ``pifo_31``, passed the own checks
of the four final netlists, and built and checked the views of all four. It
ended with exit status 2, because the view checks of 1.2, 2.2 and 3.1 failed
the model checks of section 11.3 and no others. Its DEF, netlist, database
and GDS of each release equal those below, and the DEF and GDS of 1.0 equal
those of section 6.4.

A second clean checkout built releases 2.2 and 3.1 at commit dffa9b3 and
release 1.2 at commit a703c10, which changes only the settings of 1.2, with
``make compact``, ``make grade`` and ``make full``. Their DEF, netlist,
database and GDS equal those of the working builds, which the sign-off read.

===================  ====================================================================
File                 sha256, working build and second build
===================  ====================================================================
3.1 ``final.def``    ``e92844dc6555932985b8a4b4fe223a10ba2ab0ae056787b91eeb3ba857e4aa2a``
3.1 ``final.v``      ``4aef3f9808841ee4c885da682a10dd46313653955f6977658a6893a499a9ed4d``
3.1 ``8_final.odb``  ``c8177a72e6d45c0b2afdea677d89da60d496a08a04289597fb1135aaa4026b47``
3.1 ``final.gds``    ``4cb8359005017b4c0a2812a36ee68e7c410d89c9135e66d957e9e0a93f992840``
2.2 ``final.def``    ``cf93bcdbb289148f2d63ff9374213daf0bc10b6a151fb31e2f90d29da25a132f``
2.2 ``final.v``      ``3e88258c360d36c92e07139dea9437048c61b9eeae4361e65752a356894e0294``
2.2 ``8_final.odb``  ``e34cdec8f740488d7508402f70b4b2a08f8b505ac16c166aff386c4645d34b80``
2.2 ``final.gds``    ``5aeeaabc057d25d5f35ecc0d529cc0f4aab57ccf87bcd33b7cb15d7e3fb4c741``
1.2 ``final.def``    ``73f8e2a2e3c255336c2e94685d98f2c69442165dc4b318257421b237a1a5dea1``
1.2 ``final.v``      ``656fd17e6d697dac8e23ba2392d2122f0d12f0c0898d68afaae776c4fcfa41c8``
1.2 ``8_final.odb``  ``b354855dfaabece364c633e2b2072fdf66fcdf31796b1525be74a94976ecd89c``
1.2 ``final.gds``    ``161a36cfc567e3fdd7d726627b987a64d3aaeda24cad08a93cb0708c5abc7148``
===================  ====================================================================

11.5 Open
=========

* The models of 2.2 and 3.1 are more optimistic than the bound of the view
  check on the hold of a few scan inputs, and those of 1.2 more pessimistic
  on the setup of two enqueue inputs (section 11.3), so ``make signoff``
  ends with exit status 2.
* Release 1.2 keeps the outline fixed at RTL freeze from the netlist of 1.0
  at 52% starting utilization; its own netlist starts at 55.2% of that core.
* The window keeps the departure order of the buckets (specification, section
  19), and a second list that becomes occupied while the quick list still
  holds an element not read in that cycle still costs a reload. Three hot
  lists ran only in a probe outside the bench (run r30).
* Eleven port windows of 2.2 are tighter than those of 2.0 (integration
  notes, section 14.1).
* Open from 2.1 and 3.0 and unchanged: the timer domain has no spare flop,
  the reset check does not observe the spare flops, the metal-only ECO stage
  served 2.1 alone, parity, the cell count above the estimate, the memory
  estimates, the SPEF ``*DATE`` line and the RTL compare points left to random
  cycles.


------------------------------------------------------------------------------
12. Releases 1.3, 2.3 and 3.2
------------------------------------------------------------------------------

Releases 1.3, 2.3 and 3.2 of the ``pifo`` block carry the RTL of release 1.1.1
with the patches ``fix/pifo_1.2.patch`` and ``fix/pifo_1.3.patch``. The second
mends four faults of the window that the first added, and four more that a
review of the window found (design review, section 9). Release 1.3 is laid
out from synthesis in the outline, macro places and pins of 1.0, release 2.3
in the compact footprint of 2.0 with the spares of 2.1, and release 3.2 is
its 1 GHz grade. They replace 1.2, 2.2 and 3.1. Each working build gave
SIGNOFF PASS with ``--record`` (run r31), and two clean builds of each gave
the same DEF, netlist, database and GDS. No release run from a clean checkout
was made for them.

12.1 Faults
===========

The faults and their mends are listed below. Each has a bench part of its
own, which fails on the RTL of 1.2 and passes on the patched RTL (run r31).

==========================================  =================================  ==================
Fault                                       Mend                               Bench part
==========================================  =================================  ==================
One element not yet eligible ahead in       the window checks heads and walks  ``pass``,
departure order stopped the port            lists without changing them, and   ``reach_below``
                                            passes buckets with no eligible
                                            element
A relief refill landed in a full array      a wait for a kept cell moves the   ``capacity``
                                            window's head, with room checked
The window's next entry of a rank was       nothing is shown in the cycle      ``tie``
shown while its head moved                  after a move
A full array evicted nothing while the      evictions of entries that are not  ``give_way``
window held an element                      yet eligible go on
An entry evicted into the bucket of a       no eviction while a window         ``evict_tie``
window element of its rank fell behind it   element was tied to an entry
An eligible enqueue below the window's      the window gives way to it         ``give_way_lower``
entries waited behind them
An insert that met a window grant in a      the granted element has registers  ``grant_insert``
full array was diverted                     of its own
A window element lost its eligible bit in   the bit is kept                    ``move_timer``
the array while the time was invalid
==========================================  =================================  ==================

Three more cases (``pass_below``, ``pass_soon`` and ``pass_busy``) kill the
survivors that the sign-off's mutant draws left in the new logic. Eligible
elements behind an older one of their own bucket that is not yet eligible
still wait, and the run ``pass_same``, which shows it, fails and is not one of
the sign-off's runs (specification, section 19). The patch adds 133
registers on ``clk`` to those of 1.2, and chain 23 takes more of the overflow
(specification, section 18.9).

12.2 Sign-off of the working builds
===================================

Each working build gave SIGNOFF PASS with ``--record`` (run r31), and its own
checks passed. The figures are listed below.

==============================  ===================  =====================  =====================  =====================
Figure                          Specification        Release 3.2 (r31)      Release 2.3 (r31)      Release 1.3 (r31)
==============================  ===================  =====================  =====================  =====================
Clock ``clk``                   893 MHz, 1 GHz       1.000 ns               1.1198 ns              1.1198 ns
                                (3.2)
Die area                        <= 20,000 um2        19,991.6 um2           19,991.6 um2           23,097.6 um2
                                (2.3, 3.2)
Standard-cell area              (reported)           7,290.2 um2            7,237.0 um2            7,103.2 um2
Setup slack, func / shift, SS   >= 0                 +35.6 ps / +772 ps     +48.3 ps / +939 ps     +33.4 ps / +825 ps
Hold slack, func / shift, FF    >= 0                 +11.0 ps / +9.4 ps     +10.8 ps / +10.8 ps    +12.8 ps / +12.8 ps
Clock slew, TT                  <= 60 ps             23.1 ps                27.6 ps                25.1 ps
Port skew, func, SS             within limit         12.4 ps                13.9 ps                10.5 ps
Power, TT, workload             (reported)           76.4 mW (estimate)     67.9 mW (estimate)     68.2 mW (estimate)
Leakage, TT                     (reported)           1.374 mW               1.355 mW               1.352 mW
Static drop, worst rail         <= 3% per rail       1.52% (10.7 mV)        1.36% (9.5 mV)         1.66% (11.6 mV)
Router and DRC markers          0                    0 and 0                0 and 0                0 and 0
Standard cells                  about 49,000         62,683, 1,812 spares   62,435, 1,812 spares   60,609
SLVT share                      <= 32%               12.00%                 9.26%                  9.31%
Scan chain length               <= 300 flops         299                    299                    298
Coverage, lines / branches      >= 90%               99.9% / 98.9%          99.9% / 98.9%          99.9% / 98.9%
Mutants                         (limits)             29 of 30, 20 of 20     29 of 30, 19 of 20     29 of 30, 19 of 20
==============================  ===================  =====================  =====================  =====================


The rate goals are met in cycles at both clocks. The refill-rate bench gives
0.977 refills a cycle with one-element buckets in separate words, and the
spares of 2.3 and 3.2 stay within their reach (``make compact-checks``,
``make grade-checks``).

12.3 Views
==========

Release 1.3 keeps the LEF pins, pin order and DEF pins of 1.0, and its view
check passed all 48 checks. Its windows stand in section 12.1 of the
integration notes. At a pitch of 11.76 um between two 1.3 blocks, the hold
check at a top read +16.2 ps at FF after 107 top buffers and +395.6 ps of
setup at SS, and the routed harness had no router marker and no pin clash,
with +489.5 ps of setup and +50.7 ps of hold with ideal clocks (run r31).

Releases 2.3 and 3.2 keep the LEF and pin order of 2.0 byte for byte. The
view check of 2.3 fails four of its 48 checks and that of 3.2 six of its 47,
because their models read the hold of a few scan inputs, and of
``time_gray[15]`` in 2.3, up to 3.5 ps and 5.4 ps more optimistic than the
flat block, against the bound of 3.0 ps (integration notes, sections 3.3,
14.2 and 15.1). Their other checks pass. Fourteen windows of 2.3 are tighter
than those of 2.0, each inside the budget of the specification (integration
notes, section 14.1). At 13.152 um between two blocks, the hold check read
+15.4 ps at FF after 90 top buffers for 2.3 and +15.2 ps after 31 for 3.2,
and the routed harness of each had no router marker and no pin clash (run
r31).

12.4 Two clean builds
=====================

A second clean checkout built release 1.3 at commit 0991a0d and releases 2.3
and 3.2 at commit dc57f13, which changes only the compact settings, with
``make full``, ``make compact`` and ``make grade``. Their DEF, netlist,
database and GDS equal those of the working builds, which the sign-off read.

===================  ====================================================================
File                 sha256, working build and second build
===================  ====================================================================
3.2 ``final.def``    ``1d7a2b79249a63a665879f2feb007968475993ef8847694251f99420b8ae6b3d``
3.2 ``final.v``      ``6ef1214680e82d4ec213ca555282d1e5cc7e5fa7679e3ca94505e2e88a1272d9``
3.2 ``8_final.odb``  ``ab47d468986f3691bbc05676f387af49bd2ccb0acc1c2a69ba44770fce41a538``
3.2 ``final.gds``    ``6ff2a93b72052609e11107b2d43a63246997cfafd4a64661cda8daa21f5d6560``
2.3 ``final.def``    ``37bf9fa92f67b5bfabc4ac1f9cbcf4dd854d6c6438485c9f4c1be0067fa7d97d``
2.3 ``final.v``      ``cd470a0b3d5b9da49ef2e24930b2e556a96148d06601f98fe90636bb8e79e041``
2.3 ``8_final.odb``  ``b290725ea578557f12cca2c537a95a8818c852dcbc6547fa7296fcbfc1509cf0``
2.3 ``final.gds``    ``a08a3afdca799027fd8f13b56306cf2519561b610667850e310188234a85f487``
1.3 ``final.def``    ``ff994e6137c82766c50a881600c355ec5afd7c9f04d9bb37445c908630779352``
1.3 ``final.v``      ``9dd2154f79090e25c711e04b69ed94a302fb3eadbc48c9a7b3239c5dddf52f01``
1.3 ``8_final.odb``  ``ad93cc73859bc2c81f5ffc66fbc7ef5892b1e49b314b995120de7c9a4630bed9``
1.3 ``final.gds``    ``cd111a407ddf1a7518e27042941c2ad234a49d01adf18fa2ea9ee57604a6a85d``
===================  ====================================================================

No release run from a clean checkout, one ``make signoff`` that rebuilds every
release and signs each off, was made for these releases.

12.5 Open
=========

* No release run was made (section 12.4).
* Eligible elements behind an older element of their own bucket that is not
  yet eligible wait, and the window takes nothing above that bucket meanwhile
  (specification, section 19). With ``SHIFT`` above 0, an entry evicted while
  the window is in use can fall behind a window element of its bucket with a
  higher rank.
* The view checks of 2.3 and 3.2 fail on the hold that their models read at
  a few inputs (section 12.3).
* Releases 2.3 and 3.2 start at 65.5% and 65.4% of the core of the frozen
  outline of 2.0, fixed at 63%, and are placed at 71.1% and 71.9% against the
  limit of 72%, with the placer's target density at 0.68. Release 1.3 starts
  at 56.4% of the core of 1.0, fixed at 52%.
* Open from 1.2 and unchanged: a second list occupied below the engine while
  the quick list holds an unread element costs a reload, three hot lists ran
  only in a probe, and the items of section 11.5 from 2.1 and 3.0.


------------------------------------------------------------------------------
13. Releases 1.4, 2.4 and 3.3
------------------------------------------------------------------------------

Releases 1.4, 2.4 and 3.3 of the ``pifo`` block carry the RTL of release 1.1.1
with the patches ``fix/pifo_1.2.patch``, ``fix/pifo_1.3.patch`` and
``fix/pifo_1.4.patch``. The third mends three faults of the window of 1.3,
which kept the port waiting behind an element not yet eligible in its own
bucket and could use a walk's result for a list other than the one it
examined. Release 1.4 is laid out from synthesis in the outline, macro places
and pins of 1.0, release 2.4 in the compact footprint of 2.0 with the spares
of 2.1, and release 3.3 is its 1 GHz grade. They replace 1.3, 2.3 and 3.2.
Each working build gave SIGNOFF PASS with ``--record`` (run r33), and a second
clean build of each gave the same DEF, netlist, database and GDS. No release
run from a clean checkout was made for them.

13.1 Faults
===========

The faults and their mends are listed below. Each has a bench part that fails
on the RTL of 1.3 and passes on the patched RTL (run r33).

==========================================  =================================  ==================
Fault                                       Mend                               Bench part
==========================================  =================================  ==================
An eligible element behind one that is not  the walk takes it for the window   ``pass_same``,
yet eligible in its own bucket stopped the  and marks its cell, which keeps    ``pass_busy``
port                                        its place in the list; a granted
                                            one is unlinked
A window read took the head of a list that  the read needs the engine to       ``walk``
its check did not examine                   choose the checked list and cell
A stop outlived an eligible element that    walks that start beside a change   ``pass_below_stop``
arrived below it                            of the engine's choice, or run
                                            across a floor set back, are void
==========================================  =================================  ==================

The review of the change (design review, section 10) found eight faults of
the plan, all of its text: the RTL already handled each case. Two cases of
it, two marked elements of one list granted in either order and a marked
last element, have bench parts of their own (``mark_pair``, ``mark_tail``),
each seen to fail on a copy of the RTL with the handling removed. The patch
adds 54 registers on ``clk`` and keeps one lane of each tails table write in
flops, 85 fewer, so the chains hold 297 or 298 flops in the compact footprint
and 296 in the outline of 1.0 (specification, section 18.9).

13.2 Sign-off of the working builds
===================================

Each working build gave SIGNOFF PASS with ``--record`` (run r33), and its own
checks passed. The figures are listed below.

==============================  ===================  =====================  =====================  =====================
Figure                          Specification        Release 3.3 (r33)      Release 2.4 (r33)      Release 1.4 (r33)
==============================  ===================  =====================  =====================  =====================
Clock ``clk``                   893 MHz, 1 GHz       1.000 ns               1.1198 ns              1.1198 ns
                                (3.3)
Die area                        <= 20,000 um2        19,991.6 um2           19,991.6 um2           23,097.6 um2
                                (2.4, 3.3)
Standard-cell area              (reported)           7,310.6 um2            7,175.4 um2            6,981.2 um2
Setup slack, func / shift, SS   >= 0                 +39.7 ps / +801 ps     +39.8 ps / +828 ps     +36.3 ps / +853 ps
Hold slack, func / shift, FF    >= 0                 +11.9 ps / +11.9 ps    +11.8 ps / +4.2 ps     +9.7 ps / +9.7 ps
Clock slew, TT                  <= 60 ps             23.0 ps                26.9 ps                23.3 ps
Port skew, func, SS             within limit         17.3 ps                12.9 ps                20.4 ps
Power, TT, workload             (reported)           76.0 mW (estimate)     67.7 mW (estimate)     67.9 mW (estimate)
Leakage, TT                     (reported)           1.388 mW               1.344 mW               1.349 mW
Static drop, worst rail         <= 3% per rail       1.52% (10.6 mV)        1.36% (9.5 mV)         1.66% (11.6 mV)
Router and DRC markers          0                    0 and 0                0 and 0                0 and 0
Standard cells                  about 49,000         63,502, 1,812 spares   62,315, 1,812 spares   59,227
SLVT share                      <= 32%               15.47%                 7.67%                  9.30%
Scan chain length               <= 300 flops         298                    298                    296
Coverage, lines / branches      >= 90%               99.9% / 99.2%          99.7% / 99.0%          99.7% / 99.0%
Mutants                         (limits)             30 of 30, 19 of 20     30 of 30, 19 of 20     30 of 30, 19 of 20
==============================  ===================  =====================  =====================  =====================

The rate goals are met in cycles at both clocks. The refill-rate bench gives
0.977 refills a cycle with one-element buckets in separate words, and the
spares of 2.4 and 3.3 stay within their reach (``make compact-checks``,
``make grade-checks``). The window's runs and their figures stand in the
specification, section 18.17.

13.3 Views
==========

Release 1.4 keeps the LEF pins, pin order and DEF pins of 1.0, and its view
check passed all 48 checks. Its windows stand in section 12.1 of the
integration notes. At a pitch of 11.76 um between two 1.4 blocks, the hold
check at a top read +16.3 ps at FF after 73 top buffers and +421.1 ps of
setup at SS, and the routed harness had no router marker and no pin clash,
with +495.7 ps of setup and +50.6 ps of hold with ideal clocks (run r33).

Releases 2.4 and 3.3 keep the LEF and pin order of 2.0 byte for byte. The
view check of 2.4 passed all 48 checks, the hold that its models read at
every input included. That of 3.3 fails four of its 47, because its models
read the hold of three scan inputs up to 3.9 ps more optimistic than the flat
block, against the bound of 3.0 ps (integration notes, sections 3.3 and
15.1). Its other checks pass. Eleven windows of 2.4 are tighter than those of
2.0, each inside the budget of the specification (integration notes, section
14.1). At 13.152 um between two blocks, the hold check read +15.4 ps at FF
after 24 top buffers for 2.4 and +15.5 ps after 107 for 3.3, and the routed
harness of each had no router marker and no pin clash (run r33).

13.4 Two clean builds
=====================

A second clean checkout built releases 1.4, 2.4 and 3.3 at commit 3a4fa16,
whose layout inputs equal those of the sign-off's commit 970c015, with
``make full``, ``make compact`` and ``make grade``. Their DEF, netlist,
database and GDS equal those of the working builds, which the sign-off read.

===================  ====================================================================
File                 sha256, working build and second build
===================  ====================================================================
3.3 ``final.def``    ``439c4e3cce8b4d71652e95f94a6201543aaf57b775b5d5d01305450ebdec336d``
3.3 ``final.v``      ``92af15dd8d458882efddfeff6e0180c9a588b539349850194142e0622b543e82``
3.3 ``8_final.odb``  ``40a8ba54df7b56e37b75cffee15b1276ae2599a20a3a08ce1be6db45f956a825``
3.3 ``final.gds``    ``3746097d6cd8f1a8229a7f4a5d8524f074dc6374d5c30b04fa83dadf29b57729``
2.4 ``final.def``    ``62550d16d581a34a625457a0891df55e3a7524932800886f4c4e5f0ed959a9f1``
2.4 ``final.v``      ``5001da841232860cf6b85806870e7e7913ca4274d81fe6b0e083c82691134419``
2.4 ``8_final.odb``  ``59497d2ec333ac03e21027ecf2af050fbd7d4ca46229db34701af57f10d218a9``
2.4 ``final.gds``    ``dedabf71560cab3dd8a28c5f4ea69e2a6dcab0b0fc00c092f16554813a924123``
1.4 ``final.def``    ``77f37edd9649f9d454f8d274c2403c5f674458a65133a3aedbf3854e1ba230f9``
1.4 ``final.v``      ``3fe8712d3803ed5603a9ea58186ebf75ba8bfc3f153ca3f0ce572b352e43c55f``
1.4 ``8_final.odb``  ``31a8dee108a8586c79930db7bfafcdd9b5f68dcb4240fe4b01fff2e68b1d85b6``
1.4 ``final.gds``    ``da2c7175f9c52f60d33fa8dba47df4ee0e0631135b191a3547fa02fb0418aed7``
===================  ====================================================================

No release run from a clean checkout, one ``make signoff`` that rebuilds every
release and signs each off, was made for these releases.

13.5 Open
=========

* No release run was made (section 13.4).
* An element taken from behind elements of its bucket that are not yet
  eligible leaves ahead of them, so with ``SHIFT`` at 0 an element can leave
  ahead of an older one of its rank that was not yet eligible when it was
  passed. Each grant of such an element holds the refill engine and the
  pointer stage for 6 to 8 cycles (specification, section 19). With
  ``SHIFT`` above 0, an entry evicted while the window is in use can fall
  behind a window element of its bucket with a higher rank.
* The view check of 3.3 fails on the hold that its models read at three scan
  inputs (section 13.3).
* Releases 2.4 and 3.3 start at 65.0% and 65.2% of the core of the frozen
  outline of 2.0, fixed at 63%, and are placed at 71.0% and 72.0% against the
  limit of 72%, with the placer's target density at 0.68. Release 1.4 starts
  at 56.0% of the core of 1.0, fixed at 52%.
* Open from 1.2 and unchanged: a second list occupied below the engine while
  the quick list holds an unread element costs a reload, three hot lists ran
  only in a probe, and the items of section 11.5 from 2.1 and 3.0.


------------------------------------------------------------------------------
14. Releases 1.5, 2.5 and 3.4
------------------------------------------------------------------------------

Releases 1.5, 2.5 and 3.4 of the ``pifo`` block carry the RTL of release 1.1.1
with the patches ``fix/pifo_1.2.patch`` to ``fix/pifo_1.5.patch``. The fourth
mends two faults of the window of 1.4: an unlink of a granted marked element
could switch to the other mark and lose elements, and an eviction beside a
window read or a walk could leave a window element ahead of an older one of
its rank. Release 1.5 is laid out from synthesis in the outline, macro places
and pins of 1.0, release 2.5 in the compact footprint of 2.0 with the spares
of 2.1, and release 3.4 is its 1 GHz grade. They replace 1.4, 2.4 and 3.3.
Each working build gave SIGNOFF PASS with ``--record`` (run r34), and a
second clean build of each gave the same DEF, netlist, database and GDS. The
release run from a clean checkout of commit 235318b (run r35) gave SIGNOFF
PASS for 1.0, 1.5, 2.5 and 3.4 and the same files again.

14.1 Faults
===========

The faults and their mends are listed below. Each has a bench part that fails
on the RTL of 1.4 and passes on the patched RTL (run r34).

==========================================  =================================  ==================
Fault                                       Mend                               Bench part
==========================================  =================================  ==================
Two marked elements granted in turn: the    the mark of an unlink is held      ``mark_switch``
unlink switched to the other mark, freed a  from its start until its link is
cell still in the list and lost the         written (one flop)
elements behind it
An insert evicted an entry of a window      nothing is evicted in the cycle    ``evict_race``
element's rank in the cycle in which the    of a window read's issue; during
read was issued, or an eligible entry       a walk only an entry that is not
while a walk went on after the window was   yet eligible may leave; the
no longer wanted                            window gives way when an eligible
                                            element is pushed onto a bucket
                                            head while a mark stands
==========================================  =================================  ==================

Two reviews of the change (design review, section 11) found six faults. The
first guard barred every eviction for a whole walk and sent an eligible
enqueue of the lowest rank to its bucket, 18 cycles to slot 0 instead of 4.
The guard was narrowed, and ``walk_enqueue`` covers the case. An enqueue
that meets the read's issue cycle still goes to its bucket, as one that
meets the two cycles while the read is out did in 1.4, and a floor reset
still clears the soonest time while marks stand, a fault present since 1.4.
Both are listed as limitations (specification, section 19). The patch adds
one register on ``clk``, so the chains hold 297 or 298 flops in the compact
footprint and 296 or 297 in the outline of 1.0 (specification, section
18.9). The models of 1.5 leave out the layout timer's delay for gate inputs
that switch together, as those of the compact releases do (integration
notes, section 12.1).

14.2 Sign-off of the working builds
===================================

Each working build gave SIGNOFF PASS with ``--record`` (run r34), and its own
checks passed. The figures are listed below.

==============================  ===================  =====================  =====================  =====================
Figure                          Specification        Release 3.4 (r34)      Release 2.5 (r34)      Release 1.5 (r34)
==============================  ===================  =====================  =====================  =====================
Clock ``clk``                   893 MHz, 1 GHz       1.000 ns               1.1198 ns              1.1198 ns
                                (3.4)
Die area                        <= 20,000 um2        19,991.6 um2           19,991.6 um2           23,097.6 um2
                                (2.5, 3.4)
Standard-cell area              (reported)           7,351.8 um2            7,240.8 um2            7,132.2 um2
Setup slack, func / shift, SS   >= 0                 +40.6 ps / +689 ps     +57.4 ps / +835 ps     +52.7 ps / +841 ps
Hold slack, func / shift, FF    >= 0                 +11.9 ps / +11.9 ps    +12.0 ps / +12.0 ps    +11.6 ps / +11.6 ps
Clock slew, TT                  <= 60 ps             23.5 ps                26.4 ps                29.9 ps
Port skew, func, SS             within limit         9.3 ps                 8.4 ps                 13.3 ps
Power, TT, workload             (reported)           76.0 mW (estimate)     67.9 mW (estimate)     68.0 mW (estimate)
Leakage, TT                     (reported)           1.382 mW               1.366 mW               1.365 mW
Static drop, worst rail         <= 3% per rail       1.52% (10.6 mV)        1.36% (9.5 mV)         1.66% (11.6 mV)
Router and DRC markers          0                    0 and 0                0 and 0                0 and 0
Standard cells                  about 49,000         64,300, 1,812 spares   62,935, 1,812 spares   61,370
SLVT share                      <= 32%               13.68%                 11.19%                 11.74%
Scan chain length               <= 300 flops         298                    298                    297
Coverage, lines / branches      >= 90%               99.9% / 99.2%          99.9% / 99.2%          99.9% / 99.2%
Mutants                         (limits)             30 of 30, 19 of 20     30 of 30, 19 of 20     30 of 30, 19 of 20
==============================  ===================  =====================  =====================  =====================

The rate goals are met in cycles at both clocks, with the same figures as in
1.4, 2.4 and 3.3. The refill-rate bench gives 0.977 refills a cycle with
one-element buckets in separate words, and the spares of 2.5 and 3.4 stay
within their reach (``make compact-checks``, ``make grade-checks``). The
window's runs and their figures stand in the specification, section 18.17.

14.3 Views
==========

Release 1.5 keeps the LEF pins, pin order and DEF pins of 1.0, and its view
check passed all 48 checks once its models left out the layout timer's delay
for gate inputs that switch together (section 14.1). Its windows stand in
section 12.1 of the integration notes. At a pitch of 11.76 um between two 1.5
blocks, the hold check at a top read +16.1 ps at FF after 72 top buffers and
+468.8 ps of setup at SS, and the routed harness had no router marker and no
pin clash, with +540.7 ps of setup and +50.7 ps of hold with ideal clocks
(run r34).

Releases 2.5 and 3.4 keep the LEF and pin order of 2.0 byte for byte. The
view check of 2.5 fails two of its 48 checks and that of 3.4 four of its 47,
because their models read the hold of ``scan_in[20]`` and ``scan_in[2]``
(2.5, up to 3.21 ps at SS) and of ``scan_in[16]`` (3.4, up to 3.74 ps at SS
and TT) more optimistic than the flat block, against the bound of 3.0 ps
(integration notes, sections 3.3, 14.2 and 15.1). Their other checks pass.
Sixteen windows of 2.5 are tighter than those of 2.0, each inside the budget
of the specification (integration notes, section 14.1). At 13.152 um between
two blocks, the hold check read +15.4 ps at FF after 39 top buffers for 2.5
and +15.4 ps after 28 for 3.4, and the routed harness of each had no router
marker and no pin clash (run r34).

14.4 Two clean builds
=====================

A second clean checkout built releases 1.5, 2.5 and 3.4 at commit 30a1772,
whose layout inputs equal those of the working builds, with ``make full``,
``make compact`` and ``make grade``. Their DEF, netlist, database and GDS
equal those of the working builds, which the sign-off read.

===================  ====================================================================
File                 sha256, working build and second build
===================  ====================================================================
3.4 ``final.def``    ``161e8c4cb490c545908173a382ab23bb9eebd888d6af8b27d4aad70295a5f056``
3.4 ``final.v``      ``f741da85ea7678f720fdf5fc50d908661a78165ff83b335d6989688fedc254ed``
3.4 ``8_final.odb``  ``a12199c75d2ef33fe91b609600ae950b9531099de5c88e196fd8fa26f0db34be``
3.4 ``final.gds``    ``fbf134fd28c5b712ad181be1e920391a0c3ba85baa87aecd9fe0d4e6f63c217f``
2.5 ``final.def``    ``e730355a442d029e4a0bd2d1af21df48da1c81c3cccecc24db486a62da843951``
2.5 ``final.v``      ``8fdec2beaee37be555d55eabc7ee68f9388daccec81dfd4af5b10b263a2829e8``
2.5 ``8_final.odb``  ``458d88382aaf91943399118655e20fb7fe8e9c6a0e08da5e97e3b858967aee10``
2.5 ``final.gds``    ``f00ede047ae0379d1362e5a5cce058455202b771680fb1b74a91ac652964d1df``
1.5 ``final.def``    ``ecbe62f1697b584349340a740772e055a5159837a1b1f615027ec60e6f906e4d``
1.5 ``final.v``      ``16e0c7359b347f4d7fe874fe9d810d6ecea8995aa32b0a7f54db9a925a0fd8b9``
1.5 ``8_final.odb``  ``8e19aa6b1413dc4a847a2951dc04df44cc526fe6b8f8385ea3d4ee5626da74e7``
1.5 ``final.gds``    ``c70672c770d395e8e442735938345ebffe361290455eba3dcf791679a9dd60d9``
===================  ====================================================================

One ``make signoff`` from a clean checkout of commit 235318b, with an empty
build folder and an empty ``HOME`` (run r35), rebuilt release 1.0 and
releases 1.5, 2.5 and 3.4 from synthesis, ran the whole sign-off command on
the four, the own checks on their final netlists, and the hand-off views with
their checks. It gave SIGNOFF PASS for ``pifo``, ``pifo_15``, ``pifo_25`` and
``pifo_34``, with the ``record`` item passing all 22, 82, 83 and 83 recorded
figures, and every own check passed. The views of 1.0 and 1.5 passed 44 of 44
and 48 of 48 checks, and those of 2.5 and 3.4 failed the same checks as the
working builds (section 14.3), so ``make`` ended with an error. It took 1 hour
40 minutes of wall time. The DEF, netlist, database and GDS of each release
equal those in the table above. Releases 1.5, 2.5 and 3.4 are commit 235318b.
The later commits add the records and notes of the release and change no
input of the layout or of the views.

14.5 Open
=========

* An eligible enqueue of the lowest rank into a full array that meets a
  window read's issue cycle, or the cycles while the read is out, goes to
  its bucket and reaches slot 0 after 23 cycles instead of 4. A floor reset
  clears the soonest time while marks stand, so after the time has been
  invalid the window may not give way to an older element of a marked
  element's rank (specification, section 19).
* An element taken from behind elements of its bucket that are not yet
  eligible leaves ahead of them, so with ``SHIFT`` at 0 an element can leave
  ahead of an older one of its rank that was not yet eligible when it was
  passed. Each grant of such an element holds the refill engine and the
  pointer stage for 6 to 8 cycles (specification, section 19). With
  ``SHIFT`` above 0, an entry evicted while the window is in use can fall
  behind a window element of its bucket with a higher rank.
* The view checks of 2.5 and 3.4 fail on the hold that their models read at
  scan inputs (section 14.3). Releases 2.5.1 and 3.4.1 replace them and pass
  (section 15).
* Releases 2.5 and 3.4 start at 65.7% and 65.8% of the core of the frozen
  outline of 2.0, fixed at 63%, and are placed at 71.6% and 71.9% against
  the limit of 72%, with the placer's target density at 0.68. Release 1.5
  starts at 56.6% of the core of 1.0, fixed at 52%.
* ``burst`` and ``switch`` fail at ``FRONT_BANKS`` = 8, whose array their
  bounds do not fit, as on the RTL of 1.4 (specification, section 18.15).
* Open from 1.2 and unchanged: a second list occupied below the engine while
  the quick list holds an unread element costs a reload, three hot lists ran
  only in a probe, and the items of section 11.5 from 2.1 and 3.0.


------------------------------------------------------------------------------
15. Releases 2.5.1 and 3.4.1
------------------------------------------------------------------------------

Releases 2.5.1 and 3.4.1 of the ``pifo`` block hold the RTL of releases 2.5
and 3.4 and replace their layouts and views in the same footprint, with the
same outline, pins, pin order and LEF abstract. Release 1.5 stands as it is
(section 14). Each working build gave SIGNOFF PASS with ``--record`` (run
r36).

15.1 Reason
===========

The view checks of 2.5 and 3.4 failed: their timing models read the hold of
``scan_in[20]`` and ``scan_in[2]`` (2.5, up to 3.21 ps at SS) and of
``scan_in[16]`` (3.4, up to 3.74 ps at SS and TT) more optimistic than the
flat block, against the bound of 3.0 ps of the integration notes, section
3.3. The south pins of the footprint stand over bank 4, so the port buffer
of each stands on the far side of the bank, and the net from the pin runs
about 48 um across it. The model takes that wire into its arcs as driven
from an ideal source at the pin, while the top drives the block through it,
so the two read the wire's delay and slew differently. Some of these ports
had as their only buffer one that timed placement had put in, and the steps
after placement had moved other port buffers up to 40 um off their pins
(run r36).

15.2 What changed
=================

* The port buffer of each of the 49 signal ports whose pins stand over bank 4
  stands at the far edge of the bank and is fixed there once placement has
  legalized it. Where a buffer stood alone on such a port's net, it is that
  buffer, moved to the pin and given the port buffer's master, so no cell is
  added (commit 9be3db4).
* The nets from those pins, and that of ``clk``, run on M6 and M7, whose
  wires have 12 and 13 ohm/um against 19 on M5 (commits dedadb0 and
  282d113).
* Both are settings of the compact layouts (``flow/settings_compact.tcl``),
  so releases 1.0 and 1.5 gave the same DEF, netlist, database and GDS as
  before.
* The sign-off configurations are ``signoff/pifo_251.toml`` and
  ``signoff/pifo_341.toml``, with the limits, modes, crossings and goals of
  2.5 and 3.4, and the integration notes give the windows of 2.5.1 and 3.4.1
  in sections 14.1 and 15.1.

15.3 Sign-off of the working builds
===================================

Each working build gave SIGNOFF PASS with ``--record`` (run r36), and its own
checks passed. The figures are listed below, with those of 3.4 and 2.5 from
run r34.

==============================  ===================  =====================  =====================
Figure                          Specification        3.4.1 (r36), 3.4       2.5.1 (r36), 2.5
==============================  ===================  =====================  =====================
Clock ``clk``                   893 MHz, 1 GHz       1.000 ns               1.1198 ns
                                (3.4.1)
Setup slack, func / shift, SS   >= 0                 +38.3 / +689 ps;       +49.6 / +822 ps;
                                                     +40.6 / +689 ps        +57.4 / +835 ps
Hold slack, func / shift, FF    >= 0                 +11.7 / +11.7 ps;      +11.5 / +11.5 ps;
                                                     +11.9 / +11.9 ps       +12.0 / +12.0 ps
Standard-cell area              (reported)           7,402.6 um2;           7,258.1 um2;
                                                     7,351.8 um2            7,240.8 um2
Standard cells                  about 49,000         64,573; 64,300         63,065; 62,935
Placed utilization              <= 72% (the          71.9%; 71.9%           71.6%; 71.6%
                                floorplan check)
SLVT share                      <= 32%               14.73%; 13.68%         12.78%; 11.19%
Clock slew, TT                  <= 60 ps             22.8 ps; 23.5 ps       28.7 ps; 26.4 ps
Port skew, func, SS             within limit         9.8 ps; 9.3 ps         10.9 ps; 8.4 ps
Power, TT, workload             (reported)           76.3 mW; 76.0 mW       67.7 mW; 67.9 mW
                                                     (estimates)            (estimates)
Leakage, TT                     (reported)           1.402 mW; 1.382 mW     1.375 mW; 1.366 mW
Static drop, worst rail         <= 3% per rail       1.52%; 1.52%           1.36%; 1.36%
Router and DRC markers          0                    0 and 0                0 and 0
Coverage, lines / branches      >= 90%               99.9% / 99.2%          99.9% / 99.2%
Mutants                         (limits)             30 of 30, 19 of 20     30 of 30, 19 of 20
View checks passed              all                  47 of 47; 43 of 47     48 of 48; 46 of 48
==============================  ===================  =====================  =====================

The bench, the rate goals and the cells after synthesis are those of 3.4 and
2.5, whose RTL the releases hold. The refill-rate bench gives 0.977 refills a
cycle with one-element buckets in separate words, and the spares of 2.5.1
and 3.4.1 stay within their reach (``make compact-checks``, ``make
grade-checks``).

15.4 Views
==========

Releases 2.5.1 and 3.4.1 keep the LEF and pin order of 2.0 byte for byte.
The view check of 2.5.1 passes all 48 checks and that of 3.4.1 all 47. Their
models read at most 2.28 ps and 2.44 ps more slack than the flat block and
at most 3.15 ps and 3.04 ps less, against the bounds of 3.0 ps and 25 ps
(integration notes, section 3.3). Sixteen windows of 2.5.1 are tighter than
those of 2.0, each inside the budget of the specification (integration
notes, section 14.1). At 13.152 um between two blocks, the hold check at a
top read +15.8 ps at FF after 63 top buffers for 2.5.1 and +15.5 ps after 28
for 3.4.1, and the routed harness of each had no router marker and no pin
clash (run r36).

15.5 Release run
================

One ``make signoff`` from a clean checkout of commit 071fe09, with an empty
build folder and an empty ``HOME`` (run r37), gave SIGNOFF PASS for ``pifo``
and ``pifo_15`` with every recorded figure matched, and their own checks and
views passed (44 of 44 and 48 of 48). It gave SIGNOFF PASS for ``pifo_251`` too. The DEF, netlist, database and GDS of
1.0, 1.5 and 2.5.1 equal those of the working builds, and a third clean
clone gave those of 3.4.1 with ``make grade``. The run had not reached the
sign-off of 3.4.1 when the work landed, so the release run of 3.4.1 is not
complete; its working build's sign-off, own checks and views passed (run
r36). Releases 2.5.1 and 3.4.1 are commit 071fe09.

15.6 Open
=========

* The release run of section 15.5 did not reach the sign-off of 3.4.1.

* The items of section 14.5 stand for 1.5, 2.5.1 and 3.4.1, but for the view
  checks of 2.5 and 3.4, which 2.5.1 and 3.4.1 pass.
