# Kirkjufell-PIFO

Kirkjufell-PIFO is the push-in first-out packet scheduler of one 400G egress
port of a 51.2 Tb/s switch traffic manager. It takes enqueues of a packet
handle, a rank and an eligible time, keeps the lowest ranks exactly sorted in
a front array of flops and the rest in 512 rank-ordered bucket FIFOs in eight
SRAM banks, advertises its two lowest-rank eligible elements to the port's
transmit scheduler and sends each granted handle to the buffer manager. It is
one flat block (`pifo`) on ASAP7 under the yield-approved cell list, with ten
SRAM macros, closed at 893 MHz and as a 1 GHz speed grade.

![Routed layout of release 3.2, the 1 GHz grade](runs/grade32_layout.png)

Three releases are offered, each with the RTL of release 1.1.1 and the patches
`fix/pifo_1.2.patch` and `fix/pifo_1.3.patch`, which mend three faults of every
earlier release and eight of the window that the first patch added (release
notes, sections 11 and 12):

| Release | For a chip that | Footprint | Clock |
|---|---|---|---|
| 3.2 | clocks the block at 1 GHz in the compact footprint | outline, pins and LEF abstract of 2.0, spares of 2.1 | 1 GHz |
| 2.3 | places the block in the compact footprint at 893 MHz | as 3.2 | 893 MHz |
| 1.3 | keeps the outline and pins of 1.0 | outline, macro places and pins of 1.0 | 893 MHz |

The working builds of the three gave SIGNOFF PASS for `pifo_32`, `pifo_23`
and `pifo_13`, and a second clean build of each gave the same DEF, netlist,
database and GDS (run r31). No release run from a clean checkout was made for
them. Releases 1.2, 2.2 and 3.1 (commit 4a87645) are no longer offered,
because their window stopped at one bucket element that was not yet eligible,
could let a relief refill land in a full array, showed an element of a rank
ahead of an older one while moving, and held every eviction while it held an
element. Releases 1.0 to 3.0 carry these faults and three more: equal ranks
could leave out of order after a settled refill read, eligible elements in
the buckets were never advertised while the front array held no eligible
entry, and two hot lists below the refill engine held the port below the
required rate. Their release commits are named in the release notes,
sections 1 to 11.

## Targets and results

The table gives each target of the specification with the figure measured in
each release and the run that measured it. Runs are described in `runs/`. The
figures of the three releases come from their sign-off in run r31, recorded in
`runs/signoff.csv`, and from the project's own checks of the same builds.

