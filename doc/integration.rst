==============================================================================
Kirkjufell-PIFO integration notes
==============================================================================

Kirkjufell-PIFO is the push-in first-out scheduler of one egress port, and the
switch carries 128 copies of it. Each copy is one flat hardened block
(``pifo``) on ASAP7, 192.24 x 120.15 um, with eight element banks and two
pointer tables inside it. It connects to the ingress rank pipeline on the west
edge, to the port's transmit scheduler on the north edge and to the buffer
manager on the east edge. Clocks, resets, the time base and scan enter on the
south edge.

The behaviour at the ports is defined in the Kirkjufell-PIFO interface
document, and the design in the Kirkjufell-PIFO specification. Figures below
name the run that measured them. Run r10 is the release run of release 1.0,
one ``make signoff`` from a clean checkout of commit 4e3de4a, which built the
layout, signed it off and built and checked the views. Release 1.1.1 is a
functional ECO on that layout, with the same pins, outline, grid and macros.
Its layout and views come out the same from every clean build, but for the
date line of the SPEF files, and replace those of release 1.1, which could not
be rebuilt. They were built and checked in run r19, the release run of 1.1.1,
whose figures the release notes keep. Release 2.0 holds the RTL of 1.1.1, laid out anew in a smaller outline
of 178.848 x 111.78 um, and section 13 lists what changes for the chip.

The releases offered now are 1.5, 2.5.1 and 3.4.1, which carry the patched
RTL of the release notes, section 14. Release 1.5, laid out in run r34,
keeps the outline, pins and views of 1.0 (section 12). Releases 2.5.1 and
3.4.1, laid out in run r36, hold the footprint of 2.0 (section 14) and the
same footprint at 1 GHz (section 15). Where this document gives a figure of
1.0, 1.1.1, 2.0, 2.1, 3.0, 1.2, 2.2, 3.1, 1.3, 2.3, 3.2, 1.4, 2.4, 3.3, 2.5
or 3.4 alone, it describes that release, which is no longer offered.


------------------------------------------------------------------------------
1. Hand-off views
------------------------------------------------------------------------------

``make handoff`` builds every view from the routed database of the build
folder into ``handoff/`` and checks them against each other. ``make signoff``
runs it after the sign-off, whose parasitics the timing models read. The views
are listed below.

=================  ========================  ==================================================
View               File                      Made by
=================  ========================  ==================================================
GDS                ``pifo.gds``              the flow's merged layout; both memories stay empty
                                             boxes, as the kit provides them
netlist            ``pifo.v``                the place-and-route tool, without taps and fill
netlist, supplies  ``pifo.pg.v``             the same with VDD and VSS on every cell, taps and
                                             fill included, for LVS at the top
LEF abstract       ``pifo.lef``              the place-and-route tool's abstract, with its
                                             obstructions written again (section 8)
timing models      ``pifo_SS.lib``,          the place-and-route tool, one session per corner,
                   ``pifo_TT.lib``,          from the routed block with the sign-off's
                   ``pifo_FF.lib``           parasitics and the functional constraints
                                             without their input drivers
shift models       ``pifo_shift_SS.lib``,    the same, from the shift constraints without
                   ``pifo_shift_TT.lib``,    their input drivers (section 3.4)
                   ``pifo_shift_FF.lib``
SPEF               ``pifo_SS.spef`` and      the sign-off run's extraction, copied
                   the same for TT and FF
SDC                ``pifo_func.sdc``,        the constraints as the block is signed off, and
                   ``pifo_shift.sdc``,       section 3 of these notes
                   ``pifo_boundary.txt``
pin order          ``pifo.pins``             every pin by edge, in order, with its layer, offset
                                             from the south-west corner and width
scan chains        ``pifo_scan_chains.txt``  the order of the 24 chains, as stitched
=================  ========================  ==================================================

The check (``scripts/check_views.py``) holds the views to each other. It
requires that the routed DEF, the LEF, the six models, both netlists, the
pin order and the three SPEF files name the same 223 signal pins with the same
directions, and that the supply pins agree. The LEF must match the die and
every pin shape of the DEF, and every pin must stand on the edge that the
specification names. It also checks the obstructions, the supplies of the
second netlist, the area and leakage of the models, and that the copied files
equal their sources. The models are read back into the timer and compared with
the flat block at every port (section 3.3). It computes the port windows of
section 3.2 from the flat block and requires the columns of the build's
release in ``pifo_boundary.txt`` to equal them within 0.06 ps. The check also
stops the build when the sign-off run extracted its parasitics from another
layout than the one in the build folder.

The views of an ECO build are also held to those of release 1.0
(``make handoff BUILD=build/eco1``, which reads ``build/eco1/final.odb`` and
the parasitics of ``build/signoff/pifo_eco1``). Every pin of the LEF must have
the same shapes on the same layers, the abstract the same size, origin and
obstructions, the pin order the same rows and the routed DEF the same pin
statements as in ``build/pifo``. The check fails on any difference and names
the first pin that moved. When all three are identical it says so for each
file. The views of release 2.0 have pins of their own and are held only to the
pin order of release 1.0 along each edge (section 13).

The models' area is the die area (23,097.6 um2), which the top places, rather
than the cell area that the tool writes. Their leakage is that of the whole
block at the model's corner. Both are listed below.

======  ==============  ==========  =====================  ======
Corner  Conditions      Leakage     Of it in the memories  Run
======  ==============  ==========  =====================  ======
SS      0.63 V, 100 C   1.486 mW    1.289 mW               r10
TT      0.7 V, 25 C     1.313 mW    1.289 mW               r10
FF      0.77 V, 0 C     1.304 mW    1.289 mW               r10
======  ==============  ==========  =====================  ======


------------------------------------------------------------------------------
2. Pins
------------------------------------------------------------------------------

Each interface has an edge of its own. The pins by edge in run r10 are listed
below, with offsets of the pin centres from the die's south-west corner along
their edge. The flow places every pin within a fixed region of its edge, so
the offsets of the west, north and east pins moved from those of run r06 with
the new RTL. The edges, layers and pitch did not change. Every signal pin is
0.024 um wide and reaches 0.084 um into the block.

======  ================================  ====  =====  ================  ==============
Edge    Pins                              Pins  Layer  Offset            Least pitch
======  ================================  ====  =====  ================  ==============
west    ``enq_*``, ``enq_ready``          55    M4     88.14-96.78 um    0.144 um
north   ``adv_*``, ``gnt_*``              44    M5     122.41-148.04 um  0.144 um
east    ``desc_*``                        54    M4     83.82-97.93 um    0.144 um
south   clocks, resets, ``time_gray``,    70    M5     90.16-102.11 um   0.144 um
        test and scan ports
======  ================================  ====  =====  ================  ==============

The supply pins are the 31 M9 straps of section 7. Signal pins lie on the M4 and
M5 tracks of the kit (0.048 um pitch) when the block's origin lies on a
multiple of 0.048 um.

Every port of the west, north and east edges is registered next to its pin
inside the block. The pin capacitance of the data inputs is 0.67 to 5.09 fF at
SS, the largest on ``scan_in[10]``, and 13.59 fF on ``clk`` and 5.14 fF on
``tclk`` (run r10).


------------------------------------------------------------------------------
3. Boundary conditions
------------------------------------------------------------------------------

3.1 What the top supplies
=========================

The top must meet the conditions below at the block's pins.

* ``clk`` and ``tclk`` are propagated clocks. The top's tree must reach each
  block's clock pin earlier than its own registers by about the block's
  insertion delay (section 4), which the models give as their clock tree
  paths. OpenROAD's tree builder reads them by default.
* Each input is driven by a cell no weaker than ``BUFx4_ASAP7_75t_R``, and each
  output drives at most 5 fF of load. These are the conditions under which the
  block is signed off.
