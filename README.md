# Kirkjufell-PIFO

Kirkjufell-PIFO is the push-in first-out packet scheduler of one 400G egress
port of a 51.2 Tb/s switch traffic manager. It takes enqueues of a packet
handle, a rank and an eligible time, keeps the lowest ranks exactly sorted in
a front array of flops and the rest in 512 rank-ordered bucket FIFOs in eight
SRAM banks, advertises its two lowest-rank eligible elements to the port's
transmit scheduler and sends each granted handle to the buffer manager. It is
one flat block (`pifo`) on ASAP7 under the yield-approved cell list, with ten
SRAM macros, closed at 893 MHz and as a 1 GHz speed grade.

![Routed layout of release 3.4.1, the 1 GHz grade](runs/grade341_layout.png)

Three releases are offered, each with the RTL of release 1.1.1 and the patches
`fix/pifo_1.2.patch` to `fix/pifo_1.5.patch`, which mend three faults of
every earlier release and thirteen of the window that the first patch added
(release notes, sections 11 to 15):

| Release | For a chip that | Footprint | Clock |
|---|---|---|---|
| 3.4.1 | clocks the block at 1 GHz in the compact footprint | outline, pins and LEF abstract of 2.0, spares of 2.1 | 1 GHz |
| 2.5.1 | places the block in the compact footprint at 893 MHz | as 3.4.1 | 893 MHz |
| 1.5 | keeps the outline and pins of 1.0 | outline, macro places and pins of 1.0 | 893 MHz |

The working builds of the three gave SIGNOFF PASS for `pifo_341` and
`pifo_251` (run r36) and `pifo_15` (run r34). A `make signoff` from a clean
checkout of commit 071fe09 (run r37) gave SIGNOFF PASS for 1.0, 1.5 and 2.5.1
and the same DEF, netlist, database and GDS for all four; it had not
reached the sign-off of 3.4.1 when the work landed. Releases 2.5.1
and 3.4.1 hold the RTL of 2.5 and 3.4 and replace their layouts and views:
the port buffers of the ports over bank 4 stand at the bank's far edge,
fixed there, and their nets run on M6 and M7, so that the timing models read
every port within the bounds of the view check (release notes, section 15).
Releases 2.5 and 3.4 (commit 235318b) are no longer offered, because their
models read the hold of some scan inputs up to 3.74 ps more optimistic than
the block, against the bound of 3.0 ps. Releases 1.4, 2.4 and 3.3 (commit
72c5c97) are no longer offered, because an unlink of their window could
switch to the other mark and lose elements, and an eviction beside a window
read or walk could send equal ranks out of arrival order. Releases 1.3, 2.3
and 3.2 carry three more faults of the window, releases 1.2, 2.2 and 3.1
eight more, and releases 1.0 to 3.0 three faults of the refill engine
besides. Their release commits are named in the release notes, sections 1
to 14.

## Targets and results

The table gives each target of the specification with the figure measured in
each release and the run that measured it. Runs are described in `runs/`. The
figures of the three releases come from their sign-offs in runs r36 (3.4.1
and 2.5.1) and r34 (1.5), recorded in `runs/signoff.csv`, and from the
project's own checks of the same builds.

