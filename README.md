# Kirkjufell-PIFO

Kirkjufell-PIFO is the push-in first-out packet scheduler of one 400G egress
port of a 51.2 Tb/s switch traffic manager. It takes enqueues of a packet
handle, a rank and an eligible time, keeps the lowest ranks exactly sorted in
a front array of flops and the rest in 512 rank-ordered bucket FIFOs in eight
SRAM banks, advertises its two lowest-rank eligible elements to the port's
transmit scheduler and sends each granted handle to the buffer manager. It is
one flat block (`pifo`) on ASAP7 under the yield-approved cell list, with ten
SRAM macros, closed at 893 MHz and as a 1 GHz speed grade.

![Routed layout of release 3.1, the 1 GHz grade](runs/grade31_layout.png)

Three releases are offered, each with the RTL of release 1.1.1 and the patch
`fix/pifo_1.2.patch`, which mends three faults of every earlier release
(release notes, section 11):

| Release | For a chip that | Footprint | Clock |
|---|---|---|---|
| 3.1 | clocks the block at 1 GHz in the compact footprint | outline, pins and LEF abstract of 2.0, spares of 2.1 | 1 GHz |
| 2.2 | places the block in the compact footprint at 893 MHz | as 3.1 | 893 MHz |
| 1.2 | keeps the outline and pins of 1.0 | outline, macro places and pins of 1.0 | 893 MHz |

The RTL, flow and constraints of the three are those of commit a703c10. Its
working builds gave SIGNOFF PASS for `pifo_31`, `pifo_22` and `pifo_12` (run
r29). The release run, one `make signoff` from a clean checkout of commit
4a87645, which adds only the floorplan check of 1.2's frozen outline, gave
SIGNOFF PASS for `pifo`, `pifo_12`, `pifo_22` and `pifo_31` and rebuilt the
same DEF, netlist, database and GDS of each release as the working builds
(run r30). It ended with exit status 2 on the view checks listed below.
Releases 1.0 to 3.0 are no longer offered, because each
carries the three faults: equal ranks could leave out of order after a
settled refill read, eligible elements in the buckets were never advertised
while the front array held no eligible entry, and two hot lists below the
refill engine held the port below the required rate. Their release commits
are named in the release notes, sections 1 to 10.

## Targets and results

The table gives each target of the specification with the figure measured in
each release and the run that measured it. Runs are described in `runs/`. The
figures of the three releases come from their sign-off in run r29, recorded in
`runs/signoff.csv`, and from the project's own checks of the same builds.