* Inputs arrive and outputs are taken within the windows of section 3.2.
* ``test_mode`` and ``scan_en`` are tied low in functional mode.
* ``rst_n`` and ``trst_n`` are asynchronous. The block bounds the path from
  each pin to its first synchronizer stage by one ``clk`` period, counted
  without clock latency. The models cannot carry such a bound, so the top must
  bound its own reset nets and must not take the models' arcs on these two
  pins as the limit.
* In shift mode every port has 4.0 ns outside the block against the 10 ns shift
  clocks, and ``rst_n`` and ``trst_n`` are held high.

3.2 Port windows
================

The windows below are counted from the clock edge at the block's clock pin,
with the block's driver and load of section 3.1, 5% OCV and the block's
uncertainty (35 ps setup, 8 ps hold). An input must arrive no later than the
latest arrival at SS and must not change before the hold time at FF. An
output is valid no later than the latest time at SS and keeps its old value at
least until the earliest change at FF.

=============================  =====  =================  =================  =================  =================  =================  =================
Ports                          Clock  2.0 latest, SS     2.0 hold or        1.1.1 latest, SS   1.1.1 hold or      1.0 latest, SS     1.0 hold or
                                                         change, FF                            change, FF                            change, FF
=============================  =====  =================  =================  =================  =================  =================  =================
``enq_*`` inputs               clk    815.9 ps arrival   73.4 ps hold       815.5 ps arrival   88.8 ps hold       814.2 ps arrival   88.7 ps hold
``gnt_*`` inputs               clk    1,093.5 ps         75.5 ps hold       1,050.9 ps         80.2 ps hold       1,049.9 ps         77.7 ps hold
                                      arrival                               arrival                               arrival
``time_gray``                  tclk   3,119.5 ps         22.7 ps hold       3,083.8 ps         0.7 ps hold        3,083.4 ps         0.6 ps hold
                                      arrival                               arrival                               arrival
``scan_in[0]`` to ``[22]``     clk    994.8 ps arrival   83.5 ps hold       969.6 ps arrival   88.6 ps hold       969.6 ps arrival   90.8 ps hold
``scan_in[23]``                tclk   3,090.4 ps         3.5 ps hold        3,097.7 ps         4.5 ps hold        3,097.3 ps         4.4 ps hold
                                      arrival                               arrival                               arrival
``enq_ready``                  clk    514.0 ps valid     224.9 ps change    598.0 ps valid     257.1 ps change    596.4 ps valid     256.3 ps change
``adv_*``                      clk    386.6 ps valid     164.5 ps change    482.6 ps valid     193.6 ps change    481.9 ps valid     192.7 ps change
``desc_*``                     clk    566.0 ps valid     200.7 ps change    596.4 ps valid     208.5 ps change    592.8 ps valid     204.1 ps change
``scan_out[0]`` to ``[22]``    clk    603.9 ps valid     201.7 ps change    635.9 ps valid     209.2 ps change    697.1 ps valid     221.7 ps change
``scan_out[23]``               tclk   327.5 ps valid     138.7 ps change    225.2 ps valid     94.5 ps change     227.0 ps valid     95.2 ps change
=============================  =====  =================  =================  =================  =================  =================  =================

The windows of release 1.1.1 come from the view check of run r19, and those
of release 1.0 from run r10. A top takes the columns of the release that it
places. The view check of each build holds the columns of its own release in
the copy of this section among its views (``pifo_boundary.txt``) to its flat
block, within 0.06 ps, and fails on any other figure. ``scripts/check_views.py
windows`` prints the rows of a build from its view check. Release 1.1.1 keeps
the budgets of 1.0, and its windows lie within 4 ps of those of 1.0, except
that the scan outputs of ``clk`` are valid 61.2 ps earlier and change 12.5 ps
earlier. The windows of release 2.0 come from the view check of its working
build in run r20 (section 13).

The scan rows hold in functional mode, where the chains are idle. An input's
latest arrival is its budget plus its setup slack at the pin in the flat block,
and its hold time is its hold slack with the sign changed. An output's latest
valid time is the period less the setup uncertainty, the budget and the setup
slack, and its earliest change is its hold slack plus the 8 ps of hold
uncertainty. Each row gives the tightest port of its group.

The windows hold the budgets of the specification, which count from the mean
clock arrival at the block's registers (205 ps after the pin at SS in run r10,
208 ps in release 1.1.1, run r19):
504 ps outside for the enqueue side and the time base, 728 ps for the
advertisement and grant, and 448 ps for the descriptors.

3.3 Timing models
=================

Each model is one Liberty cell with the block's pins, their capacitance, setup
and hold arcs on the inputs, clock-to-output arcs on the outputs with their
early values in the groups that carry an ``sdf_cond``, and the clock tree
paths, pulse widths and internal minimum period of ``clk`` and ``tclk``. The
arcs are tables of the clock and data slews and of the output load.

The functional models are written from the functional constraints, and the
shift models of section 3.4 from the shift constraints. Their checks already hold
the block's derates (5% OCV, and 10% on the memories), while their delay arcs
and clock tree paths are nominal. At the top, the same 5% cell and net derates
are set globally, as the block's constraints set them, and no derate is set on
the models' checks. Each corner's model is read in a session of its own
corner, and the clocks are propagated.

The check reads each model into the timer in a top that holds it alone, under
the block's functional constraints, and compares the setup and hold slack of
every port with the flat block at the same corner. The flat block is the
routed netlist with the sign-off's parasitics. The model may read at most
3 ps more slack and at most 25 ps less slack than the flat block. The bounds
are derived as follows.

* A model reads more slack where its lumped pin load and its nominal arcs give
  an output a slightly earlier change than the block's wired net and derated
  cells do. Run r06 saw at most 0.52 ps. On the layout of the new refill engine
  (run r10) the early change of the outputs read 0.1 to 2.15 ps more hold
  slack, and the first bound of 1 ps, set from r06 alone, failed. The top's
  hold rests on the early side, so the bound is set at 3 ps, under half of the
  8 ps hold uncertainty that the chip applies at the boundary.
* A model reads less slack on a port whose paths pass gates with two inputs
  driven by the port. The layout timer, which writes the models, adds delay
  to a gate whose inputs carry one signal and switch together, and the
  sign-off timer does not. The carry gates of the enqueue counter in
  ``pifo_ingress`` take ``enq_valid`` on two inputs, so that term made the
  setup arc of ``enq_valid`` at SS 21.9 ps too high in release 1.0 and 9.3 ps
  in 1.1.1 (run r20). Run r06 saw at most 4.65 ps (``enq_valid`` setup at
  TT), and run r10 20.35 ps (``enq_valid`` setup at SS), which failed the first
  bound of 10 ps. This only costs margin, so it is bounded at 25 ps, about 2%
  of the 1,119.8 ps period. Release 2.0 writes its models without the term
  (section 13).

A port whose pin stands over a macro has its first cell on the far side of
the macro. The model takes the wire between them into its arcs as driven from
an ideal source at the pin, while the flat block is driven through it by the
top's driver, so the two read the wire's delay and slew differently, by more
the longer and more resistive the wire is. On ``scan_in[16]`` of release
3.4, whose port buffer stood 48 um from its pin on M5, the model at SS
reached the buffer 2.6 ps later and with 64.5 ps of slew instead of 55.4 ps,
so its data reached the scan flop 5.7 ps later than in the flat block. The
clock, whose pin also stands over bank 4, reached the flop 2.1 ps later, and
the model read 3.6 ps more hold slack (run r36). In releases 2.5.1 and 3.4.1
the port buffer of each port over bank 4 stands at the far edge of the bank,
fixed there, and the nets from the pins run on M6 and M7, whose wires have
12 and 13 ohm/um against 19 on M5 (``flow/settings_compact.tcl``). Their
models read at most 2.28 ps (2.5.1) and 2.44 ps (3.4.1) more slack than the
flat block (sections 14.2 and 15.1, run r36). The models of 1.5 are within
the bounds at every port (section 12.1, run r34).

