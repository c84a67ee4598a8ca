==============================================================================
r23 Metal-only ECO trial on the spare cells of release 2.1
==============================================================================

Release 2.1 carries spare cells in the base layers of the compact derivative,
so that a later fix changes metal and vias alone. This run added the stage
that makes such a fix (``flow/eco_metal.tcl``, driven by
``flow/eco_metal.mk``) and tried it once on the routed 2.1 database with a
small change to the grant logic. The trial is not released.

The stage reads a change list of spare and existing pins, new nets and the
nets that they go on, rewires the routed database, cuts each used spare input
from its tie net, lifts dont_touch from the spares that it uses, and routes the
changed nets by an incremental global route and a detailed route after their
wires are taken off. It stops on an unconnected pin of a used spare, a net
left without a driver or with two, a router marker, an antenna violation, a
cell added, removed, moved or resized (fill and taps included), or a negative
setup or hold slack at SS or FF with the flow's own timing set-up. It counts
every net whose wires differ from the base, shape by shape, with the layers of
the shapes that changed. The finish stage of the flow then writes the DEF,
netlist and GDS from the change's database. Its fill finds no free site, and
its database equals the change's byte for byte.

The trial ran on ``build/compact`` as rebuilt at 19:32 (``final.def``
``78dd0deb``, ``8_final.odb`` ``cd82d029``), copied into
``build/eco_trial/base``, with::

    make eco-metal-signoff

which runs ``eco-metal`` (base timing, change, finish),
``eco-metal-equivalence`` and the sign-off of
``signoff/pifo_compact_trial.toml`` with ``--only
frozen,routing,antenna,drc,lvs,slack,electrical,clocks``. A whole sign-off of
``signoff/pifo_compact.toml`` on the same base DEF gave SIGNOFF PASS, and its
figures stand as the base in the tables below.

Change
======

The trial stops counting a dropped grant that repeats, at the next edge, the
slot of a grant that was just served (``tests/cases/repeated_grant.patch``).
Under the scheduler rule of the interface document (section 3.3) such a grant
names the element that the block has just removed, so it is dropped. With the
change the example of its section 3.4 reads one drop where it reads two now.
The patch adds one register (``last_sel``, the grant select of the edge
before) and a compare to ``pifo_grant`` and brings the bench's model along.
The change list is ``tests/cases/repeated_grant.change``::

    connect spare_g12_10_buf_s   A  _010526_
    connect spare_g12_10_buf_s   Y  trial_sel
    connect spare_f06_04_ff      D  trial_sel
    connect spare_g12_10_xor     A  trial_sel
    connect spare_g12_10_xor     B  spare_f06_04_ff_scan
    ...
    disconnect u_front.u_grant.grant_dropped$_SDFF_PP0_ D
    connect    u_front.u_grant.grant_dropped$_SDFF_PP0_ D trial_drop

The spare flop holds the select and gives its complement on ``QN``, so the
XOR of the select and ``QN`` is high when the two selects are the same. A NAND
with the served flag gives the repeat in low polarity, and a NAND and an
inverter put it into the drop term ahead of the drop register. The spare
buffer stands next to the select's inverter. Without it, a first layout put
the XOR input and 12 um of wire to the flop on the output of that ``INVx1``,
and the grant path from ``grant_sel`` to ``evict_bucket[1]`` lost 30.6 ps
(+110.8 to +80.2 ps). With the buffer it loses 10.1 ps.

The spares used and their distances from the cells that the change rewired
are listed below (centre to centre, Manhattan), from
``reports/eco_metal_spares.rpt``.

=======================  ========================  =====================================  ========
Spare                    Master                    Nearest rewired cell                   Distance
=======================  ========================  =====================================  ========
``spare_f06_04_ff``      ``SDFHx1_ASAP7_75t_L``    ``_054070_`` (inverter of the select)  12.53 um
``spare_g12_10_buf_s``   ``BUFx2_ASAP7_75t_L``     ``_054070_``                           3.83 um
``spare_g12_10_xor``     ``XOR2xp5_ASAP7_75t_L``   ``_054070_``                           3.56 um
``spare_g11_10_nand_a``  ``NAND2xp5_ASAP7_75t_L``  ``grant_dropped`` register             0.94 um
``spare_g11_10_nand_b``  ``NAND2xp5_ASAP7_75t_L``  ``grant_dropped`` register             1.16 um
``spare_g11_10_inv_s``   ``INVx1_ASAP7_75t_L``     ``grant_dropped`` register             2.00 um
=======================  ========================  =====================================  ========

Before and after
================

