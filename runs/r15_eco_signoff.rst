==============================================================================
r15 Functional ECO of release 1.1: repair at placement, SIGNOFF PASS
==============================================================================

Run r14 left the ECO with four sign-off failures: -40.3 ps of setup at SS,
three ports without a buffer, a clock slew of 65.9 ps at 36 new flops, and no
recorded figures. Run r15 holds the fourth and fifth layouts of the ECO. Both
keep the RTL and the netlist of synthesis of r14 and change the steps around
them (commits fcba48f, 55d1b33 and 4b51ec4). The fifth layout was built by
``make eco`` on commit 4b51ec4 and signed off by ``signoff run
signoff/pifo_eco1.toml -j 8 --record``, which gave **SIGNOFF PASS pifo_eco1**
with 29 checks passed.

Causes and fixes
================

Setup. The step reports of r14 showed the cause: the new logic left synthesis
unbuffered and unsized, was placed and routed as it stood (-2,916 ps on the
routed wires) and was repaired only after routing, with the moves of the
timing ECO of 1.0, to -50.6 ps. The base flow had repaired its own logic at
placement. The place step now runs timing-driven incremental global placement
with the cells of 1.0 locked, then repair of slew, load and setup at placement.
A first try sized all cells together. It met +30.1 ps at placement, but resized
22,721 cells of 1.0, most of them for Vt and area on paths that met, so it was
stopped. Repair now changes the cells of failing paths alone (``-few_cells``),
keeps the buffers of 1.0 and legalizes with the unchanged cells locked. The
routed repair takes the same restriction. The critical path of r14 (the
refill issue path from a bank output to the bank addresses) is now at +20.9 ps
in sign-off. The fix moved no cell of 1.0, and the RTL did not change.

Clock slew. The patch hangs each new flop on the leaf of its nearest flop of
1.0 below the same clock gate. It picks that flop at the new flop's starting
point, before placement, so 25 new flops hung on one BUFx4 leaf. After
legalization, each new flop is now hung on the nearest leaf below the same
root, at most three new flops a leaf. A leaf buffer grows along the tree's
buffer list where its sinks would see a slower edge than any flop of 1.0. None
needed it: 47.8 ps at the worst new leaf against 101.6 ps in 1.0, both
estimated at SS after placement.

Port buffers. The patch now reads an input behind its port buffer where the
layout has one (``rst_n``). A rebuilt chain end at a port without a port buffer
(``scan_out[6]``, ``[16]``, ``[20]``) gets a buffer of the same cell as the
repair buffer of 1.0 that it replaces. The first layout with these fixes passed
sign-off. Its hand-off check then found the three ports on nets named
``eco_net_*``, so the DEF pins differed from 1.0 in their net name alone. The
edit step now keeps the port's own net where the removed cells leave nothing
else on it, and the layout was built again from the edit (commit 55d1b33).

That layout passed sign-off too, but its timing models then failed the view
check: they read up to 6.5 ps more hold slack on ``scan_in[2]`` than the flat
block, against a bound of 3 ps. The cause was in the patch. Where a chain's
first flop changed, the patch joined the new first flop to the ``scan_in``
port itself, so 14 scan inputs met a second load beside their port buffer
(a hold or repair buffer that the routed repair then added). The sign-off's
port-buffer check passed, since those loads are buffers. A rebuilt chain now
starts on the net that fed the old chain's first flop, behind the port buffer
and its hold buffers (commit 4b51ec4). All 102 inputs of the fifth layout meet
the same loads as in release 1.0. The patch was computed again and the fifth
layout built from it. It is the one below.

The view check of the sign-off parasitics had required one DEF in the sign-off
report, and an ECO's report also lists its ``[frozen]`` start. The check now
allows the release's routed DEF as the frozen start of a build other than the
release (commit 018212c). It was seen to fail on the ECO report without the
frozen start, on the 1.0 report for the ECO build, and with a wrong frozen
start.

Frozen figures
==============

From the ECO's own step reports (``build/eco1/reports``) on commit 4b51ec4.

