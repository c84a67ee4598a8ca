==============================================================================
r26 Trials, layout and sign-off of release 3.0, the 1 GHz grade
==============================================================================

Run r26 took the RTL, outline, macro places, pins and spare islands of
release 2.1 from synthesis at a 1.000 ns core clock in ``build/compact_1g``
(commits d274c6f onwards), judged each trial at placement and global route
as specification section 22 sets out, routed the one that passed the gate,
and ran the whole sign-off of ``signoff/pifo_1g.toml`` with ``--record``,
the own checks of ``make grade-checks`` and the hand-off views.

Trials
======

The table gives each trial at SS. Placed and global-route figures are those
of ``flow/report_classes.tcl``, which times the stage's database at SS alone
with the mode's sign-off constraints read after the wires are estimated. The
stage's own report, which loads both corners, is given in brackets. Cell area
excludes macros and taps and includes the 145.2 um2 of spares. Its budget is
the placed ceiling of 72% of the core, 7,249.6 um2. Density is the floorplan
check's placeable density (limit 66%), and the mouth figure is that of
channel 2 on the global routes (``make channel-usage``).

=====  ========  ========  ======  =================  =======  ==========  =====  ========  =====  =====================
Trial  Placed    Placed    Tree    Global route,      Global   Cell area   SLVT   Density   Mouth  Routed
       func      shift             func               shift    (GR)                         ch. 2
=====  ========  ========  ======  =================  =======  ==========  =====  ========  =====  =====================
2.1    +90.4     +920      +5.3    +19.4              n/m      6,775 um2   n/m    61.6%     74%    +28.9 (flow), +37.7
                                                                                                   sign-off
T0     +26.0     +701.6    +5.3    -2.8 (-2.0)        +703.6   6,851 um2   14.3%  n/m       68%    not routed
T1     +26.8     +701.6    +3.4    +8.0 (+16.6)       +680.1   6,807 um2   18.2%  62.6%     70%    +21.5 (flow), -25.2
                                                                                                   sign-off; second
                                                                                                   layout +27.2
T2     as T1     n/m       +3.4    stopped            n/m      n/m         n/m    n/m       n/m    not routed
=====  ========  ========  ======  =================  =======  ==========  =====  ========  =====  =====================

The 2.1 row is from run r24, whose placed shift figure came from
``flow/report_modes.tcl`` and is not the class report's. The worst path of
each class in T0 and T1 is below, at global route, with its levels and the
count of RVT, LVT and SLVT cells.

==============  ==========================  ==========================
Class           T0                          T1
==============  ==========================  ==========================
pointer walk    -2.8 ps, 30, 0/0/30         +13.2 ps, 25, 0/0/25
bitmap          +8.0 ps, 26, 8/11/7         +33.0 ps, 31, 14/5/12
ingress         +21.8 ps, 28, 0/17/11       +57.6 ps, 28, 0/13/15
pick            +63.6 ps, 24, 5/8/11        +96.9 ps, 25, 1/7/17
enqueue inputs  +0.6 ps, 18, 3/2/13         +8.0 ps, 17, 1/1/15
advertisement   +35.4 ps, 4, 1/1/2          +63.4 ps, 4, 1/1/2
==============  ==========================  ==========================

T0 is the baseline: the settings of 2.1 and the clock of 1 GHz. Its walk
failed at global route with all 30 levels in SLVT, so Vt had nothing left
to give it. Bank 7 was clocked 35.5 ps after bank 3 on that path, 26.4 ps
of it unshared. T1 repaired at high effort from placement on, which sized and
rebuilt the walk from 30 levels to 25 and passed the gate with no overflow
and 0.1% of the die above 100%. T2 added an evening of the tree after it was
built. Its only round gained nothing on the placed wires and was taken back,
so it was stopped after the tree. The walk needed no RTL change.

Routing and the shift-mode repair
=================================