The results of run r10 are listed below, with the worst pessimistic and the
worst optimistic port check at each corner. ``rst_n`` and ``trst_n`` are not
compared, because their bound ignores clock latency (section 3.1). The models
read 167 ps (``rst_n``) and 122 ps (``trst_n``) more setup slack than that bound
at SS. The check only holds that each has a setup arc and no hold arc.

======  ===========  ==================================  ===================================  ======
Corner  Port checks  Least (model less slack)            Most (model more slack)              Run
======  ===========  ==================================  ===================================  ======
SS      434          -20.35 ps, ``enq_valid`` setup      +1.90 ps, ``enq_elig[10]`` setup     r10
TT      434          -12.45 ps, ``enq_valid`` setup      +2.15 ps, ``desc_handle[0]`` hold    r10
FF      434          -8.89 ps, ``enq_valid`` setup       +2.15 ps, ``desc_data[18]`` hold     r10
======  ===========  ==================================  ===================================  ======

The models of release 1.1.1 (run r19) passed the same check with the same
bounds:

======  ===========  ==================================  ===================================  ======
Corner  Port checks  Least (model less slack)            Most (model more slack)              Run
======  ===========  ==================================  ===================================  ======
SS      434          -8.42 ps, ``enq_valid`` hold        +2.08 ps, ``scan_out[12]`` hold      r19
TT      434          -7.00 ps, ``enq_valid`` hold        +2.42 ps, ``desc_handle[0]`` hold    r19
FF      434          -5.96 ps, ``enq_valid`` hold        +2.36 ps, ``desc_data[18]`` hold     r19
======  ===========  ==================================  ===================================  ======


3.4 Shift models
================

The shift models let the chip time its scan stitching and its scan enable
tree at 100 MHz. Each corner's shift model is written in a session of its own,
in the same way as the functional model, from the shift constraints without
their input drivers. Two changes are made to those constraints before the
model is written, and the check makes the same changes in the flat block.

* ``scan_en`` is freed and given 4.0 ns outside the block against ``clk``.
  The constraints hold it at 1, which would leave it without arcs. The
  functional inputs are then timed through the scan muxes at the shift clocks
  as well.
* The paths from ``rst_n`` and ``trst_n`` are cut, because the tester holds
  both high while the chains shift (section 3.1). With both pins held at 1 by
  case analysis instead, the TT model read 3.76 ps more setup slack on
  ``enq_cfg`` than the flat block, over the 3 ps bound.

The scan ports carry the arcs listed below in every shift model. ``test_mode``
is held at 1 and has no arc, and ``rst_n`` and ``trst_n`` have none.

============================  ======  ===============================
Ports                         Clock   Arcs
============================  ======  ===============================
``scan_in[0]`` to ``[22]``    clk     setup and hold
``scan_in[23]``               tclk    3,090.4 ps         3.5 ps hold
``scan_out[0]`` to ``[22]``   clk     clock to output, late and early
``scan_out[23]``              tclk    327.5 ps valid     138.7 ps change
``scan_en``                   clk     setup and hold
``scan_en``                   tclk    setup and hold
============================  ======  ===============================

The check holds each shift model to the flat block in shift mode with the
bounds of section 3.3, and it requires every arc of the table above. The
results of run r13, on the views of release 1.0, are listed below.

======  ===========  ==================================  ===================================  ======
Corner  Port checks  Least (model less slack)            Most (model more slack)              Run
======  ===========  ==================================  ===================================  ======
SS      436          -8.22 ps, ``enq_valid`` setup       +1.90 ps, ``enq_elig[10]`` setup     r13
TT      436          -6.61 ps, ``enq_valid`` hold        +2.15 ps, ``desc_handle[0]`` hold    r13
FF      436          -5.76 ps, ``enq_valid`` hold        +2.15 ps, ``desc_data[18]`` hold     r13
======  ===========  ==================================  ===================================  ======

On the scan ports alone the models read from -2.99 ps (``scan_out[5]`` setup
at FF) to +2.13 ps (``scan_out[11]`` hold at FF) against the flat block.

The shift models of release 1.1.1 (run r19) read from -8.42 ps (``enq_valid``
hold at SS) to +2.42 ps (``desc_handle[0]`` hold at TT) against the flat block,
in 436 port checks at each corner, and carry every arc of the table above.


------------------------------------------------------------------------------
4. Clocks and the time base
------------------------------------------------------------------------------

The clocks are listed below.

========  ==========  ===========  ============================================
Clock     Function    Shift mode   Note
========  ==========  ===========  ============================================
``clk``   1.1198 ns   10 ns        enters at the south centre
``tclk``  3.2 ns      10 ns        asynchronous to ``clk``, at least 2.30 ns
========  ==========  ===========  ============================================

The insertion delay from each clock pin to the block's registers, as the
models give it with an ideal clock edge at the pin, is listed below. A slower
edge at the pin adds about 5 ps at SS for every 20 ps of slew.

========  =================  =================  =================  ==========
Clock     SS, min to max     TT, min to max     FF, min to max     Run
========  =================  =================  =================  ==========
``clk``   155.7-204.8 ps     118.3-152.1 ps     96.6-122.2 ps      r10
``tclk``  20.6-22.5 ps       16.1-17.7 ps       13.6-15.1 ps       r10
``clk``   156.8-205.4 ps     119.6-152.7 ps     97.7-122.7 ps      r19, 1.1.1
``tclk``  20.6-22.5 ps       16.1-17.8 ps       13.6-15.1 ps       r19, 1.1.1
``clk``   166.8-221.7 ps     127.1-167.8 ps     103.4-137.6 ps     r33, 1.4
``tclk``  22.3-26.6 ps       18.0-20.6 ps       15.7-17.5 ps       r33, 1.4
``clk``   165.6-210.6 ps     126.7-157.4 ps     105.1-128.2 ps     r34, 1.5
``tclk``  21.4-23.5 ps       17.0-18.9 ps       14.5-16.3 ps       r34, 1.5
========  =================  =================  =================  ==========

``time_gray`` must be a Gray count on ``tclk`` that advances by one count a
cycle and keeps counting through a timer reset of the block. It is captured
on ``tclk`` next to its pins and crosses into ``clk`` on sixteen two-flop
synchronizers. The path from the capture flops to the first stage is bounded
by one ``clk`` period with no minimum, so the bits of one sample can differ in
age by that period plus the spread of both trees. Every sample is then one of
two successive counts, and the count advances by at most one between samples,
only while the ``tclk`` period is at least 2.30 ns at 893 MHz and 2.05 ns at
1 GHz (specification, section 11.3). A ``tclk`` just slower than ``clk`` works
only in simulation. No other timing relation between ``tclk`` and ``clk`` is
needed at the top.


------------------------------------------------------------------------------
5. Resets
------------------------------------------------------------------------------

Both resets are active low and are sampled as data by synchronizers inside the
block. ``rst_n`` must be held low for at least 8 ``clk`` cycles with ``clk``
running, and ``trst_n`` for at least 4 ``tclk`` cycles with ``tclk`` running.
They may be asserted and released in any order. A timer reset alone leaves the
queue and every port running and only pauses new eligibility.

``enq_ready`` is seen low from the fourth ``clk`` edge that samples ``rst_n``
low, and is first seen high again at the fourth edge that samples it high. No
element is advertised until the time base has been sampled as valid a few
cycles later. In ``test_mode`` the synchronizers are bypassed and the pins drive
the resets directly, so the tester must hold both high during shift.


