==============================================================================
r24 Layout and sign-off of release 2.1, the derivative with spare cells
==============================================================================

Run r24 laid out release 2.1 in ``build/compact`` from the working tree of
commit bca96d3 onwards: the RTL, outline, macro places, pins and settings of
release 2.0 with the spare cells of specification section 21. It judged each
plan at placement and global route as run r20 did, routed the last one, and
ran the whole sign-off of ``signoff/pifo_compact.toml`` with ``--record``, the
own checks of ``make compact-checks``, the hand-off views with their checks,
the routed harness and the FF hold check at a pitch of 13.152 um.

Plans
=====

The first plan put islands on a 10.8 um grid from 5.4 um into the core, each
in one row, with two islands in each channel. It routed, but three router
markers stood at a flop in the bucket unit, and the
whole sign-off failed hold in shift mode by 2.3 ps at FF, from ``rst_n`` to
``u_core_reset.first_n``. That pin's hold is checked in shift mode alone, so
the layout's functional constraints never repaired it (2.0 met it by 6.2 ps).
The reach check failed all 13 kinds at the west edge and in the channels
(run r22). The second plan filled the core with grids centred half a step
from every edge, cut the islands into rows of at most 2 um and put four gate
islands and two flops in each channel. The design review (section 7) then
found its islands in the channel mouths, so the final plan keeps the grid
islands 2.16 um from every channel as from the macros.

The routed ECO stage gained two steps: it gives the cells named by a router
marker a free site on each side and routes their nets again, and it repairs
the shift-mode hold of a build that names its shift constraints to the
routed repair's margin of 10 ps. In the final layout the route left no
marker, and the shift step added 31 hold buffers (shift hold 2.6 ps before,
12.5 ps after, at FF in the layout's timer).

===========  ========  ========  ======  ======  ========  ==========  =====  ===========
Plan         Placed    Placed    Tree    Global  Overflow  Wirelength  Mouth  Routed
             func      shift             route                         ch. 2
===========  ========  ========  ======  ======  ========  ==========  =====  ===========
2.0, A7      +84.2 ps  +844 ps   +12.1   +20.6   0         520,570 um  71%    +35.2 ps
first        n/m       n/m       +7.6    +25.1   0         531,746 um  73%    3 markers
second       n/m       n/m       +5.9    +22.4   0         n/m         n/m    +28.2 ps
final        +90.4 ps  +920 ps   +5.3    +19.4   0         534,241 um  74%    +28.9 ps
===========  ========  ========  ======  ======  ========  ==========  =====  ===========

Figures marked n/m were not measured before the next plan replaced the
layout: the placed report by mode in the build folder was left from an
earlier trial, and was made again with ``flow/report_modes.tcl`` for the
final plan alone. The routed figure is the layout's timer at SS after the ECO stage.
The busiest mouth (channel 2) reads 74% against 71% in 2.0, and no bin of the
die is above 100%.

Sign-off
========

The whole sign-off of the final layout, run with ``--record``, passed every
check and wrote the figures of 2.1 into ``runs/signoff.csv`` in place of
those of 2.0::

    PASS  slack        36 of 36 items passed, 830 s
    PASS  routing      6 of 6 items passed, 872 s
    PASS  drc          3 of 3 items passed, 1253 s
    PASS  mutants      2 of 2 items passed, 1381 s
    SIGNOFF PASS pifo_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record item reads not applicable in a recording run. The run before it,
on the second plan, passed every item but the record of 2.0, whose cell area
and wire length 2.1 exceeds by 2.1% and 2.3%.

==============================  ======================  ======================
Figure                          2.0 (run r21)           2.1 (run r24)
==============================  ======================  ======================
setup, func / shift, SS         +46.9 ps / +881 ps      +37.7 ps / +930 ps
hold, func / shift, FF          +10.4 ps / +6.2 ps      +11.9 ps / +11.9 ps
worst setup path                bank 7 to bank 4        bank 7 ``rd_out`` to
                                                        bank 0 ``addr_in``
cell area (sign-off)            6,613.9 um2             6,787.2 um2
wire length                     408,105 um              417,453 um
clock slew, TT                  25.8 ps                 25.0 ps
port skew, func, SS             13.9 ps                 13.7 ps
static drop, VDD / VSS          1.35% / 0.71%           1.35% / 0.71%
power, TT, workload             67.3 mW                 67.8 mW
leakage, TT model               1.328 mW                1.321 mW
==============================  ======================  ======================

The worst hold at FF is a scan path that a spare flop launches
(``spare_f03_04_ff`` to ``u_bucket.divert_held_bucket[4]``, +11.9 ps). The
1,812 spares draw 40.5 uW at TT in the workload, 1.3 uW of it leakage and
the rest the internal power of the 35 flops' clock pins.

Own checks and views
====================

``make compact-checks`` passed: the scan shift of all 24 chains (298 or 299
flops on ``clk``, 18 on ``tclk``), the four-state reset check on the RTL and
the synthesized, placed and final netlists, the cell audit (57,171 standard
cells, SLVT 4.41%), the layout measurement (69.53% of the core, clock
insertion at TT 154.0 ps mean on ``clk`` and 37.2 ps on ``tclk``), the reach
(gates 9.99 to 10.29 um against 11 um, flops 20.68 um against 24 um) and the
refill rates (0.977 for one-element buckets). The floorplan check passed
every check, the spare checks included. The equivalence run proved the final netlist equal to the patched
RTL.

The views passed all 48 checks. The LEF and the pin order have the sha256 of
release 2.0. Ten of the 20 port windows are tighter than those of 2.0, up to
41.4 ps on the latest valid time of ``scan_out[0]`` to ``[22]`` and 36.0 ps on
``enq_ready``, and integration notes section 14.1 lists them. The hold check
of the integration notes at a pitch of 13.152 um read +15.4 ps at FF after 89
top buffers (2.0: +16.3 ps after 107), with +449.7 ps of setup at SS. The
routed harness of two abstracts 13.152 um apart found no pin shapes closer
than their spacing, routed with no router marker, and read +525.0 ps of setup
and +50.1 ps of hold at SS with ideal clocks, and -51.5 ps of hold with the
tree builder's default tree, not repaired (2.0: -47.8 ps, run r21).

Not run
=======

The clean-checkout release run and the second clean build are run r25. The
metal-only trial is run r23.