| Target | Specification | Release 3.1 (r29) | Release 2.2 (r29) | Release 1.2 (r29) |
|---|---|---|---|---|
| Die area | at most 20,000 um2 for 2.2 and 3.1 | 19,991.6 um2, as 2.2 | 19,991.6 um2, 178.848 x 111.78 um, 1.6000 | 23,097.6 um2, as 1.0 |
| Utilization of the core | (reported) | 70.1% | 69.8% | 59.6% |
| Standard-cell area | (reported) | 6,892.7 um2 | 6,842.2 um2 | 6,710.8 um2 |
| Clock (clk) | 893 MHz, 1 GHz (3.1) | 1 GHz | 893 MHz | 893 MHz |
| Setup slack at SS with OCV, func / shift | >= 0 | +39.4 ps / +791 ps | +69.0 ps / +879 ps | +49.6 ps / +932 ps |
| Hold slack at FF, func / shift | >= 0 | +11.9 ps / +11.9 ps | +9.8 ps / +9.8 ps | +11.6 ps / +11.6 ps |
| Enqueue / grant interval, appends behind old tails | at most 1.5 cycles each | 1.5000 / 1.5000 | 1.5000 / 1.5000 | 1.5000 / 1.5000 |
| Enqueue / grant interval, hot bucket in a sparse backlog | at most 1.5 cycles each | 1.0909 / 1.3986 | 1.0909 / 1.3986 | 1.0909 / 1.3986 |
| Enqueue / grant interval, two hot lists (241, 242 / 241, 301) | at most 1.5 cycles each | 1.0147 / 1.3486, 1.0137 / 1.3559 | 1.0147 / 1.3486, 1.0137 / 1.3559 | 1.0147 / 1.3486, 1.0137 / 1.3559 |
| Enqueue / grant interval, hot-spot workload | at most 1.5 cycles each | 1.0235 / 1.3345 | 1.0306 / 1.3345 | 1.0306 / 1.3345 |
| Enqueue / grant interval, sparse backlog | at most 1.5 cycles each | 1.2295 / 1.5000 | 1.2295 / 1.5000 | 1.2295 / 1.5000 |
| Refill rate, one-element buckets in separate words | at least 0.667 a cycle | 0.977 (`make grade-checks`) | 0.977 (`make compact-checks`) | 0.977 (`make full-checks`) |
| Refill bursts of 23 across table words | 24 entries read at most 26 cycles after the write | 26 cycles (`test=switch`) | 26 cycles | 26 cycles |
| Eligible bucket elements behind a front array that holds none eligible | advertised | 18 cycles after the handshake (`test=reach`) | 18 cycles | 18 cycles |
| Equal ranks that meet a settled head read | in arrival order | 0 of 32 races out of order (`test=relist`) | 0 of 32 | 0 of 32 |
| Grant to handle out | at most 3 cycles | 2 cycles | 2 cycles | 2 cycles |
| Enqueue to advertisement | at most 6 cycles | 4 cycles | 4 cycles | 4 cycles |
| Clock slew at TT | at most 60 ps | 25.1 ps | 25.5 ps | 26.5 ps |
| Static drop per rail, VDD / VSS | at most 3% | 1.51% / 0.79% (10.6 mV) | 1.36% / 0.71% (9.5 mV) | 1.66% / 0.73% (11.6 mV) |
| Power, TT, workload | (reported) | 75.6 mW, 1.34 mW of it leakage (estimate) | 67.3 mW, 1.33 mW of it leakage (estimate) | 67.3 mW, 1.34 mW of it leakage (estimate) |
| Cells | about 49,000 | 58,993 standard cells, 1,812 of them spares | 57,781 standard cells, 1,812 of them spares | 56,127 standard cells |
| Spare reach, gates / flops | at most 11 um / 24 um (2.2 and 3.1, specification 21.2) | 10.2 um / 20.5 um (`make grade-checks`) | 10.3 um / 20.4 um (`make compact-checks`) | no spares |
| SLVT share | at most 32% | 6.97% | 5.90% | 8.63% |
| Excluded cells | none | none | none | none |
| Scan chains | at most 300 flops | 293 to 294, as 2.2 | 293 to 294, chain 23 with 275 clk and 18 tclk flops | 291 to 292, chain 23 with 273 clk and 18 tclk flops |
| Outline | the area goal (2.2), the outline of 2.2 (3.1), as 1.0 (1.2) | as 2.2 | 1.6:1 from the area goal | as 1.0, frozen; the netlist of 1.2 starts at 55.2% of the core fixed at 52% for 1.0 (floorplan check) |
| Ports, pins, pin order | as 2.0 (2.2 and 3.1), as 1.0 (1.2) | LEF abstract and pin order of the compact footprint byte for byte (view check) | as 3.1 | ports, pins and pin order of 1.0 (sign-off `frozen`, view check) |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, lines / branches | at least 90% | 99.7% / 98.6% | 99.7% / 98.6% | 99.7% / 98.6% |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 (r29); 30 of 30, 20 of 20 in the release run r30 | 30 of 30, 20 of 20 |
| Final netlist against the RTL | equivalent | equivalent (patched RTL) | equivalent (patched RTL) | equivalent (patched RTL) |
| Two clean builds | the same files | DEF, netlist, database and GDS identical (r29, and the release run r30) | identical (r29, r30) | identical (r29, r30) |

Figures on paths through the memories rest on their typical-only views and are
estimates. The commit of each run is given in its record. The block is one
level, so flat timing across a hierarchy does not apply. The 26 cycles of the
burst row are the design's own figure, which the specification states in
section 18.15.

## Status

Closed in releases 3.1, 2.2 and 1.2:

- Each gave SIGNOFF PASS on its working build with its own checks, and two
  clean builds of each gave the same DEF, netlist, database and GDS (run r29).
  None stands in `signoff/pending`.
- The release run from a clean checkout gave SIGNOFF PASS for all four
  configurations and the same files (run r30).
- The hold check at a top and the routed harness passed on the views of all
  three (runs r29 and r30).
- The three faults of the earlier releases are mended at their causes, each
  with a bench part that fails on the RTL of 1.1.1 and passes now (run r28).
- The required rate holds in every pattern of the specification, two hot
  lists below the refill engine included.