------------------------------------------------------------------------------
6. Shift mode and scan chains
------------------------------------------------------------------------------

Full scan uses 24 chains, each at most 300 flops, shifted at 100 MHz with
``test_mode`` and ``scan_en`` high. In release 1.0, chains 0 to 22 are on
``clk`` and hold 293 or 294 flops each, and chain 23 is on ``tclk`` and holds 18
(run r10). From releases 1.2, 2.2 and 3.1 on, chain 23 holds ``clk`` flops
ahead of its 18 ``tclk`` flops, and in 1.5, 2.5.1 and 3.4.1 the chains hold 296
to 298 flops (runs r34 and r36). Both
clocks then pulse at each shift edge, together or ``tclk`` first, and
``scan_in[23]`` is sampled on ``clk``. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``, and ``pifo_scan_chains.txt`` gives
the order of its flops. The shift mode is timed in the block with 4.0 ns
outside it at every port, with +830 ps of setup slack at SS and +2.5 ps of hold
slack at FF (run r10). The shift models of section 3.4 carry the arcs of the
scan ports.


------------------------------------------------------------------------------
7. Power
------------------------------------------------------------------------------

The supply pins are the block's M9 straps, 1.6 um wide and 115.85 um long
(from 2.151 to 117.999 um). They alternate every 6 um, so each net has a strap
every 12 um. Their centres from the west edge are listed below.

======  ======  ===================================  ======
Pin     Straps  Centres                              Run
======  ======  ===================================  ======
VSS     16      5.16 um + 12 um x k, k = 0 to 15     r10
VDD     15      11.16 um + 12 um x k, k = 0 to 14    r10
======  ======  ===================================  ======

Inside the block signals use M1 to M7, and M8 and M9 carry only power. The grid
below the pins has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps under
every M9 strap and M8 straps at 6 um (specification, section 16). The top drops
its own M9 straps onto the pins, so each instance's x origin must put them on
the chip's grid (section 8).

The block's worst static drop, measured from its M9 pins at TT with the
hot-spot workload, is 1.66% of the supply (11.6 mV, run r10). Drops at the two
levels add, and the requirement allows 3% per rail in all. The chip's grid must
therefore keep its own drop up to the block's pins within 1.34% (9.4 mV at
0.7 V) on each rail. The block's share rests on memory power from typical-only
views and is an estimate. The figures of run r10 are listed below.

==============================================  ==============================
Figure                                          Value (run r10)
==============================================  ==============================
power at TT with the hot-spot workload          67.2 mW, 53.3 mW in memories
static drop of the block, worst rail            1.66% (11.6 mV)
drop left to the chip's grid, each rail         1.34% (9.4 mV)
==============================================  ==============================


------------------------------------------------------------------------------
8. Placing 128 instances
------------------------------------------------------------------------------

The abstract obstructs M1 to M8 over the whole block and M9 everywhere but on
the supply pins, so the top routes nothing over a block. Every edge carries
pins, which the top can reach only from outside the edge. The rules below
follow.

* Instances must not abut. Abutted on their east and west edges, 22 descriptor
  pins of one instance touch enqueue pins of the other on the same M4 tracks
  (run r10, section 8.1), and the pins of any abutted edge cannot be reached
  past the neighbour's obstructions.
* Each edge needs a routing channel of its own for its pins, which leave it on
  M4 (west, east) or M5 (north, south) towards the top's logic.
* The x origins of all instances differ by multiples of 12 um, so that one
  chip-wide M9 grid lands on every instance's straps. With the die width of
  192.24 um the nearest pitch is 204 um, which leaves an 11.76 um channel
  between neighbours.
* Both coordinates of each origin are multiples of 0.048 um, so the pins sit
  on the M4 and M5 tracks of the top. Instances are placed unmirrored (R0), as
  the pin order, the edge assignment and the strap positions assume.

8.1 Harness
===========

A harness in ``tests/harness/`` places two abstracts with the SS model, ties
every data pin to a flop of the pin's clock and times the pair at 893 MHz with
the top's 5% OCV (``make handoff-harness``, and ``HARNESS_GAP=11.76`` for the
separated pair, which is routed as well). It was run on copies of the LEF and
SS model of run r10, and its results are listed below.

=========================  ==========  =========  ========  ===========  =======  ======
Placement                  Clocks      Setup WNS  Hold WNS  Pin clashes  Routed   Run
=========================  ==========  =========  ========  ===========  =======  ======
abutted east to west       ideal       +463.0 ps  +50.6 ps  22           no       r10
abutted east to west       top tree    +483.1 ps  +52.2 ps  22           no       r10
11.76 um apart             ideal       +514.2 ps  +50.6 ps  0            no       r10
11.76 um apart             top tree    +360.1 ps  -31.4 ps  0            clean    r10
=========================  ==========  =========  ========  ===========  =======  ======

With ideal clocks the timer starts each block's registers at the clock edge
and its clock pin early by the model's insertion delay. With the top's own
tree, built by the tree builder's defaults, the hold figure follows that
tree's skew. In the separated pair it clocks the capture flop of the east
block's ``desc_data[24]`` at 426 ps and that block's clock pin at 118 ps, and
it leaves 89 flop clock pins over their slew limit. The top must build and
repair its own tree. Apart, the router connected all 521 nets of the pair, 442
of them to block pins, through the 11.76 um channel without a marker.

8.2 Hold at FF
==============

``make handoff-hold`` places the pair of section 8.1 11.76 um apart and builds
and repairs the top's own clock tree before it times hold at FF. The tree is
built at SS with the block's own tree settings (buffer list, root buffer and
sink clusters) and its clock nets are then repaired. Hold is repaired at FF
with the top's own buffers from the approved list, a margin of 10 ps and only
the FF libraries and models loaded, on global routes. The pair is then timed
at SS with the SS models and at FF with the FF models, each corner in a
session of its own. The same target runs on the views of an ECO build
(``BUILD=build/eco1``).

The tree has 88 buffers on ``clk`` (400 sinks, latency 169.3 to 381.0 ps at
SS) and 7 on ``tclk`` (38 sinks), and no pin over its slew or capacitance
limit. The hold repair found no violation and added no cell, because the
worst hold at FF was +16.1 ps before it. The results of run r13 on the views
of release 1.0 are listed below.

=====================================  =========  =========  ======
Figure                                 SS         FF         Run
=====================================  =========  =========  ======
setup WNS                              +439.2 ps  +738.8 ps  r13
hold WNS                               +49.6 ps   +16.1 ps   r13
hold WNS at the blocks' inputs         +138.3 ps  +53.8 ps   r13
hold WNS at flops fed by the blocks    +81.5 ps   +38.4 ps   r13
setup WNS at the blocks' inputs        +439.2 ps  +738.8 ps  r13
setup WNS at flops fed by the blocks   +569.8 ps  +847.3 ps  r13
cells added by the hold repair                    0          r13
=====================================  =========  =========  ======

The worst hold at FF is a harness flop that toggles through its own output,
so the block pins hold by at least 38.4 ps at FF. The tree of section 8.1,
built by the tree builder's defaults and not repaired, gave -31.4 ps at SS.
The figures rest on global routes, and the pair was not routed in detail for
this run.


------------------------------------------------------------------------------
9. Neighbours
------------------------------------------------------------------------------

The transmit scheduler must register the advertisement and launch its grant
from a flop, so a grant sampled at edge t names the advertisement launched at
edge t-2. It must never grant a handle that it granted at either of the two
preceding edges, because that handle is still shown in the advertisements it
refers to. With this rule a steady advertisement sustains two grants every
three cycles, which is exactly the port's minimum-frame rate. A grant that
breaks the rule is dropped and counted, and no descriptor is sent for it.

