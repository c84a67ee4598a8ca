==============================================================================
Runs of the pifo block
==============================================================================

Every run that decided something is listed below, with a record of its own.
Setup and hold are worst slacks at SS and FF with 5% OCV. The flow's figures
come from its own timer; sign-off figures come from the sign-off command on
the routed DEF with extracted parasitics, and are marked so. Figures on paths
through the memories rest on their typical-only views and are estimates.

====  =====================  ================  =========  ===  ========  ========  ===  ==========
Run   Design                 Stage reached     Setup WNS  TNS  Hold      Overflow  DRC  Cell area
====  =====================  ================  =========  ===  ========  ========  ===  ==========
r01   9ddcd07, 4 to 8 banks  synthesis         n/a        n/a  n/a       n/a       n/a  see record
r02   6 banks                placement (scr.)  +44.1 ps   0    -4.9 ps   2 tracks  n/a  5,898 um2
r03   5af9a11, 4 banks       GDS               +47.9 ps   0    +10.3 ps  0         0    12,225 um2
r03s  r03, sign-off          GDS               +65.2 ps   0    +3.8 ps   0         0    5,957 um2
r04   r03, whole sign-off    SIGNOFF PASS      +65.2 ps   0    +3.8 ps   0         0    5,957 um2
r05   own checks, bad input  checks fail       n/a        n/a  n/a       n/a       n/a  n/a
r06   5a3dde6, views         views checked     n/a        n/a  n/a       n/a       n/a  n/a
r07   5a3dde6, two builds    GDS, identical    +47.9 ps   0    +10.3 ps  0         0    12,225 um2
r08   c78293e, sign-off      SIGNOFF PASS      +63.1 ps   0    +7.2 ps   0         0    6,451 um2
r09   aee2023, mutants       bench             n/a        n/a  n/a       n/a       n/a  n/a
r10   4e3de4a, release run   SIGNOFF PASS      +64.0 ps   0    +2.5 ps   0         0    6,468 um2
r11   b1f9f6e, release       SIGNOFF PASS      +64.0 ps   0    +2.5 ps   0         0    6,468 um2
r12   b1f9f6e, 1.1 bench     bench, 2 fail     n/a        n/a  n/a       n/a       n/a  n/a
r13   r11 views, shift, FF   views checked     n/a        n/a  n/a       n/a       n/a  n/a
r14   4dd8df0, 1.1 ECO       sign-off fails    -40.3 ps   <0   +15.1 ps  n/a       0    n/a
r15   4b51ec4, 1.1 ECO       SIGNOFF PASS      +20.9 ps   0    +4.9 ps   0         0    6,644 um2
r16   1ba2729, release run   SIGNOFF PASS x2   +24.8 ps   0    +2.6 ps   0         0    6,643 um2
r17   c1c19a0, 1.1 ECO       SIGNOFF PASS      +18.3 ps   0    +6.7 ps   0         0    6,643 um2
r18   ba1c21a, two builds    DEF identical     n/a        n/a  n/a       n/a       n/a  n/a
r19   a454ab1, release run   SIGNOFF PASS x2   +18.3 ps   0    +6.7 ps   0         0    6,643 um2
r20   05ae02d, 2.0 trials    SIGNOFF PASS      +46.9 ps   0    +6.2 ps   0         0    6,614 um2
r21   6788d62, release run   SIGNOFF PASS x3   +46.9 ps   0    +6.2 ps   0         0    6,614 um2
r22   spare checks           checks fail, bad  n/a        n/a  n/a       n/a       n/a  n/a
r23   14444e3, trial ECO     --only, 7 PASS    +37.7 ps   0    +11.9 ps  0         0    6,787 um2
r24   bca96d3, 2.1 layout    SIGNOFF PASS      +37.7 ps   0    +11.9 ps  0         0    6,787 um2
r25   f49bb57, release run   SIGNOFF PASS x3   +37.7 ps   0    +11.9 ps  0         0    6,787 um2
r26   5303228, 3.0 grade     SIGNOFF PASS      +27.2 ps   0    +12.3 ps  0         0    6,826 um2
r27   a71ccb0, release run   SIGNOFF PASS x4   +27.2 ps   0    +12.3 ps  0         0    6,826 um2
r28   569fcda, RTL of 1.2    bench, 4 parts    n/a        n/a  n/a       n/a       n/a  n/a
r29   a703c10, 3.1 layout    SIGNOFF PASS      +39.4 ps   0    +11.9 ps  0         0    6,893 um2
r29   a703c10, 2.2 layout    SIGNOFF PASS      +69.0 ps   0    +9.8 ps   0         0    6,842 um2
r29   a703c10, 1.2 layout    SIGNOFF PASS      +49.6 ps   0    +11.6 ps  0         0    6,711 um2
r30   4a87645, release run   SIGNOFF PASS x4   +39.4 ps   0    +11.9 ps  0         0    6,893 um2
r31   dc57f13, 3.2 layout    SIGNOFF PASS      +35.6 ps   0    +9.4 ps   0         0    7,290 um2
r31   dc57f13, 2.3 layout    SIGNOFF PASS      +48.3 ps   0    +10.8 ps  0         0    7,237 um2
r31   0991a0d, 1.3 layout    SIGNOFF PASS      +33.4 ps   0    +12.8 ps  0         0    7,103 um2
r33   970c015, 3.3 layout    SIGNOFF PASS      +39.7 ps   0    +11.9 ps  0         0    7,311 um2
r33   970c015, 2.4 layout    SIGNOFF PASS      +39.8 ps   0    +4.2 ps   0         0    7,175 um2
r33   970c015, 1.4 layout    SIGNOFF PASS      +36.3 ps   0    +9.7 ps   0         0    6,981 um2
r34   8b70949, 3.4 layout    SIGNOFF PASS      +40.6 ps   0    +11.9 ps  0         0    7,352 um2
r34   8b70949, 2.5 layout    SIGNOFF PASS      +57.4 ps   0    +12.0 ps  0         0    7,241 um2
r34   8b70949, 1.5 layout    SIGNOFF PASS      +52.7 ps   0    +11.6 ps  0         0    7,132 um2
r35   235318b, release run   SIGNOFF PASS x4   +40.6 ps   0    +11.6 ps  0         0    see record
r36   9be3db4, 3.4.1 layout  SIGNOFF PASS      +38.3 ps   0    +11.7 ps  0         0    7,403 um2
r36   9be3db4, 2.5.1 layout  SIGNOFF PASS      +49.6 ps   0    +11.5 ps  0         0    7,258 um2
r37   071fe09, release run   PASS x3, partial  n/a        n/a  n/a       n/a       n/a  see record
====  =====================  ================  =========  ===  ========  ========  ===  ==========

