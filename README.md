# Kirkjufell-PIFO

Kirkjufell-PIFO is the push-in first-out packet scheduler of one 400G egress
port of a 51.2 Tb/s switch traffic manager. It takes enqueues of a packet
handle, a rank and an eligible time, keeps the lowest ranks exactly sorted in
a front array of flops and the rest in 512 rank-ordered bucket FIFOs in eight
SRAM banks, advertises its two lowest-rank eligible elements to the port's
transmit scheduler and sends each granted handle to the buffer manager. It is
one flat block (`pifo`) on ASAP7 under the yield-approved cell list, with ten
SRAM macros, closed at 893 MHz and as a 1 GHz speed grade.

![Routed layout of release 3.3, the 1 GHz grade](runs/grade33_layout.png)

Three releases are offered, each with the RTL of release 1.1.1 and the patches
`fix/pifo_1.2.patch`, `fix/pifo_1.3.patch` and `fix/pifo_1.4.patch`, which
mend three faults of every earlier release and eleven of the window that the
first patch added (release notes, sections 11 to 13):

| Release | For a chip that | Footprint | Clock |
|---|---|---|---|
| 3.3 | clocks the block at 1 GHz in the compact footprint | outline, pins and LEF abstract of 2.0, spares of 2.1 | 1 GHz |
| 2.4 | places the block in the compact footprint at 893 MHz | as 3.3 | 893 MHz |
| 1.4 | keeps the outline and pins of 1.0 | outline, macro places and pins of 1.0 | 893 MHz |

The working builds of the three gave SIGNOFF PASS for `pifo_33`, `pifo_24`
and `pifo_14`, and a second clean build of each gave the same DEF, netlist,
database and GDS (run r33). No release run from a clean checkout was made for
them. Releases 1.3, 2.3 and 3.2 (commit 0205307) are no longer offered,
because their window stopped at an eligible element behind one not yet
eligible in its own bucket, could read the head of a list that its check had
not examined, and kept a stop after an eligible element arrived below it.
Releases 1.2, 2.2 and 3.1 carry eight more faults of the window, and releases
1.0 to 3.0 three faults of the refill engine besides. Their release commits
are named in the release notes, sections 1 to 12.

## Targets and results

The table gives each target of the specification with the figure measured in
each release and the run that measured it. Runs are described in `runs/`. The
figures of the three releases come from their sign-off in run r33, recorded in
`runs/signoff.csv`, and from the project's own checks of the same builds.