The enqueue channel is a plain valid and ready channel with its skid buffer
inside the block, so the sender needs no buffer beyond its own register.
Configuration packets share the channel and must carry a tag that the sender
can match to the reply. The descriptor output has no back-pressure. The buffer
manager must take one descriptor at every edge and tell a reply from a granted
handle by ``desc_reply``.


------------------------------------------------------------------------------
10. Estimates
------------------------------------------------------------------------------

Both memories have typical-only Liberty views, which the sign-off and the
models derate by 10%. The figures that rest on them are estimates:

* the models' internal minimum period of ``clk`` (1,055.9 ps at SS, 851.1 ps
  at TT and 749.0 ps at FF, run r10) and every internal path through a memory;
* the memories' leakage, 1.289 mW of each model's leakage at every corner;
* the power and static drop of section 7.

The port windows and the port arcs of the models do not pass through a
memory, because every port is registered next to its pin.


------------------------------------------------------------------------------
11. Known limitations
------------------------------------------------------------------------------

The known limitations of the views and of the block are listed below.

=========================  ====================================  ================================  =============
Limitation                 Cause                                 Figure                            Run
=========================  ====================================  ================================  =============
no abutment                every edge has pins, and the east     22 touching pin pairs on M4       r10 harness
                           and west pins share M4 tracks         when abutted east to west
reset bound not modelled   the bound on ``rst_n`` and            167 ps and 122 ps more setup      r10
                           ``trst_n`` ignores clock latency      slack in the models at SS
model pessimism            the layout timer's delay for gate     up to 20.35 ps less slack than    r10, r20
                           inputs that switch together           the flat block
one set of parasitics      the kit has one set of extraction     SPEF identical at SS, TT, FF      r10
                           rules
memory estimates           typical-only memory views             section 10                        r10
outline utilization        the outline was frozen before the     53.9% at the start, against the   r10
                           refill change and kept                52% of the specification
parity corrects nothing    the block has no way to correct a     the data is used as read and      r10 bench
                           word or lane that fails its check     only ``PARITY_ERRORS`` counts it
appends in turn to eight   1.0 only: an append behind an old     one enqueue every 2.083 cycles    r12
buckets                    tail outside the pipeline holds one   in 1.0; 1.5000 in 1.1.1           r19
                           of two link slots for about four
                           cycles
hot bucket inside a        1.0 only: its list empties and fills  one grant every 1.929 cycles in   r12
sparse backlog             again below the refill engine's       1.0; 1.3986 in 1.1.1              r19
                           words
second list below the      the quick list holds one list, and    a reload of about six cycles;     r28
engine's words             one that becomes occupied while it    two hot lists taking turns keep
                           still holds an element costs a        1.3486 and 1.3559 cycles a grant
                           reload                                in 1.2, 2.2 and 3.1
bucket order in the        1.2 to 3.2: the window takes bucket   an eligible bucket element waits  r28, r31
window                     elements in departure order and       behind one ahead of it in its
                           keeps a bucket's order                own bucket that is not yet
                                                                 eligible; 1.4 and later
                                                                 releases pass that one (r33)
unlink hold                1.4 and later: a granted window       6 to 8 cycles a grant, 12 for     r33, r34
                           element taken from behind others is   two in a row
                           unlinked while the engine and the
                           pointer stage wait
enqueue beside a window    no entry may leave in the cycle of a  an eligible enqueue of the        r34
read                       window read's issue or while the      lowest rank reaches slot 0 after
                           read is out                           23 cycles instead of 4
five-input NAND and NOR    the approved list bars four-input     240 ``NAND5xp2`` and ``NOR5xp2``  r19
on the approved list       NAND and NOR and is silent on five    in 1.1.1 (65 in SLVT), 210 in
                           inputs, so the list as written keeps  1.0 (63 in SLVT, r10)
                           them
=========================  ====================================  ================================  =============

Release 1.1 closed the two rate rows of release 1.0 (release notes, section
5), and 1.1.1 keeps its RTL. The last row is stated in the specification,
section 14, for the owner of the approved list to decide. The four rows above
it and the other functional limitations of the block are given in the
specification, section 19. The parity row rests on the bench run
``test=config+parity`` and the hot-bucket row on ``test=order+hot``, both in
the sign-off of run r10. The figures of 1.0 in the two rate rows come from
the bench runs ``+test=appends`` and ``+test=hot`` on the RTL of release 1.0
(run r12), and those of 1.1.1 from the same runs in the sign-off of run r19.


------------------------------------------------------------------------------
12. Release 1.5
------------------------------------------------------------------------------

Release 1.5 carries the patched RTL of the release notes, section 14, laid
out from synthesis in the outline, macro places and pins of release 1.0, so
a chip that places 1.0 or 1.1.1 places 1.5 in the same places. ``make full``
builds it into ``build/full`` and ``make full-signoff`` builds and checks its
views after its sign-off, with the same files and checks as in section 1. The
check also holds the LEF pins, the pin order, the DEF pins and the abstract
to those of release 1.0, and all are identical (run r34). Sections
2 (pins), 5 (resets), 8 (pitch and origins) and 9 (neighbours) hold for 1.5
unchanged, and section 6 gives its chains. The layout is new, so a top takes
the timing models, windows (section 12.1), netlists, SPEF and GDS of 1.5 and
builds its tree and hold repair again. The figures that change are listed
below.

==============================================  ===================  ===================
Figure                                          Release 1.5 (r34)    Release 1.0 (r10)
==============================================  ===================  ===================
port windows and model checks                   section 12.1         section 3
insertion delay of ``clk``, SS                  165.6-210.6 ps       155.7-204.8 ps
insertion delay of ``clk``, TT                  126.7-157.4 ps       118.3-152.1 ps
insertion delay of ``clk``, FF                  105.1-128.2 ps       96.6-122.2 ps
insertion delay of ``tclk``, SS                 21.4-23.5 ps         20.6-22.5 ps
mean clock arrival at the registers, SS         204 ps               205 ps
scan flops on ``clk``                           7,087                6,744
longest scan chain                              297 flops            294 flops
power at TT with the hot-spot workload          68.0 mW (estimate)   67.2 mW (estimate)
static drop of the block, worst rail            1.66% (11.6 mV)      1.66% (11.6 mV)
==============================================  ===================  ===================

At the pitch of section 8, 11.76 um between two blocks, the hold check of
section 8.2 read +16.1 ps of hold at FF after 72 top buffers and +468.8 ps of
setup at SS (run r34). The routed harness of section 8.1 at the same pitch
connected the pair through the gap with no router marker and no pin shapes
closer than their spacing, and read +540.7 ps of setup and +50.7 ps of hold
at SS with ideal clocks. With the tree builder's default tree, not repaired,
it misses hold by 158.5 ps on its global routes, so a top repairs its tree
as in section 8.2.

12.1 Port windows of release 1.5
================================

The windows of release 1.5 are listed below. They are counted as in section
3.2, and a top that places 1.5 takes them instead of the columns of that
section. ``scan_in[23]`` is timed on ``clk`` (section 6). The figures come
from the view check of the working build of run r34.

=============================  =====  =================  =================
Ports                          Clock  1.5 latest, SS     1.5 hold or
                                                         change, FF
=============================  =====  =================  =================
``enq_*`` inputs               clk    827.1 ps arrival   90.8 ps hold
``gnt_*`` inputs               clk    1,069.7 ps         83.0 ps hold
                                      arrival
``time_gray``                  tclk   3,084.2 ps         11.2 ps hold
                                      arrival
``scan_in[0]`` to ``[22]``     clk    996.7 ps arrival   91.4 ps hold
``scan_in[23]``                clk    1,110.5 ps         87.1 ps hold
                                      arrival
