==============================================================================
Kirkjufell-PIFO release notes
==============================================================================

Release 1.0 of the ``pifo`` block is commit b1f9f6e. It holds the RTL with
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

Nothing stands in ``signoff/pending``. The known limitations are listed below
with their figures and causes, as the specification gives them (section 19).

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
5. Release 1.1, not released
------------------------------------------------------------------------------

Release 1.1 is a functional ECO on the routed database of release 1.0, made to
close the two rate misses of section 4, which run r12 measured again on the RTL
of release 1.0 with the bench runs of specification sections 18.13 and 18.14.
Its RTL and test changes are the patch ``eco/pifo_1.1.patch``, and ``make eco``
builds it (``eco/README.rst``). It is not released, because its whole sign-off
(run r14, on commit 4dd8df0) did not pass. The sign-off configuration is
``signoff/pifo_eco1.toml``, with the locked limits and the layout of 1.0 frozen
in its ports, pins, pin order and outline.

The change writes an old-tail link from the returning tail read and frees the
link slot in the same cycle, lets a refill read take a word written to its cell
in that cycle, and adds a quick list to the refill engine, which reads a list
that becomes occupied below the engine's words without a reload
(specification, sections 4.4 and 8.7). It adds 89 flops (section 18.9). The
design review of the change is section 5 of the design review.

The figures of run r14 are listed below.

==============================  ===================  ======================
Figure                          Specification        Run r14
==============================  ===================  ======================
Appends enqueue / grant         <= 1.5 cycles        1.5000 / 1.5000
Hot bucket enqueue / grant      <= 1.5 cycles        1.0909 / 1.3986
Workload enqueue / grant        <= 1.5 cycles        1.0306 / 1.3345
Sparse enqueue / grant          <= 1.5 cycles        1.2295 / 1.5000
Setup slack, func, SS           >= 0                 -40.3 ps (fail)
Clock slew, TT                  <= 60 ps             65.9 ps (fail)
Port buffers                    every port           3 ports without (fail)
Equivalence, final netlist      proved               proved
Frozen ports, pins, outline     kept                 kept
Own checks of the netlist       pass                 scan, reset and cell
                                                     audit pass
Cells added / removed           (reported)           12,879 / 12,286
==============================  ===================  ======================

Closed in the RTL of 1.1, and shown by its bench runs: the append rate and the
hot-bucket rate. Open: the setup miss of the incremental layout and three ports
without a buffer (``signoff/pending``, run r14), and therefore the release
itself. The hand-off views of 1.1 were not built. The view scripts now write
shift-mode models and hold a 1.1 build's pins, LEF and pin order to those of
1.0, and the harness times hold at FF with the top's tree built and repaired
(run r13, on the views of release 1.0).