The records:

* ``r01_first_synthesis.rst``: cell count by front-array depth, and the choice
  of four banks.
* ``r02_six_bank_scan.rst``: six banks do not fit the scan chains.
* ``r03_layout_four_banks.rst``: the whole flow at four banks, with the three
  fixes that the layout sign-off run called for.
* ``r04_signoff.rst``: the whole sign-off run on r03, SIGNOFF PASS, and the RTL
  freeze with its outline.
* ``r05_check_failures.rst``: each own check on a bad input, and the three
  checks that were strengthened when they missed one.
* ``r06_handoff.rst``: the hand-off views, their checks on bad inputs, and a
  two-instance harness.
* ``r07_repeatable.rst``: two clean builds give the same routed database.
* ``r08_refill_engine.rst``: the refill engine with two ahead words and early
  settle, its rates, and the whole sign-off on its layout.
* ``r09_mutants.rst``: the surviving mutants, their tests, and testbench
  finding T3.
* ``r10_release.rst``: runs r10 and r11, one ``make signoff`` each from a clean
  checkout, and release 1.0.
* ``r12_before_figures.rst``: the rates of release 1.0 in the bench runs
  ``+test=appends`` and ``+test=hot``.
* ``r13_views_shift_hold.rst``: shift-mode models, hold at FF at a chip top
  with a repaired tree, and the identity check of an ECO build's pins.
* ``r14_eco.rst``: the functional ECO of release 1.1, three layouts, its
  frozen figures and its sign-off.
* ``r15_eco_signoff.rst``: the fourth layout of the ECO, with repair at
  placement, the new flops spread over the clock leaves and the port fixes,
  its frozen figures and SIGNOFF PASS, with ``eco1_layout.png`` and
  ``eco1_cells.png``.