The stage's record (``reports/eco_metal.rpt``) reads::

    cells added                      0
    cells removed                    0
    cells resized                    0
    cells moved                      0
    taps before, after               2542 2542
    fill before, after               165229 165229
    nets changed                     12
    nets without a load              1
    nets rerouted                    12
    nets moved by the router         0
    layers touched (shapes)          M1 (50) V1 (50) M2 (167) V2 (46) M3 (103) V3 (19) M4 (43) V4 (8) M5 (28) V5 (6) M6 (9)
    area of the changed shapes       88.90 98.69 128.90 104.62
    router markers before            0
    router markers after             0

The router moved no wire of a net that the change did not touch. The stage
gave the same database byte for byte in two runs from the same base, in
different folders. The twelve
rerouted nets are the five new ones, the three nets of the base that gained a
load, the scan net of the spare flop and three tie nets. The tie net of the
flop island keeps its tie cell and no load, because a flop island holds a tie
cell and one flop. No shape changed on M7.

The table gives the figures of the base and of the trial. Flow figures come
from the stage's own timer (both modes at once, scan paths included).

====================================  ============  ============
Figure                                Base          Trial
====================================  ============  ============
Cells added, removed, resized, moved  n/a           0, 0, 0, 0
Nets rerouted (sign-off ``frozen``)   n/a           12
Setup WNS, SS (flow)                  +28.9 ps      +28.9 ps
Hold WNS, FF (flow)                   +12.5 ps      +12.5 ps
Setup, func, SS (sign-off)            +37.7 ps      +37.7 ps
Setup, shift, SS (sign-off)           +930.4 ps     +930.4 ps
Hold, func and shift, FF (sign-off)   +11.9 ps      +11.9 ps
Router markers, DRC violations        0, 0          0, 0
Wire length (sign-off)                417,453.3 um  417,487.2 um
====================================  ============  ============

The worst paths of the block are elsewhere (the bitmap's ``later_word`` in the
flow, bank 7 to the address of bank 0 at sign-off), so the worst slacks do not
move. The paths through the nets of the change, from
``reports/eco_metal_base_paths.rpt`` and ``reports/eco_metal_paths.rpt``, are
listed below.

=====================================================  =========  =========
Path (flow timer)                                      Base       Trial
=====================================================  =========  =========
``grant_sel`` to ``evict_bucket[1]``, setup, SS        +110.8 ps  +100.7 ps
``grant_sel`` to ``spare_f06_04_ff``, hold, FF         n/a        +43.8 ps
``spare_f06_04_ff`` to ``grant_dropped``, setup, SS    n/a        +849.0 ps
``spare_f06_04_ff`` to ``grant_dropped``, hold, FF     n/a        +47.8 ps
``grant_valid`` to ``grant_dropped``, hold, FF         +38.5 ps   +51.0 ps
``served_valid`` to a ``u_config`` counter, setup, SS  +151.0 ps  +142.8 ps
``reset_held`` to ``grant_dropped``, setup, SS         +514.7 ps  +487.0 ps
=====================================================  =========  =========

Equivalence
===========

The final netlist was proved equal to the patched RTL in two steps, with the
equivalence checker:

1. The patched RTL was synthesized with the flow's script (51,056 cells), and
   its netlist was proved equal to the RTL by the project's job (free
   registers, the synthesis' own stages as hints): EQUIVALENT.
2. The final netlist was compared with that netlist with registers paired, by
   ``tools/equiv/compare.tcl`` in witness mode. The checker pairs registers by
   name and pairs those left over by their function, and it reports each such
   pair: ``u_front.u_grant.last_sel$_DFF_P_`` with ``spare_f06_04_ff``, and
   ``grant_sel`` under its scan name. 6,905 registers were paired, and the
   result was EQUIVALENT (mode strict, register by register).

In the second step the 34 spare flops that stay on their ties have no
partner, and without one the checker refuses the comparison (unmatched
registers), because the scan inputs of paired registers rest on them. They
get stubs of the same names in a copy of the synthesized netlist, in the way
of the stubs of the 1.1 ECO: a plain flop that holds 0 and drives nothing.

The direct proof of the final netlist against the RTL with the project's job
did not close on the first base. The trial's synthesis is not the one that
the layout came from, so its stages gave the checker no ladder (28,573 points
undecided).
The stages of the 2.0 synthesis decided all but one point, the drop register,
whose new term they do not hold. Naming the resets ran out of time at
2,655 s, and registers paired by name against the RTL left 13,035 of them
without a partner.

Sign-off
========