| Target | Specification | Release 3.4.1 (r36) | Release 2.5.1 (r36) | Release 1.5 (r34) |
|---|---|---|---|---|
| Die area | at most 20,000 um2 for 2.5.1 and 3.4.1 | 19,991.6 um2, as 2.5.1 | 19,991.6 um2, 178.848 x 111.78 um, 1.6000 | 23,097.6 um2, as 1.0 |
| Utilization of the core | (reported) | 72.8% | 72.0% | 61.6% |
| Standard-cell area | (reported) | 7,402.6 um2 | 7,258.1 um2 | 7,132.2 um2 |
| Clock (clk) | 893 MHz, 1 GHz (3.4.1) | 1 GHz | 893 MHz | 893 MHz |
| Setup slack at SS with OCV, func / shift | >= 0 | +38.3 ps / +689 ps | +49.6 ps / +822 ps | +52.7 ps / +841 ps |
| Hold slack at FF, func / shift | >= 0 | +11.7 ps / +11.7 ps | +11.5 ps / +11.5 ps | +11.6 ps / +11.6 ps |
| Enqueue / grant interval, appends behind old tails | at most 1.5 cycles each | 1.5000 / 1.5000 | 1.5000 / 1.5000 | 1.5000 / 1.5000 |
| Enqueue / grant interval, hot bucket in a sparse backlog | at most 1.5 cycles each | 1.0909 / 1.3986 | 1.0909 / 1.3986 | 1.0909 / 1.3986 |
| Enqueue / grant interval, two hot lists (241, 242 / 241, 301) | at most 1.5 cycles each | 1.0121 / 1.3491, 1.0160 / 1.3482 | 1.0147 / 1.3486, 1.0137 / 1.3559 | 1.0147 / 1.3486, 1.0137 / 1.3559 |
| Enqueue / grant interval, hot-spot workload | at most 1.5 cycles each | 1.0235 / 1.3345 | 1.0306 / 1.3345 | 1.0306 / 1.3345 |
| Enqueue / grant interval, sparse backlog | at most 1.5 cycles each | 1.2295 / 1.5000 | 1.2295 / 1.5000 | 1.2295 / 1.5000 |
| Refill rate, one-element buckets in separate words | at least 0.667 a cycle | 0.977 (`make grade-checks`) | 0.977 (`make compact-checks`) | 0.977 (`make full-checks`) |
| Refill bursts of 23 across table words | 24 entries read at most 26 cycles after the write | 26 cycles (`test=switch`); a sweep claim on a refill read's bank costs a cycle (58, or 60 in 7 of 600 bursts, at `FRONT_BANKS` = 8, r34) | 26 cycles | 26 cycles |
| Eligible bucket elements behind a front array that holds none eligible | advertised | 61 cycles after the handshake (`test=reach`) | 61 cycles | 61 cycles |
| The same behind 1 and 40 elements not yet eligible in lower buckets | advertised | 61 and 91 cycles (`test=pass`) | 61 and 89 cycles | 61 and 89 cycles |
| The same behind older elements of their own bucket that are not yet eligible | advertised | 32, 68 and 64 cycles (`test=pass_same`), 119 behind 40 | 32, 66 and 64 cycles, 119 behind 40 | 32, 66 and 64 cycles, 119 behind 40 |
| Eligible enqueue below a bucket whose eligible element stands behind one not yet eligible | advertised | 25 cycles (`test=pass_below_stop`) | 25 cycles | 25 cycles |
| Eligible enqueue of low rank while the window is in use | advertised within 6 cycles | 4 cycles, one eviction (`test=give_way`), 4 while the window walks (`test=walk_enqueue`) | 4 cycles, 4 while it walks | 4 cycles, 4 while it walks |
| Equal ranks that meet a settled head read, a window move or an eviction | in arrival order | 0 of 32 races (`test=relist`); `tie`, `evict_tie` and `evict_race` pass | as 3.4.1 | as 3.4.1 |
| Grant to handle out | at most 3 cycles | 2 cycles | 2 cycles | 2 cycles |
| Enqueue to advertisement | at most 6 cycles | 4 cycles | 4 cycles | 4 cycles |
| Clock slew at TT | at most 60 ps | 22.8 ps | 28.7 ps | 29.9 ps |
| Static drop, worst rail | at most 3% per rail | 1.52% (10.6 mV) | 1.36% (9.5 mV) | 1.66% (11.6 mV) |
| Power, TT, workload | (reported) | 76.3 mW, 1.402 mW of it leakage (estimate) | 67.7 mW, 1.375 mW of it leakage (estimate) | 68.0 mW, 1.365 mW of it leakage (estimate) |
| Cells | about 49,000 | 64,573 standard cells, 1,812 of them spares | 63,065 standard cells, 1,812 of them spares | 61,370 standard cells |
| Spare reach, gates / flops | at most 11 um / 24 um (2.5.1 and 3.4.1, specification 21.2) | 10.2 um / 20.5 um (`make grade-checks`) | 10.2 um / 20.6 um (`make compact-checks`) | no spares |
| SLVT share | at most 32% | 14.73% | 12.78% | 11.74% |
| Excluded cells | none | none | none | none |
| Scan chains | at most 300 flops | 297 to 298, as 2.5.1 | 297 to 298, chain 23 with 279 clk and 18 tclk flops | 296 to 297, chain 23 with 278 clk and 18 tclk flops |
| Outline | the area goal (2.5.1), the outline of 2.5.1 (3.4.1), as 1.0 (1.5) | as 2.5.1 | 1.6:1, the outline of 2.0, frozen; the netlist starts at 65.7% of the core fixed at 63% for 2.0 (floorplan check) | as 1.0, frozen; the netlist starts at 56.6% of the core fixed at 52% for 1.0 (floorplan check) |
| Ports, pins, pin order | as 2.0 (2.5.1 and 3.4.1), as 1.0 (1.5) | LEF abstract and pin order of the compact footprint byte for byte (view check) | as 3.4.1 | ports, pins and pin order of 1.0 (sign-off `frozen`, view check) |
| Timing models against the flat block | at most 3 ps more and 25 ps less slack at each port (view check, integration notes 3.3) | +2.44 ps / -3.04 ps, 47 of 47 view checks | +2.28 ps / -3.15 ps, 48 of 48 | 48 of 48 (r34) |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, lines / branches | at least 90% | 99.9% / 99.2% | 99.9% / 99.2% | 99.9% / 99.2% |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Final netlist against the RTL | equivalent | equivalent (patched RTL) | equivalent (patched RTL) | equivalent (patched RTL) |
| Two clean builds | the same files | DEF, netlist, database and GDS identical (r36 and a clean clone in r37) | identical (r36, the release run r37) | identical (r34, r35, r37) |