- The one survivor of the mutant draw of 2.2 in run r29, the reset of
  `link_sent` (the sent flag of the bucket unit's two old-tail links) lost,
  changes no output: the flag stays set after a reset only when the reset
  falls in the cycle that grants that link's old-tail read, every use of the
  flag is gated by the link's valid bit or by its read's return, and the
  commit that next fills the link clears it. The sign-off's proof had not
  decided it in its time in run r29; in the release run it found it
  equivalent, and the draw caught 30 of 30 (run r30).

Open:

- Release 1.2 keeps the outline that was fixed at RTL freeze from the netlist
  of 1.0 at 52% starting utilization. Its own netlist, with the window,
  starts at 55.2% of that core and is placed at 59.0%, inside the limit of
  70%. The floorplan check holds the die to the frozen outline and states
  the 55.2% as an open figure.
- The window keeps the departure order of the buckets, so an eligible bucket
  element still waits behind one ahead of it that is not yet eligible, and
  with one eligible entry in the front array slot 1 stays empty
  (specification, section 19).
- A second list that becomes occupied while the quick list still holds an
  element not read in that cycle still costs a reload. Three hot lists below
  the engine gave one grant every 1.351 to 1.368 cycles in a probe that is
  not a part of the bench (run r30); four or more were not run.
- Eleven port windows of 2.2 are tighter than those of 2.0, among them the
  advertisement, valid 64.7 ps later, and `scan_in[23]`, now timed on `clk`
  (integration notes, section 14.1).
- The view checks of 2.2 and 3.1 fail four checks each: their SS and TT
  models, functional and shift, read the hold of a few scan inputs up to
  3.4 ps (2.2) and 4.1 ps (3.1) more optimistic than the flat block, against
  the check's bound of 3.0 ps (integration notes, sections 14.2 and 15.1).
  The view check of 1.2 fails two: its SS models read the setup of
  `enq_cfg` and `enq_valid` up to 34.8 ps more pessimistic than the flat
  block, against the bound of 25.0 ps (integration notes, section 12.1). The
  other checks pass (runs r29 and r30).
- The placed cell count is above the estimate of 49,000.
- Parity detects a single flipped bit but corrects nothing.
- The approved list keeps the five-input NAND and NOR, which the requirements
  do not bar (specification, section 14).
- On the worst paths of the compact footprint, a metal-only fix of one gate
  level closes only with a light load, and the metal-only ECO stage ran on
  release 2.1 alone (specification, sections 21.2 and 22.7). The timer domain
  has no spare flop, and the reset check does not observe the spare flops.
- The shift-mode hold repair of the routed ECO of 3.1 holds only the worst
  functional path to each endpoint, and the functional timing of the
  finished block, which `make grade` runs, stands behind it.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on the
RTL of 1.0 and on the patched RTL, and takes releases 1.0, 1.2, 2.2 and 3.1
through global placement, which stops on unmatched constraints, unconstrained
endpoints and cells off the approved list. Each placed design then goes
through the floorplan and scan check, the equivalence with the RTL and the
sign-off command's early check, and those of 2.2 and 3.1 through the reach of
their spares. CI runs `make ci` from `.ci/run` on a clean checkout with an
empty `HOME`. On a clean clone of commit 8f84b49, before the steps of 1.2
were added, it took 685 s against an aim of 20 minutes. The present script
was not run as a whole before it landed, and its early check of 1.2 passed
alone.

`make final` builds the routed database, DEF, netlist and GDS of release 1.0,
the base of the others, from the committed files.

`make signoff` rebuilds everything and runs the whole sign-off, the project's
own checks (`make checks`: scan shift through every chain, the four-state
reset simulation on the RTL and three netlists, the cell-list audit, the
layout measurement and the refill-rate bench) and the hand-off views
(`make handoff`) of release 1.0. It then does the same for 1.2
(`make full-signoff`), 2.2 (`make compact-signoff`) and 3.1
(`make grade-signoff`), in that order.

`make full`, `make compact` and `make grade` build releases 1.2, 2.2 and 3.1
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
| `fix/` | the patch of releases 1.2, 2.2 and 3.1 on the RTL and bench of 1.1.1, its make include and the design description of the patched sources |
| `tests/` | scan shift and reset checks, refill-rate bench, timing harness of the views |
| `constraints/` | SDC by mode of 1.2 and 2.2, in `constraints/1g` of 3.1 and in `constraints/1.0` of 1.0 |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, finishing, hand-off and picture scripts; settings of the block, of 1.2, of the derivative and of the 1 GHz grade; the pin places of 1.0 |
| `grade/` | design description of the 1 GHz grade |
| `scripts/` | cell-list cut, floorplan check, cell audit, layout measurement, view checks, CI steps |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations of 1.0, 1.2, 2.2 and 3.1, of the ECOs of 1.1.1 and 2.1, and the locked limits; a pending list when an item stands open |
| `eco/` | the functional ECO of release 1.1.1 and the locked patch of 1.1, which the patched sources apply first |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and records |
