==============================================================================
r22 Spare checks on the grid and channel islands
==============================================================================

Release 2.1 places spare cells in the base layers of the compact derivative.
The first island scheme missed the reach of every kind, so the placement step
was changed. Gate islands now stand on a grid of about 10.26 um and flop
islands (a tie-low cell and one flop) on a grid of about 21.6 um, each at the
free place nearest to its grid centre within half a step. Every channel holds
four gate islands and two flop islands on its middle line. An island is cut
into rows of at most 2.0 um. Two checks cover the spares, and both were
brought to the new scheme.

The floorplan check (``scripts/check_floorplan.py``) checks, for a build
whose settings name spare kinds:

* the kinds of each island by its type (``g`` and ``c`` hold the tie and every
  gate kind, ``f`` and ``d`` the tie and the flop) and their masters,
* every grid island within half a step of the wanted corner of its grid
  place, in the core, clear of every macro by ``spare_clearance`` and out of
  the channels,
* every channel island inside its channel, within 1 um in x and one row in y
  of its wanted corner, and clear of every macro,
* the rows of each island, which must be the greedy cut of its kinds at
  ``spare_row_width``, consecutive, starting at one x and abutting,
* the FIXED status, dont_touch from ``reports/4_place_spares.rpt``, the tie
  nets, the open outputs and the clock, scan enable and chain of every flop.

The grid is computed as the placement step computes it, in database units.
A grid place without an island is counted. It fails only when its centre lies
in the core and more than one clearance outside every macro keep-out and
channel, because an island of 2 um fits there without a search. The check no
longer reads ``spare_origin``, ``spare_flop_step`` and
``spare_channel_width``. The reach measurement (``scripts/spare_reach.py``)
reads the new island names and is otherwise unchanged.

Both were run from the working tree of commit 7e0afc8 with the spare changes
of release 2.1, on ``build/compact`` as placed at 18:40 and routed at 18:45,
and on bad copies of its files in ``build/spare_checks``. Nothing in
``build/compact`` was changed. The scripts were run directly, so that make
rebuilt nothing, for example::

    python3 scripts/check_floorplan.py --build build/compact --settings flow/settings_compact.tcl
    python3 scripts/check_floorplan.py --build build/compact --settings flow/settings_compact.tcl \
        --def build/spare_checks/bad/grid_far.def

On the placed DEF the spare lines of the floorplan check read::

    PASS  spare cells              173 islands (118 g 31 f 16 c 8 d), 1820 cells, 39 flops
    PASS  spare grid g             118 islands on 18 x 11 at 9.696 x 9.769 um, 80 places left out at macros and channels
    PASS  spare grid f             31 islands on 9 x 5 at 19.392 x 21.492 um, 14 places left out at macros and channels
    PASS  spare channels           24 islands in 4 channels, within 1.0 um and one row of their places
    PASS  spare rows               every island abutted in rows of at most 2.000 um, kinds in the order of the settings

1. Results
==========

Each input in the table below was checked once. The cases move or change the
islands g04_05, g04_04, g02_04, f02_02, c1_0 and d1_0 of the placed DEF. An
override file holds only the settings that it changes and is read after
``flow/settings_compact.tcl``.