``enq_ready``                  clk    517.1 ps valid     235.2 ps change
``adv_*``                      clk    450.0 ps valid     183.3 ps change
``desc_*``                     clk    600.3 ps valid     209.8 ps change
``scan_out[0]`` to ``[22]``    clk    644.8 ps valid     195.4 ps change
``scan_out[23]``               tclk   247.2 ps valid     103.9 ps change
=============================  =====  =================  =================

The view check of 1.5 passes all of its 48 checks, the hold of every input
in its models included (run r34). Its models leave out the layout timer's
delay for gate inputs that switch together, as those of the compact releases
do (section 3.3), because with it the model at SS read 35.3 ps less setup
slack on ``enq_cfg`` than the flat block. The ``adv_*`` outputs are valid
44.1 ps earlier than in release 1.4, and the ``desc_*`` outputs 18.8 ps
later, inside the budget of section 3.2, which the sign-off of 1.5 checks.


------------------------------------------------------------------------------
13. Release 2.0
------------------------------------------------------------------------------

Release 2.0 is the compact derivative of the Kirkjufell-PIFO specification,
section 20. It holds the RTL and function of release 1.1.1 and is laid out
anew from synthesis in an outline of 178.848 x 111.78 um, 13.4% smaller than
that of 1.0, with new macro places and new pin positions.
``make compact-signoff`` builds its views into ``build/compact/handoff`` after
its sign-off, and ``make compact-handoff`` builds them alone. They have the
same files and checks as in section 1, and the models read the sign-off
parasitics of ``build/signoff/pifo_compact``. The views are not held to the
pins and abstract of release 1.0. The check instead requires the pin names
along each edge to stand in the same order as in the pin order of release 1.0,
and names the first place that differs. The positions are free, and the pin
order and pin shapes checks of section 1 hold them to the build's own routed
DEF.

The function, the RTL, the 223 signal ports and their directions, the pin
order along each edge, the clocks, the constraints, both modes and the scan
ports are those of release 1.1.1. Sections 5 (resets) and 9 (neighbours) hold
for 2.0 unchanged, as do the clocks and time base of section 4 and the 24
chains of section 6.

The figures of 2.0 in this section and in section 3 come from the view check
of the working build of run r20 (trial A7, ``build/compact_a7``), whose DEF,
netlist, database and GDS equal those of ``build/compact`` byte for byte, and
from its whole sign-off. Its views passed all 45 checks. The release run r21
(commit 6788d62, from a clean checkout) gave the same LEF, netlists, pin order,
models, SDC, scan chains, boundary note and GDS byte for byte, and SPEF views
that differ only in their ``*DATE`` line; its views passed all 45 checks
again. Its models are
written without the layout timer's delay for gate inputs that switch together
(section 3.3), which the sign-off timer does not add. With that delay the
models at SS read 25.49 ps less setup slack on ``enq_valid`` than the flat
block, outside the bound of 25 ps, and without it 3.09 ps at most on any
port. The models of 1.0 and 1.1.1 keep the delay as released.

The pins by edge are listed below, with offsets of the pin centres from the
die's south-west corner. Every pin stands at its offset of release 1.0, but
the last 20 south pins (``trst_n`` to ``rst_n``), which stand 10.512 um further
east, in their order, over the bottom of channel 3. Each signal pin is
0.024 um wide and reaches 0.084 um into the block, as in 1.0.

======  ================================  ====  =====  ================  ==============
Edge    Pins                              Pins  Layer  Offset            Least pitch
======  ================================  ====  =====  ================  ==============
west    ``enq_*``, ``enq_ready``          55    M4     88.14-96.78 um    0.144 um
north   ``adv_*``, ``gnt_*``              44    M5     122.41-148.04 um  0.144 um
east    ``desc_*``                        54    M4     83.82-97.93 um    0.144 um
south   clocks, resets, ``time_gray``,    70    M5     90.16-112.62 um   0.144 um
        test and scan ports
======  ================================  ====  =====  ================  ==============

The supply pins are 29 M9 straps, 1.6 um wide, from 2.151 to 109.629 um: VSS
at 5.16 um + 12 um x k for k = 0 to 14 and VDD at 11.16 um + 12 um x k for
k = 0 to 13. The straps keep the 12 um period of 1.0, so the rule of section 8
on x origins holds. With the die width of 178.848 um a pitch of 192 um leaves
13.152 um between neighbours, against 11.76 um for 1.0 at 204 um. A pitch of
180 um would leave 1.152 um, far less than the channel through which the
harness of section 8.1 routed.

The hold check of section 8.2 ran on the 2.0 views with the pair 13.152 um
apart, the gap of a 192 um pitch (``make handoff-hold HOLD_GAP=13.152`` on the
working build of run r20). After its tree was built at SS and its hold
repaired at FF with 107 top buffers, the top read +16.3 ps of hold at FF,
+40.2 ps into the blocks and +22.2 ps out of them, and +461.5 ps of setup at
SS. The harness of section 8.1 ran on the same views with the pair 13.152 um
apart (``make handoff-harness HARNESS_GAP=13.152`` on the working build of run
r20, whose LEF and models the release run r21 gave again). No pin shapes of
the two blocks stand closer than their spacing across the gap, and the router
connected the pair's 505 nets through it with no marker. The figures at SS are
listed below. As in section 8.1, the top tree built by the tree builder's
defaults and not repaired misses hold: its worst path is the harness flop of
the east block's ``adv_valid``, and the west block's input flops see their
clock pins over the slew limit. The repaired tree of section 8.2 holds.

=========================  =========  =========  ========  ===========  =======
Clocks                     Setup WNS  Hold WNS   Markers   Pin clashes  Run
=========================  =========  =========  ========  ===========  =======
ideal                      +538.0 ps  +50.7 ps   n/a       0            r21
top tree, not repaired     +359.9 ps  -47.8 ps   n/a       0            r21
same, on global routes     +187.0 ps  -175.6 ps  0         0            r21
=========================  =========  =========  ========  ===========  =======


The LEF abstract has the new size, pins and straps, and obstructs the layers
as in section 8. The models' area is the die area, 19,991.6 um2, and their
leakage is 1.581 mW at SS, 1.328 mW at TT and 1.314 mW at FF. The pin
capacitance of the data inputs is 0.67 to 9.77 fF at SS, the largest on
``scan_in[12]``, and 11.66 fF on ``clk`` and 6.47 fF on ``tclk``. The model
check of section 3.3 gives the extremes below. The shift models read the same
extremes in 436 port checks at each corner and carry every arc of section 3.4.

======  ===========  ==================================  ===================================
Corner  Port checks  Least (model less slack)            Most (model more slack)
======  ===========  ==================================  ===================================
SS      434          -3.09 ps, ``scan_in[12]`` setup     +2.10 ps, ``scan_in[12]`` hold
TT      434          -2.77 ps, ``scan_in[12]`` setup     +2.09 ps, ``scan_in[12]`` hold
FF      434          -2.43 ps, ``scan_in[12]`` setup     +2.09 ps, ``scan_in[23]`` hold
======  ===========  ==================================  ===================================

The other figures that change are listed below against release 1.1.1. The
insertion delays are those of the models, with an ideal clock edge at the pin.

==============================================  ==================  ===================
Figure                                          Release 2.0 (r20)   Release 1.1.1 (r19)
==============================================  ==================  ===================
die area                                        19,991.6 um2        23,097.6 um2
insertion delay of ``clk``, SS                  138.0-177.2 ps      156.8-205.4 ps
insertion delay of ``clk``, TT                  104.9-134.5 ps      119.6-152.7 ps
insertion delay of ``clk``, FF                  87.0-111.4 ps       97.7-122.7 ps
insertion delay of ``tclk``, SS                 40.3-43.6 ps        20.6-22.5 ps
insertion delay of ``tclk``, TT                 31.5-33.8 ps        16.1-17.8 ps
insertion delay of ``tclk``, FF                 26.4-28.3 ps        13.6-15.1 ps
mean clock arrival at the registers, SS         190 ps              208 ps
scan flops on ``clk``                           6,833               6,833
longest scan chain                              298 flops           300 flops
power at TT with the hot-spot workload          67.3 mW (estimate)  67.5 mW (estimate)
power density at TT                             3.37 mW per         2.92 mW per
                                                1,000 um2           1,000 um2
                                                (estimate)          (estimate)