The first routed layout of T1 read +21.5 ps in the flow after the routed
repair, but its sign-off failed setup by 25.2 ps, two endpoints, on bank 0
``rd_out[57]`` to bank 4 ``addr_in[3]``. The routed ECO's last step reads
the shift constraints, which replace the functional ones, and repairs shift
hold to 10 ps. It put a hold buffer on the bank address::

    5.2371    0.1221    0.0805    1.1362 ^ hold33852/Y (HB1xp67_ASAP7_75t_R)
                                 -0.0252   slack (VIOLATED)

The step now holds every net of a functional path within
``eco_shift_keep_slack`` (100 ps in the grade) of setup, and the finish stage
times the block again in the functional mode and stops on a setup miss.
The second layout read +21.5 ps in the flow after the shift repair, and
+27.2 ps at sign-off.

Global route against sign-off
=============================

The grade routes from a global-route slack of at least 0 ps. The class
report of T1 against the sign-off of the second layout, the latter timed by
the same script on the final DEF with the sign-off's SS parasitics in the
sign-off's timer:

==============  =============  =========  =====
Class           Global route   Sign-off   Gain
==============  =============  =========  =====
pointer walk    +13.2 ps       +27.2 ps   14.0
bitmap          +33.0 ps       +48.0 ps   15.0
ingress         +57.6 ps       +74.3 ps   16.7
pick            +96.9 ps       +112.4 ps  15.5
enqueue inputs  +8.0 ps        +66.9 ps   58.9
==============  =============  =========  =====

Internal classes gained 14 to 17 ps, below the 18 to 32 ps of 2.1. The
enqueue inputs gained 59 ps, because their budget counts from the mean
arrival of the registers, which the global routes put 36 ps later than
``u_ingress.enq_ready`` and the extracted tree does not.

Sign-off
========

The whole sign-off of the second layout with ``--record`` passed every check
and wrote the grade's figures into ``runs/signoff.csv`` in a row of its
own::

    PASS  slack        36 of 36 items passed, 267 s
    PASS  ir           2 of 2 items passed, 940 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS pifo_1g: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

======================================  ==================  ==================
Figure                                  First layout        Second layout
======================================  ==================  ==================
setup, func, SS                         -25.2 ps, 2 ends    +27.2 ps
hold, func and shift, FF                +12.3 ps            +12.3 ps
cell area                               6,826.3 um2         6,826.3 um2
power, TT, workload                     75.6 mW             75.6 mW
static drop, VDD / VSS                  n/m                 1.52% / 0.80%
======================================  ==================  ==================

The own checks of ``make grade-checks`` passed on the final netlist: scan
shift through all 24 chains, the four-state reset check on the RTL and the
synthesized, placed and final netlists, the cell audit (58,550 cells, SLVT
18.13%, no fault), the layout measurement (69.74% of the core), the spare
reach (gates 9.96 to 10.21 um, flop 20.44 um) and the refill rates (0.977
with one-element buckets in separate words). ``make grade`` timed the
finished block again at +21.5 ps in the functional mode. The aging tests of
the locked bench passed on the grade's RTL with both clocks at 1.0 ns
(``+test=aging+aging_busy +period_ns=1.0 +tclk_ns=1.0``), 23,057 enqueues
and grants in 92,190 cycles with no drop.

The hand-off views passed 47 of 47 checks, with the LEF and pin order of
2.0 byte for byte. A first run of the view check read the 893 MHz SDC from
``constraints`` and failed its copied-views check, which led to its
``--constraints`` option. The hold check at a top at a pitch of 13.152 um
read +15.3 ps at FF after 50 top buffers and +404.8 ps of setup at SS.
The routed harness of the integration notes (section 8.1) at the same pitch connected the pair
through the gap with no router marker and no pin shapes closer than their
spacing, and read +457.0 ps of setup and +51.2 ps of hold at SS with ideal
clocks. With the tree builder's default tree, not repaired, it misses hold by
44.8 ps (2.1: 51.5 ps), so a top repairs its tree as its notes say.

Rebuilding 2.1 after each change of the flow (``flow/place.tcl`` and
``flow/eco.tcl``) gave its DEF, netlist, database and GDS of run r25 again.
The release run from a clean checkout is run r27.
