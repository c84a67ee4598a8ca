# Kirkjufell-PIFO

Kirkjufell-PIFO is the push-in first-out packet scheduler of one 400G egress
port of a 51.2 Tb/s switch traffic manager. It takes enqueues of a packet
handle, a rank and an eligible time, keeps the lowest ranks exactly sorted in
a front array of flops and the rest in 512 rank-ordered bucket FIFOs in eight
SRAM banks, advertises its two lowest-rank eligible elements to the port's
transmit scheduler and sends each granted handle to the buffer manager. It is
one flat block (`pifo`) on ASAP7 under the yield-approved cell list, with ten
SRAM macros. The block is closed at 893 MHz and, from release 3.0, also as a
1 GHz speed grade.

![Routed layout of release 3.0, the 1 GHz grade](runs/grade30_layout.png)

Release 3.0 is the grade for a chip whose traffic manager clocks the block at
1 GHz in the compact footprint. It has the function of release 1.1.1 and the
outline, macro places, pins, pin order, LEF abstract and spare islands of
release 2.1, and is closed from synthesis at a 1.000 ns core clock. Release
3.0 is commit a71ccb0, whose release run from a clean checkout (run r27) gave
SIGNOFF PASS for `pifo_1g` beside the three earlier configurations. Release 2.1 (commit f49bb57) is for the compact footprint
at 893 MHz, and release 1.1.1 (commit a454ab1) for a chip that keeps the
outline and pins of 1.0. The release notes in `doc/release.rst` give 1.0 in
sections 1 to 4, 1.1 in section 5, and 1.1.1, 2.0, 2.1 and 3.0 in sections 6
to 9, with the figures of 2.0 in section 7.5. Section 10 holds the release
history with the figures of 1.0, the rebuilds and the times of the CI run.

## Targets and results

The table gives each target of the specification with the figure measured in
each release and the run that measured it. Runs are described in `runs/`.
Release 3.0 figures come from its release run r27 on commit a71ccb0, whose
sign-off held them equal to those that the working build of run r26 recorded
in `runs/signoff.csv`, and whose DEF, netlist, database and GDS equal those of
that build and of a second clean build byte for byte.
Release 2.1 figures come from its release run r25 on commit f49bb57, whose
sign-off held them equal to those that the working build of run r24 recorded
in `runs/signoff.csv`, and whose DEF, netlist, database and GDS equal those of
that build and of a second clean build byte for byte. Release 1.1.1 figures
come from its release run r19 on commit a454ab1.