=========  ======================================================  =================  ================================
Check      Input                                                   Expected           Result
=========  ======================================================  =================  ================================
floorplan  ``placed.def`` of ``build/compact``                     all pass           all 34 checks pass
floorplan  ``final.def`` of ``build/compact``                      spare checks pass  spare checks pass (note 1)
floorplan  ``placed.def`` of ``build/pifo``, no spare kinds        as before          same output as at 7e0afc8
floorplan  a kind whose master no LEF holds                        spare kinds        FAIL
floorplan  ``spare_g04_05_nand_a`` as the RVT NAND2xp5             spare cells        FAIL
floorplan  an ``inv_s`` added to flop island f02_02                spare cells        FAIL, and rows, dont_touch, ties
floorplan  island g04_05 moved 5.4 um east (half a step 4.85 um)   spare grid g       FAIL
floorplan  island g04_04 one row lower, into a macro keep-out      spare grid g       FAIL
floorplan  island g02_04 six rows lower, into channel 0            spare grid g       FAIL
floorplan  island g04_05 removed with its tie net                  spare grid g       FAIL, and dont_touch
floorplan  ``spare_pitch`` of 9.0 um                               spare grid g       FAIL, 146 faults
floorplan  island f02_02 moved 9.666 um east (half a step 9.696)   pass               all pass
floorplan  island f02_02 moved 9.720 um east                       spare grid f       FAIL
floorplan  island c1_0 one row higher                              pass               all pass
floorplan  island c1_0 two rows higher                             spare channels     FAIL
floorplan  island d1_0 moved 1.026 um east                         spare channels     FAIL
floorplan  ``spare_channel_flop_places`` of 0.25 0.5 0.75          spare channels     FAIL, d0_2 to d3_2 missing
floorplan  ``spare_g04_05_tie_hi`` moved 0.216 um east             spare rows         FAIL
floorplan  ``nand_a`` and ``nand_b`` of g04_05 exchanged           spare rows         FAIL
floorplan  upper row of g04_05 moved one site east                 spare rows         FAIL
floorplan  upper row of g04_05 moved one row up                    spare rows         FAIL
floorplan  ``spare_row_width`` of 1.5 um                           spare rows         FAIL, 173 islands
floorplan  ``spare_g04_05_aoi`` PLACED, not FIXED                  spares fixed       FAIL
floorplan  report, ``spare_g04_05_nand_a`` not dont_touch          spare dont_touch   FAIL
floorplan  report, ``spare_d1_0_ff`` dont_touch                    spare dont_touch   FAIL
floorplan  report, net ``spare_g04_05_tie`` not dont_touch         spare dont_touch   FAIL
floorplan  report with an unreadable line                          spare dont_touch   FAIL
floorplan  no report                                               spare dont_touch   FAIL
floorplan  B of ``spare_g04_05_nand_a`` on the g04_06 tie          spare ties         FAIL (both nets)
floorplan  Y of ``spare_g04_05_inv_s`` on a logic net              spare outputs      FAIL
floorplan  CLK of ``spare_d1_0_ff`` on ``tclk``                    spare flop clock   FAIL, and chain clocks
floorplan  SE of ``spare_d1_0_ff`` on ``test_mode``                spare flop enable  FAIL
floorplan  chain file without ``spare_d1_0_ff``                    spare flop chains  FAIL, and chain file
floorplan  settings without ``spare_row_width``                    spare settings     FAIL
floorplan  ``spare_channel_places`` with a word                    spare settings     FAIL
floorplan  DEF cut inside its COMPONENTS section                   FAIL               FAIL, 6 checks
floorplan  ``placed.def`` of ``build/compact_a7``, without spares  spare cells        FAIL, and chain file
reach      ``placed.def`` and ``final.def`` of ``build/compact``   PASS               PASS, 13 of 13 kinds
reach      limits of 9.9 and 20.0 um                               FAIL               FAIL, 13 of 13 kinds
reach      every ``xor`` spare removed                             FAIL, no spare     FAIL
reach      a kind with no spare in the settings                    FAIL, no spare     FAIL
reach      ``spare_g04_05_nand_a`` as the RVT NAND2xp5             FAIL               FAIL
reach      island g04_05 removed                                   (measured)         PASS, reach unchanged
reach      DEF cut inside its COMPONENTS section                   FAIL               FAIL
reach      no DEF                                                  FAIL               FAIL
reach      settings without spares                                 FAIL               FAIL
=========  ======================================================  =================  ================================

Note 1: on the routed DEF the placed utilization and placeable density fail
(93.9% and 105.3%), because fill and decap cells count there. The check is
meant for the placed DEF. The spare checks passed, with the spare flops up to
5 clock-tree buffers from ``clk``.

In ``build/compact`` every grid place left out (80 of 198 gate places and 14
of 45 flop places) has its centre on a macro or in a channel.

2. Reach
========

The new scheme meets both limits. The table below gives the largest Manhattan
distance from a logic cell to the nearest spare of each kind, between cell
centres, on the placed DEF (54,465 logic cells) and the routed DEF (55,452).
The first scheme, with 98 islands and 30 flops, read 13.12 to 14.61 um for the
gate kinds and 27.81 um for the flop on its routed DEF.

========  =====  ==========  =========  =========
Kind      Count  placed.def  final.def  Limit
========  =====  ==========  =========  =========
nand_a    134    10.12 um    10.15 um   12.0 um
nand_b    134    10.10 um    10.10 um   12.0 um
nor_a     134    10.15 um    10.15 um   12.0 um
nor_b     134    10.21 um    10.15 um   12.0 um
inv_s     134    10.34 um    10.39 um   12.0 um
inv_l     134    10.12 um    10.18 um   12.0 um
buf_s     134    10.21 um    10.21 um   12.0 um
buf_l     134    10.07 um    10.10 um   12.0 um
aoi       134    10.18 um    10.21 um   12.0 um
oai       134    10.21 um    10.04 um   12.0 um
xor       134    10.12 um    10.07 um   12.0 um
tie_hi    134    9.99 um     9.99 um    12.0 um
ff        39     20.68 um    20.49 um   24.0 um
========  =====  ==========  =========  =========

The counts include the 16 channel islands and the 8 channel flops.

3. Not run
==========

``make compact-checks`` and ``make layout-check BUILD=build/compact`` were
not run, since either could have rebuilt stages in ``build/compact``. Their
recipes run the same scripts on the build's own files. The window of a grid
place that is left out is judged from its centre alone, so a place left out
beside a keep-out with open core elsewhere in its window is not caught. The
orientation of the spare cells in their rows is not checked.