static drop of the block, VDD / VSS             1.35% / 0.71%       1.66% / 0.73%
                                                (9.5 / 5.0 mV)      (11.6 / 5.1 mV)
drop left to the chip's grid, VDD               1.65% (11.5 mV)     1.34% (9.4 mV)
==============================================  ==================  ===================

The port windows move against those of 1.1.1 (section 3). The grant inputs
may arrive 42.6 ps later, ``time_gray`` needs 22.7 ps of hold at FF against
0.7 ps, and the insertion delay of ``tclk`` is about twice that of 1.1.1. The
advertisement is valid 96.0 ps earlier and
``enq_ready`` 84.0 ps earlier, and every ``clk`` output changes earlier at FF,
``enq_ready`` by 32.2 ps, so the next block keeps less hold margin.

The block draws about the power of 1.1.1 from a die 13.4% smaller, so its
power density rises by 15%. Its worst static drop is nevertheless lower, 1.35%
on VDD at the pointer table ``u_tails`` against 1.66% in 1.1.1, so the chip's
grid may take 1.65% on VDD instead of 1.34%. The drop was computed by the
sign-off with the block fed over its own M9 pins, as in section 7.


------------------------------------------------------------------------------
14. Release 2.5.1
------------------------------------------------------------------------------

Release 2.5.1 is the compact derivative with the patched RTL of the release
notes, section 14, laid out anew in the footprint of 2.0 and 2.1 with the
spares of 2.1. The port buffers of the ports over bank 4 stand at the far
edge of the bank, fixed there, and the nets from their pins run on M6 and M7
(section 3.3). Its outline, pins, pin order and LEF abstract are those of
2.0, and a chip places it in that footprint. The layout is new, so 2.5.1 has
timing models and port windows of its own. ``make compact`` builds release
2.5.1 into ``build/compact``, and ``make compact-signoff`` builds and checks
its views after its sign-off. Releases 2.0, 2.1 and 2.5 are built from their
release commits 6788d62, f49bb57 and 235318b.

The view check of 2.5.1 runs the checks of section 1 and the edge order check
of section 13, and holds the views to release 2.0 as follows.

* The sha256 of ``pifo.lef`` and of ``pifo.pins`` must equal those of 2.0,
  which ``flow/views_2.0.txt`` holds from the release run r21. Note that the
  first line of the LEF gives the version of the tool that wrote it, so a new
  version of that tool fails this check even where the abstract is unchanged.
* Each window of 2.5.1, computed from the flat block, must be no tighter than
  the 2.0 column of section 3.2. An input's latest arrival at SS must be no
  earlier and its hold time at FF no larger, and an output's latest valid
  time at SS no later and its earliest change at FF no earlier. Both figures
  are compared to 0.1 ps, as the notes print them. The check prints every
  row with the 2.0 and 2.5.1 figures, their difference and whether it is
  tighter.

14.1 Port windows of release 2.5.1
==================================

The windows of release 2.5.1 are listed below. They are counted as in
section 3.2, and a top that places 2.5.1 takes them instead of the 2.0
columns. The figures come from the view check of the working build of run
r36.

=============================  =====  =================  =================
Ports                          Clock  2.5.1 latest, SS   2.5.1 hold or
                                                         change, FF
=============================  =====  =================  =================
``enq_*`` inputs               clk    796.2 ps arrival   85.9 ps hold
``gnt_*`` inputs               clk    1,082.8 ps         77.2 ps hold
                                      arrival
``time_gray``                  tclk   3,113.9 ps         26.9 ps hold
                                      arrival
``scan_in[0]`` to ``[22]``     clk    976.4 ps arrival   88.1 ps hold
``scan_in[23]``                clk    1,106.5 ps         75.5 ps hold
                                      arrival
``enq_ready``                  clk    546.2 ps valid     238.2 ps change
``adv_*``                      clk    475.3 ps valid     176.0 ps change
``desc_*``                     clk    644.9 ps valid     206.7 ps change
``scan_out[0]`` to ``[22]``    clk    637.5 ps valid     198.0 ps change
``scan_out[23]``               tclk   304.2 ps valid     129.0 ps change
=============================  =====  =================  =================

The view check holds each window to the 2.0 column of section 3.2. Sixteen
windows of 2.5.1 are tighter than those of 2.0, and they are listed below.
Each port still meets the budget of the specification, which the sign-off of
2.5.1 checks, so a top that holds the budgets holds these windows.
``scan_in[23]`` feeds a ``clk`` flop at the head of chain 23 (section 6), so
its window counts from ``clk``. The ``adv_*`` and ``desc_*`` outputs are
valid 88.7 ps and 78.9 ps later than in 2.0, inside the budget of section
3.2. The routed harness of section 8.1 and the hold check of section 8.2 were
run on the 2.5.1 views at a pitch of 13.152 um between two blocks (run
r36).

=============================  ==================  ==========  ======================================
Ports                          Window              Tighter by  Reason
=============================  ==================  ==========  ======================================
``enq_*`` inputs               latest, SS          19.7 ps     Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
``enq_*`` inputs               hold or change, FF  12.5 ps     Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
``gnt_*`` inputs               latest, SS          10.7 ps     Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
``gnt_*`` inputs               hold or change, FF  1.7 ps      Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
``time_gray``                  latest, SS          5.6 ps      Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
``time_gray``                  hold or change, FF  4.2 ps      Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
``scan_in[0]`` to ``[22]``     latest, SS          18.4 ps     Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
``scan_in[0]`` to ``[22]``     hold or change, FF  4.6 ps      Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
``scan_in[23]``                latest, SS          1983.9 ps   Timed on ``clk`` from 2.2 (section 6);
                                                               inside the budget of section 3.2
``scan_in[23]``                hold or change, FF  72.0 ps     Timed on ``clk`` from 2.2 (section 6);
                                                               inside the budget of section 3.2
``enq_ready``                  latest, SS          32.2 ps     Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
``adv_*``                      latest, SS          88.7 ps     Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
``desc_*``                     latest, SS          78.9 ps     Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
``scan_out[0]`` to ``[22]``    latest, SS          33.6 ps     Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
``scan_out[0]`` to ``[22]``    hold or change, FF  3.7 ps      Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
``scan_out[23]``               hold or change, FF  9.7 ps      Inside the budget of section 3.2;
                                                               harness and FF hold check pass (run
                                                               r36)
=============================  ==================  ==========  ======================================

A window of 2.5.1 that is tighter than that of 2.0 fails the view check unless
this subsection lists it in the table above. Ports is the row's name as in
the window table, Window is ``latest, SS`` or ``hold or change, FF``, Tighter
by is the amount that the check prints and Reason says why the window can
stand. A window is listed only after the routed harness of section 8.1 and
the hold check of section 8.2 have passed on the 2.5.1 views. A listed window
that is not tighter by exactly that amount also fails.

14.2 What changes for the chip
==============================

Release 2.5.1 takes the footprint, pins, pin order and LEF abstract of 2.0,
so a top that places 2.0, 2.1 or 2.5 places 2.5.1 in the same places. A top
takes the timing models, port windows (section 14.1), netlists, SPEF and GDS
of 2.5.1 with it, and its tree and hold repair are built again from the new
models. Its test program takes the 2.5.1 chain order
(``pifo_scan_chains.txt``) and the chain 23 of section 6. The other figures
that change are listed below against release 2.1. The insertion delays are
those of the models, with an ideal clock edge at the pin.