| Target | Specification | Release 3.3 (r33) | Release 2.4 (r33) | Release 1.4 (r33) |
|---|---|---|---|---|
| Die area | at most 20,000 um2 for 2.4 and 3.3 | 19,991.6 um2, as 2.4 | 19,991.6 um2, 178.848 x 111.78 um, 1.6000 | 23,097.6 um2, as 1.0 |
| Utilization of the core | (reported) | 72.3% | 71.6% | 60.9% |
| Standard-cell area | (reported) | 7,310.6 um2 | 7,175.4 um2 | 6,981.2 um2 |
| Clock (clk) | 893 MHz, 1 GHz (3.3) | 1 GHz | 893 MHz | 893 MHz |
| Setup slack at SS with OCV, func / shift | >= 0 | +39.7 ps / +801 ps | +39.8 ps / +828 ps | +36.3 ps / +853 ps |
| Hold slack at FF, func / shift | >= 0 | +11.9 ps / +11.9 ps | +11.8 ps / +4.2 ps | +9.7 ps / +9.7 ps |
| Enqueue / grant interval, appends behind old tails | at most 1.5 cycles each | 1.5000 / 1.5000 | 1.5000 / 1.5000 | 1.5000 / 1.5000 |
| Enqueue / grant interval, hot bucket in a sparse backlog | at most 1.5 cycles each | 1.0909 / 1.3986 | 1.0909 / 1.3986 | 1.0909 / 1.3986 |
| Enqueue / grant interval, two hot lists (241, 242 / 241, 301) | at most 1.5 cycles each | 1.0121 / 1.3491, 1.0160 / 1.3482 | 1.0147 / 1.3486, 1.0137 / 1.3559 | 1.0147 / 1.3486, 1.0137 / 1.3559 |
| Enqueue / grant interval, hot-spot workload | at most 1.5 cycles each | 1.0235 / 1.3345 | 1.0306 / 1.3345 | 1.0306 / 1.3345 |
| Enqueue / grant interval, sparse backlog | at most 1.5 cycles each | 1.2295 / 1.5000 | 1.2295 / 1.5000 | 1.2295 / 1.5000 |
| Refill rate, one-element buckets in separate words | at least 0.667 a cycle | 0.977 (`make grade-checks`) | 0.977 (`make compact-checks`) | 0.977 (`make full-checks`) |
| Refill bursts of 23 across table words | 24 entries read at most 26 cycles after the write | 26 cycles (`test=switch`) | 26 cycles | 26 cycles |
| Eligible bucket elements behind a front array that holds none eligible | advertised | 61 cycles after the handshake (`test=reach`) | 61 cycles | 61 cycles |
| The same behind 1 and 40 elements not yet eligible in lower buckets | advertised | 61 and 91 cycles (`test=pass`) | 61 and 89 cycles | 61 and 89 cycles |
| The same behind older elements of their own bucket that are not yet eligible | advertised | 32, 68 and 64 cycles (`test=pass_same`), 119 behind 40 | 32, 66 and 64 cycles, 119 behind 40 | 32, 66 and 64 cycles, 119 behind 40 |
| Eligible enqueue below a bucket whose eligible element stands behind one not yet eligible | advertised | 25 cycles (`test=pass_below_stop`) | 25 cycles | 25 cycles |
| Eligible enqueue of low rank while the window is in use | advertised within 6 cycles | 4 cycles, one eviction (`test=give_way`) | 4 cycles | 4 cycles |
| Equal ranks that meet a settled head read, a window move or an eviction | in arrival order | 0 of 32 races (`test=relist`); `tie` and `evict_tie` pass | as 3.3 | as 3.3 |
| Grant to handle out | at most 3 cycles | 2 cycles | 2 cycles | 2 cycles |
| Enqueue to advertisement | at most 6 cycles | 4 cycles | 4 cycles | 4 cycles |
| Clock slew at TT | at most 60 ps | 23.0 ps | 26.9 ps | 23.3 ps |
| Static drop, worst rail | at most 3% per rail | 1.52% (10.6 mV) | 1.36% (9.5 mV) | 1.66% (11.6 mV) |
| Power, TT, workload | (reported) | 76.0 mW, 1.388 mW of it leakage (estimate) | 67.7 mW, 1.344 mW of it leakage (estimate) | 67.9 mW, 1.349 mW of it leakage (estimate) |
| Cells | about 49,000 | 63,502 standard cells, 1,812 of them spares | 62,315 standard cells, 1,812 of them spares | 59,227 standard cells |
| Spare reach, gates / flops | at most 11 um / 24 um (2.4 and 3.3, specification 21.2) | 10.2 um / 20.5 um (`make grade-checks`) | 10.3 um / 20.5 um (`make compact-checks`) | no spares |
| SLVT share | at most 32% | 15.47% | 7.67% | 9.30% |
| Excluded cells | none | none | none | none |
| Scan chains | at most 300 flops | 297 to 298, as 2.4 | 297 to 298, chain 23 with 279 clk and 18 tclk flops | 296, chain 23 with 278 clk and 18 tclk flops |
| Outline | the area goal (2.4), the outline of 2.4 (3.3), as 1.0 (1.4) | as 2.4 | 1.6:1, the outline of 2.0, frozen; the netlist starts at 65.0% of the core fixed at 63% for 2.0 (floorplan check) | as 1.0, frozen; the netlist starts at 56.0% of the core fixed at 52% for 1.0 (floorplan check) |
| Ports, pins, pin order | as 2.0 (2.4 and 3.3), as 1.0 (1.4) | LEF abstract and pin order of the compact footprint byte for byte (view check) | as 3.3 | ports, pins and pin order of 1.0 (sign-off `frozen`, view check) |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, lines / branches | at least 90% | 99.9% / 99.2% | 99.7% / 99.0% | 99.7% / 99.0% |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Final netlist against the RTL | equivalent | equivalent (patched RTL) | equivalent (patched RTL) | equivalent (patched RTL) |
| Two clean builds | the same files | DEF, netlist, database and GDS identical (r33) | identical (r33) | identical (r33) |

Figures on paths through the memories rest on their typical-only views and are
estimates. The commit of each run is given in its record. The block is one
level, so flat timing across a hierarchy does not apply. The 26 cycles of the
burst row are the design's own figure, which the specification states in
section 18.15.

## Status

Closed in releases 3.3, 2.4 and 1.4:

- Each gave SIGNOFF PASS on its working build with its own checks, and two
  clean builds of each gave the same DEF, netlist, database and GDS (run r33).
  None stands in `signoff/pending`.