Figures on paths through the memories rest on their typical-only views and are
estimates. The commit of each run is given in its record. The block is one
level, so flat timing across a hierarchy does not apply. The 26 cycles of the
burst row are the design's own figure, which the specification states in
section 18.15 with the cycle that a sweep claim on the bank of a refill read
costs.

## Status

Closed in releases 3.4.1, 2.5.1 and 1.5:

- Each gave SIGNOFF PASS on its working build with its own checks (run r36
  for 3.4.1 and 2.5.1, run r34 for 1.5). None stands in `signoff/pending`.
- The view checks pass all 47, 48 and 48 checks. The timing models of 3.4.1
  and 2.5.1 read at most 2.44 ps and 2.28 ps more slack than the flat block
  at any port, against the bound of 3.0 ps, because the port buffers of the
  ports over bank 4 stand at the bank's edge and their nets run on M6 and M7
  (integration notes, section 3.3; run r36).
- The hold check at a top and the routed harness passed on the views of all
  three (runs r36 and r34).
- An unlink of a granted window element keeps the mark that it started with,
  and no entry is evicted in the cycle of a window read's issue, nor an
  eligible one during a walk, so the two faults of the window of 1.4 are
  mended at their causes, each with a bench part that fails on the RTL of
  1.4 and passes now (run r34). Two reviews of the change found six faults,
  of which the four in the change or its text are mended (design review,
  section 11).
- The required rate holds in every pattern of the specification, two hot
  lists below the refill engine included.
- The survivor of the mutant draws, 108 (`floor_end > floor` stuck at 1 in
  `floor_leave`), changes no output: a walk starts only on the engine's own
  choice, so the floor never stands above the end of the active word (run
  r33, where it was drawn as 106). Mutant 101 of the first draw of 1.5
  (`window_start_quiet` stuck at 1) survived until `evict_race` gained a
  sweep that fails on it (run r34). The draws met the limits of 26 of 30 and
  14 of 20.

Open:

- An eligible enqueue of the lowest rank into a full array that meets a
  window read's issue cycle, or the cycles while the read is out, goes to
  its bucket and reaches slot 0 after 23 cycles instead of 4. Release 1.4 had
  the cycles while the read is out, and the mend of 1.5 adds the issue cycle
  (interface document, section 8; specification, section 19).
- A floor reset clears the soonest eligible time while marks stand, so after
  the time has been invalid the window may not give way to an older element
  of a marked element's rank, which the interface document allows. A review
  showed it after a timer reset (specification, section 19). It is present
  since 1.4 and was not mended.
- An element taken from behind elements of its bucket that are not yet
  eligible leaves ahead of them. With `SHIFT` at 0 an element can thus leave
  ahead of an older one of its rank that was not yet eligible when it was
  passed, which the interface document allows (section 6).
- Each grant of an element that the window took from behind others holds the
  refill engine and the pointer stage for 6 to 8 cycles, up to 12 for two
  grants in a row, while the element is unlinked (specification, section 19).
- With `SHIFT` above 0, an array entry evicted while the window is in use
  can fall behind a window element of its own bucket with a higher rank,
  which the tie flag of the window does not catch (specification, section 4.5).
- Releases 2.5.1 and 3.4.1 keep the outline of 2.0, fixed from the netlist of
  2.0 at 63% starting utilization. Their netlists start at 65.7% and 65.8%
  of that core and are placed at 71.6% (2.5.1) and 71.9% (3.4.1), within the
  limit of 72%, with the placer's target density raised from 0.66 to 0.68;
  after the tree and the repairs the sign-off measures 72.0% and 72.8%. Release 1.5
  starts at 56.6% of the core of 1.0, fixed at 52%, and is placed at 60.8%.
  The floorplan check holds each die to its frozen outline and states these
  figures.
- A second list that becomes occupied while the quick list still holds an
  element not read in that cycle still costs a reload. Three hot lists below
  the engine gave one grant every 1.351 to 1.368 cycles in a probe that is
  not a part of the bench (run r30); four or more were not run.
