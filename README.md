# Kirkjufell-PIFO

Kirkjufell-PIFO is the push-in first-out packet scheduler of one 400G egress
port of a 51.2 Tb/s switch traffic manager. It takes enqueues of a packet
handle, a rank and an eligible time, keeps the lowest ranks exactly sorted in
a front array of flops and the rest in 512 rank-ordered bucket FIFOs in eight
SRAM banks, advertises its two lowest-rank eligible elements to the port's
transmit scheduler and sends each granted handle to the buffer manager. It is
one flat block (`pifo`) on ASAP7 at 893 MHz under the yield-approved cell list,
with ten SRAM macros.

![Routed layout of release 2.1](runs/compact21_layout.png)

Release 2.1 is release 2.0 laid out again with 1,812 spare cells in its base
(169 islands of gates and flops over the core and in the channels), so that
a fix after tape-out changes only metal and via layers. Its RTL, function,
outline, pins, pin order and LEF abstract are those of 2.0, so it drops into
the footprint of 2.0, with timing models and port windows of its own. The
plan of the spares is section 21 of the specification, and the metal-only
ECO stage (`make eco-metal-signoff`) was tried on the routed 2.1 layout with
one change of the grant logic (run r23). `make compact` builds
2.1 at the head, and the sign-off of `signoff/pifo_compact.toml` gave
**SIGNOFF PASS** on its working build (run r24). Release 2.1 is commit
f49bb57: one `make signoff` from a clean checkout of it (run r25) gave
**SIGNOFF PASS** for `pifo` (1.0), `pifo_eco1` (1.1.1) and `pifo_compact`
(2.1), the own checks and the hand-off views of all three passed (44, 48 and
48 view checks), and a second clean build of 2.1 gave the same DEF, netlist,
database and GDS byte for byte. It is the release to take
for a chip that places the block in the compact outline. Its release notes
are in `doc/release.rst`, section 8.

Release 2.0 is the compact derivative of release 1.1.1 without spares: the
same RTL and function, laid out anew from synthesis in a die of 178.848 x
111.78 um (19,991.6 um2), 13.4% smaller than the 192.24 x 120.15 um of 1.0
and 1.1.1, with the pin order of 1.0 on every edge. Release 2.0 is commit
6788d62, whose release run from a clean checkout (run r21) gave **SIGNOFF
PASS** for `pifo`, `pifo_eco1` and `pifo_compact`. It is built from that
commit, and its figures are in the release notes, section 7.

Release 1.1.1 is commit a454ab1, and it is the release to take for a chip
that keeps the outline and pins of 1.0. It holds the
RTL of release 1.1, a functional ECO on the routed database of release 1.0
that closes the two rate misses of 1.0 (appends behind old tails, and a hot
bucket inside a sparse backlog). Its DEF, netlist, GDS and hand-off views
come out the same, byte for byte, from every clean build, but for the date line
of the SPEF views, and replace those of release 1.1 (commit 1ba2729), whose
layout could not be rebuilt. One `make signoff` from a
clean checkout of it (run r19) gave **SIGNOFF PASS** for both sign-off
configurations under the locked limits, `signoff/pifo.toml` (1.0) and
`signoff/pifo_eco1.toml` (1.1.1, with the ports, pins, pin order and outline
of 1.0 frozen and its four rate goals met). The own checks and the hand-off
views of both releases passed in the same run, and a second clean build of
the ECO gave the same DEF, netlist and GDS. A clean rebuild at commit 1d04494,
after the floorplan came to read its macro places from the settings, gave the
same DEF, netlist, database and GDS of 1.0 and 1.1.1 again (run r20). The
release notes are in `doc/release.rst` (section 6 for 1.1.1, section 5 for
1.1), and the ECO's build steps in `eco/README.rst`.