| Target | Specification | Release 3.2 (r31) | Release 2.3 (r31) | Release 1.3 (r31) |
|---|---|---|---|---|
| Die area | at most 20,000 um2 for 2.3 and 3.2 | 19,991.6 um2, as 2.3 | 19,991.6 um2, 178.848 x 111.78 um, 1.6000 | 23,097.6 um2, as 1.0 |
| Utilization of the core | (reported) | 72.2% | 71.9% | 61.4% |
| Standard-cell area | (reported) | 7,290.2 um2 | 7,237.0 um2 | 7,103.2 um2 |
| Clock (clk) | 893 MHz, 1 GHz (3.2) | 1 GHz | 893 MHz | 893 MHz |
| Setup slack at SS with OCV, func / shift | >= 0 | +35.6 ps / +772 ps | +48.3 ps / +939 ps | +33.4 ps / +825 ps |
| Hold slack at FF, func / shift | >= 0 | +11.0 ps / +9.4 ps | +10.8 ps / +10.8 ps | +12.8 ps / +12.8 ps |
| Enqueue / grant interval, appends behind old tails | at most 1.5 cycles each | 1.5000 / 1.5000 | 1.5000 / 1.5000 | 1.5000 / 1.5000 |
| Enqueue / grant interval, hot bucket in a sparse backlog | at most 1.5 cycles each | 1.0909 / 1.3986 | 1.0909 / 1.3986 | 1.0909 / 1.3986 |
| Enqueue / grant interval, two hot lists (241, 242 / 241, 301) | at most 1.5 cycles each | 1.0121 / 1.3491, 1.0160 / 1.3482 | 1.0147 / 1.3486, 1.0137 / 1.3559 | 1.0147 / 1.3486, 1.0137 / 1.3559 |
| Enqueue / grant interval, hot-spot workload | at most 1.5 cycles each | 1.0235 / 1.3345 | 1.0306 / 1.3345 | 1.0306 / 1.3345 |
| Enqueue / grant interval, sparse backlog | at most 1.5 cycles each | 1.2295 / 1.5000 | 1.2295 / 1.5000 | 1.2295 / 1.5000 |
| Refill rate, one-element buckets in separate words | at least 0.667 a cycle | 0.977 (`make grade-checks`) | 0.977 (`make compact-checks`) | 0.977 (`make full-checks`) |
| Refill bursts of 23 across table words | 24 entries read at most 26 cycles after the write | 26 cycles (`test=switch`) | 26 cycles | 26 cycles |
| Eligible bucket elements behind a front array that holds none eligible | advertised | 58 cycles after the handshake (`test=reach`) | 58 cycles | 58 cycles |
| The same behind 1 and 40 elements not yet eligible in lower buckets | advertised | 58 and 76 cycles (`test=pass`) | 58 and 76 cycles | 58 and 76 cycles |
| Eligible enqueue of low rank while the window is in use | advertised within 6 cycles | 4 cycles, one eviction (`test=give_way`) | 4 cycles | 4 cycles |
| Equal ranks that meet a settled head read, a window move or an eviction | in arrival order | 0 of 32 races (`test=relist`); `tie` and `evict_tie` pass | as 3.2 | as 3.2 |
| Grant to handle out | at most 3 cycles | 2 cycles | 2 cycles | 2 cycles |
| Enqueue to advertisement | at most 6 cycles | 4 cycles | 4 cycles | 4 cycles |
| Clock slew at TT | at most 60 ps | 23.1 ps | 27.6 ps | 25.1 ps |
| Static drop, worst rail | at most 3% per rail | 1.52% (10.7 mV) | 1.36% (9.5 mV) | 1.66% (11.6 mV) |
| Power, TT, workload | (reported) | 76.4 mW, 1.374 mW of it leakage (estimate) | 67.9 mW, 1.355 mW of it leakage (estimate) | 68.2 mW, 1.352 mW of it leakage (estimate) |
| Cells | about 49,000 | 62,683 standard cells, 1,812 of them spares | 62,435 standard cells, 1,812 of them spares | 60,609 standard cells |
| Spare reach, gates / flops | at most 11 um / 24 um (2.3 and 3.2, specification 21.2) | 10.3 um / 20.4 um (`make grade-checks`) | 10.3 um / 20.9 um (`make compact-checks`) | no spares |
| SLVT share | at most 32% | 12.00% | 9.26% | 9.31% |
| Excluded cells | none | none | none | none |
| Scan chains | at most 300 flops | 298 to 299, as 2.3 | 298 to 299, chain 23 with 280 clk and 18 tclk flops | 297 to 298, chain 23 with 279 clk and 18 tclk flops |
| Outline | the area goal (2.3), the outline of 2.3 (3.2), as 1.0 (1.3) | as 2.3 | 1.6:1, the outline of 2.0, frozen; the netlist starts at 65.5% of the core fixed at 63% for 2.0 (floorplan check) | as 1.0, frozen; the netlist starts at 56.4% of the core fixed at 52% for 1.0 (floorplan check) |
| Ports, pins, pin order | as 2.0 (2.3 and 3.2), as 1.0 (1.3) | LEF abstract and pin order of the compact footprint byte for byte (view check) | as 3.2 | ports, pins and pin order of 1.0 (sign-off `frozen`, view check) |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, lines / branches | at least 90% | 99.9% / 98.9% | 99.9% / 98.9% | 99.9% / 98.9% |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Final netlist against the RTL | equivalent | equivalent (patched RTL) | equivalent (patched RTL) | equivalent (patched RTL) |
| Two clean builds | the same files | DEF, netlist, database and GDS identical (r31) | identical (r31) | identical (r31) |

Figures on paths through the memories rest on their typical-only views and are
estimates. The commit of each run is given in its record. The block is one
level, so flat timing across a hierarchy does not apply. The 26 cycles of the
burst row are the design's own figure, which the specification states in
section 18.15.

## Status

Closed in releases 3.2, 2.3 and 1.3:

- Each gave SIGNOFF PASS on its working build with its own checks, and two
  clean builds of each gave the same DEF, netlist, database and GDS (run r31).
  None stands in `signoff/pending`.
- The hold check at a top and the routed harness passed on the views of all
  three (run r31).
- The eight faults of the window of 1.2 and the three of the earlier
  releases are mended at their causes, each with a bench part that fails on
  the RTL before its mend and passes now (runs r28 and r31).
- The window passes buckets whose elements are not yet eligible, so one
  paced flow of low rank no longer holds the port to its own rate.
- The required rate holds in every pattern of the specification, two hot
  lists below the refill engine included.
- Two survivors of the mutant draws, 5 (the load condition of
  `blocked_bucket` inverted) and 107 (`floor_end > floor` stuck at 1 in
  `floor_leave`), change no output: the walk's bucket cannot change while the
  window is stopped, and a walk starts only on the engine's own choice, so the
  floor never stands above the end of the active word (run r31). The draws
  met the limits of 26 of 30 and 14 of 20.