- The hold check at a top and the routed harness passed on the views of all
  three (run r33).
- The window passes elements that are not yet eligible inside a bucket too,
  so an eligible element behind an older one of its bucket no longer waits,
  and the three faults of the window of 1.3 are mended at their causes, each
  with a bench part that fails on the RTL before its mend and passes now
  (run r33).
- The required rate holds in every pattern of the specification, two hot
  lists below the refill engine included.
- The survivor of the mutant draws, 106 (`floor_end > floor` stuck at 1 in
  `floor_leave`), changes no output: a walk starts only on the engine's own
  choice, so the floor never stands above the end of the active word (run
  r33). The draws met the limits of 26 of 30 and 14 of 20.

Open:

- No release run from a clean checkout was made for 1.4, 2.4 and 3.3. The
  last one, run r30, was of 1.2, 2.2 and 3.1.
- The view checks of 1.4 and 2.4 pass all 48 checks. That of 3.3 fails four
  of 47: its models read the hold of three scan inputs up to 3.9 ps
  (`scan_in[17]`, SS) more optimistic than the flat block, against the
  check's bound of 3.0 ps. Each has a long net from its pin to its first
  cell, and the models' hold arcs come out low behind it for a reason not
  traced (integration notes, sections 3.3 and 15.1). No change of the models
  or the layout was tried.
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
- Releases 2.4 and 3.3 keep the outline of 2.0, fixed from the netlist of 2.0
  at 63% starting utilization. Their netlists start at 65.0% and 65.2% of
  that core and are placed at 71.0% (2.4) and 72.0% (3.3), within the limit
  of 72%, with the placer's target density raised from 0.66 to 0.68; after
  the tree and the repairs the sign-off measures 71.6% and 72.3%. Release 1.4
  starts at 56.0% of the core of 1.0, fixed at 52%, and is placed at 60.4%.
  The floorplan check holds each die to its frozen outline and states these
  figures.
- A second list that becomes occupied while the quick list still holds an
  element not read in that cycle still costs a reload. Three hot lists below
  the engine gave one grant every 1.351 to 1.368 cycles in a probe that is
  not a part of the bench (run r30); four or more were not run.
- Eleven port windows of 2.4 are tighter than those of 2.0, among them the
  advertisement and the descriptors, valid 98.2 ps and 102.3 ps later
  (integration notes, section 14.1); each holds the budget of the
  specification.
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
RTL of 1.0 and on the patched RTL, and takes releases 1.0, 1.4, 2.4 and 3.3
through global placement, which stops on unmatched constraints, unconstrained
endpoints and cells off the approved list. Each placed design then goes
through the floorplan and scan check, the equivalence with the RTL and the
sign-off command's early check, and those of 2.4 and 3.3 through the reach of
their spares. CI runs `make ci` from `.ci/run` on a clean checkout with an
empty `HOME`, against an aim of 20 minutes (times in the release notes,
section 10.3).

`make final` builds the routed database, DEF, netlist and GDS of release 1.0,
the base of the others, from the committed files.

`make signoff` rebuilds everything and runs the whole sign-off, the project's
own checks (`make checks`: scan shift through every chain, the four-state
reset simulation on the RTL and three netlists, the cell-list audit, the
layout measurement and the refill-rate bench) and the hand-off views
(`make handoff`) of release 1.0. It then does the same for 1.4
(`make full-signoff`), 2.4 (`make compact-signoff`) and 3.3
(`make grade-signoff`), in that order.

`make full`, `make compact` and `make grade` build releases 1.4, 2.4 and 3.3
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
| `fix/` | the patches of 1.2, 1.3 and 1.4 on the RTL and bench of 1.1.1, which releases 1.4, 2.4 and 3.3 carry, their make include and the design description of the patched sources |
| `tests/` | scan shift and reset checks, refill-rate bench, timing harness of the views |
| `constraints/` | SDC by mode of 1.4 and 2.4, in `constraints/1g` of 3.3 and in `constraints/1.0` of 1.0 |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, finishing, hand-off and picture scripts; settings of the block, of 1.4, of the derivative and of the 1 GHz grade; the pin places of 1.0 |
| `grade/` | design description of the 1 GHz grade |
| `scripts/` | cell-list cut, floorplan check, cell audit, layout measurement, view checks, CI steps |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations of 1.0, 1.4, 2.4 and 3.3, of the ECOs of 1.1.1 and 2.1, and the locked limits; a pending list when an item stands open |
| `eco/` | the functional ECO of release 1.1.1 and the locked patch of 1.1, which the patched sources apply first |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and records |