Release 1.0 is commit b1f9f6e. One `make signoff` from a clean checkout of it
(run r11) gave **SIGNOFF PASS** in both modes at SS, TT and FF under the locked
limits, the project's own checks passed, and the hand-off views were built and
checked. The RTL was frozen at commit 5af9a11 and changed once since, for the
refill engine and parity (commit ee6c100), within the frozen outline of
192.24 x 120.15 um (die_area_um2 = 23,097.6). Releases 1.1 and 1.1.1 keep that
outline.

## Targets and results

The table gives each target of the specification with the figure measured in
each release and the run that measured it. Runs are described in `runs/`.
Release 2.1 figures come from its release run r25 on commit f49bb57, whose
sign-off held them equal to those that the working build of run r24
recorded in `runs/signoff.csv` in place of those of 2.0, and whose DEF,
netlist, database and GDS equal those of that build and of a second clean
build byte for byte. The
figures of release 2.0 (run r21, commit 6788d62) are in the release notes,
section 7.5. Release 1.1.1 figures come from its release run r19 on commit
a454ab1, and release 1.0 figures from run r11 on commit b1f9f6e. Release 1.1
(run r16) is replaced by 1.1.1, and its figures are in the release notes,
section 5.

| Target | Specification | Release 2.1 (r25, commit f49bb57) | Release 1.1.1 (r19, commit a454ab1) | Release 1.0 (r11, commit b1f9f6e) |
|---|---|---|---|---|
| Die area | at most 20,000 um2 for 2.0 and 2.1 | 19,991.6 um2, 178.848 x 111.78 um, 1.6000, as 2.0 | 23,097.6 um2 | 23,097.6 um2, 192.24 x 120.15 um |
| Utilization of the core | (reported) | 69.5% | 59.3% | 51.9% at freeze, 53.9% with the final RTL |
| Standard-cell area | (reported) | 6,787.2 um2, 146.3 um2 of it spares | 6,642.9 um2 | 6,468.4 um2 (r10) |
| Setup slack at SS with OCV, func / shift | >= 0 | +37.7 ps / +930 ps | +18.3 ps / +830 ps | +64.0 ps / +830 ps |
| Hold slack at FF, func / shift | >= 0 | +11.9 ps / +11.9 ps | +15.0 ps / +6.7 ps | +11.4 ps / +2.5 ps |
| Enqueue / grant interval, appends behind old tails | at most 1.5 cycles each | 1.5000 / 1.5000 | 1.5000 / 1.5000 (`test=appends`) | 2.0833 / 1.5000 (r12, missed) |
| Enqueue / grant interval, hot bucket in a sparse backlog | at most 1.5 cycles each | 1.0909 / 1.3986 | 1.0909 / 1.3986 (`test=hot`) | 1.5385 / 1.9293 (r12, missed) |
| Enqueue / grant interval, hot-spot workload | at most 1.5 cycles each | 1.0306 / 1.3345 | 1.0306 / 1.3345 | 1.0145 / 1.3375 |
| Enqueue / grant interval, sparse backlog | at most 1.5 cycles each | 1.2295 / 1.5000 | 1.2295 / 1.5000 | 1.4286 / 1.5000 |
| Refill rate, one-element buckets in separate words | at least 0.667 a cycle | 0.977 (`make compact-checks`) | 0.977 (r19, `make eco-checks`) | 0.977 (`make refill-rates`) |
| Refill bursts of 23 across table words | 24 entries read at most 26 cycles after the write | 26 cycles (`test=switch`) | 26 cycles in each of five bursts (`test=switch`) | not in the 1.0 bench |
| Grant to handle out | at most 3 cycles | 2 cycles | 2 cycles | 2 cycles |
| Enqueue to advertisement | at most 6 cycles | 4 cycles | 4 cycles | 4 cycles |
| Clock slew at TT | at most 60 ps | 25.0 ps | 35.0 ps | 28.0 ps (r10) |
| Static drop per rail, VDD / VSS | at most 3% | 1.35% / 0.71% (9.5 mV) | 1.66% (11.6 mV) / 0.73% | 1.66% (11.6 mV) |
| Power, TT, workload | (reported) | 67.8 mW, 1.32 mW of it leakage (estimate) | 67.5 mW (estimate) | 67.2 mW, 53.3 mW of it in memories (estimate) |
| Cells | about 49,000 | 57,171 standard cells, 1,812 of them spares | 55,703 standard cells (13,845 not in 1.0) | 54,144 placed (FRONT_BANKS = 4, the lowest accepted) |
| Spare reach, gates / flops | at most 11 um / 24 um (2.1, specification 21.2) | 10.3 um / 20.7 um (`make compact-checks`) | no spares | no spares |
| SLVT share | at most 32% | 4.41% | 7.11% | 3.17% |
| Excluded cells | none | none | none | none |
| Scan chains | at most 300 flops | 298 to 299 (clk), 18 (tclk) | 293 to 300 (clk), 18 (tclk) | 293 to 294 (clk), 18 (tclk) |
| Outline | 1.6:1 at 52% (2.0: its area goal) | as 2.0, 1.6:1 from the area goal | as 1.0, frozen, 59.3% utilization | 192.24 x 120.15 um, 51.9% at freeze, 53.9% with the final RTL |
| Ports, pins, pin order | as 1.0 | as 2.0: LEF abstract and pin order of 2.0 byte for byte (view check) | identical (sign-off `frozen`, view check) | released |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, lines / branches | at least 90% | 99.8% / 99.1% | 99.8% / 99.1% | 99.8% / 99.0% |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Final netlist against the RTL | equivalent | equivalent (patched RTL) | equivalent (patched RTL) | equivalent |
| Two clean builds | the same files | DEF, netlist, database and GDS identical (r25, and the working build of r24) | DEF, netlist, database and GDS identical (r19) | DEF, netlist and database identical (r07, r19), GDS with zero dates identical (r19) |