* ``r16_release_1_1.rst``: the release run of release 1.1 from a clean
  checkout of commit 1ba2729 (both configurations SIGNOFF PASS), the patch's
  dependence on the string hash that it found, and run r17, the ECO built
  again with the fixed seed.
* ``r18_mutants_repeat.rst``: tests that kill the four surviving mutants of
  the 1.1 draws, the view check of the boundary note's windows, and two clean
  builds of the ECO that give the same DEF, netlist and database.
* ``r19_release_1_1_1.rst``: the release run of release 1.1.1 from a clean
  checkout of commit a454ab1 (both configurations SIGNOFF PASS), and a second
  clean build with the same DEF, netlist, database and GDS, with
  ``eco111_layout.png`` and ``eco111_cells.png``.
* ``r20_compact_trials.rst``: the derivative of release 2.0, its floorplan
  trials A1 to A7 and B1 to B3 at placement and global route, the whole
  sign-off of trial A7, its views and model fix, a clean build and a rehearsal
  of the release run, with ``compact_trials.png`` and ``compact_layout.png``.
* ``r21_release_2_0.rst``: the release run of release 2.0 from a clean
  checkout of commit 6788d62 (``pifo``, ``pifo_eco1`` and ``pifo_compact``
  SIGNOFF PASS), a second clean build of 2.0 with the same DEF, netlist,
  database and GDS, and the routed harness on the 2.0 views.
* ``r22_spare_checks.rst``: the floorplan check of the spares and the reach
  measurement, each on the real layout and on bad inputs.
* ``r23_metal_eco_trial.rst``: the metal-only ECO stage, its checks on bad
  change lists, and one trial change of the grant logic on the routed 2.1
  layout with its equivalence and the sign-off of the trial configuration.
* ``r24_compact_2_1.rst``: release 2.1, the derivative with spare cells, its
  three plans at placement and global route, the routed ECO stage's marker and
  shift-mode hold steps, the whole sign-off with its record, the own checks,
  the views held to 2.0 and the hold check at a top, with
  ``compact21_layout.png`` (``make compact-pictures``).
* ``r25_release_2_1.rst``: the release run of release 2.1 from a clean
  checkout of commit f49bb57 (``pifo``, ``pifo_eco1`` and ``pifo_compact``
  SIGNOFF PASS), a second clean build of 2.1 with the same DEF, netlist,
  database and GDS, and the CI run with the reach of the spares.
* ``r26_grade_1g.rst``: release 3.0, the 1 GHz grade of the derivative, its
  trials at placement and global route, the two routed layouts, the whole
  sign-off with its record, the own checks, the views and the hold check at a
  top, with ``grade30_layout.png`` (``make grade-pictures``).
* ``r27_release_3_0.rst``: the release run of release 3.0 from a clean
  checkout of commit a71ccb0 (``pifo``, ``pifo_eco1``, ``pifo_compact`` and
  ``pifo_1g`` SIGNOFF PASS), a second clean build of 3.0 with the same DEF,
  netlist, database and GDS, and the CI run with the grade.
* ``r28_rtl_mend.rst``: three faults of the RTL of 1.0 to 3.0, their causes,
  the patch that mends them, the window beside the front array, and the bench
  parts ``relist``, ``reach``, ``pairs`` and ``evictions`` before and after.
* ``r29_releases_1_2_2_2_3_1.rst``: releases 1.2, 2.2 and 3.1 laid out and
  signed off, the mixed scan chain 23 and its constraints, the own checks,
  the views, the hold check and routed harness of 2.2, and two clean builds
  of each. Its picture of 3.1 was replaced by that of 3.2 (run r31).
* ``r30_release_run_1_2_2_2_3_1.rst``: CI's floorplan check of 1.2 in its
  frozen outline, ``.ci/run`` on a clean clone, the release run of 1.2, 2.2
  and 3.1 with the same files as r29, the hold check at a top and routed
  harness of 1.2 and 3.1, three hot lists as a probe
  (``r30_three_hot_lists.patch``) and the mutant survivor of 2.2.
* ``r31_releases_1_3_2_3_3_2.rst``: the window's faults of 1.2 and of its
  review, the designs tried, the patch of 1.3 with a bench part for each
  fault, releases 1.3, 2.3 and 3.2 laid out and signed off with
  ``--record``, their own checks, views, hold checks and routed harnesses,
  and two clean builds of each. Its picture of 3.2 was replaced by that of
  3.3 (run r33).