Open:

- No release run from a clean checkout was made for 1.3, 2.3 and 3.2. The
  last one, run r30, was of 1.2, 2.2 and 3.1.
- The view check of 1.3 passes all 48 checks. That of 2.3 fails four of 48
  and that of 3.2 six of 47: their models read the hold of a few scan inputs
  and of `time_gray[15]` (2.3) up to 3.5 ps (2.3) and 5.4 ps (3.2) more
  optimistic than the flat block, against the check's bound of 3.0 ps. Each
  has a long net from its pin to its first cell, and the models' hold arcs
  come out low behind it for a reason not traced (integration notes,
  sections 3.3, 14.2 and 15.1). No change of the models or the layout was
  tried.
- The window passes a bucket only when none of its elements is eligible. An
  eligible element behind an older element of its own bucket that is not yet
  eligible waits, and the window takes nothing above that bucket meanwhile.
  With `SHIFT` at 0 this keeps equal ranks in arrival order. The bench part
  `pass_same` shows the case and fails, and is not one of the sign-off's runs
  (specification, section 19).
- With `SHIFT` above 0, an array entry evicted while the window is in use can
  fall behind a window element of its own bucket with a higher rank, which
  the tie flag of the window does not catch (specification, section 4.5).
- Releases 2.3 and 3.2 keep the outline of 2.0, fixed from the netlist of 2.0
  at 63% starting utilization. Their netlists start at 65.5% and 65.4% of
  that core and are placed at 71.1% (2.3) and 71.9% (3.2), inside the limit
  of 72%, with the placer's target density raised from 0.66 to 0.68; after
  the tree and the repairs the sign-off measures 71.9% and 72.2%. Release 1.3
  starts at 56.4% of the core of 1.0, fixed at 52%, and is placed at 60.7%.
  The floorplan check holds each die to its frozen outline and states these
  figures.
- A second list that becomes occupied while the quick list still holds an
  element not read in that cycle still costs a reload. Three hot lists below
  the engine gave one grant every 1.351 to 1.368 cycles in a probe that is
  not a part of the bench (run r30); four or more were not run.
- Fourteen port windows of 2.3 are tighter than those of 2.0, among them the
  descriptors, valid 131.0 ps later (integration notes, section 14.1); each
  holds the budget of the specification.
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
RTL of 1.0 and on the patched RTL, and takes releases 1.0, 1.3, 2.3 and 3.2
through global placement, which stops on unmatched constraints, unconstrained
endpoints and cells off the approved list. Each placed design then goes
through the floorplan and scan check, the equivalence with the RTL and the
sign-off command's early check, and those of 2.3 and 3.2 through the reach of
their spares. CI runs `make ci` from `.ci/run` on a clean checkout with an
empty `HOME`, against an aim of 20 minutes (times in the release notes,
section 10.3).

`make final` builds the routed database, DEF, netlist and GDS of release 1.0,
the base of the others, from the committed files.

`make signoff` rebuilds everything and runs the whole sign-off, the project's
own checks (`make checks`: scan shift through every chain, the four-state
reset simulation on the RTL and three netlists, the cell-list audit, the
layout measurement and the refill-rate bench) and the hand-off views
(`make handoff`) of release 1.0. It then does the same for 1.3
(`make full-signoff`), 2.3 (`make compact-signoff`) and 3.2
(`make grade-signoff`), in that order.

`make full`, `make compact` and `make grade` build releases 1.3, 2.3 and 3.2
from synthesis in `build/full`, `build/compact` and `build/compact_1g`, and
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
| `fix/` | the patches of 1.2 and 1.3 on the RTL and bench of 1.1.1, which releases 1.3, 2.3 and 3.2 carry, their make include and the design description of the patched sources |
| `tests/` | scan shift and reset checks, refill-rate bench, timing harness of the views |
| `constraints/` | SDC by mode of 1.3 and 2.3, in `constraints/1g` of 3.2 and in `constraints/1.0` of 1.0 |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, finishing, hand-off and picture scripts; settings of the block, of 1.3, of the derivative and of the 1 GHz grade; the pin places of 1.0 |
| `grade/` | design description of the 1 GHz grade |
| `scripts/` | cell-list cut, floorplan check, cell audit, layout measurement, view checks, CI steps |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations of 1.0, 1.3, 2.3 and 3.2, of the ECOs of 1.1.1 and 2.1, and the locked limits; a pending list when an item stands open |
| `eco/` | the functional ECO of release 1.1.1 and the locked patch of 1.1, which the patched sources apply first |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and records |