| Target | Specification | Release 3.0 (r27, commit a71ccb0) | Release 2.1 (r25, commit f49bb57) | Release 1.1.1 (r19, commit a454ab1) |
|---|---|---|---|---|
| Die area | at most 20,000 um2 for 2.1 and 3.0 | 19,991.6 um2, as 2.1 | 19,991.6 um2, 178.848 x 111.78 um, 1.6000 | 23,097.6 um2 |
| Utilization of the core | (reported) | 69.7% | 69.5% | 59.3% |
| Standard-cell area | (reported) | 6,826.3 um2, 145.2 um2 of it spares | 6,787.2 um2, 146.3 um2 of it spares | 6,642.9 um2 |
| Clock (clk) | 893 MHz (1.0 to 2.1), 1 GHz (3.0) | 1 GHz | 893 MHz | 893 MHz |
| Setup slack at SS with OCV, func / shift | >= 0 | +27.2 ps / +692 ps | +37.7 ps / +930 ps | +18.3 ps / +830 ps |
| Hold slack at FF, func / shift | >= 0 | +12.3 ps / +12.3 ps | +11.9 ps / +11.9 ps | +15.0 ps / +6.7 ps |
| Enqueue / grant interval, appends behind old tails | at most 1.5 cycles each | 1.5000 / 1.5000 | 1.5000 / 1.5000 | 1.5000 / 1.5000 (`test=appends`) |
| Enqueue / grant interval, hot bucket in a sparse backlog | at most 1.5 cycles each | 1.0909 / 1.3986 | 1.0909 / 1.3986 | 1.0909 / 1.3986 (`test=hot`) |
| Enqueue / grant interval, hot-spot workload | at most 1.5 cycles each | 1.0235 / 1.3345 | 1.0306 / 1.3345 | 1.0306 / 1.3345 |
| Enqueue / grant interval, sparse backlog | at most 1.5 cycles each | 1.2295 / 1.5000 | 1.2295 / 1.5000 | 1.2295 / 1.5000 |
| Refill rate, one-element buckets in separate words | at least 0.667 a cycle | 0.977 (`make grade-checks`) | 0.977 (`make compact-checks`) | 0.977 (r19, `make eco-checks`) |
| Refill bursts of 23 across table words | 24 entries read at most 26 cycles after the write | 26 cycles (`test=switch`) | 26 cycles (`test=switch`) | 26 cycles in each of five bursts (`test=switch`) |
| Grant to handle out | at most 3 cycles | 2 cycles | 2 cycles | 2 cycles |
| Enqueue to advertisement | at most 6 cycles | 4 cycles | 4 cycles | 4 cycles |
| Clock slew at TT | at most 60 ps | 24.5 ps | 25.0 ps | 35.0 ps |
| Static drop per rail, VDD / VSS | at most 3% | 1.52% / 0.80% (10.6 mV) | 1.35% / 0.71% (9.5 mV) | 1.66% (11.6 mV) / 0.73% |
| Power, TT, workload | (reported) | 75.6 mW, 1.40 mW of it leakage (estimate) | 67.8 mW, 1.32 mW of it leakage (estimate) | 67.5 mW (estimate) |
| Cells | about 49,000 | 58,550 standard cells, 1,812 of them spares | 57,171 standard cells, 1,812 of them spares | 55,703 standard cells (13,845 not in 1.0) |
| Spare reach, gates / flops | at most 11 um / 24 um (2.1 and 3.0, specification 21.2) | 10.2 um / 20.4 um (`make grade-checks`) | 10.3 um / 20.7 um (`make compact-checks`) | no spares |
| SLVT share | at most 32% | 18.13% | 4.41% | 7.11% |
| Excluded cells | none | none | none | none |
| Scan chains | at most 300 flops | 299 (clk), 18 (tclk) | 298 to 299 (clk), 18 (tclk) | 293 to 300 (clk), 18 (tclk) |
| Outline | 1.6:1 at 52% (1.1.1), the area goal (2.1), the outline of 2.1 (3.0) | as 2.1 | 1.6:1 from the area goal | as 1.0, frozen, 59.3% utilization |
| Ports, pins, pin order | as 1.0 (1.1.1 and 2.1), as 2.1 (3.0) | LEF abstract and pin order of the compact footprint byte for byte (view check) | LEF abstract and pin order of the compact footprint byte for byte (view check) | identical (sign-off `frozen`, view check) |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, lines / branches | at least 90% | 99.8% / 99.1% | 99.8% / 99.1% | 99.8% / 99.1% |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Final netlist against the RTL | equivalent | equivalent (patched RTL) | equivalent (patched RTL) | equivalent (patched RTL) |
| Two clean builds | the same files | DEF, netlist, database and GDS identical (r27, and the working build of r26) | DEF, netlist, database and GDS identical (r25, and the working build of r24) | DEF, netlist, database and GDS identical (r19) |

Figures on paths through the memories rest on their typical-only views and are
estimates. The commit of each run is given in its record. The block is one
level, so flat timing across a hierarchy does not apply. The mutant draws of
1.1.1 are their own, from the changed units. The 26 cycles of the burst row
are the design's own figure, which the specification states in section 18.15.

## Status

Closed in releases 1.1.1 and 2.1:

- Each gave SIGNOFF PASS in one `make signoff` from a clean checkout (runs r19
  and r25), own checks and views included. Two clean builds of each gave the
  same DEF, netlist, database and GDS. Neither stands in `signoff/pending`.
- The required rate holds in every pattern of the specification, and the bench
  catches every mutant of the 1.1.1 draws.
- The spares of 2.1 meet their reach limits, and the metal-only ECO stage was
  tried on the routed 2.1 layout with no cell changed (run r23).

Open in releases 1.1.1 and 2.1:

- The placed cell count is above the estimate of 49,000 (55,703 in 1.1.1,
  57,171 in 2.1 with 1,812 spares).
- Parity detects a single flipped bit but corrects nothing.
- A second list that becomes occupied below the engine's words while the quick
  list is held still costs a reload (specification, section 19).
- The approved list keeps the five-input NAND and NOR, which the requirements
  do not bar (specification, section 14).