=======================================  ==================
Figure                                   Value
=======================================  ==================
compare points changed                   3,085 of 7,866
registers added                          89
cells added by the patch                 12,096
cells removed (all by the patch)         12,286
patch cells rebuilt by repair            126
cells added by repair at placement       1,582
hold buffers added on routed wires       291
cells not in release 1.0                 13,843
cells of 1.0 resized at placement        24
cells resized by the routed repair       24
cells of 1.0 moved                       0
new flops hung on another leaf           76 of 89
leaf buffers enlarged                    0
nets routed by the incremental route     19,142
pins of 1.0 rewired                      3,322
scan chains on ``clk``                   293 to 300 flops
=======================================  ==================

``[frozen]`` of the sign-off kept the ports, the pins, the pin order and the
outline of release 1.0 (0 changes each).

=====================================  ===========  ===========
Timing (flow timer, 4b51ec4)           Setup, SS    Hold, FF
=====================================  ===========  ===========
release 1.0, final                     +46.9 ps     +11.8 ps
r14, after the routed repair           -50.6 ps     +15.1 ps
placed, before repair (estimate)       -32.3 ps     n/a
placed, after repair (estimate)        +12.5 ps     +4.2 ps
routed, before repair                  -5.4 ps      +2.7 ps
after the routed repair                +6.4 ps      +15.3 ps
=====================================  ===========  ===========

Sign-off
========

Excerpt of ``signoff run signoff/pifo_eco1.toml -j 8 --record`` on the layout
of commit 4b51ec4 (32 minutes)::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pifo_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================  ==========================================
Figure (sign-off)                  Value
=================================  ==========================================
setup, func, SS                    +20.9 ps, bank 7 ``rd_out[52]`` to bank 4
                                   ``addr_in[7]``
hold, func, FF                     +15.0 ps
hold, shift, FF                    +4.9 ps, ``rst_n`` to the core reset's
                                   first stage
clock slew, TT                     32.9 ps (at most 60)
port skew, func, SS, ``clk``       12.3 ps (at most 56.0)
port buffers                       every port
static drop, VDD / VSS             1.66% / 0.73%
power, TT, workload                67.5 mW (estimate)
appends enqueue / grant            1.5000 / 1.5000 cycles
hot bucket enqueue / grant         1.0909 / 1.3986 cycles
workload enqueue / grant           1.0306 / 1.3345 cycles
sparse enqueue / grant             1.2295 / 1.5000 cycles
coverage, lines / branches         99.8% / 99.1%
mutants, all / control             28 of 30, 18 of 20
cells, buffers and ties aside      49,860
=================================  ==========================================

The sign-off's own RTL comparison proved 6,839 of 6,851 registers' next states
and 892 of 892 macro inputs. The other 12 registers rest on 64 random runs of 20,000 cycles
with no difference, and are not a full proof there. The project's equivalence
run (``make eco``) proved the final netlist EQUIVALENT to the patched RTL as a
whole, with ``scan_en`` and ``test_mode`` at 0.

Four whole sign-off runs were made in r15, all at eight jobs:

======================  ===========================  ===========  =========
Layout                  Verdict                      Setup, SS    Hold
======================  ===========================  ===========  =========
fcba48f                 FAIL on four pending rows    +25.0 ps     +3.5 ps
                        that nothing failed under
fcba48f, ``--record``   SIGNOFF PASS                 +25.0 ps     +3.5 ps
55d1b33, ``--record``   SIGNOFF PASS                 +24.4 ps     +4.4 ps
4b51ec4, ``--record``   SIGNOFF PASS                 +20.9 ps     +4.9 ps
======================  ===========================  ===========  =========

After the first run, the four rows of ``signoff/pending`` (setup, port buffers
and the two clock slews) and the record row were removed. Each later
``--record`` run replaced the rows of ``pifo_eco1`` in ``runs/signoff.csv``,
which now hold those of the layout of commit 4b51ec4.

The pictures ``eco1_layout.png`` (the routed ECO) and ``eco1_cells.png`` (the
13,843 cells that are not in release 1.0, highlighted) were drawn from this
build by ``make eco-pictures``. The new logic stands where the removed bucket
logic stood, above the banks and on the right half of the core.