Figures on paths through the memories rest on their typical-only views and are
estimates. The commit of each run is given in its record. The block is one
level, so flat timing across a hierarchy does not apply. The rate of 1.0 in
the first two rows was measured on its RTL by the bench runs of 1.1 (run r12);
the sign-off of 1.0 does not run them. The mutant draws of 1.1.1 are their own,
from the changed units. The 26 cycles of the burst row are the design's own
figure, which the specification states in section 18.15. The GDS of 1.0 as
released (r11) carries the dates of its build. Built from this repository it
now has zero dates and is the same from every build.

## Status

Closed: the full-size RTL and its self-checking testbench, the constraints by
mode, the flow from synthesis to a routed GDS that repeats byte for byte for
every release, the refill rate with one-element buckets in separate table
words, parity checking with error injection, the hand-off views with their
checks, shift-mode models and port windows held to the build, the required
rate in every pattern of the specification (since release 1.1), every mutant
of the 1.1.1 draws, the whole sign-off of every release with SIGNOFF PASS,
the compact derivative 2.0 in an outline of 19,991.6 um2 (run r21), and its
release 2.1 with spare cells in the base, whose whole sign-off, own checks
(with the reach of the spares) and views held to the abstract, pin order and
windows of 2.0 pass, released from a clean checkout with two clean builds
alike (runs r24 and r25), and whose metal-only ECO stage was tried on its
routed layout with no cell changed (run r23). `signoff/pending` is empty.

