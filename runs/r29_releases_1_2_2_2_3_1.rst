==============================================================================
r29 Layouts and sign-off of releases 1.2, 2.2 and 3.1
==============================================================================

Run r29 laid out the patched RTL of run r28 as release 1.2 (``make full``, the
outline, macro places and pins of 1.0), release 2.2 (``make compact``) and
release 3.1 (``make grade``), signed off each working build with ``--record``,
ran the own checks and built and checked the views. All stages ran at four
threads and the sign-off at eight jobs. A second clean checkout built 2.2 and
3.1 again at commit dffa9b3 and 1.2 at commit a703c10, which changes only the
settings of 1.2.

Scan chains and constraints
===========================

The stitch now puts the overflow ``clk`` flops on chain 23. Several layouts
of each release went by before the constraints held:

* With the ``clk`` flops behind the ``tclk`` flops, ``scan_out[23]`` came from
  a ``clk`` flop against its ``tclk`` budget (-557 ps at placement). The
  ``clk`` flops now lead the chain.
* A blanket false path from ``clk`` to ``tclk`` would have matched no path in
  1.0, and the sign-off's ``constrained`` check asked for a bound on each step
  between the domains::

      FAIL  constrained  fail crossings/func: clk to tclk: no bound on the paths to
            u_time.captured[6]$_DFF_P_/SI; tclk to clk: no bound on the paths to
            spare_d0_0_ff/SI

* With ``scan_in[23]`` still on ``tclk``, the shift-mode hold repair put
  five hold buffers (470 ps at SS) on it, past a bound of one core period::

      Startpoint: scan_in[23] (input port clocked by tclk)
      Endpoint: spare_d0_0_ff (rising edge-triggered flip-flop clocked by clk)
      992.5   data arrival time    981.3   data required time    -11.2 slack

  ``scan_in[23]`` is now timed on ``clk`` in both modes, and only the step
  from the last ``clk`` flop into the first ``tclk`` flop is bounded by one core
  period in functional mode. Release 1.0 keeps its constraints in
  ``constraints/1.0`` and gave the DEF and GDS of r25 again.

The view check took the scan ports' clocks of the shift models from the chain
order, and a row of the windows whose clock changed must now list both of its
windows. On the 2.2 views with the two ``scan_in[23]`` rows taken out of the
list of section 14.1 of the integration notes, the check failed with three
faults, ``scan_in[23]`` on ``clk``, release 2.0 on ``tclk`` among them.

Shift-mode hold repair of 1.2
=============================

The first sign-off of the final 1.2 layout missed setup by 1.8 ps::

    FAIL  slack  fail setup/func/SS: -0.001761 ns (at least 0),
          u_bucket.u_bank[0].u_bank.u_macro/rd_out[57] to
          u_bucket.u_bank[7].u_bank.u_macro/addr_in[7]

The routed ECO had reported +39.0 ps before its shift-mode hold repair, which
then put two hold buffers (36 and 89 ps at SS) on that walk path. As in the
1 GHz grade, the repair now holds the nets of functional paths within 100 ps
of setup (1,017 nets), and ``make full`` times the finished block again in
the functional mode (+39.0 ps). The second sign-off passed.

Results
=======

The figures of the final layouts are listed below. The flow's figures are its
own timer's, the rest the sign-off's.

==============================  ====================  ====================  ====================
Figure                          3.1                   2.2                   1.2
==============================  ====================  ====================  ====================
Flow setup / hold, finished     +27.8 / +12.6 ps      +62.6 / +10.3 ps      +39.0 / +11.9 ps
Sign-off setup, func / shift    +39.4 / +791 ps       +69.0 / +879 ps       +49.6 / +932 ps
Sign-off hold, func / shift     +11.9 / +11.9 ps      +9.8 / +9.8 ps        +11.6 / +11.6 ps
Standard-cell area              6,892.7 um2           6,842.2 um2           6,710.8 um2
Standard cells, SLVT            58,993, 6.97%         57,781, 5.90%         56,127, 8.63%
Scan chains                     293 to 294            293 to 294            291 to 292
Verdict                         SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
View checks                     43 of 47              44 of 48              46 of 48
==============================  ====================  ====================  ====================

The mutant draw of 2.2 left one survivor: a reset stuck at 0 in the old-tail
link registers of the bucket unit (``link_sent``), which no part of the bench
resets while an old-tail read is in flight. The draws of 3.1 and 1.2 caught
30 of 30. The view checks of 2.2 and 3.1 failed four checks each: their SS and
TT models read the hold of a few scan inputs up to 3.4 ps (2.2,
``scan_in[8]``) and 4.1 ps (3.1, ``scan_in[12]``) more optimistic than the
flat block, against the bound of 3.0 ps. That of 1.2 failed two: its SS
models read the setup of ``enq_cfg`` and ``enq_valid`` up to 34.8 ps more
pessimistic than the flat block, against the bound of 25.0 ps.

At a pitch of 13.152 um between two 2.2 blocks, the hold check at a top read
+15.6 ps at FF after 37 top buffers and +464.8 ps of setup at SS. The routed
harness had no router marker and no pin clash, +523.1 ps of setup and
+51.0 ps of hold with ideal clocks, and missed hold by 106.1 ps on the
top's default tree without repair.

The DEF, netlist, database and GDS of the second clean builds equal those of
the working builds:

::

    3.1  final.def    e92844dc6555932985b8a4b4fe223a10ba2ab0ae056787b91eeb3ba857e4aa2a
    3.1  final.v      4aef3f9808841ee4c885da682a10dd46313653955f6977658a6893a499a9ed4d
    3.1  8_final.odb  c8177a72e6d45c0b2afdea677d89da60d496a08a04289597fb1135aaa4026b47
    3.1  final.gds    4cb8359005017b4c0a2812a36ee68e7c410d89c9135e66d957e9e0a93f992840
    2.2  final.def    cf93bcdbb289148f2d63ff9374213daf0bc10b6a151fb31e2f90d29da25a132f
    2.2  final.v      3e88258c360d36c92e07139dea9437048c61b9eeae4361e65752a356894e0294
    2.2  8_final.odb  e34cdec8f740488d7508402f70b4b2a08f8b505ac16c166aff386c4645d34b80
    2.2  final.gds    5aeeaabc057d25d5f35ecc0d529cc0f4aab57ccf87bcd33b7cb15d7e3fb4c741
    1.2  final.def    73f8e2a2e3c255336c2e94685d98f2c69442165dc4b318257421b237a1a5dea1
    1.2  final.v      656fd17e6d697dac8e23ba2392d2122f0d12f0c0898d68afaae776c4fcfa41c8
    1.2  8_final.odb  b354855dfaabece364c633e2b2072fdf66fcdf31796b1525be74a94976ecd89c
    1.2  final.gds    161a36cfc567e3fdd7d726627b987a64d3aaeda24cad08a93cb0708c5abc7148

Not done
========

* A release run from a clean checkout was not made.
* The hold check and the routed harness ran on the 2.2 views alone.
* The survivor above has no part yet.