- Channel 3 of 2.1 carries 298 nets, 20 more than a channel of 1.0, and its
  busiest mouth reads 74% global-route usage against 68% in 1.0 (runs r24
  and r20).
- Ten port windows of 2.1 are tighter than those of 2.0 (integration notes,
  section 14.1).
- On the worst paths of 2.1, a metal-only fix of one gate level closes only
  with a light load, and one of two levels does not (specification, section
  21.2). The timer domain of 2.1 has no spare flop.

Release 3.0 gave SIGNOFF PASS at 1 GHz in one `make signoff` from a clean
checkout with the three earlier releases (run r27), with its own checks, its
47 view checks (the LEF and pin order of 2.0) and the hold check at a top, no
RTL change and the spares of 2.1 in place. Two clean builds gave the same DEF,
netlist, database and GDS. Open in release 3.0, besides the points of 2.1
that it shares:

- On the pointer walk of 3.0 (+27.2 ps at sign-off) no metal-only fix closes
  at the reach of the spare islands, and the metal-only ECO stage serves 2.1
  alone (specification, section 22.7).
- The shift-mode hold repair of the routed ECO holds only the worst
  functional path to each endpoint. The functional timing of the finished
  block, which `make grade` runs, stands behind it.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, and the
flow through global placement, which stops on unmatched constraints,
unconstrained endpoints and cells off the approved list. The placed design
then goes through the floorplan and scan check, the equivalence with the RTL
and the sign-off command's early check. Release 2.1 takes the same steps with
the reach of its placed spares, and the function checks of 1.1.1 (lock,
design, bench, coverage and mutants of `signoff/pifo_eco1.toml`) run on the
patched sources. The 1 GHz grade is also taken through placement with its
early check and equivalence. CI runs `make ci` from `.ci/run` on a clean
checkout with an empty `HOME`. On a clean clone of commit 8f84b49 it took
685 s (17 of 17 steps passed) against an aim of 20 minutes, with the release
run beside it, since the function checks and the early checks now run side
by side.

`make final` builds the routed database, DEF, netlist and GDS of the block
from the committed files.

`make signoff` rebuilds everything and runs the whole sign-off, the project's
own checks (`make checks`: scan shift through every chain, the four-state
reset simulation on the RTL and three netlists, the cell-list audit, the
layout measurement and the refill-rate bench) and the hand-off views
(`make handoff`) of release 1.0. It then does the same for 1.1.1
(`make eco-signoff`), 2.1 (`make compact-signoff`) and 3.0
(`make grade-signoff`), in that order.

`make compact` builds release 2.1 from synthesis in `build/compact` and proves
its final netlist equal to the synthesized one. Release 2.0 is built from its
release commit 6788d62.

`make grade` builds release 3.0 from synthesis at 1.000 ns in
`build/compact_1g`, times the finished block again in the functional mode,
and proves its final netlist equal to the synthesized one.
`make grade-signoff` runs the sign-off of `signoff/pifo_1g.toml`, the own
checks of the grade (`make grade-checks`) and its hand-off views.

`make eco-metal-signoff` tries the metal-only ECO stage on the routed 2.1
layout with the change of `tests/cases/repeated_grant.change` and signs off
the trial in `build/eco_trial`. The trial is not released.

`make handoff-hold` (with `BUILD=build/eco1` for 1.1.1) times two copies at a
top with the top's tree built and hold repaired at FF.

`make pictures` draws the routed layout, the global-route congestion and the
clock tree. Results go to `build/`, which is not committed.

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
| `rtl/` | RTL, one module per file, and the memory models |
| `tb/` | top-level testbench and reference model |
| `tests/` | scan shift and reset checks, refill-rate bench, timing harness of the views |
| `constraints/` | SDC by mode, and in `constraints/1g` the SDC of the 1 GHz grade by mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, finishing, hand-off and picture scripts; settings of the block, of the derivative and of the 1 GHz grade; the pin places of 1.0 |
| `grade/` | design description of the 1 GHz grade |
| `scripts/` | cell-list cut, floorplan check, cell audit, layout measurement, view checks, CI steps |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations of 1.0, 1.1.1, the derivative (2.1 at the head) and the 1 GHz grade, and the locked limits; a pending list when an item stands open |
| `eco/` | the functional ECO of release 1.1.1: its patch, make include and design description |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and records |