Open: the placed cell count is above the estimate of 49,000 (54,144 in 1.0,
55,703 in 1.1.1, 55,003 in 2.0, 57,171 in 2.1 with 1,812 spares). Parity
detects and corrects nothing. Two mutants of the held word mask survive in
the draw of 1.0, whose bench stays as released. In 1.1.1, 2.0 and 2.1, a
second list that becomes occupied below the engine's words while the quick
list is held still costs a reload (specification, section 19). The approved
list keeps the five-input NAND and NOR, which the requirements do not bar
(specification, section 14). `make ci` has taken longer than its aim of 20
minutes. In 2.0 and 2.1, channel 3 carries 298 nets, 20 more than a channel
of 1.0, and the busiest channel mouth reads 71% (2.0) and 74% (2.1)
global-route usage against 68% (runs r20 and r24). Ten port windows of 2.1
are tighter than those of 2.0, each listed in the integration notes (section
14.1). On the worst paths of 2.1 a metal-only fix of one gate level closes
only with a light load, and one of two levels does not (specification,
section 21.2). The timer domain has no spare flop. These are listed in the
release notes.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through global placement with its own stops on unmatched constraints,
unconstrained endpoints and cells off the approved list, the floorplan and scan
check, the equivalence of the placed netlist with the RTL, and the sign-off
command's early check on the placed DEF, the same steps for release 2.1 of
the compact derivative, with the reach of its placed spares (its placement
runs beside that of the block, while the bench runs), then the same function checks of release 1.1.1 on the patched
sources (lock, design, bench, coverage and mutants of
`signoff/pifo_eco1.toml`). It ends with a count of passed and failed steps. CI
runs it from `.ci/run` on a clean checkout with an empty `HOME`. It took
1,197 s (20.0 minutes) in the CI run of commit 4b40c3c and 1,372 s in that of
commit ba1c21a, against an aim of 20 minutes, so it can run over the aim.
With the derivative, the CI run of commit 6788d62 took 1,050 s.
`.ci/run` on clean clones of commits 00328b6 and 002417d, with the
derivative, took 1,181 s and 1,208 s on the development machine (11 of 11
steps passed each time), with a sign-off running beside them. With release 2.1
and the reach of its spares, `.ci/run` on a clean clone of commit aed19df
took 1,399 s (12 of 12 steps passed), with the release run r25 beside it.

`make final` builds the routed database, DEF, netlist and GDS from the
committed files. `make signoff` rebuilds everything, runs the whole sign-off,
then the project's own checks (`make checks`: scan shift through every chain,
the four-state reset simulation on the RTL and three netlists, the cell-list
audit, the layout measurement and the refill-rate bench) and builds the
hand-off views (`make handoff`: GDS, netlists, LEF abstract, Liberty per
corner, SPEF, SDC and pin order, checked against each other). `make pictures`
draws the routed layout, the global-route congestion and the clock tree.
`make signoff` then runs `make eco-signoff`: it builds release 1.1.1 by the
functional ECO on the routed 1.0 database (`make eco`, which builds the 1.0
layout first where it is missing and proves the patched and the final netlist
equal to the patched RTL), runs the whole sign-off on
`signoff/pifo_eco1.toml`, the own checks of the 1.1.1 netlist
(`make eco-checks`) and builds and checks the 1.1.1 hand-off views in
`build/eco1/handoff`, held to the pins, LEF and pin order of 1.0.
`make signoff` ends with `make compact-signoff`: it builds release 2.1 from
synthesis (`make compact`, with `flow/settings_compact.tcl` read after the
block's settings, its spares placed by `flow/spares.tcl`, and the final
netlist proved equal to the synthesized one), runs the whole sign-off on
`signoff/pifo_compact.toml`, the own checks of its netlist (`make
compact-checks`, with the reach of the spares) and builds and checks its
views in `build/compact/handoff`, held to the pin order of 1.0 along each
edge and to the LEF abstract, pin order and port windows of 2.0. Release 2.0
is built from its release commit 6788d62.
`make eco-metal-signoff` tries the metal-only ECO stage on the routed 2.1
layout with the change of `tests/cases/repeated_grant.change`, proves the
trial netlist equal to the patched RTL and runs the sign-off of the trial in
`build/eco_trial`; the trial is not released.
`make handoff-hold` (with `BUILD=build/eco1` for 1.1.1) times two copies at a
top with the top's tree built and hold repaired at FF.
Results go to `build/`, which is not committed.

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
| `constraints/` | SDC by mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, finishing, hand-off and picture scripts; settings of the block and of the derivative; the pin places of 1.0 |
| `scripts/` | cell-list cut, floorplan check, cell audit, layout measurement, view checks, CI steps |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations of 1.0, 1.1.1 and the derivative (2.1 at the head) and the locked limits; a pending list when an item stands open |
| `eco/` | the functional ECO of release 1.1.1: its patch, make include and design description |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and records |