The sign-off of ``signoff/pifo_compact_trial.toml`` reads the trial's DEF
(``fcb4c18a``) and GDS (``fe70a16a``), with the 2.1 final DEF as its ``[frozen]`` start and ``base_layers``,
``pins``, ``pin_order`` and ``outline`` kept::

    PASS  frozen       4 of 4 items passed, 285 s
    PASS  lvs          7 of 7 items passed, 344 s
    PASS  electrical   13 of 13 items passed, 619 s
    PASS  slack        36 of 36 items passed, 621 s
    PASS  routing      6 of 6 items passed, 878 s
    PASS  clocks       16 of 16 items passed, 1604 s
    PASS  drc          3 of 3 items passed, 1932 s
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
    figures: wire_length_um=4.1749e+05 period_ns=1.1198 setup_slack_ns=0.037735 hold_slack_ns=0.011915
    SIGNOFF PARTIAL pifo_compact_trial (not signed off): 7 passed; not applicable: antenna; not run: ...

==========  ======  ==================================================================
Check       Result  Items
==========  ======  ==================================================================
frozen      PASS    base_layers, pins, pin_order, outline: 0 changes; 12 nets rerouted
routing     PASS    6 of 6: no open or short in 56,544 signal nets, no rule violation
antenna     n/a     the kit has no antenna rules
drc         PASS    3 of 3: GDS equal to the database, no violation
lvs         PASS    7 of 7
slack       PASS    36 of 36
electrical  PASS    13 of 13
clocks      PASS    16 of 16
==========  ======  ==================================================================

The bench ran on the patched RTL (``--only bench``) and passed 16 of 16
runs. With the RTL patch and the model of 2.0, three runs fail on
``DROP_COUNT`` (register 0x22, for example 6 read against 9 expected in
``grants+sparse``), so the bench sees the change.

Checks of the stage on bad input
================================

Each check of the stage was seen to fail once. The first twelve ran the stage
on a missing or bad change list. The last four ran a copy of the stage with one line added
after the detailed route, so that the route seemed to have moved a cell,
removed a fill cell, left a marker or written no report.

===============================================  =======================================================
Input                                            Stage stops with
===============================================  =======================================================
no change list                                   no change list at ''
a ``connect`` without its net                    cannot read 'connect spare_g11_10_nand_a A'
an instance that does not exist                  no instance spare_g99_99_nand_a
a pin that does not exist                        spare_g11_10_nand_a has no signal pin C
a pin on a signal net, not disconnected first    ``grant_dropped``/D is on _023799_; disconnect it first
a used spare with its output on no net           open: used spare pin spare_g11_10_nand_a/Y is on no net
a used spare input cut from its tie and left     open: used spare pin spare_g11_10_nand_a/B is on no net
a used spare output on a net without a load      open: the output of used spare ... drives nothing
the driver of ``_023799_`` disconnected          open: net _023799_ is left without a driver
a spare output onto ``_023799_``                 short: net _023799_ has 2 drivers
a declared net that nothing uses                 net unused is declared but never connected
the worst path led through a buffer 170 um away  timing fails after the change: setup -212.9 ps
a cell moved by 0.108 um                         cells changed: 1 moved (and 6 router markers)
a fill cell removed                              cells changed: 1 removed; fill 165229 to 165228
a marker in the router's report                  router markers: 1 after routing
the router's report deleted                      no router report at .../eco_metal_drc.rpt
===============================================  =======================================================

A refused change leaves no ``7_eco.odb`` behind. A negative hold slack was
not provoked; it stops the stage by the same test as a negative setup slack.

First base
==========

The same function was first laid out on ``build/compact`` as routed at 17:58,
whose islands had the earlier names (``spare_g10_08_ff``,
``spare_g09_09_*``). The stage rerouted 11 nets with no router marker and no
cell changed, and its sign-off passed frozen, lvs, electrical and routing but
failed slack on the hold of ``rst_n`` to ``u_core_reset.first_n`` in shift mode
at FF (-2.3 ps), a path that the change does not touch. The base was rebuilt
at 19:32 with the island scheme of run r22, and its hold in shift mode meets
(+11.9 ps at sign-off), so the change list was written again for the new
islands and the trial run again from the start. DRC and clocks of the first
base were not completed.

Spares
======

The mix, places and ties served this change. The function wanted an
equivalence of two selects, and the mix has no XNOR: the flop's ``QN`` gave
the complement that the XOR needed. The flop islands stand about 21.6 um
apart, and the nearest flop was 12.5 um from the select, inside the reach of
24 um. A spare flop's ``QN`` is also its scan chain's net, so functional loads
hang on the chain, which stays as stitched (``scan_chains.txt`` of the base).

Not run
=======

* The other sign-off checks of the trial configuration: lock, design,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, power, ir, corners, parasitics, sdc, constrained,
  exceptions, rebuilt, levels, goals, faults and record. The final netlist
  was proved instead by the two steps above, and the bench ran on the RTL.
* The own checks of the trial's netlist (scan shift, four-state reset, cell
  audit, layout measurement) and its hand-off views.
* DRC ran on 44 of the 216 windows that the sign-off draws, six of which
  (4, 22, 33, 35, 39 and 41) overlap the area of the changed shapes. Other
  draws (``--seed``) were not run.