* ``r33_releases_1_4_2_4_3_3.rst``: the window's faults of 1.3, the designs
  tried, the patch of 1.4 with a bench part for each fault and two for cases
  of its review, releases 1.4, 2.4 and 3.3 laid out and signed off with
  ``--record``, their own checks, views, hold checks and routed harnesses,
  CI on a clean clone, and two clean builds of each. Its picture of 3.3 was
  replaced by that of 3.4 (run r34).
* ``r34_releases_1_5_2_5_3_4.rst``: the window's faults of 1.4, the three
  guards tried and the two reviews, the patch of 1.5 with a bench part for
  each fault, one for a review's case and a sweep for a surviving mutant,
  releases 1.5, 2.5 and 3.4 laid out and signed off with ``--record``, their
  own checks, views, hold checks and routed harnesses, probes of the unlink
  hold and of the refill burst at ``FRONT_BANKS`` = 8, CI on a clean clone,
  and two clean builds of each. Its picture of 3.4 was replaced by that of
  3.4.1 (run r36).
* ``r35_release_1_5_2_5_3_4.rst``: the release run of 1.0, 1.5, 2.5 and 3.4
  from a clean checkout of commit 235318b (four configurations SIGNOFF PASS,
  the same files as the working builds).
* ``r36_releases_2_5_1_3_4_1.rst``: the hold error of the timing models of
  2.5 and 3.4 at scan inputs traced, four layout trials, releases 2.5.1 and
  3.4.1 laid out and signed off with ``--record``, their own checks, views,
  hold checks and routed harnesses, and CI on a clean clone, with
  ``grade341_layout.png`` (the routed layout of 3.4.1, ``final.png`` of
  ``make grade``).
* ``r37_release_run_2_5_1_3_4_1.rst``: the release run from a clean checkout
  of commit 071fe09, which had not reached the sign-off of 3.4.1 when the
  work landed, and a clean build of 3.4.1 (the same files as the working
  builds).

``signoff.csv`` holds the figures that the sign-off run on the layout of
commit ee6c100 recorded with ``--record`` for ``pifo`` (release 1.0), and
those that run r17 recorded for ``pifo_eco1`` (release 1.1) on the layout of
commit c1c19a0, which replaced the rows that run r15 had recorded and against
which the release runs r16 and r19 passed, and those that the sign-off of
trial A7 in run r20 recorded for ``pifo_compact`` (release 2.0), against which
the release run r21 passed. The rows of ``pifo_compact`` now hold the figures
that the sign-off of release 2.1 recorded in run r24, and those of 2.0 stand
in the release notes, section 7.5. The rows of ``pifo_1g`` hold the figures
that the sign-off of the 1 GHz grade recorded in run r26, and those of
``pifo_13``, ``pifo_23`` and ``pifo_32`` the figures that the sign-offs of
releases 1.3, 2.3 and 3.2 recorded in run r31, and those of ``pifo_14``,
``pifo_24`` and ``pifo_33`` the figures that the sign-offs of releases 1.4,
2.4 and 3.3 recorded in run r33, and those of ``pifo_15``, ``pifo_25`` and
``pifo_34`` the figures that the sign-offs of releases 1.5, 2.5 and 3.4
recorded in run r34, and those of ``pifo_251`` and ``pifo_341`` the figures
that the sign-offs of releases 2.5.1 and 3.4.1 recorded in run r36. Later
sign-off runs are compared against them. Run r10
reproduced the layout of release 1.0.

The cell area of r03 counts taps and fill-free standard cells as the flow
reports them; r03s is the sign-off command's cell area without taps. The
figures of r20 are the sign-off's for trial A7, the working build of 2.0.

The pictures ``layout.png``, ``congestion.png`` and ``clock_tree.png`` are made by
``make pictures`` from the build of run r10; ``eco1_layout.png`` and
``eco1_cells.png`` are made by ``make eco-pictures`` from the build of run r15,
and ``eco111_layout.png`` and ``eco111_cells.png`` from the working build of
run r17, whose DEF and database equal those of release 1.1.1 (run r19).
``compact_trials.png`` shows the placements and congestion maps of trials A5
and B3 of run r20, from their working builds, and ``compact_layout.png`` the
routed layout of trial A7, made by ``make pictures`` in ``build/compact``, whose
DEF equals that of release 2.0 (run r21).