- Sixteen port windows of 2.5.1 are tighter than those of 2.0, among them
  the advertisement and the descriptors, valid 88.7 ps and 78.9 ps later
  (integration notes, section 14.1); each holds the budget of the
  specification.
- `burst` and `switch` fail at `FRONT_BANKS` = 8, whose array their bounds do
  not fit; they are not sign-off runs at that size (specification, section
  18.15).
- The placed cell count is above the estimate of 49,000.
- Parity detects a single flipped bit but corrects nothing.
- The approved list keeps the five-input NAND and NOR, which the requirements
  do not bar (specification, section 14).
- On the worst paths of the compact footprint, a metal-only fix of one gate
  level closes only with a light load, and the metal-only ECO stage ran on
  release 2.1 alone (specification, sections 21.2 and 22.7). The timer domain
  has no spare flop, and the reset check does not observe the spare flops.
- The shift-mode hold repair of the routed ECO holds only the functional
  paths within 100 ps of setup, and the functional timing of the finished
  block, which `make compact` and `make grade` run, stands behind it.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on the
RTL of 1.0 and on the patched RTL, and takes releases 1.0, 1.5, 2.5.1 and
3.4.1 through global placement, which stops on unmatched constraints,
unconstrained endpoints and cells off the approved list. Each placed design
then goes through the floorplan and scan check, the equivalence with the RTL
and the sign-off command's early check, and those of 2.5.1 and 3.4.1 through
the reach of their spares. CI runs `make ci` from `.ci/run` on a clean checkout with an
empty `HOME`, against an aim of 20 minutes (times in the release notes,
section 10.3).

`make final` builds the routed database, DEF, netlist and GDS of release 1.0,
the base of the others, from the committed files.

`make signoff` rebuilds everything and runs the whole sign-off, the project's
own checks (`make checks`: scan shift through every chain, the four-state
reset simulation on the RTL and three netlists, the cell-list audit, the
layout measurement and the refill-rate bench) and the hand-off views
(`make handoff`) of release 1.0. It then does the same for 1.5
(`make full-signoff`), 2.5.1 (`make compact-signoff`) and 3.4.1
(`make grade-signoff`), in that order.

`make full`, `make compact` and `make grade` build releases 1.5, 2.5.1 and
3.4.1 from synthesis in `build/full`, `build/compact` and `build/compact_1g`, and
prove each final netlist equal to the synthesized one. `make grade` also
times the finished block again in the functional mode. The patched sources
are built in `build/fix/src` by `make fix-sources`.

`make handoff-hold BUILD=build/compact HOLD_GAP=13.152` times two copies of a
release at a top with the top's tree built and hold repaired at FF, and
`make handoff-harness` routes such a pair.

`make pictures` draws the routed layout, the global-route congestion and the
clock tree. Results go to `build/`, which is not committed.

The functional ECO of release 1.1.1 (`eco/`, `scripts/eco_patch.py`,
`flow/eco_functional.tcl`, `signoff/pifo_eco1.toml`) and the metal-only ECO
stage of release 2.1 (`flow/eco_metal.*`, `signoff/pifo_compact_trial.toml`,
`tests/cases/`) are no longer part of the build or of CI. They run at commit
046a597 (`make eco-signoff`, `make eco-metal-signoff`).

## Required tools

- `signoff`, the sign-off command. Only its SIGNOFF PASS is a sign-off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs.
- OpenROAD and KLayout for pictures and the GDS merge, OpenSTA for the checks
  of the timing models, Verilator for the sign-off testbench, Python 3 and
  GNU make.
- The ASAP7 kit of the installed flow scripts (`$FLOW_HOME/platforms/asap7`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | RTL of release 1.0, one module per file, and the memory models |
| `tb/` | top-level testbench and reference model of release 1.0 |
| `fix/` | the patches of 1.2 to 1.5 on the RTL and bench of 1.1.1, which releases 1.5, 2.5.1 and 3.4.1 carry, their make include and the design description of the patched sources |
| `tests/` | scan shift and reset checks, refill-rate bench, timing harness of the views |
| `constraints/` | SDC by mode of 1.5 and 2.5.1, in `constraints/1g` of 3.4.1 and in `constraints/1.0` of 1.0 |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, finishing, hand-off and picture scripts; settings of the block, of 1.5, of the derivative and of the 1 GHz grade; the pin places of 1.0 |
| `grade/` | design description of the 1 GHz grade |
| `scripts/` | cell-list cut, floorplan check, cell audit, layout measurement, view checks, CI steps |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations of 1.0, 1.5, 2.5.1 and 3.4.1, of the ECOs of 1.1.1 and 2.1, and the locked limits; a pending list when an item stands open |
| `eco/` | the functional ECO of release 1.1.1 and the locked patch of 1.1, which the patched sources apply first |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and records |