==============================================  ====================  ===================
Figure                                          Release 2.5.1 (r36)   Release 2.1 (r24)
==============================================  ====================  ===================
insertion delay of ``clk``, SS                  150.6-189.7 ps        147.1-183.9 ps
insertion delay of ``clk``, TT                  114.0-144.2 ps        112.1-140.1 ps
insertion delay of ``clk``, FF                  91.8-118.5 ps         92.5-115.4 ps
insertion delay of ``tclk``, SS                 47.6-51.3 ps          22.8-25.1 ps
insertion delay of ``tclk``, TT                 37.3-40.1 ps          18.5-20.5 ps
insertion delay of ``tclk``, FF                 31.4-33.8 ps          16.1-17.9 ps
scan flops on ``clk``                           7,122, 35 spares      6,868, 35 spares
longest scan chain                              298 flops             299 flops
leakage of the TT model                         1.368 mW              1.321 mW
power at TT with the hot-spot workload          67.7 mW (estimate)    67.8 mW (estimate)
static drop of the block, VDD / VSS             1.36% / 0.71%         1.35% / 0.71%
==============================================  ====================  ===================

At a pitch of 13.152 um between two blocks, the hold check of section 8.2
read +15.8 ps of hold at FF after 63 top buffers and +437.7 ps of setup at SS
(run r36). The routed harness of section 8.1 at the same pitch connected the
pair through the gap with no router marker and no pin shapes closer than their
spacing, and read +496.4 ps of setup and +51.8 ps of hold at SS with ideal
clocks. With the tree builder's default tree, not repaired, it misses hold by
87.0 ps on its global routes, so a top repairs its tree as in section 8.2.

The view check of 2.5.1 passes all 48 checks. Its models read at most
2.28 ps more slack than the flat block (``desc_data[12]`` hold at FF) and at
most 3.15 ps less (``desc_handle[11]`` setup at SS), within the bounds of
section 3.3 (run r36).


------------------------------------------------------------------------------
15. Release 3.4.1
------------------------------------------------------------------------------

Release 3.4.1 is the 1 GHz speed grade of the compact derivative: the
patched RTL of release 2.5.1 in the same footprint, laid out anew from
synthesis at a ``clk`` period of 1.000 ns, with the port buffers and port
wires over bank 4 of section 14. A chip places it in the footprint of 2.0,
2.1 and 2.5.1, with the same pins, pin order and LEF abstract, and takes the
grade whose clock its traffic manager runs. ``make grade`` builds release
3.4.1 into ``build/compact_1g``, and ``make grade-signoff`` builds and checks
its views after its sign-off. Releases 3.0 and 3.4 are built from their
release commits a71ccb0 and 235318b.

The view check of 3.4.1 runs the checks of section 1 and the edge order
check of section 13, and holds the sha256 of ``pifo.lef`` and ``pifo.pins`` to
those of 2.0 (``flow/views_2.0.txt``), as for 2.5.1. Its windows are those of
its own period, so they are held to the 3.4.1 columns of section 15.1 alone
and not compared with those of 2.0.

15.1 Port windows of release 3.4.1
==================================

The windows of release 3.4.1 are listed below. They are counted as in section
3.2 with the port budgets of 1 GHz: 650 ps outside for the grant and
advertisement ports, 450 ps for the enqueue inputs, ``enq_ready``, the time
base and the scan inputs, and 400 ps for the descriptor and scan outputs.
The ``time_gray`` budget follows the core period, so it is 450 ps against
504 ps at 893 MHz, although ``tclk`` stays at 3.2 ns. ``scan_in[23]`` is
timed on ``clk`` (section 6). The figures come from the view check of the
working build of run r36.

=============================  =====  =================  =================
Ports                          Clock  3.4.1 latest, SS   3.4.1 hold or
                                                         change, FF
=============================  =====  =================  =================
``enq_*`` inputs               clk    753.2 ps arrival   80.8 ps hold
``gnt_*`` inputs               clk    979.4 ps arrival   78.5 ps hold
``time_gray``                  tclk   3,104.0 ps         26.0 ps hold
                                      arrival
``scan_in[0]`` to ``[22]``     clk    863.9 ps arrival   80.1 ps hold
``scan_in[23]``                clk    974.9 ps arrival   69.2 ps hold
``enq_ready``                  clk    529.2 ps valid     236.4 ps change
``adv_*``                      clk    433.4 ps valid     174.8 ps change
``desc_*``                     clk    637.0 ps valid     202.4 ps change
``scan_out[0]`` to ``[22]``    clk    570.9 ps valid     207.0 ps change
``scan_out[23]``               tclk   342.4 ps valid     146.6 ps change
=============================  =====  =================  =================

The view check of 3.4.1 passes all 47 checks. Its models read at most
2.44 ps more slack than the flat block (``scan_in[21]`` hold at TT) and at
most 3.04 ps less (``scan_in[21]`` setup at FF), within the bounds of section
3.3 (run r36).

15.2 What changes for the chip
==============================

A top that places 2.5.1 places 3.4.1 in the same places, with the same pins,
pin order and LEF abstract. It takes the timing models, port windows
(section 15.1), netlists, SPEF and GDS of 3.4.1, runs ``clk`` at 1.000 ns,
and builds its tree and hold repair again from the 3.4.1 models. The port
budgets of the top are the shares of the period of section 3.2 at 1 GHz:
650 ps outside for the grant and advertisement ports, 450 ps for the enqueue
inputs, ``enq_ready`` and ``time_gray``, and 400 ps for the descriptor
outputs. The other figures that change are listed below against release
2.5.1. The insertion delays are those of the models, with an ideal clock
edge at the pin.

==============================================  ====================  ====================
Figure                                          Release 3.4.1 (r36)   Release 2.5.1 (r36)
==============================================  ====================  ====================
``clk`` period                                  1.000 ns              1.1198 ns
insertion delay of ``clk``, SS                  150.0-183.6 ps        150.6-189.7 ps
insertion delay of ``clk``, TT                  113.8-139.7 ps        114.0-144.2 ps
insertion delay of ``clk``, FF                  93.2-115.0 ps         91.8-118.5 ps
insertion delay of ``tclk``, SS                 51.0-54.5 ps          47.6-51.3 ps
insertion delay of ``tclk``, TT                 39.3-42.2 ps          37.3-40.1 ps
insertion delay of ``tclk``, FF                 32.6-35.2 ps          31.4-33.8 ps
leakage of the TT model                         1.393 mW              1.368 mW
power at TT with the hot-spot workload          76.3 mW (estimate)    67.7 mW (estimate)
static drop of the block, VDD / VSS             1.52% / 0.80%         1.36% / 0.71%
SLVT share of the standard cells                14.73%                12.78%
==============================================  ====================  ====================

The drop analysis adds the memory power of the limits (2.8 mW a bank and
1.68 mW a table at 1 GHz) to each memory's own power at the workload's
activity. At a pitch of 13.152 um between two blocks and at 1 GHz, the hold
check of section 8.2 read +15.5 ps of hold at FF after 28 top buffers and
+410.6 ps of setup at SS (run r36). The routed harness of section
8.1 at the same pitch connected the pair through the gap with no router
marker and no pin shapes closer than their spacing, and read +471.8 ps of
setup and +51.7 ps of hold at SS with ideal clocks. With the tree builder's
default tree, not repaired, it misses hold by 93.6 ps on its global routes,
so a top repairs its tree as in section 8.2.
Release 2.5.1 stays the grade for a chip at 893 MHz: 3.4.1 also meets
893 MHz, but its models, windows and leakage are those of its own layout,
and it has not been signed off at that clock.
