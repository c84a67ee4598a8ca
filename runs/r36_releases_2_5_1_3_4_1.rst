==============================================================================
r36 Releases 2.5.1 and 3.4.1: port buffers and port wires over bank 4
==============================================================================

The view checks of 2.5 and 3.4 failed on the hold that their timing models
read at scan inputs: up to 3.21 ps (2.5, ``scan_in[20]`` and ``scan_in[2]``
at SS) and 3.74 ps (3.4, ``scan_in[16]`` at SS and TT) more slack than the
flat block, against the bound of 3.0 ps (run r34). Run r36 rebuilt 1.0, 1.5,
2.5 and 3.4 from commit 15c2602, with the same DEF hashes as run r35, traced
the hold path of ``scan_in[16]`` in both views, tried two layout measures on
trial builds of both compact releases, and laid out and signed off the
result as releases 2.5.1 and 3.4.1, which keep the RTL of 2.5 and 3.4. Layout
stages ran at four threads and the sign-off at eight jobs.

Cause
=====

The south pins of the compact footprint stand over bank 4, so the port
buffer of each stands on the far side of the bank, and the net from the pin
runs about 48 um across it on M5 (19 ohm/um in the kit's values). The path
of ``scan_in[16]`` of 3.4, shift mode at SS, reported in the flat block
(sign-off parasitics, the top's ``BUFx4`` as driver), in the model, and in
the flat block from an ideal source with the model's pin slews, which is how
the model's arcs are written:

========================================  ==========  ==========  ==============
Hold path of ``scan_in[16]``, SS          Flat        Model       Ideal source
========================================  ==========  ==========  ==============
Arrival at the pin                        23.5 ps     19.5 ps     0 ps
Wire delay to the port buffer             0 ps        in arc      6.6 ps
Slew at the port buffer                   55.4 ps     in arc      64.5 ps
Port buffer delay                         62.4 ps     in arc      65.5 ps
Slack                                     -72.44 ps   -68.71 ps   -64.67 ps
========================================  ==========  ==========  ==============

The model matched the ideal-source path within 0.12 ps. Against the flat
block, its data reached the scan flop 5.7 ps later, and its clock, whose pin
also stands over the bank with 64 um of wire on M7, 2.1 ps later, so it read
3.6 ps more hold slack. The top's driver sees the whole net as the model's
lumped pin load, and the arc adds the wire's delay and slew on top. The flat
hold paths of the two failing ports of 2.5 run the same way, through a port
buffer on the far side of the bank; their model paths were not reported. Of the 24 scan inputs of 3.4,
four had no port buffer of their own, because a buffer that timed placement
had put in stood alone on the net, and the steps after placement had moved
other port buffers up to 40 um off their pins (``scan_in[0]`` 33 um,
``scan_in[14]`` 40 um).

Trials
======

Each trial was laid out in a build folder of its own and timed with the
sign-off's parasitics (``signoff run ... -D build=... --only
parasitics,slack``), then its views were built and checked.

* T1: the port nets over a macro on M6 and M7.
* T2: T1, with every port buffer held and every port given a port buffer of
  its own, in front of any buffer that stood alone on its net.
* T3: T2, with such a lone buffer moved to the pin as the port buffer
  instead of a new one.
* T4: T1, with only the port buffers of the 49 ports over bank 4 held, and
  a lone buffer on such a net moved to the pin as the port buffer.

=====  ===============================  ==================  ==============================
Trial  Most optimistic model port       Placed utilization  Result
                                        3.4.1 / 2.5.1
=====  ===============================  ==================  ==============================
T1     +3.83 ps, ``scan_in[5]`` hold    as 3.4 and 2.5      fails: the only buffer of
       at TT (3.4.1); 2.5.1 within                          ``scan_in[5]`` stood 100 um
       the bound                                            from its pin
T2     +2.15 ps (3.4.1), +2.26 ps       72.04% / 71.60%     3.4.1 over the floorplan
       (2.5.1)                                              check's limit of 72%
T3     not measured                     72.06% / 71.39%     3.4.1 over the limit
T4     +2.44 ps (3.4.1), +2.28 ps       71.88% / 71.59%     released
       (2.5.1)
=====  ===============================  ==================  ==============================

With the port buffers held at the bank's edge, the 49 port nets over bank 4
are 46.6 to 50.0 um long in the released layouts.

Results
=======

The layout inputs of the releases are those of commit 9be3db4. The port
buffers of the 49 signal ports over bank 4 (24 ``scan_in``, 24
``scan_out`` and ``scan_en``) are held, 14 of them the buffer that stood
alone on the net in 3.4.1 and 16 in 2.5.1, and 50 port nets run on M6 and M7
(those and ``clk``). Releases 1.0 and 1.5 name neither setting, and their
DEF, netlist, database and GDS did not change.

The sign-offs, each with ``--record`` at commit 9be3db4, ended:

::

    SIGNOFF PASS pifo_341: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pifo_251: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    note: survivor 108 (control): pifo_bucket.sv:1098: 'floor_end > floor' stuck at 1,
          in the logic of u_bucket.floor_leave

==============================  ======================  ======================  ======================
Figure                          3.4, 2.5 (r34)          3.4.1, 2.5.1 (r36)      Specification
==============================  ======================  ======================  ======================
Setup slack, func, SS           +40.6, +57.4 ps         +38.3, +49.6 ps         >= 0
Setup slack, shift, SS          +689, +835 ps           +689, +822 ps           >= 0
Hold slack, FF (worst mode)     +11.9, +12.0 ps         +11.7, +11.5 ps         >= 0
Standard cells                  64,300, 62,935          64,573, 63,065          about 49,000
Standard-cell area              7,351.8, 7,240.8 um2    7,402.6, 7,258.1 um2    (reported)
Placed utilization              71.9, 71.6%             71.9, 71.6%             <= 72%
SLVT share                      13.68, 11.19%           14.73, 12.78%           <= 32%
Static drop, worst rail         1.52, 1.36%             1.52, 1.36%             <= 3%
Power, TT, workload             76.0, 67.9 mW           76.3, 67.7 mW           (reported)
View checks passed              43/47, 46/48            47/47, 48/48            all
Most optimistic model port      +3.74, +3.21 ps         +2.44, +2.28 ps         <= +3.0 ps
Hold at a top, FF               +15.4, +15.4 ps         +15.5, +15.8 ps         >= 0
Top buffers for that hold       28, 39                  28, 63                  (reported)
==============================  ======================  ======================  ======================

The own checks of each build passed: scan shift through every chain, the
four-state reset simulation on the RTL and three netlists, the cell audit,
the layout measurement, the refill-rate bench (0.977 refills a cycle in the
sparse case), the floorplan check and the spare reach of 2.5.1 (10.2 um,
20.6 um) and 3.4.1 (10.2 um, 20.5 um). The most optimistic model ports are
``scan_in[21]`` hold at TT (3.4.1) and ``desc_data[12]`` hold at FF (2.5.1).
Sixteen windows of 2.5.1 are tighter than those of 2.0 and are listed with
their amounts in the integration notes, section 14.1. The routed harnesses
at 13.152 um had no router marker and no pin clash. The working builds'
files:

=====================  ====================================================================
File                   sha256
=====================  ====================================================================
3.4.1 ``final.def``    ``fe6d96fdd2568a7faa41550d2cc1101a286856fc2202fcce37994ac05d7dd75d``
3.4.1 ``final.v``      ``0c97509241b427e6dd82c7416566cfe34b5ea005735e3161dbeb0fa2591de5d4``
3.4.1 ``8_final.odb``  ``e30d7a92d8c280d29f4ba62f27638c114ae8534e87c2114f9064d6f8f3554465``
3.4.1 ``final.gds``    ``c4698f07a1b2b3e890816db327279872abb0a436e6e9894b76b621c1a423dc15``
2.5.1 ``final.def``    ``6e232a1d51cc9bcfccb6b0e3b8a5019ab2d0d88a6127097e07f068493e719c42``
2.5.1 ``final.v``      ``eb536e9140ed615aaf2cf0940f21316c2b65e59a1f0409e0c73618a780ff9e58``
2.5.1 ``8_final.odb``  ``3c028042bb92c8c549ff92b23c0cae4fbf11623962f520751c1235f3b73d4fa5``
2.5.1 ``final.gds``    ``014aae913507f623f48902991d74a3bb3f4528cad71d39c50aea1892124c832a``
=====================  ====================================================================

``.ci/run`` on a clean clone of commit 071fe09 passed 21 of 21 steps in
638 s, with the release run r37 beside it.

What was not run
================

The release run from a clean checkout is run r37. The model paths of the
two failing ports of 2.5 were not reported, only their flat paths. Trial T3
was judged at placement alone, and no trial held the port buffers of the
other edges alone. The models' own treatment of a wire from the pin, as
driven from an ideal source, was not changed: the layout measures act on the
wire instead.
